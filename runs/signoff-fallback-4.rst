..
   ----------------------------------------------------------------------------
   signoff-fallback-4.rst  -  recorded sign-off of the adopted ECO
   ----------------------------------------------------------------------------

==============================================================
signoff-fallback-4: recorded sign-off of the adopted ECO
==============================================================

``signoff run signoff/mawenzi_pdcch_status_fallback.toml -j 8 --record`` ran
on the build of run ``fallback-10``, after ``make fallback-gds``, in a
working tree that became commit ``17d4c76``. It took 12 minutes and signed the
ECO off::

    SIGNOFF PASS mawenzi_pdcch_status_fallback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed::

    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=0.025467 hold_slack_ns=0.009662 ...

The frozen check passed with no cell added, removed or moved and 36 nets
rerouted. The equivalence, bench, gate-level, crossings, LVS and DRC checks
passed, and the run wrote the ECO's 16 rows of ``runs/signoff.csv``.

The figures are given in the following table, beside the base's of run
``spares-signoff-3`` and those of run ``signoff-fallback-3``.

=================================== ======================== ======================== ========================
Figure                              Base                     ECO, signoff-fallback-3  ECO, signoff-fallback-4
=================================== ======================== ======================== ========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1  +25.133, +146.4, +207.5  +25.467, +146.7, +207.1
Setup, ``shift``, SS (ns)           +4.55                    +4.55                    +4.55
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8     +9.667, +16.9, +28.8     +9.662, +16.9, +28.8
Synthesized cells (reference)       48,911                   48,749                   48,749
Cells added, removed, moved         -                        0, 0, 0                  0, 0, 0
Nets rerouted                       -                        36                       36
Power on the workload (mW)          90.50                    90.55                    90.55
Leakage (mW)                        1.21                     1.21                     1.21
Static IR drop (%)                  2.13                     2.13                     2.13
Worst-case slot (lane cycles)       22,860                   22,860                   22,860
=================================== ======================== ======================== ========================

Setup at SS is 0.05 ps better than the base's, and hold at FF 0.005 ps worse,
both well within the goals' 1 ps.
