..
   ----------------------------------------------------------------------------
   signoff-5.rst  -  sign-off of the ECO layout, figures recorded
   ----------------------------------------------------------------------------

=================================================
signoff-5: sign-off of the ECO layout, recorded
=================================================

The whole sign-off command ran with ``--record`` (eight jobs, 29 minutes) on the
layout of commit ``80d0a76``: the post-route ECO stage, the macro branches sized on
extraction-rule estimates and their cells moved off the clock root (runs
``route-4`` and ``route-5``). It wrote ``runs/signoff.csv``, which later runs are
held to. The run before it on the layout of run ``route-4`` failed on the VSS drop
alone (3.04 %), which run ``route-5`` mended.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mawenzi_pdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the main figures with those of run ``signoff-4``.

=============================== ================== ==================
Figure                          signoff-4          signoff-5
=============================== ================== ==================
Setup at SS, func               +23.9 ps           +40.9 ps
Setup at SS, shift              +4,747 ps          +4,578 ps
Hold at FF, both modes          +1.5 ps            +10.3 ps
Hold at TT / SS                 +11.3 / +19.7 ps   +17.0 / +28.5 ps
Clock skew, port registers      21.5 ps, 7.7 ps    19.5 ps, 6.9 ps
Placed cells                    54,878             55,081
Utilization, routed             59.9 %             59.9 %
Static drop, worst rail         1.95 %             2.05 %
Power on the workload (TT)      81.5 mW            81.2 mW
Mutants caught (all, control)   28 of 30, 20 of 20 27 of 30, 20 of 20
=============================== ================== ==================

The third survivor of this draw is new: bit 2 of the reconstruction stage's
``low_q[2]`` stuck at 1 (``tb/README.rst``, section 6), which the RTL change of
run ``syn-3`` brought into the draw. The other two are the clock gate's test
enable and the STATUS mirror's capture, which the unit tests catch.

Worst paths
-----------

The following table gives the five worst setup paths at SS and hold paths at FF
in the ``func`` mode, from ``make worst-paths`` on the ECO database with its own
extraction. Sign-off reads the hold paths within 0.1 ps of these, and setup
12 ps better (its worst is ``u_reconstruct.result_q[3]`` to
``u_mrc.high_im_q[18]`` at +40.9 ps).

===== ============================================== ==================================================== ======== ==================== =====
Check Startpoint                                     Endpoint                                             Slack ps Unit                 Depth
===== ============================================== ==================================================== ======== ==================== =====
setup ``u_estimator.u_solver.residual_b[3]``         ``u_estimator.u_solver.u_residual.product[34]``      28.5     estimator and solver 22
setup ``u_estimator.u_solver.residual_b[3]``         ``u_estimator.u_solver.u_residual.product[36]``      29.2     estimator and solver 22
setup ``u_estimator.u_solver.residual_b[3]``         ``u_estimator.u_solver.u_residual.product[38]``      29.7     estimator and solver 23
setup ``g_lane[0].u_lane.u_reconstruct.result_q[3]`` ``g_lane[0].u_lane.u_mrc.high_im_q[18]``             29.9     lane                 22
setup ``u_estimator.u_solver.scale_a[25]``           ``u_estimator.u_solver.u_scale.product[34]``         30.5     estimator and solver 21
hold  ``u_scheduler.a_tag[35]``                      ``u_estimator.u_solver.u_residual.product[15]`` (SI) 10.3     estimator and solver 0
hold  ``u_ingest.slot_cfg[78]``                      ``u_ingest.slot_cfg[77]`` (SI)                       10.5     ingest               0
hold  ``g_lane[0].u_lane.y_q[2][20]``                ``g_lane[0].u_lane.y_q[2][7]`` (SI)                  10.6     lane                 0
hold  ``u_estimator.u_solver.pilots[4]``             ``u_estimator.u_solver.gram_tag[1][3]`` (SI)         10.6     estimator and solver 0
hold  ``u_estimator.u_solver.gram_b[16]``            ``u_estimator.u_solver.gram_b[14]`` (SI)             10.6     estimator and solver 0
===== ============================================== ==================================================== ======== ==================== =====

The setup paths are the solver's residual and scale multipliers and the MRC's
first stage, 21 to 23 cells deep with no buffer, so they are logic and not wire.
More margin would come from a pipeline register inside the solver's multipliers,
which its 64-cycle budget allows, or a faster multiplier map. The hold paths are
scan chain hops between abutting flops at the ECO's 10 ps margin. A stitching
order in which no hop joins abutting flops would save most of their hold cells.
