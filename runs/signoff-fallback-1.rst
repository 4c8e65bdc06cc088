..
   ----------------------------------------------------------------------------
   signoff-fallback-1.rst  -  first recorded sign-off of the metal-only ECO
   ----------------------------------------------------------------------------

==============================================================
signoff-fallback-1: recorded sign-off of the ECO
==============================================================

``signoff run signoff/mawenzi_pdcch_status_fallback.toml --record`` ran on the
build of run ``fallback-7`` with the configuration of commit ``467f888`` and
the goal row of ``signoff/pending``. It took 26 minutes and did not sign the
ECO off::

    SIGNOFF FAIL mawenzi_pdcch_status_fallback (not signed off): 26 passed; failed: drc, lvs; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals check is open on the setup goal alone, as the pending row gives
it::

    OPEN  goals        8 of 9 items passed, 0 s
          fail setup_slack_func_SS_ns: 0.023985 (at least 0.024421) [open: setup at SS is 1.44 ps below the base's ...]

The LVS and DRC checks failed on the GDS, not on the layout. The GDS in
``build/status_fallback/final`` was written from the build of run
``fallback-6``, and the layouts of runs ``fallback-7`` and ``fallback-8`` were
built after it without writing it again. It still holds run ``fallback-6``'s
taps on ``net1739`` and ``net9605``, which the checks read as shorts to the
new taps' nets, and it lacks 73 shapes of the new wiring::

    fail gds/wires: 73 wires, vias or pins of the database are missing from the GDS: on M1 at 119.205 154.827 um, ...
    fail shorts: 2 shorts: net1739 to net6468 (the database has no metal on M1 at 95.013 156.177 um), net660 to net9605 (the database has no metal on M1 at 90.207 133.875 um)
    fail opens: 2 of 61558 nets open: net660 (spare_i41_nor2_1/A on M1 at 99.397 155.826 um does not reach _060761_/B), net6468 (spare_i41_oai21_0/A2 on M1 at 98.685 156.755 um does not reach _061524_/A)

``make fallback-gds`` must run on this build, and sign-off again, before LVS
and DRC say anything about the ECO. The DRC deck itself judged 0 markers in
72 of the die's 360 windows. Every other check passed, the frozen check's 15
items and the goals of no cell added, removed or moved and 33 nets rerouted
among them. The run wrote the ECO's 16 rows of ``runs/signoff.csv``.

The figures are given in the following table, beside the base's of run
``spares-signoff-3``.

=================================== ======================== ========================
Figure                              Base                     ECO
=================================== ======================== ========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1  +23.985, +146.6, +207.5
Setup, ``shift``, SS (ns)           +4.55                    +4.55
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8     +9.665, +16.9, +28.8
Synthesized cells (reference)       48,911                   48,991
Cells added, removed, moved         -                        0, 0, 0
Nets rerouted                       -                        33
Power on the workload (mW)          90.50                    90.55
Leakage (mW)                        1.21                     1.21
Static IR drop (%)                  2.13                     2.13
Judged DRC markers, router          0, 0                     0, 0
Worst-case slot (lane cycles)       22,860                   22,860
=================================== ======================== ========================

The reference of the equivalence check is the patched RTL's synthesis, so it
has 80 cells more than the base's. The ECO costs 0.05 mW on the workload and
nothing in leakage or drop. The crossings check passed with the holding bit's
spare flop named as a qualified crossing.

The DRC and LVS checks of this run read a GDS written before the layout of
run ``fallback-7``. They passed again on a GDS written from that layout (run
``signoff-fallback-2``).
