..
   ----------------------------------------------------------------------------
   signoff-grade-1.rst  -  first sign-off of the 1.1 GHz grade
   ----------------------------------------------------------------------------

=============================================
signoff-grade-1: sign-off of the grade
=============================================

``signoff run signoff/mawenzi_pdcch_1100mhz.toml --record`` ran on the build of
run ``grade-3`` with the configuration of commit ``3548639``, and wrote the
grade's rows of ``runs/signoff.csv``::

    SIGNOFF PASS mawenzi_pdcch_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table, beside release 1.1's of run
``signoff-8``.

=================================== ====================== ======================
Figure                              Release 1.1 (1 GHz)    Grade (909 ps)
=================================== ====================== ======================
Setup, ``func``, SS, TT, FF (ps)    +40.9, +212.6, +279.1  +24.2, +143.5, +203.6
Setup, ``shift``, SS (ns)           +4.58                  +4.55
Hold, FF, TT, SS (ps)               +10.3, +17.0, +28.5    +10.1, +16.0, +24.2
Clock latency, skew at SS (ps)      272.4, 19.5            275.7, 13.1
Port register skew (ps)             6.9                    5.2
Synthesized cells                   49,209                 48,911
Placed cells                        55,085                 56,666
Utilization, routed                 59.9 %                 60.6 %
Power on the workload (mW)          81.19                  90.28
Macros, clock, leakage (mW)         61.39, 4.54, 1.21      67.39, 5.31, 1.21
Workload time, energy               78,098 ns, 6,341 nJ    71,218 ns, 6,430 nJ
Static IR drop (%)                  2.05                   2.13
DRC violations                      0                      0
Mutants caught                      100 %                  100 %
=================================== ====================== ======================

The frozen check compared the grade's ports, pins, pin order and outline with
release 1.0's ECO DEF, and all four items passed. The power rises with the
clock, because the workload runs in 9 % less time at 1.1 GHz while its energy
rises 1.4 %, and because each macro is taken at 4.4 mW instead of 4 mW in the
grade's limits. The leakage is unchanged, since the grade has fewer SLVT cells
than release 1.1 (10.8 % against 11.2 %). The drop follows the power at the
same worst row, by the clock root in the channel south of RE1 and RE2.

An earlier start of this run, from the same build, failed the gate-level check
on two of 48 runs with LLR words that differed from the model. Make targets
started in the same build folder during that run had rewritten release 1.1's
patched copy, its case files among them, while the gate-level runs read them.
The run was started again with nothing else running in the build, and all 48
gate-level runs passed. The stage stamps and copies are rewritten in place,
which the README lists among the open items.
