..
   ----------------------------------------------------------------------------
   spares-3.rst  -  base with spare cells, adopted
   ----------------------------------------------------------------------------

==================================================
spares-3: base with spare cells, adopted
==================================================

Run ``spares-3`` built the base on commit ``f73bf6d`` (``make spares-eco``),
with the plan of run ``spares-2`` and the spare flops held after the clock
tree. The plan reported as follows::

    Spare plan: 8557 registers, 2296 of them control
    Spare plan: 52 islands, 32 on the grid, 18 for control, 2 for reach
    Spare plan: 832 cells, 87.2 um^2, 1.17 % of the standard-cell area, worst reach 21.6 um
    Spare plan: islands by Vt, RVT 8, LVT 4, SLVT 40

Legalization moved no cell more than 1.8 um. The clock tree stage held the
flops (``Spares: 104 spare flops held``), and the spare check passed on the
final database::

    PASS islands   52 islands of 16 cells (11 kinds and a tie), no other instance named spare_*, every cell within 5.0 um of its island's centre and in its Vt
    PASS reach     worst g_lane\[0\].u_lane.u_scale.low_re_q\[19\]$_DFF_P_ at 21.6 um from i02 (bound 22.0 um, 8557 registers)
    PASS spare_check: 52 islands, 832 cells, 87.2 um^2 (1.13 % of the standard-cell area), worst reach 21.6 um

The seven ring-clock islands (``i17``, ``i18``, ``i20``, ``i33`` to ``i36``) lie
at the ring node and are RVT, as is ``i32`` by the configuration core. The four
LVT islands are ``i10`` and ``i12`` at the band's west end and ``i40`` and
``i43`` at the scheduler's east edge. In every island the worst slack within
reach lies between 7.3 ps and 24.2 ps, while the lower quartile runs from
32.5 ps to 721.4 ps, which is what sets the Vt.

The clock tree stage reports 52 tie outputs left with their loads
(``RSZ-9918``), which is what the plan wants, because the tie nets are
don't-touch. Before the post-route ECO the 20 worst hold endpoints at FF were
all scan hops from spare flops, within an island or into the next register of
the chain, at 5.0 ps to 5.9 ps. The ECO stage repaired them with 82 new hold
cells and 3 resized, against the grade's 46 new and 96 resized. The following
table compares the ECO stage with the grade's (run ``grade-3``).

================================= ============ ============
Figure (router extraction)        grade-3      spares-3
================================= ============ ============
Setup, ``func``, SS               +13.5 ps     +17.3 ps
Hold, ``func``, FF                +10.5 ps     +10.0 ps
Hold, ``func``, SS                -            +29.1 ps
Route overflow                    0            0
Hold cells new, resized           46, 96       82, 3
Standard-cell area                7,595 um^2   7,684 um^2
SLVT cells at the end             10.8 %       9.7 %
================================= ============ ============

Every own check of the base passed on this build: the clock report, the
floorplan check (8,661 scan flops in 8 chains), scan shift (chains of 1,135 or
1,136 flops on ``clk`` and 712 on ``ring_clk``, 1,392 shift cycles), the Vt mix
(SLVT 9.7 %, RVT 72.0 % of 57,459 cells), the lane latency of 17 cycles, the
four-state reset on the RTL and on the netlist, and the views. Sign-off ran on
this build as run ``spares-signoff-2``.
