..
   ----------------------------------------------------------------------------
   grade-1.rst  -  baseline of the 1.1 GHz grade at placement
   ----------------------------------------------------------------------------

==========================================
grade-1: baseline of the 1.1 GHz grade
==========================================

Release 1.1's RTL was synthesized for the 909 ps clock with the release's
synthesis script, which maps to all three threshold voltages, and placed on
release 1.0's floorplan. The macros, the pins (copied from release 1.0's ECO
DEF) and the power grid are release 1.0's, and the placed design holds the
scan flops, the clock gates, the derates and the 30 ps setup uncertainty of
``constraints/func_1100mhz.sdc``. The run used the flow of commit ``fccfacc``
with ``flow/grade_1100mhz.tcl`` cut to its constraint and pin settings, so
without the Vt rule, and with ``SYNTH_VTS`` unset. Clocks are ideal at
placement and the wires are placement estimates, as the placement stage
times them.

Synthesis reported 48,920 cells, 8,557 of them registers, and estimated the
clock missed by 133 ps. The placed figures at SS, from ``make path-classes``,
were as follows.

================================= =====================
Figure                            Placement
================================= =====================
Worst setup slack                 -30.0 ps
Setup TNS                         -146.4 ps
Failing endpoints                 12
Standard cells                    53,237
================================= =====================

Every failing endpoint lies in the lane. The following table gives them by
class.

==================================== ===========
Class                                Endpoints
==================================== ===========
``g_lane[0].u_lane.u_mrc``           7
``g_lane[0].u_lane.u_ramp``          4
``g_lane[0].u_lane.u_reconstruct``   1
==================================== ===========

The following table gives the twenty worst paths that the report lists, one
for each endpoint. Depth counts the cells between the registers, and the Vt
column gives those cells as RVT/LVT/SLVT.

======== ========================== ===== ========== ==================================
Slack    Class                      Depth Vt         Endpoint
======== ========================== ===== ========== ==================================
-30.0    lane u_mrc                 25    0/11/14    ``low_re_q[25]``
-23.2    lane u_mrc                 24    1/11/12    ``low_re_q[23]``
-16.1    lane u_mrc                 18    0/14/4     ``low_im_q[24]``
-15.3    lane u_mrc                 22    0/15/7     ``low_im_q[25]``
-14.6    lane u_mrc                 24    0/12/12    ``low_re_q[24]``
-14.3    lane u_mrc                 21    2/17/2     ``low_im_q[15]``
-13.2    lane u_ramp                19    4/13/2     ``index0_q[9]``
-7.6     lane u_mrc                 20    2/16/2     ``low_im_q[16]``
-7.0     lane u_ramp                18    5/12/1     ``index0_q[6]``
-2.9     lane u_ramp                17    5/11/1     ``index0_q[7]``
-1.8     lane u_reconstruct         25    3/16/6     ``sum_q[2][32]``
-0.5     lane u_ramp                21    3/11/7     ``index1_q[6]``
0.2      solver u_gram.g_split      23    0/11/12    ``partial[1][35]``
2.7      lane u_mrc                 17    0/15/2     ``low_im_q[22]``
2.7      solver u_scale             25    0/9/16     ``product[26]``
2.9      lane u_scale               20    0/12/8     ``low_im_q[25]``
3.6      solver u_scale             25    0/7/18     ``product[51]``
3.8      lane u_reconstruct         24    0/7/17     ``high_q[0][23]``
3.9      lane u_scale               21    0/11/10    ``high_im_q[29]``
4.1      lane u_ramp                19    5/7/7      ``index1_q[9]``
======== ========================== ===== ========== ==================================

The MRC paths start at the combiner input register ``y_q[2][19]`` and run
through the first multiply stage, and the ramp paths start at
``delay0_times3_q[0]``. Past the twelve failing endpoints come the solver's
Gram and scale multipliers (``u_solver.u_gram``, ``u_solver.u_scale``, depth 23
to 25, +0.2 to +3.6 ps) and the lane's scale stage (+2.9 ps). The failing
paths are already built mostly of LVT and SLVT cells, which synthesis chose
for them.

The following table gives the Vt mix of the standard cells at synthesis and
at placement.

========= ============= =============
Vt        Synthesis     Placement
========= ============= =============
RVT       64.3 %        55.8 %
LVT       19.0 %        30.0 %
SLVT      16.8 %        14.3 %
========= ============= =============

Placement's timing-driven resizing and buffering left 6,667 more LVT cells
than synthesis had. For a check of how far the stock flow goes, the same build was taken on through
the clock tree, routing and the ECO stage. It met timing after the tree's
repair (+10.4 ps) and ended at +26.3 ps of setup at SS and +10.0 ps of hold
at FF by the router's extraction, with its Vt still chosen by synthesis and
repair.

This run decides the next step. The misses are 30 ps at most and lie on
paths whose depth the release already meets at 1 ns, so the Vt plan comes
first (run ``grade-2``): synthesis and repair in RVT, with LVT and SLVT placed
by a written rule where a path needs them. Neither the floorplan nor the RTL
is changed before that plan has been judged.
