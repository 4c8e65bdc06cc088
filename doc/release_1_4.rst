..
   ----------------------------------------------------------------------------
   release_1_4.rst  -  release 1.4, the power build
   ----------------------------------------------------------------------------

=====================================================
Mawenzi-PDCCH release 1.4: power recovery
=====================================================

1. Release
==========

Release 1.4 is a lower-power build of release 1.1. It has release 1.1's
function, with symmetric LLR saturation, its 1.0 GHz core clock at SS, its
outline, its pins at the same places, layers and sizes, and the same nine
macros, so it replaces release 1.1 in a chip without change at the pins. No
cycle timing at any port changes. On the workload at TT its standard cells
take 12.09 mW against release 1.1's 19.80 mW, 39 % less, where the target
asked for a fifth. The five earlier builds are still built and signed off
unchanged beside it.

The power comes from finer clock gating. Release 1.1 gates four datapath
units, closed only outside a slot, which the workload leaves for about 4 % of
its cycles. Release 1.4 adds a gate for each register bank that holds its
value at most edges, 56 in all, opened by the bank's own load condition. The
layout is the release's flow run again on the new netlist.

The build is given in the following table.

=========== ================ ============ ==========================================
Build       Folder           Targets      Sign-off configuration
=========== ================ ============ ==========================================
Release 1.4 ``build/power``  ``power-*``  ``signoff/mawenzi_pdcch_power.toml``
=========== ================ ============ ==========================================

The build is signed off on a working tree (run ``power-4``), and a clean
``make signoff`` of commit ``8d68cd1`` gave SIGNOFF PASS for all six
configurations (run ``signoff-16``). The clean ``make signoff`` of the release
commit and the release runs on its build (run ``releases-4``) are recorded in
``runs/``, and the README gives their verdicts.

2. Sources and settings
=======================

The build's RTL is release 1.1's patched copy with the patches of
``eco/power/`` applied after release 1.1's own, so ``rtl/``, ``model/``,
``tests/cases/`` and ``constraints/`` keep their text and every earlier build
rebuilds unchanged. ``1-rtl.patch`` holds the gates, and its header lists each
gate with the baseline rows that called for it. ``2-documents.patch`` holds the
build's own text of the specification, section 8.3, which gives the bank
gates, their enables and the one narrowed load. The checkout's specification
keeps describing releases 1.0 to 1.3. No patch touches the model, the vector
generator or a case file, and ``make power-cases-check`` shows that every bench
run reads release 1.1's case files.

The rules of every gate are those of release 1.1's unit gates. Each enable is
ORed with the unit's synchronized reset, so that gated flops see edges in
reset, and ``scan_en`` is the test enable. Each register keeps its load
condition behind its gate, so its value never depends on whether the gate is
open, and no register stage is added or removed. Enables are taken from
registers through a few gates of logic, because a gate's clock arrives ahead
of its registers' clock.

The build is timed with release 1.1's ``constraints/func.sdc`` and
``constraints/shift.sdc``, with nothing excepted for the new gates. Its pins
are read from release 1.0's ECO DEF. ``flow/power.tcl`` holds every layout
setting of the build, including those that still equal the release's: the
clock tree's root buffer, buffer list, skew target and clustering, and the Vt
handling of synthesis and repair.

3. Power
========

3.1 Groups and units
--------------------

The following table gives the power on the workload at TT by group in mW,
against release 1.1 (runs ``power-1`` and ``power-4``). The macros' stated
36.0 mW of the locked limits stand in the total only.

============== ============ ============ ========
Group          Release 1.1  Release 1.4  Change
============== ============ ============ ========
Clock buffers  4.496        2.451        -2.045
Clock gates    0.048        0.134        +0.086
Registers      10.503       4.856        -5.647
Combinational  4.752        4.649        -0.103
Macros         25.393       25.393       0.000
Macros, stated 36.000       36.000       0.000
Total          81.192       73.484       -7.708
============== ============ ============ ========

Of the registers' power, the clock pins take an estimated 3.46 mW against
9.03 mW. Standard-cell leakage rises from 0.05 to 0.06 mW. The following
table gives the standard-cell power of each unit in mW.

============ ============ ============ ========
Unit         Release 1.1  Release 1.4  Change
============ ============ ============ ========
u_ingest     1.293        0.277        -1.016
u_re_buffer  0.364        0.241        -0.123
u_scheduler  1.357        0.404        -0.953
g_lane[0]    7.093        6.986        -0.107
u_estimator  4.133        1.271        -2.862
u_packer     0.494        0.168        -0.326
u_events     0.144        0.037        -0.107
u_cfg_core   0.287        0.033        -0.254
u_ring_node  0.085        0.084        -0.001
Top level    0.004        0.004        0.000
Clock tree   4.544        2.585        -1.959
Total        19.80        12.09        -7.71
============ ============ ============ ========

The lane is now 58 % of the standard-cell power. Its pipeline registers load
at 37 to 96 % of the edges, so it keeps its unit gate alone.

3.2 Changes and their runs
--------------------------

Each step was taken from the largest rows of release 1.1's baseline and judged
by the run after it. The following table gives the standard-cell power after
each step.

====================================== ============= ============== ========
Step                                   Run           Standard cells Change
====================================== ============= ============== ========
Release 1.1 as signed off              ``power-1``   19.80 mW       -
Laid out again by the build's flow     ``power-2``   20.23 mW       +0.43
56 bank gates, estimator input         ``power-3``   12.44 mW       -7.79
narrowed
Arrays as registers of their own       ``power-4``   12.09 mW       -0.35
====================================== ============= ============== ========

The baseline ranked the banks in three groups, and the gates took each. The
estimator's banks with an RTL enable (sums, gains and gain slots, 1,956
flops) fell from 2.18 to 0.06 mW. The free-clock banks that hold between
loads (the descriptor queue, both copies of the slot configuration, the event
queue and the scheduler's pending units, 1,140 flops) fell from 1.37 to
0.003 mW. The wide data registers (882 flops) fell from 1.02 to 0.14 mW, and
69 smaller banks from 1.46 to 0.16 mW. The leaves behind a closed gate stop
switching too, which saved 1.96 mW in the tree. Run ``power-4``, section 5,
gives the rows.

One load condition was narrowed as a data measure. The estimator's input
register took every beat of the lane and now takes only the beats that carry
a pilot product, the only ones that are summed. It fell from 0.248 to
0.061 mW, and the estimator's logic switching from 0.462 to 0.293 mW.

The arrays of run ``power-3`` are the candidate queue's entries and the lane's
``info_fifo``. Written from blocks on different gated clocks, they were read
by sign-off's RTL check as memories with write ports on several clocks, which
it could not map. Each entry is now a register of its own in its generate
block.

3.3 Macros
----------

The macros take 61.393 mW in both releases, an unchanged estimate. Each macro
is taken at the stated 4.0 mW of the locked limits, plus the clock pin's
1.345 pJ on each edge of its Liberty view, which no chip-enable condition
holds back, plus its other pins and leakage. The following table gives the
split in mW.

=========================== ======= ========== =========== ======== =======
Part                        Stated  Clock pin  Other pins  Leakage  Total
=========================== ======= ========== =========== ======== =======
Nine macros                 36.000  24.210     0.023       1.160    61.393
=========================== ======= ========== =========== ======== =======

No access pattern moves the first two parts, and every macro is accessed
exactly as often as the function needs (run ``power-1``, section 5). The
macros' clock pins stay on the free clock. A gated macro clock would lower the
estimate but not a real SRAM's power, and would cut the macro lead branches
of the tree. The macro goal of the build, at most 61.40 mW, is a guard only.

4. Clock gates
==============

The netlist holds 60 ``ICG`` cells, the four unit gates of release 1.1 and 56
bank gates, with 7,439 of the 8,557 registers behind a gate. The following
table sums them by unit (run ``power-4``). A unit gate's registers count
every register below it, and a bank gate inside a unit is clocked by the
unit's gated clock. Duty is the share of the workload's cycles in which the
enable is high.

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

The unit gates open at 95.99 % of the cycles, as in release 1.1. ``make
power-clock-gates`` writes the full table, with each gate's cell, its
registers by bank and its duty, into
``build/power/checks/clock_gates/clock_gates.rst``. It runs the workload on
the build's RTL to count the enables, reads the gates from the final netlist,
and stops on a gate that drives no register.

5. What was not done
====================

The following measures of the plan were not taken.

- **Clock tree settings.** The tree keeps release 1.0's root buffer, buffer
  list, skew target and clustering, which ``flow/power.tcl`` states. The
  gates moved most registers behind them, and the target was met before any
  setting was tried. The settings can be set for this build alone since
  commit ``385dac1`` (run ``signoff-14``).
- **Vt and sizing.** Standard-cell leakage is about 0.06 mW at TT, so the Vt
  mix is no power measure here, and no Vt or sizing step was made, because the
  target was met after gating with 3.75 mW to spare. Synthesis and repair
  choose the Vt as in release 1.1, and the Vt bars are met.
- **Data.** Only the estimator's input register was taken as a data measure
  (section 3.2). The multipliers' operands, the reciprocal and the wide read
  buses are not held and stay as in release 1.1.

6. Timing
=========

6.1 Sign-off figures
--------------------

The following table gives the sign-off figures beside release 1.1's (runs
``signoff-13`` and ``power-4``).

=================================== ========================= =========================
Figure                              Release 1.1               Release 1.4
=================================== ========================= =========================
Setup, ``func``, SS, TT, FF         +40.9, +212.6, +279.1 ps  +34.0, +186.6, +258.0 ps
Setup, ``shift``, SS                +4.58 ns                  +4.55 ns
Hold, FF, TT, SS                    +10.3, +17.0, +28.5 ps    +9.5, +16.2, +27.9 ps
Clock latency, skew at SS           272.4 ps, 19.5 ps         256.7 ps, 40.8 ps
Port register skew at SS            6.9 ps                    16.1 ps
Synthesized, placed cells           49,209, 55,085            49,238, 57,242
Standard-cell area                  7,361 um^2                7,544 um^2
Utilization, routed                 59.9 %                    60.4 %
Worst-case slot                     22,860 cycles             22,860 cycles
RE-buffer read to LLR write         17 cycles                 17 cycles
Workload                            78,098.3 ns               78,098.3 ns
=================================== ========================= =========================

The worst setup path at SS is a lane path, and the worst hold path at FF a
scan hop from ``u_estimator.gains`` to ``u_estimator.u_solver.gain_slots``,
between registers behind two bank gates. The skew is measured over all
registers of ``clk``, so it includes the offset of each gated branch. The port
register skew stays within its limit of 50 ps. Sign-off timed 37,096 endpoints
against release 1.1's 36,984 and kept its 15 exceptions, so nothing was
excepted for the new gates.

6.2 Clock insertion delay
-------------------------

The new netlist has its own tree, which moves the insertion delay. The
following table gives it from the rising edge at each clock port in ps, taken
as in the integration notes (section 3.2), against release 1.1's (run
``power-4``, ``make power-handoff-report`` and ``make handoff-report``).

============ ========= ======= ======= ======= ======= ======= ======= =======
Clock        Sinks     Release SS min  SS mean SS max  FF min  FF mean FF max
============ ========= ======= ======= ======= ======= ======= ======= =======
``clk``      registers 1.1     236.7   264.2   295.2   142.2   159.9   181.0
\            \         1.4     210.7   246.7   289.0   129.1   151.8   184.0
``clk``      macros    1.1     199.4   216.6   235.9   109.2   125.5   145.0
\            \         1.4     185.9   203.6   228.5   102.3   118.9   142.7
``ring_clk`` registers 1.1     82.3    90.7    99.3    49.5    54.6    59.8
\            \         1.4     83.6    91.7    100.2   50.0    54.8    60.1
============ ========= ======= ======= ======= ======= ======= ======= =======

The mean arrival on the registers of ``clk`` is 17.5 ps earlier at SS and
8.1 ps earlier at FF. The macros keep their lead on the registers that feed
them, 47.5 to 64.7 ps at SS and 30.3 to 55.5 ps at FF (clock report).

6.3 Port timing
---------------

The figures count from the rising edge at the block's clock port, as in the
integration notes (section 4.2), with the constraints' derates and no clock
uncertainty (run ``power-4``). The input figures are given in the following
table in ps.

============================== ======= ========= ======== ========= ========
Inputs                         Release SS setup  SS hold  FF setup  FF hold
============================== ======= ========= ======== ========= ========
``fft_*`` inputs               1.1     143.1     176.9    65.7      112.3
\                              1.4     198.4     181.8    96.1      118.6
``cand_*`` inputs              1.1     146.3     157.9    39.9      115.5
\                              1.4     164.7     155.7    43.0      115.9
``llr_*`` inputs               1.1     174.7     151.4    46.8      113.8
\                              1.4     138.8     157.1    34.3      115.3
``ring_in_*``                  1.1     1,325.0   37.3     633.1     30.8
\                              1.4     1,348.4   38.5     609.6     31.4
``scan_in[6:0]``               1.1     43.5      163.7    -25.5     120.2
\                              1.4     32.7      148.2    -30.1     111.7
``scan_in[7]``                 1.1     102.9     -19.3    45.2      -8.9
\                              1.4     227.1     -114.4   92.1      -50.1
``scan_en``                    1.1     357.7     -13.9    193.0     12.9
\                              1.4     395.8     -35.4    219.8     -2.4
============================== ======= ========= ======== ========= ========

The output figures are given in the following table in ps.

============================== ======= ======== ======== ======== ========
Outputs                        Release SS max   SS min   FF max   FF min
============================== ======= ======== ======== ======== ========
``fft_ready``                  1.1     590.0    498.3    331.2    281.4
\                              1.4     628.3    517.6    337.0    286.8
``cand_ready``                 1.1     487.3    410.2    260.5    226.0
\                              1.4     496.1    412.1    263.8    224.5
``llr_req_ready``              1.1     481.0    407.6    259.5    223.7
\                              1.4     525.8    443.3    276.9    237.5
``llr_rsp_*``                  1.1     480.9    383.2    259.4    212.7
\                              1.4     507.0    396.8    272.4    220.7
``llr_evt_*``                  1.1     479.7    380.4    260.1    210.5
\                              1.4     494.5    370.2    262.4    206.3
``ring_out_*``                 1.1     294.5    224.8    147.7    118.0
\                              1.4     323.1    234.1    158.4    122.5
``scan_out[6:0]``              1.1     648.4    402.2    339.0    223.0
\                              1.4     618.4    379.3    330.4    211.4
``scan_out[7]``                1.1     604.2    512.4    289.7    250.7
\                              1.4     493.5    428.5    248.8    217.6
============================== ======= ======== ======== ======== ========

The ``fft_*`` inputs need 55.3 ps more setup at SS than in release 1.1, and
``llr_req_ready`` leaves up to 44.8 ps later. The resets' paths into their synchronizers take 105.9 ps
(``rst_n``) and 60.9 ps (``ring_rst_n``) at SS, against 73.9 ps and 56.0 ps.

``make power-port-models`` times every port of the build's timing models and
of release 1.1's with release 1.1's hand-off SDC, at SS for setup and at FF
for hold. 420 of the 421 timed ports change by 0.1 ps or more. The port
delays count from release 1.1's reference register on ``clk``,
``u_estimator.gains[463]``, which in release 1.4 sits behind a bank gate, so
part of every shift comes from that choice. The largest loss among the
functional ports is 53.4 ps on ``fft_first``, which keeps 30.5 ps of setup
slack at SS. The build's own hand-off SDC counts from
``u_estimator.u_solver.gain_slots[152]`` on ``clk`` and
``u_ring_node.cfg_data[206]`` on ``ring_clk``.

7. Drop and Vt mix
==================

The following table gives the static drop and the Vt mix at sign-off beside
release 1.1's (runs ``signoff-13`` and ``power-4``).

================================ ====================== ======================
Figure                           Release 1.1            Release 1.4
================================ ====================== ======================
Static drop, worst rail          2.05 %                 1.93 %
RVT, LVT, SLVT (cells)           66.2, 22.6, 11.2 %     66.5, 23.2, 10.3 %
RVT, LVT, SLVT (area)            72.3, 20.5, 7.2 %      72.0, 20.9, 7.1 %
================================ ====================== ======================

The drop falls with the power. The floorplan, the macros and the M9 straps
are release 1.1's. The Vt mix meets the bars of the requirements, SLVT at
most 35 % and RVT at least 30 %.

8. Own checks
=============

The build runs the release's own checks on its own netlist and adds three
of its own. Their results on run ``power-4`` are given in the following
table.

======================= ====================================================
Check                   Result
======================= ====================================================
Trace check             12 bench runs on release 1.1's patched RTL and on
                        the build's RTL, every output port identical at
                        every edge, 372,316 of ``clk`` and 37,222 of
                        ``ring_clk``
Clock-gate report       60 gates, 7,439 registers behind gates, duty 0.1 to
                        96.0 %
Clock gate wrapper      no edge with enable, reset and ``scan_en`` low, every
                        edge with each other combination. A test enable
                        stuck high is caught
Latency                 at most 17 cycles from the last data RE read to the
                        LLR word write, bound 18
Scan shift              8 chains, 1,379 shift cycles, chain lengths as in
                        release 1.1
Four-state reset        on the RTL and on the final netlist
Clock report            port register skews and the macros' lead within
                        their limits
Floorplan, Vt mix       pass
Views read-back         both modes and the abstract
======================= ====================================================

The trace check was seen to fail on a copy whose ``llr_evt_valid`` is one
cycle late, at ``clk`` edge 10,337. The clock-gate report was seen to fail on
a netlist whose first gate drives a net of its own. The unit tests run on the
build's copy, and a stuck bit in the channel reconstruction fails them. These
three are planted faults of the build (``trace_event_late``,
``clock_gate_cut`` and ``reconstruct_low_bit``), each caught by hand. No proof
by the equivalence checker against release 1.1's RTL is claimed, because the
narrowed load changes the estimator input register's contents.

9. Building and checking
========================

The build's targets are given in the following table. The own checks of
release 1.0 run on the build as ``power-`` twins.

=================================== ==================================================
Target                              Does
=================================== ==================================================
``make power-source``               Patched copy and design description
``make power-gds``                  Synthesis to GDS in ``build/power``
``make power-views``                Hand-off views in ``build/power/views``
``make power-views-check``          Read-back of the views
``make power-signoff-run``          Sign-off run of the build
``make power-trace-check``          Port traces against release 1.1
``make power-trace-bad-input``      Trace check on an output one cycle late
``make power-clock-gates``          Clock-gate report
``make power-port-models``          Ports of the timing models against release 1.1
``make power-handoff-report``       Clock insertion delay and port timing
``make power-baseline``             Power tables of a sign-off run
``make power-cases-check``          Case files of every bench run
``make power-unit-check``           Unit tests on the build's copy
``make power-unit-mutants``         Mutants of the unit tests
``make power-picture``              Layout picture
=================================== ==================================================

``make signoff`` runs the build as a sixth group after release 1.1's, with its
own checks, the trace check, the clock-gate report and their bad inputs, and
``make ci`` runs its lock, design, bench, coverage and mutant checks, its case
check and its unit tests with their mutants.

10. Sign-off
============

``signoff/mawenzi_pdcch_power.toml`` includes the locked 1.0 GHz limits and the
common file, names its own modes and carries three goals: standard cells at
most 15.84 mW on the workload at TT, macros at most 61.40 mW, and the workload
from 78,097.8 to 78,098.8 ns. Its frozen check keeps the ports, pins, pin order
and outline of release 1.0's ECO DEF, which shows the build to be
pin-compatible with release 1.1. It plants 13 faults, the ten of release
1.0's checks on the build and the three of section 8.

Run ``power-4`` gave SIGNOFF PASS with 28 checks and ``--record``, on a working
tree without a lock folder, so its lock check did not apply. A clean ``make
signoff`` of commit ``8d68cd1`` gave SIGNOFF PASS for all six configurations,
with the five earlier ECO DEFs and views unchanged and the power build's equal
to run ``power-4``'s (run ``signoff-16``). One of its 78 steps, the base's
sign-off run, was killed for memory beside two release runs and passed when
run again alone in the same build. That build and the release runs begun on it
were lost when the machine's cache folder, which held the build folder, was
emptied. The clean ``make signoff`` of the release commit and the
release runs on its build with every planted fault (run ``releases-4``) are
recorded in ``runs/``, and the README gives their verdicts.

11. Open items
==============

- The power excludes glitches, because the activity comes from a run without
  cell delays, as in release 1.1's sign-off. The macros' figure is an estimate
  from the stated power and the Liberty's clock-pin energy.
- Hold at FF is +9.5 ps after the 10 ps hold uncertainty, on a scan hop
  between two gated banks.
- The port timing moves by up to 55.3 ps at SS against release 1.1, within
  every budget, and a top that budgeted release 1.1's figures tightly must
  check it again (section 6.3).
- The open items of release 1.1 hold for this build too.
