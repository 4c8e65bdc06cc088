..
   ----------------------------------------------------------------------------
   grade-3.rst  -  Vt rule on synthesis's structure, grade adopted
   ----------------------------------------------------------------------------

=================================================
grade-3: Vt rule on synthesis's structure
=================================================

Run ``grade-2`` met the clock with RVT synthesis and no SLVT, but its RVT
netlist held 55,148 cells and 6,841 um^2 of cells after the scan swap, against
6,209 um^2 in release 1.0. The floorplan check of its build failed:

.. code-block:: text

   FAIL     utilization    57.8 % (cells 6841 um2, macros 12640 um2, core 33679 um2; target 56 %)

The outline is fixed, so the cell area has to stay at release 1.0's. This run,
on commit ``17d2b7e`` (``make grade-eco``), keeps synthesis's mapping to all three
Vts, which gives the structure and sizes of ``grade-1`` (48,920 cells), and then
sets every logic cell to RVT before placement (17,477 cells). The rule of
``grade-2`` places LVT and SLVT from there. Two faults of ``grade-2``'s rule were
also mended.

- The routing and ECO stages free ``scan_en`` for hold repair, which leaves the
  registers behind the clock gates untimed. The rule now times the functional
  mode, with ``scan_en`` at 0, and frees it again after. In a first try
  without this, the ECO stage read +13.6 ps where the layout had +5.1 ps, and
  stopped on its 10 ps setup margin.
- The ECO stage applies the rule again after its hold repair, which costs
  setup on paths that share cells with short ones.

The following table gives what the rule did in each stage.

============= ============ ============ ============ ============ ============
Stage         RVT to LVT   LVT to SLVT  SLVT to LVT  LVT to RVT   Worst after
============= ============ ============ ============ ============ ============
Placement     27,960       13,404       7,518        10,375       +7.3 ps
Clock tree    1,760        2,368        2,514        3,039        +13.9 ps
Global route  176          647          0            0            +15.1 ps
ECO           0            0            0            0            +13.5 ps
============= ============ ============ ============ ============ ============

At placement the rule took every path to within 7.3 ps of the clock, and the
clock tree stage's repair, in RVT, took the rest. The following table compares
the three runs.

================================= ============ ============ ============
Figure                            grade-1      grade-2      grade-3
================================= ============ ============ ============
Setup WNS at placement (SS)       -30.0 ps     +20.0 ps     +7.3 ps
Failing endpoints at placement    12           0            0
Setup after the ECO (router)      +26.3 ps     +10.8 ps     +13.5 ps
Hold at FF after the ECO (router) +10.0 ps     +11.0 ps     +10.5 ps
Cells at the floorplan (um^2)     6,212        6,841        6,212
Floorplan utilization             56.0 %       57.8 %       56.0 %
SLVT after the ECO                -            0.0 %        10.8 %
================================= ============ ============ ============

The following table gives the Vt mix of the standard cells at each stage. The
synthesis row is synthesis's own choice, which placement first sets to RVT.

============= ========= ========= =========
Stage         RVT       LVT       SLVT
============= ========= ========= =========
Synthesis     64.3 %    19.0 %    16.8 %
Placement     68.0 %    21.3 %    10.7 %
Clock tree    71.4 %    18.6 %    9.9 %
ECO           72.2 %    17.0 %    10.8 %
============= ========= ========= =========

After the ECO the worst paths are the solver's Gram multiplier
(``u_solver.u_gram``, depth 21, +13.5 ps), the scheduler's part divider
(+14.5 ps), the solver's pair sum (+16.8 ps) and its scale multiplier (+21.1 ps).
The lane's MRC, phase ramp and reconstruction paths that failed in
``grade-1`` all keep more than 20 ps. SLVT stays at 10.8 %, far from its 35 %
bar, so the hold repair and later ECOs have room. Every own check of the
grade passed on this build (clock report, floorplan, scan shift, Vt mix,
latency, four-state reset on the RTL and the netlist, views and their
read-back, and the case files), and the grade's ten planted faults were all
caught (run ``faults-grade-1``). This build is the grade, so neither the
floorplan nor the RTL is changed.
