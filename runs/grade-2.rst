..
   ----------------------------------------------------------------------------
   grade-2.rst  -  Vt plan of the 1.1 GHz grade
   ----------------------------------------------------------------------------

=======================================
grade-2: Vt plan of the 1.1 GHz grade
=======================================

Run ``grade-1`` missed 909 ps at placement by 30 ps, on twelve lane endpoints
(MRC, phase ramp and reconstruction) whose paths synthesis had already built
of LVT and SLVT cells, and placement's resizing had moved a further 6,700
cells to LVT. The Vt was chosen by the tools' defaults. This run attacked
every one of those classes with the Vt plan alone, on commit ``c6ce09e``
(``make grade-eco``, whose second make then set ``SYNTH_VTS=RVT``), with the
floorplan, pins and RTL of ``grade-1``.

- Synthesis maps to RVT cells only (``SYNTH_VTS = RVT``), and every repair of
  placement, the clock tree stage, routing and the ECO stage may use RVT cells
  only.
- The rule in ``flow/vt_rule.tcl`` then makes a cell LVT, and after that SLVT,
  where the setup slack at SS of the paths through its output is below the
  stage's margin: 20 ps at placement, 15 ps after the tree and at global
  route, and 10 ps in the ECO stage. At placement and after the tree, every
  cell with more than 40 ps of slack goes back one step, unless its paths then
  miss the margin. The clock tree, the clock gates and the hold cells keep the
  Vt that the tree and the hold repair chose.

The following table gives what the rule did in each stage, from the stages'
logs.

============= ============ ============ ============ ====================
Stage         RVT to LVT   LVT to SLVT  LVT to RVT   Worst slack after
============= ============ ============ ============ ====================
Placement     30,197       0            10,149       +20.0 ps
Clock tree    166          0            3,040        +14.4 ps
Global route  502          0            0            +15.2 ps
ECO           0            0            0            +14.6 ps
============= ============ ============ ============ ====================

Synthesis in RVT gave 55,148 cells (48,920 in ``grade-1``) and estimated the
clock missed by 272 ps. One round of the rule at placement took every failing
path to LVT, and no path needed SLVT. The following table compares the two
runs.

================================= ================= =================
Figure                            grade-1           grade-2
================================= ================= =================
Setup WNS at placement (SS)       -30.0 ps          +20.0 ps
Setup TNS at placement            -146.4 ps         0
Failing endpoints at placement    12                0
Setup after the ECO (router)      +26.3 ps          +10.8 ps
Hold at FF after the ECO (router) +10.0 ps          +11.0 ps
Standard cells after the ECO      -                 62,314
Global-route overflow             0                 0
================================= ================= =================

The following table gives the Vt mix of the standard cells at each stage.

============= ========= ========= =========
Stage         RVT       LVT       SLVT
============= ========= ========= =========
Synthesis     100.0 %   0.0 %     0.0 %
Placement     66.5 %    33.5 %    0.0 %
Clock tree    77.5 %    22.5 %    0.0 %
ECO           77.2 %    22.8 %    0.0 %
============= ========= ========= =========

After the ECO the worst path is the solver's Gram multiplier
(``u_solver.u_gram``, depth 19, +10.8 ps), then the lane's MRC (+14.5 to
+19.3 ps) and the solver's scale multiplier (+17.5 ps). The four SLVT cells are
the clock tree's delay buffers on the macro branches. The plan meets the clock
with no SLVT. A sign-off run of this build passed every check except the
record, which had no row for the grade yet. It read setup +22.4 ps at SS,
hold +10.5 ps at FF and 91.8 mW on the workload.

The grade's own floorplan check then failed on this build, because RVT
synthesis builds larger logic for the same paths:

.. code-block:: text

   FAIL     utilization    57.8 % (cells 6841 um2, macros 12640 um2, core 33679 um2; target 56 %)

The outline is fixed, so the build was not adopted (run ``grade-3``).
