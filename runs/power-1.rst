..
   ----------------------------------------------------------------------------
   power-1.rst  -  power baseline of release 1.1 on the workload
   ----------------------------------------------------------------------------

============================================
power-1: power baseline of release 1.1
============================================

Run ``power-1`` read release 1.1's sign-off run of a clean build, run
``signoff-13`` of commit ``8db7261``, with the working tree on ``385dac1``. The
commits between them changed documents and turned the clock tree script's
literals into settings of the same values, so the layout is release 1.1's.
``make power-baseline``, with its variables pointed at that run's build
folder, read the run's ``report.json``, the power of every instance at TT
(``power/instances.tsv``), the workload's activity of every pin from a
zero-delay simulation of the final netlist over 78,098.3 ns
(``activity/activity.tcl``), the routed netlist
(``build/llr_symmetric/layout/mawenzi_pdcch.v``) and the workload's case files
of release 1.1.
``flow/power_report.py`` wrote the tables below, and the file of all 287 banks
beside this record (``power-1.banks.tsv``).

Every sum of the instances equals its figure in ``report.json`` to 0.0000 %,
where 0.5 % would fail::

    PASS power_report: 81.19 mW, 19.80 mW in standard cells, groups within 0.0000 % of report.json, 4 gates, 287 banks, tables in build/power_baseline/power.rst

1. Groups and units
===================

Release 1.1 takes 81.19 mW at TT on the workload. The macros take 61.39 mW of
it, and the standard cells 19.80 mW, which the power build must bring to
15.84 mW or less. The following table gives each group in mW. The macros'
36.0 mW stated in the locked limits stand in the total only.

============== ====== ======== ========= ======= ======
Group          Cells  Internal Switching Leakage Total
============== ====== ======== ========= ======= ======
Clock buffers  591    1.550    2.946     0.001   4.496
Clock gates    4      0.019    0.029     0.000   0.048
Registers      8,557  9.900    0.593     0.009   10.503
Combinational  45,933 1.407    3.306     0.040   4.752
Macros         9      24.217   0.017     1.160   25.393
Macros, stated 9      -        -         -       36.000
Total          55,094 37.091   6.890     1.211   81.192
============== ====== ======== ========= ======= ======

Registers take 53 % of the standard-cell power, and 9.03 mW of their
10.50 mW goes to their clock pins (section 3). With the clock tree, 13.57 mW
of the 19.80 mW is spent on clocking. The following table gives the
standard-cell power of each unit in mW, with the clock pins of its registers.

============ ====== ========= ======== ========= ====== ========== =========
Unit         Cells  Registers Internal Switching Total  Clock pins Share (%)
============ ====== ========= ======== ========= ====== ========== =========
u_ingest     6,579  956       1.145    0.144     1.293  1.104      6.5
u_re_buffer  1,358  135       0.206    0.157     0.364  0.151      1.8
u_scheduler  4,273  1,111     1.338    0.016     1.357  1.323      6.9
g_lane[0]    18,013 1,844     3.982    3.090     7.093  2.072      35.8
u_estimator  18,594 3,045     3.652    0.462     4.133  3.407      20.9
u_packer     1,593  408       0.464    0.030     0.494  0.449      2.5
u_events     445    123       0.144    0.000     0.144  0.144      0.7
u_cfg_core   557    235       0.287    0.000     0.287  0.287      1.5
u_ring_node  2,358  696       0.084    0.000     0.085  0.084      0.4
Top level    720    4         0.004    0.000     0.004  0.004      0.0
Clock tree   595    0         1.568    2.975     4.544  -          23.0
============ ====== ========= ======== ========= ====== ========== =========

A cell without a hierarchical name takes the unit of most of its neighbours,
as the unit map does. The lane is the only unit whose logic switches much
(3.09 mW). Every other unit's power is almost all its registers' clock pins.

2. Clock trees
==============

The four clock gates of the specification, section 8.3, share one enable net,
``slot_busy`` ORed with the reset, which the activity gives high for 0.9599 of
the workload. They pass 96 % of the edges to 5,678 registers and so save 4 %
of their clock power. The following table gives the trees by stage in mW, each
gate's branch with its own buffers.

======================= =========================== ===== ========= =======
Branch                  Stage                       Cells Sinks     Power
======================= =========================== ===== ========= =======
``clk``, free           root and trunk buffers      15    -         0.232
``clk``, free           macro lead branches         55    9 macros  0.373
``clk``, free           leaf buffers                108   2,181     1.083
``clk``, free           register clock pins (est.)  -     2,181     2.587
u_estimator_gate        gate, trunk and leaves      191   3,045     1.397
u_estimator_gate        register clock pins (est.)  -     3,045     3.407
g_lane[0].u_lane_gate   gate, trunk and leaves      144   1,844     0.967
g_lane[0].u_lane_gate   register clock pins (est.)  -     1,844     2.072
u_ingest_gate           gate, trunk and leaves      28    503       0.300
u_ingest_gate           register clock pins (est.)  -     503       0.565
u_packer_gate           gate, trunk and leaves      20    286       0.150
u_packer_gate           register clock pins (est.)  -     286       0.310
``ring_clk``, free      all buffers                 34    698       0.043
``ring_clk``, free      register clock pins (est.)  -     698       0.084
======================= =========================== ===== ========= =======

Leaf buffers take 3.52 mW of the tree's 4.54 mW. A leaf buffer clocks 14 to
23 registers, and the leaves of ``clk`` take 0.44 uW per register. A gate ahead
of the leaves saves that share as well as the register's own 1.14 uW at its
clock pin.

3. Register clock pins
======================

A register's clock pin energy in the Liberty views depends on the state of D,
SE, SI and QN. The 1,663 registers whose D and QN never change all hold QN
high, and give 1.212 fJ per cycle for ``SDFHx1`` in RVT, against 1.162 fJ over
all 7,769 of them. The script therefore fits each cell's internal power to its
clock and output rates and takes a register's clock part as its internal power
less its output changes times the fitted energy of a change (1.238 fJ for
``SDFHx1`` in RVT). That gives 9.025 mW for the clock pins of all registers.
The quiet registers' energy would give 9.41 mW, and a fit of the clock energy
alone 9.02 mW.

4. Register banks
=================

A bank is an RTL register without its indices. Its load share is the share of
the workload's clock edges at which it takes a new value. The bits' changes
only bound it. The highest change rate of one bit is a lower bound, and the sum
over the bits an upper bound, which bounds nothing above 1. Clock duty is the
share of the free clock's edges that reach the bank. The following table gives
the 25 banks of highest power, in mW.

=========================================== ===== ===== ====== ===================== ===== ======= =======
Bank                                        Flops Power Clock  Clock root            Clock Share,  Share,
                                                          pins                       duty  lower   upper
=========================================== ===== ===== ====== ===================== ===== ======= =======
u_estimator.sum_pilot                       832   0.953 0.941  u_estimator_gate      0.960 0.0185  5.81
u_scheduler.u_queue.entries                 540   0.654 0.654  clk                   1.000 0.0000  0.0006
u_estimator.gains                           556   0.596 0.596  u_estimator_gate      0.960 0.0006  0.147
g_lane.u_lane.u_reconstruct.sum_q           132   0.281 0.148  g_lane[0].u_lane_gate 0.960 0.5114  59.6
u_estimator.u_solver.gain_slots             256   0.273 0.273  u_estimator_gate      0.960 0.0010  0.136
u_ingest.slot_cfg                           211   0.255 0.255  clk                   1.000 0.0000  0.0013
u_cfg_core.cfg                              211   0.253 0.253  clk                   1.000 0.0000  0.0013
u_estimator.beat                            122   0.248 0.138  u_estimator_gate      0.960 0.9598  42.7
g_lane.u_lane.pilot_q                       136   0.244 0.152  g_lane[0].u_lane_gate 0.960 0.5114  57.7
u_estimator.sum_energy                      208   0.241 0.239  u_estimator_gate      0.960 0.0179  0.917
g_lane.u_lane.fanout_q                      128   0.238 0.149  g_lane[0].u_lane_gate 0.960 0.4483  45.5
g_lane.u_lane.u_reconstruct.low_q           100   0.227 0.112  g_lane[0].u_lane_gate 0.960 0.4896  42.7
g_lane.u_lane.u_reconstruct.high_q          100   0.207 0.112  g_lane[0].u_lane_gate 0.960 0.4922  43.4
g_lane.u_lane.y_q                           96    0.199 0.112  g_lane[0].u_lane_gate 0.960 0.4473  41.5
u_re_buffer.rd_data                         128   0.169 0.143  clk                   1.000 0.1142  13.7
u_ingest.beat_data                          128   0.155 0.146  clk                   1.000 0.0347  4.25
u_ingest.wr_data                            128   0.149 0.141  u_ingest_gate         0.960 0.0344  4.25
g_lane.u_lane.info_fifo                     132   0.144 0.144  g_lane[0].u_lane_gate 0.960 0.0369  0.452
g_lane.u_lane.u_reconstruct.result_q        68    0.125 0.077  g_lane[0].u_lane_gate 0.960 0.5114  28.8
u_packer.llr_rsp_data                       108   0.125 0.123  clk                   1.000 0.0100  1.00
u_packer.write_data                         108   0.116 0.114  u_packer_gate         0.960 0.0100  1.00
u_events.entries                            92    0.107 0.107  clk                   1.000 0.0001  0.0030
u_ingest.g_gold.u_gold.x1                   93    0.103 0.102  u_ingest_gate         0.960 0.0038  0.321
u_packer.assembly                           96    0.103 0.101  u_packer_gate         0.960 0.0100  0.887
u_ingest.g_gold.u_gold.x2                   93    0.103 0.102  u_ingest_gate         0.960 0.0044  0.376
=========================================== ===== ===== ====== ===================== ===== ======= =======

147 banks with 2,879 flops and 2.73 mW run on a free clock. The following
table gives them by unit.

=============== ===== ===== ====== ============================================
Unit            Banks Flops Power  Largest banks
=============== ===== ===== ====== ============================================
u_scheduler     73    1,111 1.341  u_queue.entries, pending, tag
u_ingest        28    453   0.549  slot_cfg, beat_data, ingest_evt
u_cfg_core      11    235   0.287  cfg, st_data, holdoff
u_re_buffer     2     135   0.178  rd_data, read_macro
u_events        9     123   0.144  entries, llr_evt_addr, llr_evt_id
u_packer        7     122   0.141  llr_rsp_data, read_addr, llr_req_ready
u_ring_node     13    696   0.084  ``ring_clk``: cfg_data, pending_fields, live_fields
Synchronizers   4     4     0.003  reset synchronizers of both clocks
=============== ===== ===== ====== ============================================

The unit gates open on ``slot_busy``, which the ingest's slot state sets at the
first beat of a slot and clears at its end, so a gated register sees no edge
between slots. The logic that must act there, and the port-facing logic, stay
on the free clock (specification, section 8.3). The ingest's slot state and
first-beat register set ``slot_busy`` and must see the beat that starts a slot.
Its captured configuration sits in the same free-clock part of the unit,
although it loads only at the capture. The descriptor queue behind
``cand_ready`` belongs to the scheduler, which has a single clock input, so
the whole sequencer runs free with it. The configuration core serves the
configuration transfer at the slot start and the status mirror, which runs at
all times (specification, section 8.1). The decoder reads the LLR port after
the SLOT event, and the event register gives that event as the slot ends. The
RE buffer takes only the free clock, for its macros and its read register. The
ring node runs on ``ring_clk``, which has no gate.

5. Macros
=========

Each macro's accesses are the cycles in which its chip enable is high, and
its writes those in which its write enable is high. The seven RE buffers share
one write enable net. The needed accesses come from the workload's case files,
as the specification gives them (sections 2.5 and 3.1). Each of the 1,728 RE
words of a slot is written once, the bundle pass reads each word once and the
candidate pass each word of the 11 candidates' REGs once (56 CCEs of 72 words,
4,032 reads). The bench reads each of a slot's 480 LLR words once after its
SLOT event. The following table gives the three slots' accesses.

=========== ====== ===================== ===================== ============
Group       Macros Writes, measured      Reads, measured       Per macro
                   and needed            and needed
=========== ====== ===================== ===================== ============
RE buffers  7      5,184 of 5,184        17,280 of 17,280      each equal
LLR buffers 2      1,440 of 1,440        1,440 of 1,440        each equal
=========== ====== ===================== ===================== ============

No macro is accessed more often than the function needs. The following table
splits the macros' 61.39 mW. The clock pin takes 1.345 pJ on each edge of its
Liberty view, with no condition on the chip enable, and the stated part is
fixed by the locked limits, so no access pattern moves either.

=========================== ====== ========= =============== ======= ======
Part (mW)                   Stated Clock pin Other pins      Leakage Total
=========================== ====== ========= =============== ======= ======
One macro                   4.000  2.690     0.001 to 0.007  0.129   6.82
Nine macros                 36.000 24.210    0.024           1.160   61.393
=========================== ====== ========= =============== ======= ======

6. What the tables decide
=========================

The target asks for 3.96 mW less standard-cell power at the same function.
Gating a register saves its clock pin's power and, where the gate stands ahead
of the leaf buffers, its share of them, at the edges where the gate is closed.
The macros and the lane's pipeline are not worth attacking. The macros'
61.39 mW does not count towards the target, and no access pattern moves it.
Most of the lane's pipeline registers change at 37 to 96 % of the edges.

The banks fall into three groups by their bounds, each of at least 8 flops, as
the following table gives in mW.

=================================== ===== ===== ====== ========== ===============================
Group                               Banks Flops Power  Clock pins Largest banks
=================================== ===== ===== ====== ========== ===============================
Load share below 0.2 (upper bound)  54    3,403 3.206  3.202      queue entries, gains,
                                                                  gain_slots, slot_cfg, cfg
Share open, lower bound below 0.2   47    3,134 3.678  3.522      sum_pilot, sum_energy, rd_data,
                                                                  beat_data, wr_data
Lower bound 0.2 or more             36    1,647 3.152  1.861      lane pipeline, estimator beat
=================================== ===== ===== ====== ========== ===============================

A later run should gate, in this order:

1. The estimator's banks with an RTL enable: ``sum_pilot``, ``gains``,
   ``u_solver.gain_slots``, ``sum_energy``, ``sum_rho_re`` and ``sum_rho_im``,
   1,956 flops and 2.17 mW of clock pins, now behind the estimator's gate. The
   gain banks load at no more than 15 % of the edges. The sums' share is open
   above 1.8 %, and their RTL enables give it.
2. The free-clock banks that hold between loads, each by its own load
   condition: the descriptor queue's ``entries`` (0.654 mW), ``slot_cfg`` and
   ``cfg`` (0.508 mW), the event queue's ``entries`` and the scheduler's
   ``pending``, 1,140 flops and 1.37 mW of clock pins.
3. The wide data registers with an enable: ``rd_data``, ``beat_data``,
   ``wr_data``, ``llr_rsp_data``, ``write_data``, ``assembly`` and the Gold
   generators' ``x1`` and ``x2``, 882 flops and 0.97 mW of clock pins.

The first two groups hold 3.53 mW of clock pins and, at 0.44 uW per register,
1.37 mW of leaf buffers. If their gates open on a tenth of the edges or fewer,
they save about 4.4 mW, less the gates and their new trunks, against the
3.96 mW needed. The third group, with 1.36 mW of pins and leaves, keeps the
margin.

7. Checks
=========

The script was seen to fail on a power table cut in its 1,001st line, on a
run without its activity and on a report whose clock power was raised by 1 %
(``make power-report-bad-input``)::

    FAIL power_report: build/power_baseline_bad/cut/power/instances.tsv:1001: 3 fields, expected 6
    FAIL power_report: build/power_baseline_bad/no_activity/activity/activity.tcl is missing
    FAIL power_report: clock tree 4.5442 mW against 4.5896 mW in report.json (0.990 %), 1 in all
    PASS power report bad input: each was stopped

``make power-clock-gates`` ran on release 1.1's RTL and routed netlist, with
the variables of the power build pointed at them. The RTL run of the workload
counts 74,964 of 78,098 cycles with each gate's enable high, which equals the
activity's duty of 0.9599::

    PASS clock_gates: 4 gates, 5,678 registers behind gates, enable duty 96.0 to 96.0 % over the workload, BENCH PASS, table in build/power_test/checks/clock_gates/clock_gates.rst

On a copy of the netlist whose first gate drives a net of its own, the report
failed (``make power-clock-gates-bad-input``)::

    FAIL clock_gates: gate g_lane[0].u_lane_gate drives no register (output net 'gate_cut'), 1 in all

8. Not covered
==============

The load shares are bounds from single bits. An RTL run that counts each
bank's loads would give them exactly, and the banks whose share is open need
it or their RTL enables. The leaf buffers' share of a newly gated bank depends on how
the tree builder clusters it behind its gate. Activity comes from a zero-delay
simulation, so glitch power is left out, as in the sign-off.
