..
   ----------------------------------------------------------------------------
   signoff-4.rst  -  make signoff from a clean checkout
   ----------------------------------------------------------------------------

=========================================
signoff-4: make signoff, clean checkout
=========================================

``make signoff`` ran on a clean checkout of commit ``a51581e`` with an empty home
folder. It rebuilt every stage from synthesis to the GDS and the hand-off views,
ran the project's own checks and then the whole sign-off command with four jobs.
The first attempt stopped at the GDS merge, because the recipe ran the merge
script as a command when ``PYTHON_EXE`` was not set; the Makefile now defaults
it to ``python3``, and the run went on from that stage.

::

    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS vt_mix: SLVT 10.3 % (at most 35 %), RVT 66.6 % (at least 30 %), LVT 23.1 % of 54878 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18
    PASS reset_four_state: core_reset ends with BENCH PASS, exit 0
    check_floorplan: 0 failed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed

The rebuilt layout gave exactly the figures of run ``signoff-3`` (setup +23.9 ps
at SS, hold +1.5 ps at FF, 54,878 placed cells, 81.5 mW), so the flow repeats
from the committed files, and the record check passed against
``runs/signoff.csv``.

Worst paths
-----------

The following table gives the five worst setup paths at SS and hold paths at FF
in the ``func`` mode, from ``make worst-paths`` on the routed database of this
run with the router's extraction (the table was added later, on a copy of this
run's build folder). The register suffixes are left out. Sign-off's own
extraction reads the worst hold path at +1.5 ps, 3.2 ps below the router's.

===== ================================================ ================================================ ========= ==================== =======
Check Startpoint                                       Endpoint                                         Slack ps  Unit                 Depth
===== ================================================ ================================================ ========= ==================== =======
setup ``u_estimator.u_solver.scale_b[1]``              ``u_estimator.u_solver.u_scale.product[51]``     15.9      estimator and solver 27
setup ``u_estimator.u_solver.scale_b[1]``              ``u_estimator.u_solver.u_scale.product[48]``     17.1      estimator and solver 27
setup ``u_estimator.u_solver.residual_b[2]``           ``u_estimator.u_solver.u_residual.product[26]``  17.1      estimator and solver 20
setup ``u_estimator.u_solver.residual_b[2]``           ``u_estimator.u_solver.u_residual.product[32]``  17.3      estimator and solver 22
setup ``u_estimator.u_solver.residual_b[2]``           ``u_estimator.u_solver.u_residual.product[28]``  17.6      estimator and solver 21
hold  ``scan_in[6]``                                   ``u_packer.write_data[95]`` (SI)                 4.7       packer               2
hold  ``u_scheduler.u_queue.cce_total[1]``             ``u_scheduler.u_queue.cce_total[5]`` (SI)        5.5       scheduler            0
hold  ``g_lane[0].u_lane.g0_im_q[3]``                  ``g_lane[0].u_lane.g1_im_q[2]`` (SI)             6.9       lane                 0
hold  ``g_lane[0].u_lane.fanout_q[21]``                ``g_lane[0].u_lane.y_q[0][21]`` (SI)             7.3       lane                 0
hold  ``u_estimator.u_solver.close_antenna[0]``        ``u_estimator.sum_pilot[159]`` (SI)              7.3       estimator and solver 0
===== ================================================ ================================================ ========= ==================== =======

The setup paths are the solver's two multipliers (scale and residual), 20 to 27
cells deep, with one buffer at most, so they are logic and not wire. A further
margin there would come from a faster multiplier map or a pipeline register in
the multiplier, which the solver's 64-cycle budget allows. Every hold path ends
on a scan input: four are direct hops of a chain from one flop's output to the
next one's SI pin, and one comes from the scan port. They need a delay cell on
the SI pin, repaired on the extracted layout, which the post-route ECO stage
now does.
