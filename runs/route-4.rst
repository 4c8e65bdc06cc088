..
   ----------------------------------------------------------------------------
   route-4.rst  -  macro clock branches on extraction-rule estimates
   ----------------------------------------------------------------------------

=================================================
route-4: macro branches on extraction estimates
=================================================

After routing, the macros led their input registers by only 21 to 59 ps at SS
against the 60 ps that the clock tree stage sizes. Two causes were found. The
clock report measured the lead against the mean of every register of the clock,
while the tree stage sizes it against the registers that feed each macro. And the
tree stage's estimates, from the platform's wire values, put the register tree
about 20 ps later than the extracted layout: on the routed database of run
``signoff-4`` the leaf buffer ``clkbuf_leaf_0_clk`` took 75.9 ps on those
estimates against 66.4 ps extracted, while the macro branches agreed within 1 ps.
With the router's estimates taken from the kit's extraction rules, the same
database gave the register tree within 3 ps and the macro branches within 6 ps of
extraction.

The clock tree stage now sources a hook that has its estimates follow the
extraction rules, and the clock report measures each macro's lead against the
registers that feed it and checks it against the specification (section 8.1):
40 to 80 ps at SS and at least 20 ps at FF. The following table compares the
routed leads (commit ``d829311``).

=================== ========================== ==========================
Figure              signoff-4 layout           route-4
=================== ========================== ==========================
Lead at SS          30 to 60 ps (all sinks)    43 to 56 ps
Lead at FF          26 to 39 ps (all sinks)    25 to 49 ps
Lead at tree stage  53 to 72 ps                54 to 65 ps
Setup, router       +15.9 ps                   +12.2 ps
Hold at FF, router  +5.5 ps                    +5.5 ps
=================== ========================== ==========================

The remaining loss from the tree stage to routing is 5 to 11 ps at SS, most of it
the macro branches' long M5 and M6 wires, which the estimates put about 6 ps short.
The north row's leads at FF (25 to 34 ps) are the lowest, because their branches
are the longest wire. The clock report was seen to fail with the FF limit raised
to 30 ps.

Worst paths
-----------

The following table gives the five worst setup paths at SS and hold paths at FF
in the ``func`` mode of the routed layout, from ``make worst-paths`` with the
routing stage's extraction. The layout was built again from commit ``d829311``
for this table, with the same route summary.

===== =============================================== =================================================== ======== ========= =====
Check Startpoint                                      Endpoint                                            Slack ps Unit      Depth
===== =============================================== =================================================== ======== ========= =====
setup ``g_lane[0].u_lane.y_q[2][18]``                 ``g_lane[0].u_lane.u_mrc.low_re_q[22]``             12.2     lane      22
setup ``g_lane[0].u_lane.y_q[2][18]``                 ``g_lane[0].u_lane.u_mrc.low_re_q[23]``             12.4     lane      22
setup ``g_lane[0].u_lane.y_q[2][18]``                 ``g_lane[0].u_lane.u_mrc.low_re_q[20]``             12.5     lane      21
setup ``g_lane[0].u_lane.y_q[2][18]``                 ``g_lane[0].u_lane.u_mrc.low_re_q[24]``             13.0     lane      21
setup ``g_lane[0].u_lane.y_q[2][18]``                 ``g_lane[0].u_lane.u_mrc.low_re_q[21]``             15.3     lane      22
hold  ``u_scheduler.u_queue.cce_total[1]``            ``u_scheduler.u_queue.cce_total[5]`` (SI)           5.5      scheduler 0
hold  ``g_lane[0].u_lane.g1_re_q[3]``                 ``g_lane[0].u_lane.u_reconstruct.sum_q[3][8]`` (SI) 6.8      lane      0
hold  ``g_lane[0].u_lane.u_reconstruct.result_q[30]`` ``g_lane[0].u_lane.pilot_q[0][28]`` (SI)            6.9      lane      0
hold  ``g_lane[0].u_lane.g1_im_q[2]``                 ``g_lane[0].u_lane.fanout_q[2]`` (SI)               7.1      lane      0
hold  ``g_lane[0].u_lane.u_reconstruct.result_q[5]``  ``g_lane[0].u_lane.y_q[2][24]`` (SI)                7.6      lane      0
===== =============================================== =================================================== ======== ========= =====

The setup paths all start at one register of the lane's channel estimate and end
in the MRC's first stage, 21 or 22 cells deep with no buffer. The next step there
would be a copy of ``y_q[2][18]``, whose fanout spans the MRC's products, or a
faster multiplier map. The hold paths are scan chain hops between abutting flops,
which the post-route ECO stage repairs on the extracted layout.
