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
(FALLBACK) on it in metal alone. Release 1.3.1 gives that ECO hand-off views of
its own and opens the pins in the abstracts of releases 1.0 and 1.1. Release
1.4 is a lower-power build of release 1.1, pin-compatible and cycle-for-cycle
the same at every port, whose standard cells take 39 % less power on the
workload through per-bank clock gating.

<img src="doc/layout_spares.png" alt="Routed base of release 1.3 with its 52 spare islands marked, written by make spares-spare-picture" width="260">

## Targets

The following table gives each target of the requirements against the figures of
every build. Setup at SS in the functional mode and hold at FF come from run
`signoff-17`, the clean `make signoff` of release 1.4, which rebuilt all six
layouts with the ECO DEFs of runs `signoff-13` and `power-4`. Where the last
column names three runs, they give the figures of releases 1.0 to 1.2, of the
base and of the ECO, in that order. Run `signoff-9` is the clean `make signoff`
of release 1.2, and the other two are the recorded sign-off runs of the base and
the ECO. A check in parentheses is the project's own check that measured the
figure. The release 1.4 column's other figures come from run `power-4`, the
recorded sign-off run of the power build, whose layout and figures run
`signoff-17` rebuilt unchanged.

| Target | Requirement | 1.0 | 1.1 | 1.2 grade | 1.3 base | 1.3 ECO | 1.4 power | Run, check |
|---|---|---|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), func | 1.0 GHz, 1.1 GHz for 1.2 and 1.3 | +40.9 ps | +40.9 ps | +24.2 ps | +25.4 ps | +25.5 ps | +34.0 ps | signoff-17 |
| Setup at SS, shift | 100 MHz | +4.58 ns | +4.58 ns | +4.55 ns | +4.55 ns | +4.55 ns | +4.55 ns | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Hold at FF | met at every corner | +10.3 ps | +10.3 ps | +10.1 ps | +9.7 ps | +9.7 ps | +9.5 ps | signoff-17 |
| Hold at TT, SS | met at every corner | +17.0, +28.5 ps | +17.0, +28.5 ps | +16.0, +24.2 ps | +16.9, +28.8 ps | +16.9, +28.8 ps | +16.2, +27.9 ps | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Cells | about 50,000 | 48,835 synthesized, 55,081 placed | 49,209 synthesized from the patched RTL, 55,085 placed | 48,911 synthesized, 56,666 placed | 48,911 synthesized, 57,459 placed | the base's cells in the base's places | 49,238 synthesized from the patched RTL, 57,242 placed | signoff-9, spares-signoff-3, signoff-fallback-4 (frozen) |
| Utilization | 56 % at floorplan | 56.0 %, 59.9 % routed | 56.0 %, 59.9 % routed | 56.0 %, 60.6 % routed | 56.0 %, 60.8 % routed | the base's | 56.1 %, 60.4 % routed | signoff-9, spares-signoff-3 (check-floorplan) |
| Outline | die 147.204 x 234.360 um, 34,450 to 34,550 um^2 | die 34,499 um^2, core 145.04 x 232.20 um (1.601:1) | the same | the same | the same | the same | the same | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Pins | release 1.1's, at the same places | - | - | ports, pins, pin order and outline equal to release 1.0's ECO DEF | the same | equal to the base's | ports, pins, pin order and outline equal to release 1.0's ECO DEF | signoff-9, spares-signoff-3, signoff-fallback-4 (frozen) |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | (23,116 - 256) x 1 = 22,860 | 22,860 | 22,860 | 22,860 | 22,860 | 22,860 | signoff-9, spares-signoff-3, signoff-fallback-4 (bench workload) |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles | 17 cycles, every port's trace equal to release 1.1's at every edge | signoff-9, spares-signoff-3, signoff-11 (latency checks) |
| Port budgets | as in the requirements, scan ports in both modes (integration notes, section 4.1) | met in both modes, port-register skew 6.9 ps | met in both modes, port-register skew 6.9 ps | met in both modes, port-register skew 5.2 ps | port-register skew 6.7 ps | 7 ports change by 1 ps or more against the base | met in both modes, port-register skew 16.1 ps | signoff-9, spares-signoff-3, fallback-ports-1 |
| Static IR drop | within 3 % per rail | 2.05 % (VSS) | 2.05 % (VSS) | 2.13 % (VSS), macros at 4.4 mW | 2.13 % | 2.13 % | 1.93 % | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 11.2 %, RVT 66.2 %, LVT 22.6 % of the cells | the same | SLVT 10.8 %, RVT 72.2 %, LVT 17.0 % | SLVT 9.7 %, RVT 72.0 %, LVT 18.3 % | the base's cells | SLVT 10.3 %, RVT 66.5 %, LVT 23.2 % | signoff-9, spares-signoff-3 (Vt checks) |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | the same | the same | the same | the same | the same | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Scan | shift at 100 MHz | 8 chains (7 on clk, 1 on ring_clk) shift correctly | the same | the same | 8 chains shift through every spare flop | the same chains on the ECO's netlist | 8 chains shift correctly | signoff-9, spares-signoff-3, signoff-11 (scan checks) |
| Power | not bounded | 81.2 mW on the workload at TT, 61.4 mW of it macros (estimate) | 81.2 mW, 61.4 mW of it macros | 90.3 mW, 67.4 mW of it macros | 90.5 mW, 67.4 mW of it macros | 90.6 mW | 73.5 mW, 61.4 mW of it macros (estimate) | signoff-9, spares-signoff-3, signoff-fallback-4 |
| Standard-cell power (1.4) | `power_mw - macro_power_mw` at most 15.84 mW on the workload at TT, a fifth below release 1.1's 19.80 mW | - | 19.80 mW | - | - | - | 12.09 mW, 39 % below release 1.1's | power-1, power-4 (goals) |
| Macro power and workload (1.4) | macros at most 61.40 mW, workload 78,097.8 to 78,098.8 ns, as release 1.1's | - | 61.39 mW, 78,098.3 ns | - | - | - | 61.39 mW, 78,098.3 ns | power-1, power-4 (goals) |
| Spare cells | islands of the kinds a small fix needs, about 1 % of the cell area, every register within a stated reach | - | - | - | 52 islands of 16 cells, 87.2 um^2 (1.13 %), every register within 22 um (worst 21.6 um) | 21 spares used in 5 islands | - | spares-3, fallback-10 (spare check) |
| ECO size | 1.1: at most 20 cells added, none moved or removed, at most 40 nets rerouted. ECO: no cell added, removed or moved, at most 40 nets rerouted, masks above M4 unchanged | - | 4 cells added, 0 moved, 0 removed, 17 nets rerouted | - | - | 0 added, 0 removed, 0 moved, 36 nets rerouted, M1 to M4 and V1 to V3 changed, M5 to M9 and V4 to V8 unchanged | - | signoff-9, signoff-fallback-4 (frozen, fallback-compare) |
| ECO timing | setup at SS and hold at FF at most 1 ps below those of the layout it changes | - | setup +40.9 ps, hold +10.3 ps, both unchanged | - | - | setup 0.05 ps above the base's, hold 0.005 ps below, `llr_evt_flags[3]` 10.6 ps slower at the router's extraction | - | signoff-9, signoff-fallback-4, fallback-ports-1 |

## Builds

The current checkout rebuilds every signed-off build unchanged, and a checkout
of a release's commit rebuilds that release as it was. The following table
gives each build with its release, commit, make targets, folders, sign-off
configuration and datasheet.

| Release | Build | Commit | `make` targets | Build folder | Views | Sign-off configuration | Datasheet |
|---|---|---|---|---|---|---|---|
| 1.0 | 1.0 GHz block | `f06f882` | `gds`, `views`, `signoff-run` | `build` | `build/views` | `signoff/mawenzi_pdcch.toml` | [doc/release_1_0.rst](doc/release_1_0.rst) |
| 1.1 | symmetric LLR saturation, an ECO on 1.0 | `c5a24e8` | `llr-*` | `build/llr_symmetric` | `build/llr_symmetric/views` | `signoff/mawenzi_pdcch_llr_symmetric.toml` | [doc/release_1_1.rst](doc/release_1_1.rst) |
| 1.2 | 1.1 GHz speed grade of 1.1 | `f502d36` | `grade-*` | `build/grade_1100mhz` | `build/grade_1100mhz/views` | `signoff/mawenzi_pdcch_1100mhz.toml` | [doc/release_1_2.rst](doc/release_1_2.rst) |
| 1.3 | base with spare cells | `17d4c76` | `spares-*` | `build/spares` | `build/spares/views` | `signoff/mawenzi_pdcch_spares.toml` | [doc/release_1_3.rst](doc/release_1_3.rst) |
| 1.3, 1.3.1 | metal-only ECO of STATUS FALLBACK on the base | `17d4c76`, views `8db7261` | `fallback-*` | `build/status_fallback` | `build/status_fallback/views` | `signoff/mawenzi_pdcch_status_fallback.toml` | [doc/release_1_3.rst](doc/release_1_3.rst), sections 3 and 7 |
| 1.4 | lower-power build of 1.1 | `23bb7e8` | `power-*` | `build/power` | `build/power/views` | `signoff/mawenzi_pdcch_power.toml` | [doc/release_1_4.rst](doc/release_1_4.rst) |

Release 1.4 is commit `23bb7e8`. `make signoff` on a clean clone of it, with an
empty build folder, passed all 78 steps in 1 h 42 min and gave SIGNOFF PASS for
all six configurations, with the six ECO DEFs of runs `signoff-13` and `power-4`
(run `signoff-17`). The release runs on that build gave SIGNOFF PASS with
nothing open for all six, and caught all 48 planted faults (run `releases-4`).
The two commits after it add these records, this README and one sentence of
the design review. An earlier clean `make signoff` of `8d68cd1` had also passed (run
`signoff-16`), but its build was lost before its release runs ended. Release
1.3.1 (`8db7261`) changed no layout and gave the ECO views of its own (runs
`signoff-13` and `releases-3`). Chip integration takes a build's views and the
integration notes ([doc/integration.rst](doc/integration.rst)), which give each
view with its caveats, the pin map, the supply pins and the feed that the drop
figure assumes, clock insertion delay and port timing at SS and FF, the resets,
scan, the ring clock domain and the figures that are estimates.

## Closed and open

Nothing is on the pending list, and no check fails. The main items closed are
the following.

- Release 1.1's symmetric LLR saturation, whose unit test and bench fail on
  release 1.0 (release 1.1 datasheet, section 7).
- The 1.1 GHz grade, closed by a written Vt rule without a change of RTL or
  floorplan (release 1.2 datasheet, section 3).
- STATUS FALLBACK on the base in metal alone, within every goal of the ECO
  (release 1.3 datasheet, sections 3 and 5).
- Open-pin abstracts for every build and the ECO's own views (release 1.3
  datasheet, section 7).
- Release 1.4: release 1.1 with 56 bank clock gates, 12.09 mW of standard
  cells on the workload against 19.80 mW, the same pins and the same port
  traces at every edge of all 12 bench runs (release 1.4 datasheet, sections 3
  to 5).

The following items are open or thin.

- Hold at FF keeps the post-route ECO's 10 ps margin and no more. The DRC deck
  covers 72 of the die's 360 windows, and the SRAM timing, power and drop
  figures are estimates (release 1.0 datasheet, section 6).
- The grade keeps 24.2 ps of setup at SS, and its layout faults missed six in
  a stale build (release 1.2 datasheet, section 9).
- The ECO stage's timing and port checks read the router's extraction, which
  misjudges the `fft_first` path, and the ECO's hand-off SDC chooses its own
  reference registers (release 1.3 datasheet, section 6; design review, risks
  42, 43 and 46).
- The spare Vt rests on an assumed ECO delay, and 40 of the 52 islands are
  SLVT (release 1.3 datasheet, section 6).
- Two `grade-*` targets given to one `make -j` still start two makes in the
  grade's build (release 1.3 datasheet, section 6).
- Release 1.4 keeps release 1.0's clock tree settings and took no Vt or
  sizing step, since the gates alone met the power target with 3.75 mW to
  spare. Its clock skew rose from 19.5 to 40.8 ps and its port-register skew
  from 6.9 to 16.1 ps, within the 50 ps limit, and under release 1.1's
  hand-off constraints the `fft_*` inputs need up to 55 ps more setup at SS,
  within every budget (release 1.4 datasheet, sections 6 and 11; design
  review, risk 57).
- Release 1.4's power leaves out glitches and rests on the macros' estimated
  Liberty, as every build's does, and no equivalence proof against release
  1.1 is claimed: the port-trace check compares every port at every edge over
  the 12 bench runs, which is evidence of unchanged cycle timing on those
  runs, not a proof (design review, risks 53 and 55).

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
`24 passed, 0 failed`, after about 18 minutes on this machine.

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
copy takes in the whole of `doc/`, so a commit that changes a document rebuilds
release 1.1 and the builds after it.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review, datasheets of releases 1.0 to 1.4 |
| `eco/` | patches of release 1.1, of STATUS FALLBACK and of release 1.4, their copies' design descriptions, release 1.1's case file comparison |
| `model/` | bit-exact C reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | testbench, vectors, scan, reset and latency checks, unit tests, port-trace check, clock-gate monitor, planted faults |
| `constraints/` | SDC of the functional mode of each clock rate and of scan shift |
| `flow/` | layout stages, ECOs, views and their read-back, the settings of the grade, the base and the power build, the spare plan, the power tables and clock-gate report |
| `signoff/` | sign-off configurations of every build, their common part and the locked limits |
| `runs/` | table of implementation runs, their records and the sign-off figures |
| `tools/` | tool commands, synthesis script and tool notes |
