..
   ----------------------------------------------------------------------------
   spares-signoff-2.rst  -  first whole sign-off of the base
   ----------------------------------------------------------------------------

==============================================
spares-signoff-2: sign-off of the base
==============================================

``signoff run signoff/mawenzi_pdcch_spares.toml -j 4`` ran on the build of run
``spares-3``, on the uncommitted working tree over commit ``2f8bc39``. The
base's flow and configuration were committed as ``f73bf6d`` while the run was
going. It took 24 minutes and passed 29 checks. The record check failed,
because ``runs/signoff.csv`` had no row for the base yet::

    PASS  frozen       4 of 4 items passed, 147 s
    PASS  slack        36 of 36 items passed, 353 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mawenzi_pdcch_spares: run once with --record, and commit it
    SIGNOFF FAIL mawenzi_pdcch_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures line gave the following.

=================================== ========================
Figure                              Base
=================================== ========================
Setup, ``func``, SS                 +25.421 ps
Hold, ``func``, FF                  +9.667 ps
Synthesized cells                   48,911
Standard-cell area                  7,683.8 um^2
Power on the workload               90.5 mW
Worst-case slot                     22,860 lane cycles
Timed endpoints, excepted           37,192, 904
=================================== ========================

The ECO's setup and hold goals are set 1 ps below this run's setup at SS and
hold at FF. The ``--record`` run on the same build (run ``spares-signoff-3``)
wrote the base's rows with the same figures and passed. The faults are planted
only at a release, so none ran here.
