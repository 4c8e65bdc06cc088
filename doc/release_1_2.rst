..
   ----------------------------------------------------------------------------
   release_1_2.rst  -  release 1.2, the 1.1 GHz speed grade
   ----------------------------------------------------------------------------

=======================================================
Mawenzi-PDCCH release 1.2: the 1.1 GHz speed grade
=======================================================

1. Grade
========

Release 1.2 adds a faster speed grade of the block. The grade has release 1.1's
function, with symmetric LLR saturation, and its core clock runs at 1.1 GHz
(909 ps) at SS, 0.63 V and 100 C. It has release 1.1's outline, its pins at the
same places, layers and sizes, and the same nine macros, so it replaces release
1.1 in a chip without change at the pins. The ring clock and scan shift run at
100 MHz, and every other limit of the requirements holds as for release 1.1.
Releases 1.0 and 1.1 are still built and signed off unchanged beside it.

No cycle timing at any port changes. The LLR port answers a request in three
cycles, the handshakes are those of the interface datasheet, and the lane
writes each LLR word at most 17 cycles after the read of its last data RE.
The worst-case slot takes the same 23,116 cycles as release 1.1, so at the
shorter period it ends sooner.

The grade is built in ``build/grade_1100mhz`` by the ``grade-*`` targets of
``flow/grade_1100mhz.mk``, which run the release's stages and own checks with
the grade's settings. ``signoff/mawenzi_pdcch_1100mhz.toml`` signs it off
against the grade's locked limits, which differ from the release's only in the
core clock's 0.909 ns and in the 4.4 mW taken for each macro in the drop
analysis.

2. Sources and constraints
==========================

The grade's RTL is release 1.1's patched copy. Patches of the grade would go
into ``eco/grade_1100mhz/`` and apply after release 1.1's, but the grade needs
none, because the Vt plan met the clock (section 3), so its RTL equals release
1.1's. The bench is the locked testbench, and every run reads release 1.1's
case files, which ``make grade-cases-check`` confirms from the grade's design
description.

The settings of the grade are gathered in the following files.

=================================== =================================================
File                                Settings
=================================== =================================================
``constraints/func_1100mhz.sdc``    Core clock at 909 ps. The crossing bounds and the
                                    ``rst_n`` bound of one period follow it
``constraints/shift.sdc``           Scan shift at 100 MHz, shared with the releases
``flow/grade_1100mhz.tcl``          Pins from release 1.0's ECO DEF, the Vt rule's
                                    margins, the abstract open at the pins
``flow/grade_1100mhz.mk``           Build folder, RTL copy, case files, the views'
                                    notes
=================================== =================================================

The layout stages read ``flow/grade_1100mhz.tcl`` after ``flow/settings.tcl``.
The floorplan, the macro places, the power grid, the clock tree's structure,
scan stitching and the ECO stage's margins are release 1.0's.

3. Closure
==========

3.1 Runs
--------

The grade was closed in three runs, each judged at placement and taken to the
ECO stage. The following table gives them, and their records are in ``runs/``.

=========== ============================================== ============ ============ ===========
Run         Change                                         Placement    After ECO    Outcome
                                                           WNS (SS)     (router)
=========== ============================================== ============ ============ ===========
``grade-1`` Release 1.1 at 909 ps, Vt as synthesis chose    -30.0 ps     +26.3 ps     baseline
``grade-2`` Synthesis in RVT, LVT and SLVT by the rule      +20.0 ps     +10.8 ps     57.8 % at
                                                                                      floorplan
``grade-3`` Synthesis in all Vts, then RVT, then the rule   +7.3 ps      +13.5 ps     adopted
=========== ============================================== ============ ============ ===========

The baseline missed by 30 ps on twelve lane endpoints (MRC, phase ramp and
reconstruction) whose paths were already mostly LVT and SLVT. Those depths meet
1 ns in release 1.1, so the Vt plan came first. Run ``grade-2`` met the clock
without SLVT, but its RVT synthesis grew the cells by 10 %, and the fixed
outline then held them at 57.8 % utilization. Run ``grade-3`` keeps
synthesis's structure and area and sets the Vt by the rule alone. Every path
then met the clock, so neither the floorplan nor the RTL was changed, and the
specification's floorplan (section 7) holds for the grade as it stands.

3.2 Vt rule
-----------

The grade's Vt is set by ``flow/vt_rule.tcl``, not by the tools. Every logic
cell is set to RVT before placement, and timing repair may use RVT cells only.
In each stage the rule then moves a cell one Vt faster, RVT to LVT and then
LVT to SLVT, while the setup slack at SS of the paths through its outputs is
below the stage's margin, in at most four rounds for each step. After
placement and after the clock tree, which have repair still to come, a cell
with more than 40 ps of slack moves one Vt slower again where its paths keep
the margin. The rule times the functional mode. The clock tree, the clock
gates and the hold cells keep the Vt that the tree and the hold repair gave
them. The margins are given in the following table.

=============== ========== ======================================================
Stage           Margin     Reason
=============== ========== ======================================================
Placement       20 ps      Ideal clocks and placement estimates, before the tree
                           adds its skew
Clock tree      15 ps      Estimated wires, before routing's detours
Global route    15 ps      Global-route estimates, before extraction
ECO             10 ps      The ECO stage's own setup margin after extraction
=============== ========== ======================================================

The ECO stage applies the rule again after its hold repair. Sign-off read setup
10.7 ps better than the router's extraction in the ECO stage (+24.2 ps against
+13.5 ps).

4. Timing at the ports
======================

The port budgets are those of release 1.1 in picoseconds, so at 909 ps the block
keeps 91 ps less of each period. The figures below are taken as in the
integration notes (section 4.2): from the rising edge at the block's clock port,
with the constraints' derates and no uncertainty (``make grade-handoff-report``,
run ``grade-3``).

The clock insertion delay is given in the following table.

============= ========== ========= ========= ========= ========= ========= =========
Clock         Sinks      SS min    SS mean   SS max    FF min    FF mean   FF max
                         (ps)      (ps)      (ps)      (ps)      (ps)      (ps)
============= ========== ========= ========= ========= ========= ========= =========
``clk``       registers  245.7     271.8     296.9     149.5     165.9     185.9
``clk``       macros     196.4     216.5     241.8     106.3     125.2     144.6
``ring_clk``  registers  80.8      88.7      96.8      48.6      53.5      58.7
============= ========== ========= ========= ========= ========= ========= =========

The input figures are given in the following table.

============================== ====== ============ ========= ======== ========= ========
Inputs                         Edge   Clock        SS setup  SS hold  FF setup  FF hold
                                                   (ps)      (ps)     (ps)      (ps)
============================== ====== ============ ========= ======== ========= ========
``fft_*`` inputs               West   ``clk``      107.0     178.6    43.4      127.9
``cand_*`` inputs              East   ``clk``      167.2     157.3    41.5      119.0
``llr_*`` inputs               East   ``clk``      139.0     155.7    26.2      119.9
``ring_in_*``                  North  ``ring_clk`` 1,364.4   37.0     640.7     30.9
``scan_in[6:0]``               South  ``clk``      -32.0     168.9    -61.5     126.3
``scan_in[7]``                 South  ``ring_clk`` 107.0     -25.6    42.7      -7.4
``scan_en``                    South  ``clk``      390.3     -12.4    216.3     15.7
============================== ====== ============ ========= ======== ========= ========

The output figures are given in the following table.

============================== ====== ============ ======== ======== ======== ========
Outputs                        Edge   Clock        SS max   SS min   FF max   FF min
                                                   (ps)     (ps)     (ps)     (ps)
============================== ====== ============ ======== ======== ======== ========
``fft_ready``                  West   ``clk``      617.5    523.0    347.9    297.5
``cand_ready``                 East   ``clk``      490.1    415.3    269.6    231.8
``llr_req_ready``              East   ``clk``      506.2    424.9    276.6    237.0
``llr_rsp_*``                  East   ``clk``      493.2    391.8    271.3    221.3
``llr_evt_*``                  East   ``clk``      485.2    394.7    267.7    223.1
``ring_out_*``                 North  ``ring_clk`` 301.8    226.3    151.4    118.4
``scan_out[6:0]``              South  ``clk``      598.9    405.1    320.0    225.9
``scan_out[7]``                South  ``ring_clk`` 525.7    457.0    258.4    225.7
============================== ====== ============ ======== ======== ======== ========

By these figures the ``fft_*`` inputs keep 909 - 271.8 - 450 - 107.0 - 30 =
50.2 ps at SS with the setup uncertainty, where release 1.1's figures would
leave about 22 ps at 909 ps. The resets are bounded to one period of their
clock, 909 ps for ``rst_n``, whose path takes 55.2 ps at SS.

5. Power, drop and Vt mix
=========================

The following table gives the grade's power on the workload at TT, its static
drop and its Vt mix at sign-off, beside release 1.1's (runs ``signoff-grade-1``
and ``signoff-8``).

================================ ====================== ======================
Figure                           Release 1.1 (1 GHz)    Grade (909 ps)
================================ ====================== ======================
Power on the workload            81.2 mW                90.3 mW
Macros (estimate)                61.4 mW                67.4 mW
Clock tree                       4.5 mW                 5.3 mW
Leakage                          1.21 mW                1.21 mW
Workload time                    78,098 ns              71,218 ns
Workload energy                  6,341 nJ               6,430 nJ
Static drop, worst rail          2.05 %                 2.13 %
RVT, LVT, SLVT (cells)           66.2, 22.6, 11.2 %     72.2, 17.0, 10.8 %
RVT, LVT, SLVT (area)            72.3, 20.5, 7.2 %      75.3, 14.6, 10.1 %
Placed standard cells            55,085                 56,666
================================ ====================== ======================

The power rises by 9.1 mW. The workload runs in 9 % less time, so the same
switching costs 10 % more power, and the drop analysis and the power figure
take each macro at 4.4 mW instead of 4 mW, as the grade's limits give. The
energy of the workload rises only 1.4 %. The leakage is unchanged, because the
grade has slightly fewer SLVT cells. The static drop rises from 2.05 % to
2.13 % with the power, at the same worst row by the clock root in the
channel south of RE1 and RE2, against the 3 % limit.

The Vt mix at each stage of the grade's build is given in the following
table. Synthesis's own mix is set to RVT before placement, and the rule
builds the mix from there (section 3.2).

============================ ========= ========= =========
Stage                        RVT       LVT       SLVT
============================ ========= ========= =========
Synthesis, before the rule   64.3 %    19.0 %    16.8 %
Placement                    68.0 %    21.3 %    10.7 %
After the clock tree         71.4 %    18.6 %    9.9 %
Sign-off                     72.2 %    17.0 %    10.8 %
============================ ========= ========= =========

6. Views
========

``make grade-views`` writes the grade's views into ``build/grade_1100mhz/views``,
in the set and formats of the release's (integration notes, section 2), and
``make grade-views-check`` reads them back. The grade's LEF differs from the
releases' in its obstructions. Each signal pin's layer, M4 or M5, is left open
from the pin to the die's edge, 0.072 um around the pin shape (the kit's
spacing between wide metal and a minimum-width wire), and every layer is
blocked everywhere else. The read-back routes a top onto all 423 pins and
checks that each pin is reached by a wire of its net on its layer through its
opening, with no wire closer to the obstruction than its layer's spacing. The
pins themselves are release 1.1's, byte for byte in the LEF.

7. Sign-off
===========

The grade's sign-off configuration includes the grade's locked limits and the
common file of macros, crossings, scan and power, and names its own modes. Its
frozen check compares the ports, pins, pin order and outline with release
1.0's ECO DEF, which shows the grade to be pin-compatible. Its own checks are
the release's, run on the grade's build, and ``make grade-cases-check``, and it
plants ten faults against them (``tests/faults/README.rst``, section 3). The
sign-off figures are given in the following table (run ``signoff-grade-1``).

=================================== ==========================
Figure                              Grade
=================================== ==========================
Setup, ``func``, SS, TT, FF         +24.2, +143.5, +203.6 ps
Setup, ``shift``, SS                +4.55 ns
Hold, FF, TT, SS                    +10.1, +16.0, +24.2 ps
Clock latency, skew at SS           275.7 ps, 13.1 ps
Port register skew                  5.2 ps
Synthesized, placed cells           48,911, 56,666
Utilization at floorplan, routed    56.0 %, 60.6 %
Worst-case slot                     (23,116 - 256) x 1 = 22,860 cycles
RE-buffer read to LLR write         17 cycles
Static drop                         2.13 %
Power on the workload at TT         90.3 mW
=================================== ==========================

``make signoff`` on a clean checkout of commit ``f502d36`` rebuilt releases 1.0
and 1.1 unchanged and then the grade, ran every build's own checks and gave
SIGNOFF PASS for all three configurations (run ``signoff-9``). The release run
of the grade's configuration on that build passed with nothing open and caught
all ten planted faults (run ``release-grade-2``).

The report targets of release 1.0 (``make handoff-report``, ``make unit-map``,
``make placement-picture``, ``make worst-paths`` and ``make path-classes``)
each have a ``grade-`` twin. ``make ci`` runs the grade's lock, design and bench
checks and its case check.

8. Release history
==================

Release 1.2 is commit ``f502d36``, and the four commits after it touched only
the README, ``doc/`` and ``runs/``. The grade needed no patch of its own, so
``eco/grade_1100mhz/`` stays empty (section 2), and its pins, floorplan, macros
and power grid are release 1.0's. The Vt rule closed the clock on synthesis's
own structure at 56.0 % utilization (run ``grade-3``), after the baseline had
missed 909 ps by 30 ps at placement on lane paths (run ``grade-1``) and RVT
synthesis had met the clock at 57.8 % (run ``grade-2``), so neither the
floorplan nor the RTL was changed (section 3). In this release the grade's
abstract alone left each signal pin open on its layer, and the releases'
abstracts were unchanged (integration notes, section 10). Release 1.3.1 later
gave releases 1.0 and 1.1 the same form.

``signoff/mawenzi_pdcch_1100mhz.toml`` includes the grade's locked limits, and
its frozen check against release 1.0's ECO DEF keeps the ports, pins, pin order
and outline. The modes now stand in each configuration, no longer in the common
file.

``make signoff`` on a clean checkout of ``f502d36`` with an empty home folder
rebuilt release 1.0, whose ECO DEF equals run ``signoff-7``'s byte for byte,
release 1.1, whose ECO DEF equals run ``signoff-8``'s, and then the grade. It
ran every build's own checks and gave SIGNOFF PASS for all three configurations
in 84 minutes (run ``signoff-9``). Release 1.0's and 1.1's views equal those of
``signoff-8``'s build byte for byte, except the dates in the GDS files. ``signoff
run signoff/mawenzi_pdcch_1100mhz.toml --release`` on that build gave SIGNOFF
PASS with nothing open, and its ten planted faults were caught (run
``release-grade-2``).

Later clean runs rebuilt the grade with the same ECO DEF (MD5 ``5451ef00``), in
runs ``signoff-10``, ``signoff-11`` and ``signoff-13``, and the release runs of
runs ``releases-1`` and ``releases-3`` caught its ten faults.

9. Open items
=============

- The grade keeps 24.2 ps of setup at SS and 10.1 ps of hold at FF, the ECO
  stage's margin. The rule sets the Vt coarsely at placement, where one round
  took 27,960 cells to LVT and a later one took 10,375 back.
- The static drop is 2.13 % on VSS, at the same row by the clock root as
  release 1.0's, against the 3 % limit.
- The equivalence check of ``make equiv`` runs on release 1.0's placed netlist
  only. Sign-off's equivalence and RTL checks passed on the grade.
- The grade's layout faults assume a build that is up to date with its
  checkout, as ``make signoff`` leaves it. In a stale build make rebuilds the
  damaged files in each fault's copy before the check reads them, and a release
  run on such a build missed six faults (run ``release-grade-1``).
- The open items of release 1.0 hold for the grade too (release 1.0 datasheet,
  section 6).
