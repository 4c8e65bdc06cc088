..
   ----------------------------------------------------------------------------
   place-1.rst  -  first placement of the frozen RTL
   ----------------------------------------------------------------------------

==================================
place-1: global placement
==================================

The frozen RTL (commit ``3b2a1a2``) was synthesized, floorplanned on the outline
of the specification's section 10, swapped to scan flops and globally placed
(commit ``09f3ec9`` of the flow). The floorplan check gave 56.0 % utilization, a
1.601:1 core and the band at 34.0 % density. Timing at SS in the functional mode,
with ideal clocks, 5 % derates and 30 ps uncertainty, met 1,000 ps on every
endpoint.

The worst paths after placement were the estimator's Gram product (+4.9 ps), the
lane's reconstruction (+17 ps) and MRC (+26 ps) stages and the phase ramp
(+28 ps). On the earlier RTL the ramp (``theta1`` from a 10x16 product and a sum in
one cycle) and the Gold generator's 14-bit sum of three terms had missed by up to
19 ps. The following table gives the three placements.

============================= ========= ============ ================================
RTL                           Cells     WNS (ps)     Worst path
============================= ========= ============ ================================
two lanes, first estimator    88,738    -18.9        Gold generator ``c_init`` sum
one lane, first estimator     69,503    -20.6        phase ramp ``theta1``
one lane, reworked estimator  48,844    +4.9         estimator Gram product
============================= ========= ============ ================================

Each stayed within the 50 ps allowed at placement, so no RTL change was made for
timing. The equivalence checker proved the placed netlist equal to the RTL in
under a minute, with ``scan_en`` held at 0.
