..
   ----------------------------------------------------------------------------
   spares-signoff-3.rst  -  recorded sign-off of the base with spare cells
   ----------------------------------------------------------------------------

==============================================================
spares-signoff-3: recorded sign-off of the base
==============================================================

``signoff run signoff/mawenzi_pdcch_spares.toml --record`` ran on the build of
run ``spares-3`` with the configuration of commit ``f73bf6d``, and wrote the
base's rows of ``runs/signoff.csv``. Run ``spares-signoff-2`` on the same
build had passed every check but the record check, which failed because the
file had no row for the base yet::

    error run: runs/signoff.csv has no row for mawenzi_pdcch_spares: run once with --record, and commit it

This run passed 29 checks in 27 minutes::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mawenzi_pdcch_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of run ``spares-signoff-2``. The main ones are given in
the following table.

=================================== ========================
Figure                              Base
=================================== ========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1
Setup, ``shift``, SS (ns)           +4.55
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8
Synthesized, placed cells           48,911, 57,459
Standard-cell area (um^2)           7,683.8
Utilization, routed                 60.8 %
Power on the workload (mW)          90.5
Static IR drop (%)                  2.13
Judged DRC markers, router          0, 0
Worst-case slot (lane cycles)       22,860
=================================== ========================

The frozen check compared the base's ports, pins, pin order and outline with
release 1.0's ECO DEF, and all four items passed. The DRC deck ran on 72 of
the die's 360 windows. The faults are planted only at a release, so none ran
here. The ECO's goals allow its setup at SS and hold at FF to lose at most
1 ps against this run's figures.
