..
   ----------------------------------------------------------------------------
   eco-1.rst  -  first post-route ECO on the signoff-4 layout
   ----------------------------------------------------------------------------

=========================================
eco-1: post-route ECO, signoff-4 layout
=========================================

The ECO stage (``flow/eco.tcl``) first ran on a copy of run ``signoff-4``'s
routed layout. Sign-off read hold at FF about 4 ps worse than the routing stage's
own report. The cause is the order in which the constraints and the extraction are
read. The port budgets take their reference register from the clock arrivals timed
while the constraints are read, and the routing stage reads them before any
extraction, so its input hold paths read 3 to 8 ps too good. Register to register
paths agreed within 1.7 ps. The ECO stage reads the extraction first, as sign-off
does, and repairs hold to a 10 ps margin (the 5 ps target and the 4.2 ps left
between the two readings, rounded up).

The twenty worst hold endpoints at FF before the ECO, by sign-off's reading, are
classed in the following table with the cells that fixed them.

============================================== ===== ==============================================
Class                                          Count Fix
============================================== ===== ==============================================
Scan chain hop, flop output to SI              16    one new ``HB1xp67_ASAP7_75t_R`` on the SI net
Scan port to SI (``scan_in[5]``, ``[6]``)      2     input buffer resized to ``HB1xp67_ASAP7_75t_R``
Port register (``llr_req_addr[0]``, ``[4]``)   2     input buffer resized to ``HB2xp67_ASAP7_75t_R``
                                                     and one new ``HB1xp67_ASAP7_75t_R``
Macro input                                    0
Datapath                                       0
============================================== ===== ==============================================

The two port registers are bits of ``u_packer.read_addr``.

In all, the ECO added 119 ``HB1xp67_ASAP7_75t_R`` cells and resized 101 input
buffers to hold cells (68 ``HB2xp67``, 33 ``HB1xp67``), all RVT. No setup repair
was needed. It took out 204 fill cells around the changed cells, legalized only
those cells (none moved), put 211 fill cells back, and routed 462 touched nets
again with no router violation. The sign-off command's slack, electrical, routing
and DRC groups passed on the result.

===================== ============ ============
Figure (sign-off)     Before       After
===================== ============ ============
Setup at SS, func     +23.9 ps     +23.9 ps
Hold at FF, func      +1.5 ps      +9.5 ps
Hold at FF, shift     +1.5 ps      +9.5 ps
Hold at SS            +19.7 ps     +27.7 ps
Vt mix (SLVT, RVT)    10.3, 66.6 % 10.3, 66.7 %
===================== ============ ============

After the ECO the worst hold paths at FF are input ports (``cand_data[6]`` to
``check_first_cce[0]`` at +9.5 ps, then ``ring_in_data``), which the 10 ps margin
sets. The next step on them would be a larger margin on input ports alone. The DRC
deck checked 72 of the die's 360 windows, so some ECO cells lie outside what it
read. Decap cells are left out of the fill that the stage puts back, because the
Vt check counts ``DECAPx2b`` as logic.

Worst paths
-----------

The following table gives the five worst setup paths at SS and hold paths at FF
in the ``func`` mode after the ECO, from ``make worst-paths`` with the ECO's
extraction. The routed layout before the ECO has the table of run ``signoff-4``.

===== ========================================== =============================================== ======== ==================== =====
Check Startpoint                                 Endpoint                                        Slack ps Unit                 Depth
===== ========================================== =============================================== ======== ==================== =====
setup ``u_estimator.u_solver.scale_b[1]``        ``u_estimator.u_solver.u_scale.product[51]``    16.0     estimator and solver 27
setup ``u_estimator.u_solver.residual_b[2]``     ``u_estimator.u_solver.u_residual.product[26]`` 16.7     estimator and solver 20
setup ``u_estimator.u_solver.residual_b[2]``     ``u_estimator.u_solver.u_residual.product[32]`` 16.9     estimator and solver 22
setup ``u_estimator.u_solver.residual_b[2]``     ``u_estimator.u_solver.u_residual.product[28]`` 17.2     estimator and solver 21
setup ``u_estimator.u_solver.scale_b[1]``        ``u_estimator.u_solver.u_scale.product[48]``    17.2     estimator and solver 27
hold  ``u_estimator.beat[123]``                  ``u_estimator.beat[121]`` (SI)                  10.1     estimator and solver 0
hold  ``g_lane[0].u_lane.u_mrc.low_im_q[3]``     ``g_lane[0].u_lane.u_mrc.m_re[1]`` (SI)         10.2     lane                 0
hold  ``g_lane[0].u_lane.u_ramp.minus_sine1[4]`` ``g_lane[0].u_lane.u_ramp.minus_sine0[3]`` (SI) 10.4     lane                 0
hold  ``g_lane[0].u_lane.minus_y_re_q[5]``       ``g_lane[0].u_lane.minus_y_re_q[6]`` (SI)       10.4     lane                 0
hold  ``u_scheduler.a_tag[36]``                  ``u_estimator.u_solver.dot2[1]`` (SI)           10.5     estimator and solver 0
===== ========================================== =============================================== ======== ==================== =====

The setup paths are the solver's multipliers, as before the ECO, which left them
alone. The hold paths are all scan chain hops at the 10 ps margin, which the ECO
met exactly with one hold cell each where needed. These hops join flops that sit
side by side, with no wire between them. The next step would be a stitching order
in which no hop joins two abutting flops, which would save most of these cells.
