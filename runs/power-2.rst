..
   ----------------------------------------------------------------------------
   power-2.rst  -  release 1.1 laid out again as the power build
   ----------------------------------------------------------------------------

==================================================
power-2: release 1.1 laid out again, no gating
==================================================

Run ``power-2`` built the power build's flow before any gate was added. The
working tree stood on commit ``385dac1`` with the power build's make file,
settings and sign-off configuration, and ``eco/power/`` held a trial patch of
one comment line, so the build's RTL was release 1.1's. ``make power-gds
power-views`` laid it out in ``build/power`` with release 1.1's constraints,
release 1.0's pins and the clock tree settings of ``flow/power.tcl``, and
``make power-signoff-run`` signed it off. The stages took the times of the
following table.

=============== ======== =============== ========
Stage           Time     Stage           Time
=============== ======== =============== ========
Source          1 s      Route           36 s
Synthesis       10 s     ECO             20 s
Placement       16 s     GDS             46 s
Stitch          1 s      Views           63 s
Clock trees     40 s     Sign-off run    1,753 s
=============== ======== =============== ========

The sign-off run gave SIGNOFF FAIL on two items alone. The standard-cell goal
read ``20.233 (at most 15.84)``, and the record check stopped because
``runs/signoff.csv`` had no row for the configuration yet. Every other check
passed, the frozen check against release 1.0's ECO DEF among them, and the
workload ran 78,098.3 ns as release 1.1's. The own checks of the build all
passed. A ``--release`` run on the same build (1,647 s) caught all ten of the
build's planted faults and failed on the same two items.

1. Figures
==========

Laying release 1.1 out again moves its power and slack by the layout alone.
The following table gives the figures beside release 1.1's sign-off on a clean
build (run ``signoff-13``).

=================================== ================ ================
Figure                              Release 1.1      power-2
=================================== ================ ================
Standard cells on the workload (TT) 19.80 mW         20.23 mW
Clock tree                          4.544 mW         4.815 mW
Registers                           10.503 mW        10.513 mW
Combinational                       4.752 mW         4.905 mW
Macros                              61.393 mW        61.393 mW
Setup at SS, hold at FF             +40.9, +10.3 ps  +30.9, +9.7 ps
Placed cells, utilization           55,085, 59.9 %   55,456, 60.0 %
Static drop                         2.05 %           1.94 %
SLVT, RVT, LVT (cells)              11.2, 66.2,      11.4, 68.1,
                                    22.6 %           20.5 %
Pins with activity                  -                100 % of 229,534
=================================== ================ ================

The power build's own layout of release 1.1 costs 0.43 mW of standard-cell
power, most of it in the clock tree (0.27 mW) and the logic (0.15 mW). Its tree
is built from the same settings, but from a placement of its own. The macros'
power is unchanged, as it must be.

2. Decision
===========

The flow, the frozen pins and the sign-off configuration work as they stand,
so the power build keeps them and its gates come next. The target of
15.84 mW is a fifth below release 1.1's figure, not below this run's, so the
gates must recover the layout's 0.43 mW as well. The clock tree settings stay
at release 1.0's values, because this run gives no row of the tree that a
setting would attack first.
