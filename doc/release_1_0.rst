..
   ----------------------------------------------------------------------------
   release_1_0.rst  -  release 1.0, the 1.0 GHz block
   ----------------------------------------------------------------------------

=================================================
Mawenzi-PDCCH release 1.0: the 1.0 GHz block
=================================================

1. Release
==========

Release 1.0 is the first signed-off layout of the demodulator. The block stores
the CORESET of a slot, estimates the gain of each of two transmission points at
four receive antennas from the DMRS, combines the antennas by maximum-ratio
combining and writes 6-bit QPSK LLRs for the blind decoder. It is a flat ASAP7
block (``mawenzi_pdcch``) with nine ``fakeram_256x128`` macros and a 100 MHz
register ring on its own clock. Its core clock runs at 1.0 GHz at SS (0.63 V,
100 C).

Release 1.0 is commit ``f06f882``. The RTL is frozen from commit ``3b2a1a2``,
with one change since that left the netlist as it was (run ``syn-3``), and the
outline is fixed in the specification (section 10). The builds of releases 1.1
to 1.3 start from this layout. Release 1.1 is an ECO on its routed database, and
the 1.1 GHz grade and release 1.3's base take its floorplan, macros, power grid
and pins.

2. Building
===========

The current checkout rebuilds release 1.0's layout and views unchanged in
``build/``, and a checkout of ``f06f882`` rebuilds the release exactly as it
was, with the abstract of that time (section 4). The targets of the release
are given in the following table.

=========================== ==================================================
Target                      Work
=========================== ==================================================
``make gds``                Synthesis, floorplan, placement, scan stitching,
                            clock tree, routing, the post-route ECO and the GDS
``make views``              The hand-off views in ``build/views``
``make signoff-run``        Sign-off of ``signoff/mawenzi_pdcch.toml``
``make handoff-report``     Clock insertion delay and port timing
``make unit-map``           Where each unit is placed, as a report
``make placement-picture``  Where each unit is placed, as a picture
``make worst-paths``        The worst paths
``make path-classes``       The worst paths by class and the Vt mix of one
                            stage
=========================== ==================================================

``make signoff`` runs the release's own checks beside its sign-off run. They are
the clock report with the macros' lead, the floorplan check, scan shift, the Vt
mix, the lane latency, the four-state reset on the RTL and on the final netlist,
and the views' read-back. ``make ci`` runs the sign-off command's lock, design,
bench, coverage and mutant checks, the unit tests and their mutants, and the
flow through global placement and scan stitching, with the equivalence check of
the placed netlist against the RTL, the sign-off command's early check on the
stitched DEF and the floorplan check.

3. Figures
==========

The following table gives each target of the requirements against release
1.0's figures, with the run that gave each. Run ``signoff-7`` is the clean
``make signoff`` of ``f06f882``, run ``signoff-9`` rebuilt the same layout at
``f502d36``, and run ``signoff-13`` rebuilt it again at release 1.3.1.

============================= ============================== ====================================== ==============
Target                        Requirement                    Release 1.0                            Run
============================= ============================== ====================================== ==============
Setup at SS, ``func``         1.0 GHz                        +40.9 ps (+40.860 ps)                  ``signoff-13``
Setup at SS, ``shift``        100 MHz                        +4.58 ns                               ``signoff-7``
Hold                          met at every corner, also FF   +10.3 ps at FF, +17.0 ps at TT,        ``signoff-7``
                                                             +28.5 ps at SS
Cells                         about 50,000                   48,835 synthesized, 55,081 placed      ``signoff-9``
Utilization                   56 % at floorplan              56.0 % at floorplan, 59.9 % routed     ``signoff-9``
Outline                       die 147.204 x 234.360 um,      die 34,499 um^2, core 145.04 x         ``signoff-9``
                              34,450 to 34,550 um^2          232.20 um (1.601:1)
Worst-case slot               (slot_cycles - 256) x lanes    (23,116 - 256) x 1 = 22,860            ``signoff-9``
                              <= 24,000
RE-buffer read to LLR write   at most 18 cycles              17 cycles                              ``signoff-7``
Port budgets                  as in the requirements, scan   met in both modes, port-register       ``signoff-9``
                              ports in both modes            skew 6.9 ps
Static IR drop                within 3 % per rail            2.05 % (VSS)                           ``signoff-7``
Vt mix                        SLVT <= 35 %, RVT >= 30 %      SLVT 11.2 %, RVT 66.2 %, LVT 22.6 %    ``signoff-7``
                                                             of 55,081 cells
Layers                        signals M1 to M7, power M8     signals M2 to M7, straps on M8         ``signoff-9``
                              and M9                         and M9
Scan                          shift at 100 MHz               8 chains (7 on ``clk``, 1 on           ``signoff-7``
                                                             ``ring_clk``) shift 1,379 cycles
Power                         not bounded                    81.2 mW on the workload at TT,         ``signoff-9``
                                                             61.4 mW of it macros (estimate)
Clock skew                    -                              19.5 ps                                ``signoff-7``
============================= ============================== ====================================== ==============

The port budgets of the scan ports are those of the integration notes (section
4.1). The port registers lie within 7.1 ps of the mean arrival at SS and 6.5 ps
at FF, and the macros lead their feeding registers by 49.5 to 57.8 ps at SS and
29.1 to 49.9 ps at FF. The mutant draw catches 30 of 30, and 20 of 20 in control
logic, since the testbench gained the two directed cases of release 1.1 (run
``signoff-8``).

4. Views
========

``make views`` writes the hand-off views into ``build/views``. The integration
notes give each view with its caveats, the pin map, the supply pins and the feed
that the drop figure assumes, the clock insertion delay and port timing at SS
and FF, the resets, scan, the ring clock domain and the figures that are
estimates.

Since release 1.3.1 the LEF abstract leaves each signal pin open on its layer,
from the pin to the die's edge, and blocks every other place, as the grade's
does. The read-back routes a top onto all 423 pins through the openings and
measures the wires against the obstruction. The abstract of commit ``f06f882``
blocks every layer over the whole die, pins included, and a top router that
honours that obstruction may not reach a pin (release 1.3 datasheet, section
7.4).

5. Release history
==================

``make signoff`` on a clean checkout of ``f06f882`` gave SIGNOFF PASS (run
``signoff-7``), and ``signoff run signoff/mawenzi_pdcch.toml --release`` on the
same build passed with all eleven planted faults caught (run ``release-1``).

Every later clean ``make signoff`` rebuilt release 1.0 with the same ECO DEF
(MD5 ``ba9cf851``), in runs ``signoff-8`` at ``c5a24e8``, ``signoff-9`` at
``f502d36``, ``signoff-11`` at ``17d4c76`` and ``signoff-13`` at ``8db7261``.
The release runs of run ``releases-1`` caught the release's 11 faults, and those
of run ``releases-3`` its 12, the filled pin opening of release 1.3.1 among
them.

The lock now also holds the 1.1 GHz grade's limits file beside the release's
limits, which are unchanged. Signed off beside today's lock, a checkout of
``f06f882`` or ``c5a24e8`` therefore fails only the sign-off command's lock
check. The testbench has left the lock. The table of implementation runs lists
every run.

6. Open items
=============

Nothing is on the pending list, and no check fails. The following items are
open or thin.

- Hold at FF has the post-route ECO's 10 ps margin and no more. The worst hold
  paths are scan chain hops between abutting flops.
- The static drop is 2.05 % on VSS, at the clock root's row in the channel south
  of RE1 and RE2, against the 3 % limit.
- The ingest's centroid lies 82 um from the FFT pins, because its control and
  Gold generators follow their links north-east, while its data registers lie at
  the pins (specification, section 7.5).
- The sign-off DRC deck ran on 72 of the die's 360 windows, as it does for a die
  of this size. The SRAMs have no layout in the kit and stand in the GDS as empty
  cells.
- Timing through the SRAMs rests on their typical-only view, and power and IR
  drop on their stated power, so those figures are estimates.
- The hand-off SDC keeps the reference register that the constraints choose at
  SS. At TT and FF single port slacks differ from the committed constraints' by
  up to 14.2 ps (integration notes, section 2.1).
- The view read-back does not read the physical netlist or the GDS.
- A checkout of ``f06f882`` or ``c5a24e8`` still builds the closed abstract
  (section 4).
- The floorplan check's chain item does not look at the flops' clocks. The scan
  shift check catches a chain that crosses domains once it is wired.
- The equivalence check of ``make equiv`` runs on release 1.0's placed netlist
  only.
- Every GDS carries the date of the commit that it was built from, or
  ``SOURCE_DATE_EPOCH`` where that is set. A GDS whose inputs did not change
  keeps an earlier commit's date in a build kept across commits, so only GDS
  files of fresh builds of one commit are equal byte for byte.
