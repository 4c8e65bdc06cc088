..
   ----------------------------------------------------------------------------
   release-2.rst  -  release run of release 1.1
   ----------------------------------------------------------------------------

==============================================
release-2: release run of release 1.1
==============================================

``signoff run signoff/mawenzi_pdcch_llr_symmetric.toml --release -j 8`` ran on
the build of run ``signoff-8`` (commit ``c5a24e8``), with an empty home folder.
It took 17 minutes. Every check passed, nothing stands in ``signoff/pending``,
and the three planted faults of the configuration were caught::

    PASS  frozen       6 of 6 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 258 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mawenzi_pdcch_llr_symmetric: 31 passed; not applicable: antenna, rebuilt, levels

The faults are release 1.0's RTL under the bench, release 1.0's LLR scaling
stage under the unit test, and release 1.0's ECO DEF in place of release 1.1's
under the gate-level runs. The figures equal run ``signoff-8``'s. Antenna has
no rules in the kit, no view is listed for ``rebuilt``, and the block holds no
hardened partition, so those three had nothing to judge.
