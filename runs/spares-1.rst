..
   ----------------------------------------------------------------------------
   spares-1.rst  -  first spare plan, fine grid and worst-slack Vt
   ----------------------------------------------------------------------------

==================================================
spares-1: first spare plan, 95 islands
==================================================

The first spare plan ran after global placement of the 1.1 GHz grade's
netlist, with the settings of commit ``f73bf6d`` but a finer grid and another
Vt rule. It was never committed, and ran on a working tree over commit
``bb130ab``. Islands went one to each 24 um square with registers, one more to
each 12 um square with at least 6 control registers, and more until every
register had an island within 16 um. Each island took the Vt that the worst
setup slack of the registers within its reach allowed, less the assumed ECO
delay, against the 20 ps placement margin.

The plan gave 95 islands, 1,520 cells and 2.12 % of the standard-cell area by
its own count, and every island came out SLVT. The grade's Vt rule moves a
cell one Vt faster while its paths are below the margin, so it brings the worst
path of nearly every area of the core to about 20 ps. Any island then sees a
worst slack near the margin, and no ECO delay leaves room for RVT or LVT. The
island report of run ``spares-3`` shows the same spread on the adopted grid,
7.3 ps to 24.2 ps of worst slack in every island.

The plan was rejected for both results. The area was twice the 1 % aimed at,
and a rule that gives one answer everywhere tells nothing about where slow
spares are safe. Run ``spares-2`` took the 32 um grid with a 22 um reach, the
control grid at 16 um from 12 registers, and the lower quartile of the slacks
within reach. The following table compares the plans.

=============================== ================= =================
Figure                          spares-1          spares-3
=============================== ================= =================
Grid, control grid              24 um, 12 um      32 um, 16 um
Control registers per square    6                 12
Reach                           16 um             22 um
Slack that sets the Vt          worst             lower quartile
Islands                         95                52
Cells                           1,520             832
Cell area share, plan's count   2.12 %            1.17 %
RVT, LVT, SLVT islands          0, 0, 95          8, 4, 40
=============================== ================= =================

The run stopped at the plan. Nothing after placement was built or checked,
and the timing and routing of 95 islands were never seen.
