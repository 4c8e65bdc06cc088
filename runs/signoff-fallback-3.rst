..
   ----------------------------------------------------------------------------
   signoff-fallback-3.rst  -  recorded sign-off of the ECO, flag on the fetch rise
   ----------------------------------------------------------------------------

==============================================================
signoff-fallback-3: recorded sign-off of the ECO
==============================================================

``signoff run signoff/mawenzi_pdcch_status_fallback.toml -j 4 --record`` ran
on the build of run ``fallback-9``, after ``make fallback-gds``, with the
pending row removed, in a working tree over commit ``16bdce3`` that became
commit ``e6e52f5``. It took 25 minutes and signed the ECO off. The build was
then replaced by that of run ``fallback-10``, whose sign-off is run
``signoff-fallback-4``::

    SIGNOFF PASS mawenzi_pdcch_status_fallback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed, the setup goal among them::

    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=0.025133 hold_slack_ns=0.009667 ...

The equivalence check compared the ECO's netlist with the patched RTL's
synthesis, whose five new registers stand in five spare flops. The bench ran
all twelve runs with the assertion ``started_after_start`` in the
simulator that sign-off uses. The frozen check passed, with no cell added,
removed or moved and 36 nets rerouted, and the DRC deck judged no marker in
its 72 windows. The run wrote the ECO's 16 rows of ``runs/signoff.csv`` again.

The figures are given in the following table, beside the base's of run
``spares-signoff-3`` and the earlier ECO's of run ``signoff-fallback-1``.

=================================== ======================== ======================== ========================
Figure                              Base                     ECO, signoff-fallback-1  ECO, signoff-fallback-3
=================================== ======================== ======================== ========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1  +23.985, +146.6, +207.5  +25.133, +146.4, +207.5
Setup, ``shift``, SS (ns)           +4.55                    +4.55                    +4.55
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8     +9.665, +16.9, +28.8     +9.667, +16.9, +28.8
Synthesized cells (reference)       48,911                   48,991                   48,749
Cells added, removed, moved         -                        0, 0, 0                  0, 0, 0
Nets rerouted                       -                        33                       36
Power on the workload (mW)          90.50                    90.55                    90.55
Static IR drop (%)                  2.13                     2.13                     2.13
Worst-case slot (lane cycles)       22,860                   22,860                   22,860
=================================== ======================== ======================== ========================

Setup at SS is 0.29 ps below the base's, within the goal's 1 ps, and hold at FF
equals the base's. The reference netlist has 242 cells fewer than that of the
earlier RTL form. Synthesis maps the whole patched RTL again, so its count
moves by a few hundred cells with any change, and the ECO's own cells are the
20 spares of run ``fallback-9``.
