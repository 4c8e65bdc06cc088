..
   ----------------------------------------------------------------------------
   llr-eco-1.rst  -  functional ECO of release 1.1 on release 1.0's layout
   ----------------------------------------------------------------------------

=================================================
llr-eco-1: symmetric LLR saturation as an ECO
=================================================

The functional ECO stage (``flow/llr_symmetric.tcl``) ran on commit ``3dd3ed8`` on
the routed database of release 1.0, whose DEF equals run ``signoff-7``'s byte
for byte. ``make llr-gds llr-views`` then wrote the GDS and the views, and every
own check of release 1.1 ran on them. The stage took 33 seconds and the views
two minutes.

1. Gate change
==============

Each of the two 6-bit LLR registers, ``llr_re`` and ``llr_im`` of the scaling
stage, is a row of ``SDFHx1`` scan flops whose D pins carry the next value. Only
bit 0 of the next value changes: it is set where the old next value is
``100000``. That needs six inputs, four of them inverted, and the library has no
single cell for it, so each LLR takes a ``NOR4xp25`` of bits 1 to 4 and an
``AO21x1`` of bit 5, the NOR4 and the old bit 0.

::

    LLR ECO: 2 registers, g_lane[0].u_lane.u_scale.llr_im, g_lane[0].u_lane.u_scale.llr_re
    LLR ECO: 4 cells added, 4 fill cells taken out
    LLR ECO: 16 nets touched, 12 wires taken off
    LLR ECO: 12 endpoints behind them
    LLR ECO: touched setup 8.0 ps at global route
    LLR ECO: touched setup 35.2 ps after 4 threshold swaps
    LLR ECO: margins, slacks, limits and placement met

The touched paths estimated 8.0 ps of setup at global route, under the stage's
10 ps margin, so the four cells were taken from RVT to LVT, which keeps their
footprint and their routes. A trial without the swap read 12.4 ps after
extraction and pulled the block's worst setup from 28.5 to 12.4 ps, which the
stage's 1 ps bound stopped. The four decap cells under the new cells were taken
out and three fill cells put back. Routing rewired 16 nets and changed the wires
of one more, ``_014091_``, with no router violation.

2. Timing
=========

The stage's figures after its own extraction are given in the following table.
Shift mode is timed from the functional constraints with ``scan_en`` at 1, so its
setup is read at the 1 ns period.

=============================== =========== ===========
Worst slack (ps)                Before      After
=============================== =========== ===========
func setup, SS                  +28.5       +28.5
func setup, FF                  +279.2      +279.2
func hold, SS                   +28.5       +28.5
func hold, FF                   +10.3       +10.3
shift hold, FF                  +10.3       +10.3
``llr_re[0]`` D, setup, SS      +114.8      +38.8
``llr_im[0]`` D, setup, SS      +126.6      +45.2
touched paths, hold, FF         +47.9       +51.8
=============================== =========== ===========

Slew, capacitance and fanout had no violation before or after.

3. Checks of the build
======================

Every own check of release 1.1 passed on this build::

    PASS llr_scale: 24400 pairs matched rhu(sum scale, exponent + 10) clamped to -31..+31 after 3 cycles, ...
    PASS unit_mutant release_1.0_rtl: caught by llr_scale, FAIL llr_scale: llr_im -32, expected -31 (rounded -32) ...
    PASS llr_unpatched: release 1.0 RTL fails the patched workload run, BENCH FAIL LLR word 0 of slot 0: ...
    PASS llr_saturation: workload 394 of 25920 LLRs saturate to -31, nothing else differs
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read ...
    PASS reset_four_state: core_reset ends with BENCH PASS, exit 0
    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS vt_mix: SLVT 11.2 % (at most 35 %), RVT 66.2 % (at least 30 %), LVT 22.6 % of 55085 standard cells
    PASS reset_netlist: core_reset on mawenzi_pdcch.v ends with BENCH PASS, exit 0
    PASS views_check: func, shift, abstract read back from build/llr_symmetric/views

The clock report passed every row, and its macro leads equal release 1.0's. The
saturation check compared all twelve runs' case files with release 1.0's. Every
run holds saturated LLRs, from 32 in ``stalls`` to 662 in ``fallback``.

Release 1.1's views were compared with release 1.0's. The LEF and both SDC
files are equal. The Liberty views differ only in the arcs of ``scan_in[5]``, by
at most 0.19 ps at SS, 0.12 ps at TT and 0.30 ps at FF, which follows from the
rewired net ``_014091_``.

4. Left unchecked
=================

A SAT proof of the twelve registers' fan-in against the patched and the
original stage 3 ran outside the project and is not kept. The project's
equivalence tool, run on the whole block against the patched RTL, ended
undecided after 11 minutes, so sign-off's own equivalence and RTL checks
(run ``signoff-llr-1``) stand for the proof.
