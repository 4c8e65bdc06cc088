..
   ----------------------------------------------------------------------------
   faults-llr-1.rst  -  first check of release 1.1's planted faults
   ----------------------------------------------------------------------------

==============================================
faults-llr-1: faults of release 1.1
==============================================

The three faults of release 1.1's configuration were checked on the build of
run ``signoff-llr-2`` at commit ``b9cb179``, with a copy of the configuration
whose faults were not held for the release, and ``--only faults`` (run
``faults-llr-1``). Two were caught. Release 1.0's RTL failed the bench in every
run, and release 1.0's netlist failed the gate-level runs of every run from all
four starts, each on its first LLR word that holds a saturated LLR::

    fail final/test=workload,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL LLR word 0 of slot 0:
        read 7ccb5a7605cd9965d40e02aa509, expected 7ccb5a7615cd9965d40e12aa509 (cycle 25325, 25325.5 ns)

The third, release 1.0's stage under the unit test, was missed::

    fail release_1_0_stage: the command exited with 0 and did not print 'FAIL llr_scale: llr_.. -32, expected -31'

The build folder's copy stamp was older than the documents of the checkout, so
``make llr-unit-check`` built the patched copy again and undid the planted
change. The message was also written as a pattern, where the check matches it
as printed. The faults now run ``make llr-source`` before they take the RTL
patch back, and the message is the unit test's own line. The stage fault alone
then passed (``PASS  faults  1 of 1 items passed``).
