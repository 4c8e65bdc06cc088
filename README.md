# Mawenzi-PDCCH

Mawenzi-PDCCH is a dual-TCI SFN PDCCH demodulator for one downlink carrier. It
stores the CORESET of a slot, estimates the gain of each of two transmission
points at four receive antennas from the DMRS, combines the antennas by
maximum-ratio combining and writes 6-bit QPSK LLRs for the blind decoder. It is a
flat ASAP7 block (`mawenzi_pdcch`) with nine `fakeram_256x128` macros, clocked at
1.0 GHz at the slow corner, with a 100 MHz register ring on its own clock.

<img src="doc/layout.png" alt="Routed layout, supply straps hidden" width="200">

## Status

The block is **signed off**. `make signoff` on a clean checkout of commit
`a51581e` rebuilt every stage and gave SIGNOFF PASS (29 checks passed, both modes,
SS, TT and FF), and every one of the project's own checks passed (run
`signoff-4`). The figures below come from that run and equal those of run
`signoff-3`, which recorded them in `runs/signoff.csv`. The RTL is frozen from
commit `3b2a1a2`, and the outline is fixed in the specification (section 10).

Weak points, none of which fails a check:

- Hold at FF has only 1.5 ps to spare.
- The macros' clock pins lead their input registers by 21 to 59 ps after routing,
  against the about 60 ps that the specification gives (`runs/signoff-3.rst`).
- The sign-off DRC deck ran on 72 of the die's 360 windows, as it does for a die of
  this size. The SRAMs have no layout in the kit and stand in the GDS as empty cells.
- Timing through the SRAMs rests on their typical-only view, and power and IR drop
  on their stated power, so those figures are estimates.
- Two mutants survive sign-off's draw, because no port of the top can show them. A
  unit test catches each of them (`tb/README.rst`, section 6).

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz | setup slack +23.9 ps (func), +4.75 ns (shift) | signoff-4 |
| Hold | met at every corner, also FF | +1.5 ps at FF, +19.7 ps at SS | signoff-4 |
| Cells | about 50,000 | 48,835 synthesized, 54,878 placed (no fill, tap or decap) | signoff-4 |
| Utilization | 56 % at floorplan | 56.0 % at floorplan, 59.9 % routed | signoff-4 |
| Outline | about 1.6:1, long side north-south | core 145.04 x 232.20 um (1.601:1) | signoff-4 |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | (23,116 - 256) x 1 = 22,860 | signoff-4, bench workload |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | latency-check |
| Port budgets | as in the requirements, scan ports in both modes (integration notes, section 4.1) | met in both modes, port-register skew 7.7 ps | signoff-4 |
| Static IR drop | within 3 % per rail | 1.95 % (VSS), VDD lower | signoff-4 |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 10.3 %, RVT 66.6 %, LVT 23.1 % | vt-check |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | signoff-4 |
| Scan | shift at 100 MHz | 8 chains (7 on clk, 1 on ring_clk) shift correctly | scan-check |
| Power | not bounded | 81.5 mW on the workload at TT, 61.4 mW of it macros | signoff-4 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the unit tests and
their mutants, the flow through global placement and scan stitching, the
equivalence check of the placed netlist against the RTL, the sign-off command's
early check on the stitched DEF and the floorplan check, and ends with a line such
as `8 passed, 0 failed`. It takes about 8 minutes on this machine.

`make signoff` rebuilds every stage from synthesis to the GDS and the hand-off
views, runs the project's own checks (clock report, floorplan, scan shift, Vt mix,
latency, four-state reset on the RTL and on the final netlist) and then the
whole sign-off run, which takes about
half an hour. `make views` writes the hand-off views into `build/views/`: GDS, LEF,
one Liberty view per corner, the netlist, SPEF, both SDC files and the cell count
by Vt.

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout.
The synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst). Every stage
writes under `build/`, and nothing there is committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review |
| `model/` | bit-exact C reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | self-checking testbench, generated vectors, scan and latency checks, unit tests |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and view stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of implementation runs, their records and the sign-off figures |
| `tools/` | tool commands, synthesis script and tool notes |
