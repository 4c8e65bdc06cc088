..
   ----------------------------------------------------------------------------
   route-5.rst  -  macro branch cells moved off the clock root
   ----------------------------------------------------------------------------

================================================
route-5: macro branch cells off the clock root
================================================

The first whole sign-off run after run ``route-4`` and the ECO stage failed one
check: the static drop on VSS was 3.04 % (21.3 mV) against the 3 % limit, at
(57.7, 22.1) um in the channel between RE1 and RE2. Every other check passed,
with hold at FF at +9.5 ps. The cells at the worst point were the clock root
(``clkbuf_0_clk``), the register side's delay buffer, the nine macro branches'
first repeaters (``BUFx12``) and their delay buffers, all placed in one row
beside the root. The tree stage placed the first repeater and the delay buffers
of every branch at the root's own location. On the layout of run ``signoff-4``
the same cluster stood at y = 9.7 um, where its drop was 11.9 mV. The M9 strap
there carries the macros' current from its feed point as well, so the row's
own current decided the margin.

The tree stage now places each branch's first repeater and delay buffers 15 um
from the root towards the branch's macro (at most half the way), so the nine
branches leave the root in nine directions. The following table compares the
two layouts after the ECO stage. The drop comes from the sign-off command's
power and ir checks alone.

============================= ================== ==================
Figure                        route-4 with ECO   route-5 with ECO
============================= ================== ==================
Drop on VSS                   3.04 %, 21.3 mV    2.05 %, 14.3 mV
Lead at SS                    43 to 56 ps        49 to 58 ps
Lead at FF                    25 to 49 ps        29 to 50 ps
Setup at SS, router           +12.0 ps           +28.5 ps
Hold at FF, router            +10.0 ps           +10.3 ps
Cells added by the ECO        109                104
============================= ================== ==================

The worst drop is still at the root, whose own two buffers stay in that row. The
drop on VDD is lower on every layout.

Worst paths
-----------

The following table gives the five worst setup paths at SS and hold paths at FF
in the ``func`` mode of the routed layout ahead of the ECO stage, from ``make
worst-paths WORST_PATHS_STAGE=route``. Run ``signoff-5`` gives those after it.

===== ====================================== ==================================================== ======== ==================== =====
Check Startpoint                             Endpoint                                             Slack ps Unit                 Depth
===== ====================================== ==================================================== ======== ==================== =====
setup ``u_estimator.u_solver.residual_b[3]`` ``u_estimator.u_solver.u_residual.product[34]``      28.6     estimator and solver 22
setup ``u_estimator.u_solver.residual_b[3]`` ``u_estimator.u_solver.u_residual.product[36]``      29.3     estimator and solver 22
setup ``u_estimator.u_solver.residual_b[3]`` ``u_estimator.u_solver.u_residual.product[38]``      29.8     estimator and solver 23
setup ``u_estimator.u_solver.scale_a[25]``   ``u_estimator.u_solver.u_scale.product[34]``         30.5     estimator and solver 21
setup ``u_estimator.u_solver.residual_b[1]`` ``u_estimator.u_solver.u_residual.product[32]``      31.7     estimator and solver 20
hold  ``u_scheduler.u_queue.cce_total[1]``   ``u_scheduler.u_queue.cce_total[5]`` (SI)            5.3      scheduler            0
hold  ``g_lane[0].u_lane.fanout_q[9]``       ``g_lane[0].u_lane.u_reconstruct.sum_q[3][20]`` (SI) 6.6      lane                 0
hold  ``u_scheduler.u_queue.check_level[0]`` ``u_scheduler.u_queue.cce_total[3]`` (SI)            6.8      scheduler            0
hold  ``g_lane[0].u_lane.fanout_q[21]``      ``g_lane[0].u_lane.y_q[0][21]`` (SI)                 7.2      lane                 0
hold  ``g_lane[0].u_lane.y_q[2][12]``        ``g_lane[0].u_lane.pilot_q[0][14]`` (SI)             7.2      lane                 0
===== ====================================== ==================================================== ======== ==================== =====

The setup paths are logic in the solver's multipliers and the MRC, with no
buffer on them. The hold paths end on scan inputs, which the ECO stage repairs.
