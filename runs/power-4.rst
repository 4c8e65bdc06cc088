..
   ----------------------------------------------------------------------------
   power-4.rst  -  power build signed off with its gates
   ----------------------------------------------------------------------------

==================================================
power-4: power build signed off
==================================================

Run ``power-4`` laid out the fixed gating patch of run ``power-3`` on a working
tree of commit ``53c13e9``, whose changes were committed afterwards as
``8392d95`` to ``cba4245``. ``make power-gds power-views`` built the layout and
views in ``build/power``, and ``signoff run
signoff/mawenzi_pdcch_power.toml --record`` signed it off. The run passed::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mawenzi_pdcch_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check was not applicable only because that working tree had no lock
folder beside it. The run's figures are the rows of ``runs/signoff.csv`` for
``mawenzi_pdcch_power``.

``flow/power_report.py baseline`` read the run's power of every instance, its
activity and the routed netlist (``build/power/eco/mawenzi_pdcch.v``), with
release 1.1's case files, and wrote the tables below::

    PASS power_report: 73.48 mW, 12.09 mW in standard cells, groups within 0.0000 % of report.json, 60 gates, 287 banks, tables in /tmp/p4.rst

1. Figures
==========

The following table gives the sign-off figures beside release 1.1's (run
``signoff-13``) and those of the same flow without gates (run ``power-2``).

=================================== ================ ================ ================
Figure                              Release 1.1      power-2          power-4
=================================== ================ ================ ================
Standard cells on the workload (TT) 19.80 mW         20.23 mW         12.09 mW
Macros on the workload (TT)         61.39 mW         61.39 mW         61.39 mW
Workload                            78,098.3 ns      78,098.3 ns      78,098.3 ns
Setup at SS                         +40.9 ps         +30.9 ps         +34.0 ps
Hold at FF                          +10.3 ps         +9.7 ps          +9.5 ps
Clock skew, port register skew, SS  19.5, 6.9 ps     13.4, 6.4 ps     40.8, 16.1 ps
Placed cells                        55,085           55,456           57,242
Utilization, routed                 59.9 %           60.0 %           60.4 %
Static drop                         2.05 %           1.94 %           1.93 %
SLVT, RVT, LVT (cells)              11.2, 66.2,      11.4, 68.1,      10.3, 66.5,
                                    22.6 %           20.5 %           23.2 %
Pins with activity                  -                100 %            100 % of 233,740
=================================== ================ ================ ================

All three goals of the build pass: standard cells 12.091 mW against at most
15.84 mW, macros 61.393 mW against at most 61.40 mW, and the workload within
its window of 78,097.8 to 78,098.8 ns. The target is met with 3.75 mW to
spare.

2. Groups and units
===================

The following table gives the power by group in mW, against run ``power-1``.

============== ======= ======= ======= ======= =======
Group          Cells,  Cells,  power-1 power-4 Change
               power-1 power-4
============== ======= ======= ======= ======= =======
Clock buffers  591     598     4.496   2.451   -2.045
Clock gates    4       60      0.048   0.134   +0.086
Registers      8,557   8,557   10.503  4.856   -5.647
Combinational  45,933  48,027  4.752   4.649   -0.103
Macros         9       9       25.393  25.393  0.000
Macros, stated 9       9       36.000  36.000  0.000
Total          55,094  57,251  81.192  73.484  -7.708
============== ======= ======= ======= ======= =======

The register clock pins take an estimated 3.456 mW, against 9.025 mW in run
``power-1``. The following table gives the standard-cell power of each unit in
mW.

============ ======= ======= =======
Unit         power-1 power-4 Change
============ ======= ======= =======
u_ingest     1.293   0.277   -1.016
u_re_buffer  0.364   0.241   -0.123
u_scheduler  1.357   0.404   -0.953
g_lane[0]    7.093   6.986   -0.107
u_estimator  4.133   1.271   -2.862
u_packer     0.494   0.168   -0.326
u_events     0.144   0.037   -0.107
u_cfg_core   0.287   0.033   -0.254
u_ring_node  0.085   0.084   -0.001
Top level    0.004   0.004   0.000
Clock tree   4.544   2.585   -1.959
Total        19.798  12.091  -7.707
============ ======= ======= =======

The lane is now 58 % of the standard-cell power. Its pipeline registers load
at 37 to 96 % of the edges, so gates would save little there, and it keeps its
unit gate alone.

3. Clock trees
==============

The following table gives the tree of ``clk`` by stage in mW. A unit gate's
branch holds the gate, its trunk and the leaves of the registers that it
clocks directly, and a bank gate's branch the same below a bank gate.

=========================== ============== ======= ============== =======
Stage                       Cells, power-1 power-1 Cells, power-4 power-4
=========================== ============== ======= ============== =======
Free root and trunk         15             0.232   31             0.267
Macro lead branches         55             0.373   47             0.361
Free leaves                 108            1.083   36             0.223
Free register clock pins    -              2.587   -              0.501
Unit gate branches          383            2.814   148            1.516
Unit gate register pins     -              6.354   -              2.631
Bank gate branches          -              -       362            0.175
Bank gate register pins     -              -       -              0.242
=========================== ============== ======= ============== =======

The free leaves now clock 420 registers, against 2,181. The ``ring_clk`` tree
takes 0.037 mW and its registers' pins 0.084 mW, as before.

4. Clock gates
==============

``make power-clock-gates`` ran the workload on the build's RTL and counted each
gate's enable, and read the gates and their registers from the final
netlist::

    PASS clock_gates: 60 gates, 7,439 registers behind gates, enable duty 0.1 to 96.0 % over the workload, BENCH PASS, table in build/power/checks/clock_gates/clock_gates.rst

The following table sums the gates by unit. A unit gate's registers count
every register below it, and a bank gate inside a unit passes an edge only
when the unit gate is open as well.

============ ============== ===== ========= ==================
Unit         Unit gate,     Bank  Registers Bank gates' duty
             registers      gates           (%)
============ ============== ===== ========= ==================
u_ingest     503            7     910       0.10 to 8.86
u_cfg_core   -              1     211       0.10
u_re_buffer  -              1     128       22.23
u_scheduler  -              14    814       0.10 to 22.70
u_estimator  3,045          24    2,438     0.19 to 23.15
g_lane[0]    1,844          5     228       4.43 to 23.15
u_packer     286            3     321       1.94 to 17.39
u_events     -              1     92        0.15
Total        5,678          56    5,142
============ ============== ===== ========= ==================

The four unit gates keep their duty of 95.99 %. 1,118 registers stay on a free
clock, 698 on ``ring_clk`` and 420 on ``clk``. The largest of the latter are
the scheduler's tags and sequencer state (297), the ingest's slot state and
events (45) and the event port's outputs (31).

5. Rows attacked and their gains
================================

The baseline of run ``power-1`` ranked the banks in three groups (its section
6). The following table gives the power of each group's banks in mW before
and after.

=========================================== ===== ===== ======= ======= =======
Banks                                       Banks Flops power-1 power-4 Gain
=========================================== ===== ===== ======= ======= =======
Estimator banks with an RTL enable          6     1,956 2.184   0.063   2.121
Free-clock banks that hold between loads    5     1,140 1.368   0.003   1.365
Wide data registers with an enable          8     882   1.022   0.135   0.887
Other gated banks                           69    1,164 1.456   0.162   1.294
Banks on an unchanged clock root            199   3,415 4.473   4.493   -0.020
=========================================== ===== ===== ======= ======= =======

The gates saved 5.65 mW at the registers and 1.96 mW in the clock tree, whose
leaves behind a closed gate no longer switch. The gates themselves cost
0.09 mW. The largest single rows were ``u_estimator.sum_pilot`` (0.953 to
0.043 mW), ``u_scheduler.u_queue.entries`` (0.654 to 0.001 mW) and
``u_estimator.gains`` (0.596 to 0.002 mW).

One load was narrowed for data rather than for the clock. The estimator's
input register ``u_estimator.beat`` took every beat of the lane and now takes
only the beats that carry a pilot product. Its gate is open at 22.2 % of the
edges, and its power fell from 0.248 to 0.061 mW. The estimator's logic
switching fell from 0.462 to 0.293 mW with it.

6. Own checks
=============

Every own check of the build passed on this layout. Their results are given
in the following table.

======================= ====================================================
Check                   Result
======================= ====================================================
Trace check             12 runs, 372,316 edges of ``clk`` and 37,222 of
                        ``ring_clk``, every output identical to release
                        1.1's. A copy with ``llr_evt_valid`` one cycle late
                        fails at ``clk`` edge 10,337
Latency                 at most 17 cycles from the last data RE read to the
                        word write, bound 18
Scan shift              8 chains of 1,122 or 1,123 on ``clk`` and 698 on
                        ``ring_clk``, 1,379 shift cycles
Four-state reset        RTL and final netlist, bench passes
Clock gate wrapper      no edge with enable, reset and ``scan_en`` low, every
                        edge with each other combination
Vt mix                  SLVT 10.3 %, RVT 66.5 % of 57,242 cells
Views read-back         both modes and the abstract
======================= ====================================================

The three faults that are new for the build were each seen to be caught by
hand: ``trace_event_late``, ``clock_gate_cut`` and ``reconstruct_low_bit``.

The hand-off reports of the build (``make power-handoff-report``) and of
release 1.0's layout, which release 1.1 changed by four cells, were written
from the same commit. The build's clock insertion delay at SS is 246.7 ps mean
on the registers against 264.2 ps. ``make power-port-models`` timed every port
of the build's timing models and of release 1.1's with release 1.1's hand-off
SDC, and 420 of 421 timed ports changed by 0.1 ps or more. The port delays
count from release 1.1's reference register, ``u_estimator.gains[463]``, which
in the power build sits behind a bank gate, so part of every shift comes from
that choice. The integration notes give both reports (section 12).

7. Decision
===========

The build is adopted as release 1.4. The target was met after gating alone,
so no clock tree setting, Vt step or sizing step was tried, and the clock tree
keeps release 1.0's settings. The clean ``make signoff`` of all six
configurations follows (run ``signoff-16``).

8. Not covered
==============

The activity comes from a run without cell delays, so glitch power is left
out, as in release 1.1's sign-off. The macros' power is the locked limits'
stated figure and the Liberty's clock-pin energy, an estimate that no access
pattern moves. The lock check did not run.
