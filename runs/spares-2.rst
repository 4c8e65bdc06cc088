..
   ----------------------------------------------------------------------------
   spares-2.rst  -  adopted plan, spare flops changed by repair
   ----------------------------------------------------------------------------

====================================================
spares-2: adopted plan, spare check failed
====================================================

Run ``spares-2`` built the base with the plan that release 1.3 keeps: a 32 um
grid, a 16 um control grid from 12 control registers, a 22 um reach, and the Vt
from the lower quartile of the setup slacks within reach. It ran on a working
tree over commit ``bb130ab``, with the settings of commit ``f73bf6d`` apart from
the hold of the spare flops. The plan gave 52 islands (32 on the grid, 18 for
control and 2 for reach), 832 cells, and 8 RVT, 4 LVT and 40 SLVT islands. The
build went through the clock tree, routing and the post-route ECO.

The spare check failed on the final database. Ten spare flops had gone from
SLVT to RVT, each in an island whose other cells were still SLVT. The spare
logic and tie cells were don't-touch from their creation, but the flops were
left free, so that the clock tree builder could take them as ordinary sinks,
and nothing held them after the tree. The routing stage's repair then took the
ten flops to RVT.

The flops are now held don't-touch right after the tree is built.
``hold_spare_flops`` in ``flow/settings.tcl`` sets every spare cell that is
not yet held, and ``flow/cts.tcl`` calls it after ``clock_tree_synthesis``, so
the tree still buffers them as sinks while no repair can change them after.
Run ``spares-3`` took the same plan with this hold.

Only the spare check was read in this run. Its sign-off and the base's other
own checks were not run, and its figures were not kept.
