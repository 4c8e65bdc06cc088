# Mawenzi-PDCCH

Mawenzi-PDCCH is a dual-TCI SFN PDCCH demodulator for one downlink carrier. It
stores the CORESET of a slot, estimates the gain of each of two transmission
points at four receive antennas from the DMRS, combines the antennas by
maximum-ratio combining and writes 6-bit QPSK LLRs for the blind decoder. It is a
flat ASAP7 block (`mawenzi_pdcch`) with nine `fakeram_256x128` macros and a
100 MHz register ring on its own clock. Releases 1.0 and 1.1 are clocked at
1.0 GHz at the slow corner, and release 1.2 adds a speed grade of release 1.1
at 1.1 GHz with the same outline and pins. Release 1.3 lays the grade out again
with islands of spare cells, a base for metal-only ECOs, and makes STATUS bit 3
(FALLBACK) on it in metal alone. Release 1.4 is a lower-power build of release
1.1, pin-compatible and cycle-for-cycle the same at every port. Release 1.5
mends four faults of the RTL in all six builds and lays each out again with
the same pins.

<img src="doc/layout_spares.png" alt="Routed base of release 1.5 with its 51 spare islands marked, written by make spares-spare-picture on the build of run signoff-19" width="260">

## Targets

The following table gives each target of the requirements against the figures of
every build of release 1.5, from the clean `make signoff` of commit `a804351`
(run `signoff-19`), whose sign-off runs gave the figures that the recorded
runs of run `lead-2` wrote to `runs/signoff.csv`. A check in parentheses is
the project's own check, or the sign-off check, that measured the figure. The grade, the base and the ECO are timed at
909 ps.

| Target | Requirement | 1.0 | 1.1 | 1.2 grade | 1.3 base | 1.3 ECO | 1.4 power | Run, check |
|---|---|---|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), func | 1.0 GHz, 1.1 GHz for 1.2 and 1.3 | +27.6 ps | +27.6 ps | +22.8 ps | +22.3 ps | +22.3 ps | +35.6 ps | signoff-19 |
| Setup at SS, shift | 100 MHz | +4.90 ns | +4.90 ns | +4.54 ns | +4.53 ns | +4.53 ns | +4.94 ns | signoff-19 |
| Hold at FF | met at every corner | +9.3 ps | +9.3 ps | +9.6 ps | +9.2 ps | +9.2 ps | +9.7 ps | signoff-19 |
| Hold at TT, SS | met at every corner | +16.1, +28.0 ps | +16.1, +28.0 ps | +16.0, +27.4 ps | +16.2, +27.5 ps | +16.2, +27.5 ps | +15.9, +23.3 ps | signoff-19 |
| Cells | about 50,000 | 48,798 synthesized, 55,041 placed | 48,889 synthesized from the patched RTL, 55,045 placed | 48,983 synthesized, 57,610 placed | 48,983 synthesized, 57,646 placed | the base's cells in the base's places | 49,508 synthesized from the patched RTL, 57,061 placed | signoff-19 (frozen) |
| Utilization | 56 % at floorplan | 56.0 %, 59.9 % routed | 56.0 %, 59.9 % routed | 56.0 %, 60.7 % routed | 56.0 %, 61.0 % routed | the base's | 56.2 %, 60.4 % routed | signoff-19 (check-floorplan) |
| Outline | die 147.204 x 234.360 um, 34,450 to 34,550 um^2 | die 34,499 um^2, core 145.04 x 232.20 um (1.601:1) | the same | the same | the same | the same | the same | signoff-19 |
| Pins | release 1.1's, at the same places | read from `flow/pins.def`, the pins of every earlier release | ports, pins, pin order and outline unchanged | equal to release 1.0's ECO DEF | the same | equal to the base's | equal to release 1.0's ECO DEF | signoff-19 (frozen) |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | (23,116 - 256) x 1 = 22,860 | 22,860 | 22,860 | 22,860 | 22,860 | 22,860 | signoff-19 (bench workload) |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles | signoff-19 (latency checks) |
| Port budgets | as in the requirements, scan ports in both modes (integration notes, section 4.1) | met, port-register skew 15.1 ps | met, port-register skew 15.1 ps | met, port-register skew 9.9 ps | met, port-register skew 10.8 ps | met, 37 ports change by 0.1 ps or more against the base | met, port-register skew 11.2 ps | signoff-19 (fallback-port-models) |
| Static IR drop | within 3 % per rail | 1.94 % (VSS) | 1.94 % | 2.14 % | 2.14 % | 2.14 % | 1.93 % | signoff-19 |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 15.0 %, RVT 64.9 %, LVT 20.1 % | the same | SLVT 7.0 %, RVT 72.3 %, LVT 20.7 % | SLVT 7.5 %, RVT 74.8 %, LVT 17.7 % | the base's cells | SLVT 12.1 %, RVT 67.6 %, LVT 20.4 % | signoff-19 (Vt checks) |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | the same | the same | the same | the same | the same | signoff-19 |
| Scan | shift at 100 MHz | 8 chains (7 on clk, 1 on ring_clk) shift correctly | the same | the same | 8 chains shift through every spare flop | the same chains | 8 chains shift correctly | signoff-19 (scan checks) |
| Power | not bounded | 81.6 mW on the workload at TT, 61.4 mW of it macros (estimate) | 81.6 mW | 90.2 mW, 67.4 mW of it macros | 90.5 mW | 90.5 mW | 73.9 mW, 61.4 mW of it macros (estimate) | signoff-19 |
| Standard-cell power (1.4) | at most 15.84 mW on the workload at TT | - | 20.21 mW | - | - | - | 12.52 mW | signoff-19 (goals) |
| Macro power and workload (1.4) | macros at most 61.40 mW, workload 78,097.8 to 78,098.8 ns | - | 61.39 mW, 78,098.3 ns | - | - | - | 61.39 mW, 78,098.3 ns | signoff-19 (goals) |
| Spare cells | islands of the kinds a small fix needs, about 1 % of the cell area, every register within a stated reach | - | - | - | 51 islands of 16 cells, 85.5 um^2 (1.11 %), every register within 22 um (worst 21.8 um) | 21 spares used in 5 islands | - | signoff-19 (spare check) |
| ECO size | 1.1: at most 20 cells added, none moved or removed, at most 40 nets rerouted. ECO: no cell added, removed or moved, at most 40 nets rerouted, masks above M4 unchanged | - | 4 cells added, 0 moved, 0 removed, 17 nets rerouted | - | - | 0 added, 0 removed, 0 moved, 36 nets rerouted | - | signoff-19 (frozen, goals) |
| ECO timing | setup at SS and hold at FF at most 1 ps below those of the layout it changes | - | setup and hold equal to release 1.0's | - | - | setup +22.26 ps, hold +9.22 ps, within the goals of +21.3 and +8.2 ps | - | signoff-19 (goals) |
| Macro clock lead | 40 to 80 ps at SS, at least 20 ps at FF (specification, section 8.1) | 53.1 to 70.6 ps, 30.2 ps | the same | 50.9 to 62.5 ps, 30.7 ps | 52.0 to 66.6 ps, 34.3 ps | the base's tree | 60.2 to 70.8 ps, 40.7 ps | signoff-19 (clock reports) |

## Builds

The current checkout builds release 1.5, whose six builds replace those of the
earlier releases. The following table gives each build with its make targets,
folders, sign-off configuration and datasheet.

| Build | Replaces | `make` targets | Build folder | Views | Sign-off configuration | Datasheet |
|---|---|---|---|---|---|---|
| 1.0 GHz block | 1.0 (`f06f882`) | `gds`, `views`, `signoff-run` | `build` | `build/views` | `signoff/mawenzi_pdcch.toml` | [doc/release_1_0.rst](doc/release_1_0.rst) |
| symmetric LLR saturation, an ECO on 1.0 | 1.1 (`c5a24e8`) | `llr-*` | `build/llr_symmetric` | `build/llr_symmetric/views` | `signoff/mawenzi_pdcch_llr_symmetric.toml` | [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.1 GHz speed grade of 1.1 | 1.2 (`f502d36`) | `grade-*` | `build/grade_1100mhz` | `build/grade_1100mhz/views` | `signoff/mawenzi_pdcch_1100mhz.toml` | [doc/release_1_2.rst](doc/release_1_2.rst) |
| base with spare cells | 1.3 (`17d4c76`) | `spares-*` | `build/spares` | `build/spares/views` | `signoff/mawenzi_pdcch_spares.toml` | [doc/release_1_3.rst](doc/release_1_3.rst) |
| metal-only ECO of STATUS FALLBACK on the base | 1.3 and 1.3.1 (`17d4c76`, `8db7261`) | `fallback-*` | `build/status_fallback` | `build/status_fallback/views` | `signoff/mawenzi_pdcch_status_fallback.toml` | [doc/release_1_3.rst](doc/release_1_3.rst), sections 3 and 7 |
| lower-power build of 1.1 | 1.4 (`23bb7e8`) | `power-*` | `build/power` | `build/power/views` | `signoff/mawenzi_pdcch_power.toml` | [doc/release_1_4.rst](doc/release_1_4.rst) |

Release 1.5 ([doc/release_1_5.rst](doc/release_1_5.rst)) takes its figures
from commit `a804351`: run `signoff-19`, its clean `make signoff` with an
empty home folder, gave SIGNOFF PASS for all six configurations and passed
all 78 of its steps. The clock tree stage sizes each macro's clock branch on
global routes, so that every build's clock report passes (run `lead-1`).
The commits after `a804351` change documents and records only, and no
layout. A checkout of an earlier release's commit rebuilds that release as
it was, with the four faults. Every build's ECO script and patch is still in
use, run again on its new starting layout. Chip integration takes a build's
views and the integration notes ([doc/integration.rst](doc/integration.rst)),
which give each view with its caveats, the pin map, the supply pins and the
feed that the drop figure assumes, clock insertion delay and port timing at SS
and FF, the resets, scan, the ring clock domain, the figures that are estimates
and, in section 13, what release 1.5 changes at the ports.

## Closed and open

Nothing is on the pending list. Every build carries the four mends, and no
build keeps one of the faults. The main items closed are the following.

- The four RTL faults: a release pulse in the cycle before the SLOT event
  reached the port released the slot, STATUS after a ring reset returned a
  core state from before it, the status holding word could change under the
  ring node's capture after a short core reset, and the packer's assertion
  failed after a core reset of one or two cycles. Each has a test that fails
  on the earlier RTL and a planted fault that takes its mend back out
  (release 1.5 datasheet, sections 2 and 3).
- CI runs the coverage and mutant checks on the configurations of the STATUS
  FALLBACK ECO and release 1.4 as well as release 1.0, and the power build's
  unit mutants. A noise-floor mutant that survived on the power build is
  caught by a new slot of the `fallback` run.
- Nine sentences of the interface datasheet, one of them false, now give the
  NO_CONFIG lead of `fft_ready` and the timings that a testbench had to guess
  (release 1.5 datasheet, section 6).
- Release 1.1's symmetric LLR saturation, the 1.1 GHz grade, STATUS FALLBACK
  in metal alone, open-pin abstracts, and release 1.4's 56 bank clock gates,
  each as in its datasheet, all on the mended RTL.
- The release runs of all six configurations on the builds of run
  `signoff-19` gave SIGNOFF PASS with nothing open and caught 52 of 52
  planted faults, the four faults of the mends among them (run
  `releases-6`).
- Every macro's clock leads the registers that feed it by 40 to 80 ps at SS
  and at least 20 ps at FF in release 1.0 and 1.1, the grade, the base and
  the power build, whose clock reports check it; the power build's lead by
  60.2 to 70.8 ps and at least 40.7 ps. The clock tree stage sizes the branches on
  global routes, timed as the clock report times them (release 1.5
  datasheet, section 4; run `lead-1`).

The following items are open or thin.

- Hold at FF keeps the post-route ECO's 10 ps margin and no more, and is +9.2
  to +9.7 ps after the 10 ps uncertainty. The DRC deck covers 72 of the die's
  360 windows, and the SRAM timing, power and drop figures are estimates
  (release 1.0 datasheet, section 6).
- The STATUS FALLBACK map passes over four islands by name, because the ECO's
  routing did not close there on the base of run `mend-3`. On the base with
  the new clock tree the same list gave a clean ECO (run `lead-2`); another
  base may need it made again.
- The lanes' `tag_spacing` guard has no test that fails without it, and bits
  25 to 27 of the noise floor are still not covered by the bench (release 1.5
  datasheet, section 3).
- The ECO stage's timing and port checks read the router's extraction, and
  the ECO's hand-off SDC chooses its own reference registers (release 1.3
  datasheet, section 6; design review, risks 42, 43 and 46). The spare Vt
  rests on an assumed ECO delay (release 1.3 datasheet, section 6).
- Two `grade-*` targets given to one `make -j` still start two makes in the
  grade's build (release 1.3 datasheet, section 6).
- Release 1.4's power leaves out glitches and rests on the macros' estimated
  Liberty, as every build's does. No equivalence proof against release 1.1 is
  claimed: the port-trace check compares every port at every edge over the 12
  bench runs, which is evidence of unchanged cycle timing on those runs, not a
  proof (design review, risks 53 and 55).
- The power build's registers of `clk` are clocked 42.9 ps later at SS on
  the mean than in release 1.4, because its tree now has the buffer below
  the root that the other builds' trees have. A top balanced to release
  1.4's views must balance its clock again (integration notes, section
  13.1).
- CI's time depends on what the tools on this machine have already seen:
  the dry run of `dd52b28` took 402 s, that of `c1b8de4` 897 s, against the
  20-minute aim.

## Building and signing off

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout.
The synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks of every build, and its coverage and
mutant checks on the configurations of release 1.0, the STATUS FALLBACK ECO and
release 1.4. It also runs the unit tests and their mutants and the failures
expected on earlier RTL, then the flow through global placement and scan
stitching with the equivalence check of the placed netlist, the early check,
the floorplan check and the runs check, which holds every run that a document
cites to one row and one record in `runs/`. It ends with a line such as
`24 passed, 0 failed`, after 7 to 15 minutes on this machine (402 s in
the dry run of `dd52b28` from a clean clone with an empty home folder, 897 s
in that of `c1b8de4`).

`make signoff` rebuilds all six builds from synthesis to the GDS and the
hand-off views, runs each build's own checks and sign-off run side by side, and
ends with the count of steps passed and its time. Each datasheet lists the own
checks of its build. A release run (`signoff run signoff/CONFIG.toml --release`
on the build of a clean `make signoff`) also plants the configuration's faults,
and it passes only with nothing open.

Every stage writes under `build/`, and nothing there is committed. The project
with its six builds is over 3 GB, so `build` can be a symbolic link to a
folder on a larger disk. Each GDS carries its commit's date, so only GDS files
of fresh builds of one commit are equal byte for byte. Release 1.1's patched
copy takes in the whole of `doc/`, so a commit that changes a document makes
release 1.1's copy and synthesis again, and each later build's copy.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review, datasheets of releases 1.0 to 1.5 |
| `eco/` | patches of release 1.1, of STATUS FALLBACK and of release 1.4, their copies' design descriptions, release 1.1's case file comparison |
| `model/` | bit-exact C reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | testbench, vectors, scan, reset and latency checks, unit tests, port-trace check, clock-gate monitor, planted faults |
| `constraints/` | SDC of the functional mode of each clock rate and of scan shift |
| `flow/` | layout stages, ECOs, views and their read-back, the settings of the grade, the base and the power build, the spare plan, the power tables and clock-gate report |
| `signoff/` | sign-off configurations of every build, their common part and the locked limits |
| `runs/` | table of implementation runs, their records and the sign-off figures |
| `tools/` | tool commands, synthesis script and tool notes |
