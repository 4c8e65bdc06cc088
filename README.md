# Mawenzi-PDCCH

Mawenzi-PDCCH is a dual-TCI SFN PDCCH demodulator for one downlink carrier. It
stores the CORESET of a slot, estimates the gain of each of two transmission
points at four receive antennas from the DMRS, combines the antennas by
maximum-ratio combining and writes 6-bit QPSK LLRs for the blind decoder. It is a
flat ASAP7 block (`mawenzi_pdcch`) with nine `fakeram_256x128` macros, clocked at
1.0 GHz at the slow corner, with a 100 MHz register ring on its own clock.

<img src="doc/layout.png" alt="Routed layout of release 1.0, to which release 1.1 adds four cells, supply straps hidden" width="200">

## Targets

The following table gives each target of the requirements against the measured
figure of release 1.1. Every figure comes from run `signoff-8`, the clean `make
signoff` of commit `c5a24e8`, which signed off both releases. Where one of the
project's own checks measured a figure, the last column names it. Release 1.0's
figures are the same except where a row says otherwise.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup slack +40.9 ps (func), +4.58 ns (shift) | signoff-8, `c5a24e8` |
| Hold | met at every corner, also FF | +10.3 ps at FF, +17.0 ps at TT, +28.5 ps at SS | signoff-8, `c5a24e8` |
| Cells | about 50,000 | 49,209 standard cells synthesized from the patched RTL (release 1.0: 48,835), 55,085 placed (release 1.0: 55,081), no fill, tap or decap counted | signoff-8, `c5a24e8` |
| Utilization | 56 % at floorplan | 56.0 % at floorplan, 59.9 % routed | signoff-8, `c5a24e8` |
| Outline | die 147.204 x 234.360 um, 34,450 to 34,550 um^2 | die 34,499 um^2, core 145.04 x 232.20 um (1.601:1) | signoff-8, `c5a24e8` |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | (23,116 - 256) x 1 = 22,860 | signoff-8 (bench workload), `c5a24e8` |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | signoff-8 (llr-latency-check), `c5a24e8` |
| Port budgets | as in the requirements, scan ports in both modes (integration notes, section 4.1) | met in both modes, port-register skew 6.9 ps | signoff-8, `c5a24e8` |
| Static IR drop | within 3 % per rail | 2.05 % (VSS), VDD lower | signoff-8, `c5a24e8` |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 11.2 %, RVT 66.2 %, LVT 22.6 % of the cells (7.2 %, 72.3 % and 20.5 % of their area) | signoff-8 (llr-vt-check), `c5a24e8` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | signoff-8, `c5a24e8` |
| Scan | shift at 100 MHz | 8 chains (7 on clk, 1 on ring_clk) shift correctly | signoff-8 (llr-scan-check), `c5a24e8` |
| Power | not bounded | 81.2 mW on the workload at TT, 61.4 mW of it macros (estimate) | signoff-8, `c5a24e8` |
| ECO size (release 1.1) | at most 20 cells added, none moved or removed, at most 40 nets rerouted | 4 cells added, 0 moved, 0 removed, 17 nets rerouted | signoff-8 (frozen), `c5a24e8` |
| ECO timing (release 1.1) | setup at SS and hold at FF at most 1 ps below release 1.0's | setup +40.9 ps, hold +10.3 ps, both unchanged | signoff-8, `c5a24e8` |

## Release 1.1

Release 1.1 is release 1.0 with symmetric LLR saturation: every LLR now lies
from -31 to +31, because the blind decoder negates LLRs and -32 has no 6-bit
negation ([doc/release_1_1.rst](doc/release_1_1.rst)). It is commit
`c5a24e8`, and the commits after it touch only this file, `doc/` and `runs/`.
The change was made as an ECO, as the requirements ask for a change after the
freeze:

- The release 1.0 RTL, tests and scripts stay in the checkout as they were, and
  make still rebuilds release 1.0's layout byte for byte.
- The RTL, model, unit test and document changes are patches in
  `eco/llr_symmetric/`, which make applies to a copy under
  `build/llr_symmetric/src`. The copy's model writes the case files again, and
  the patched RTL is synthesized as the equivalence reference.
- `flow/llr_symmetric.tcl` changes the routed database of release 1.0. It adds
  one NOR4 and one AO21 for each of the two LLR registers, beside them, and
  reroutes only the nets it touched.
- `signoff/mawenzi_pdcch_llr_symmetric.toml` signs off the ECO with the same
  locked limits, a frozen check against release 1.0's layout and the ECO's own
  goals.

`make signoff` on a clean checkout with an empty home folder rebuilt release 1.0,
whose ECO DEF equals run `signoff-7`'s byte for byte, then release 1.1. It ran
the own checks of both builds and gave SIGNOFF PASS for both configurations (run
`signoff-8`). `signoff run signoff/mawenzi_pdcch_llr_symmetric.toml --release`
on that build gave SIGNOFF PASS with nothing open, and its three planted faults
were caught (run `release-2`).

At the LLR port the code `100000` (-32) is never read, and nothing else changes
at any port. The integration notes (section 9) say what changed in the views,
which `make llr-views` writes into `build/llr_symmetric/views/`.

Closed in this release:

- Sign-off's mutant draw catches 30 of 30 and 20 of 20 in both configurations.
  The testbench gained a bundle slot whose data REs put a reconstruction sum
  just below a rounding boundary, and a STATUS read timed on the status
  mirror's capture edge (`tb/README.rst`, section 6).
- Release 1.1's unit test and testbench fail on release 1.0's RTL and netlist
  and pass on release 1.1's. Every run's case files differ from release 1.0's
  only where -32 became -31, 394 of the workload's 25,920 LLRs.

## Release 1.0

Release 1.0 is commit `f06f882`. `make signoff` on a clean checkout of it gave
SIGNOFF PASS (run `signoff-7`), and `signoff run signoff/mawenzi_pdcch.toml
--release` on the same build passed with all eleven planted faults caught (run
`release-1`). On the current checkout, `make gds views` rebuilds release 1.0's
layout and views unchanged in `build/`, `make signoff-run` signs it off, and a
checkout of `f06f882` rebuilds the release exactly as it was. The RTL is frozen
from commit `3b2a1a2`, with one change since that left the netlist as it was (run
`syn-3`), and the outline is fixed in the specification (section 10).
`runs/README.rst` lists every run.

Chip integration takes the block from `make views`, or `make llr-views` for
release 1.1, and the integration notes
([doc/integration.rst](doc/integration.rst)), which give each view with its
caveats, the pin map, the supply pins and the feed that the drop figure assumes,
clock insertion delay and port timing at SS and FF, the resets, scan and the ring
clock domain, and the figures that are estimates.

Open, or thin, none of which fails a check:

- Hold at FF has the post-route ECO's 10 ps margin and no more. The worst hold
  paths are scan chain hops between abutting flops.
- The static drop is 2.05 % on VSS, at the clock root's row in the channel south of
  RE1 and RE2, against the 3 % limit.
- The ingest's centroid lies 82 um from the FFT pins, because its control and Gold
  generators follow their links north-east, while its data registers lie at the
  pins (specification, section 7.5).
- The sign-off DRC deck ran on 72 of the die's 360 windows, as it does for a die of
  this size. The SRAMs have no layout in the kit and stand in the GDS as empty cells.
- Timing through the SRAMs rests on their typical-only view, and power and IR drop
  on their stated power, so those figures are estimates.
- The hand-off SDC keeps the reference register that the constraints choose at
  SS. At TT and FF single port slacks differ from the committed constraints' by
  up to 14.2 ps (integration notes, section 2.1).
- The view read-back does not read the physical netlist or the GDS.
- The LEF blocks every layer over the whole die, the pins included. The
  read-back's small top routed to all 423 pins through it, and a top router that
  cannot reach a pin under a blockage would need the blockage cut back around
  the pins.
- The stage stamps are rewritten in place, so several check targets run at once
  in one build folder (make's -j) can collide on them. make signoff runs its
  checks one after another.
- The floorplan check's chain item does not look at the flops' clocks. The scan
  shift check catches a chain that crosses domains once it is wired.
- Release 1.1's own checks leave out the floorplan check. It measures the placed
  DEF's density before fill, which the ECO does not change, and on a routed DEF
  every band reads full.
- The functional ECO stage times the shift mode from the functional constraints
  with `scan_en` at 1, so its own shift figures are read at the 1 ns period.
  Sign-off times both modes with their own constraints.
- The reconstruction stage's unit mutant sets bit 2 of `low_q[2]`, while the
  survivor of sign-off's earlier draw was bit 2 of `low_q[1]`. The testbench now
  catches both.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the unit tests and
their mutants, release 1.1's lock, design and bench checks on the patched copy
with its unit test, the failures expected on release 1.0's RTL and the
comparison of the case files, then the flow through global placement and scan
stitching, the equivalence check of the placed netlist against the RTL, the
sign-off command's early check on the stitched DEF and the floorplan check. It
ends with a line such as `12 passed, 0 failed`, after about 4 minutes on this
machine.

`make signoff` rebuilds every stage of release 1.0 from synthesis through routing
and the post-route ECO to the GDS and the hand-off views, then release 1.1's
patched copy, its synthesis, the functional ECO, its GDS and views. It runs
release 1.0's own checks (clock report with the macros' lead, floorplan, scan
shift, Vt mix, latency, four-state reset on the RTL and on the final netlist, and
the views' read-back) and sign-off run, then release 1.1's (its unit test, the
failures expected on release 1.0, the case file comparison, latency and reset on
the patched RTL, and the clock report, scan shift, Vt mix, netlist reset and
read-back of its build) and sign-off run. `make views` and `make llr-views` write
the hand-off views, and the integration notes
([doc/integration.rst](doc/integration.rst)) describe them. `make
handoff-report`, `make unit-map`, `make placement-picture` and `make worst-paths`
report the clock insertion and port timing, where each unit is placed and the
worst paths of release 1.0.

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout.
The synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst). Every stage
writes under `build/`, and nothing there is committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review, release 1.1 |
| `eco/` | release 1.1's patches, the design description of its copy and the case file comparison |
| `model/` | bit-exact C reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | self-checking testbench, generated vectors, scan, reset and latency checks, unit tests, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS, views and their read-back |
| `signoff/` | sign-off configurations of both releases, their common part and the locked limits |
| `runs/` | table of implementation runs, their records and the sign-off figures |
| `tools/` | tool commands, synthesis script and tool notes |
