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
its own and opens the pins in the abstracts of releases 1.0 and 1.1.

<img src="doc/layout_spares.png" alt="Routed base of release 1.3 with its 52 spare islands marked, written by make spares-spare-picture" width="260">

## Targets

The following table gives each target of the requirements against the measured
figures of release 1.1 and of the 1.1 GHz grade. Every figure comes from run
`signoff-9`, the clean `make signoff` of commit `f502d36`, which signed off
releases 1.0 and 1.1 and the grade. Where one of the project's own checks
measured a figure, the last column names it. Release 1.0's figures are release
1.1's except where a row says otherwise.

| Target | Requirement | Release 1.1 | 1.1 GHz grade | Run, check |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 1.1 GHz for the grade | setup +40.9 ps (func), +4.58 ns (shift) | setup +24.2 ps (func), +4.55 ns (shift) | signoff-9 |
| Hold | met at every corner, also FF | +10.3 ps at FF, +17.0 at TT, +28.5 at SS | +10.1 ps at FF, +16.0 at TT, +24.2 at SS | signoff-9 |
| Cells | about 50,000 | 49,209 synthesized from the patched RTL (release 1.0: 48,835), 55,085 placed (release 1.0: 55,081) | 48,911 synthesized, 56,666 placed | signoff-9 |
| Utilization | 56 % at floorplan | 56.0 % at floorplan, 59.9 % routed | 56.0 % at floorplan, 60.6 % routed | signoff-9 (check-floorplan) |
| Outline | die 147.204 x 234.360 um, 34,450 to 34,550 um^2 | die 34,499 um^2, core 145.04 x 232.20 um (1.601:1) | the same | signoff-9 |
| Pins of the grade | release 1.1's, at the same places | - | ports, pins, pin order and outline equal to release 1.0's ECO DEF | signoff-9 (frozen) |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | (23,116 - 256) x 1 = 22,860 | 22,860 | signoff-9 (bench workload) |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | 17 cycles | signoff-9 (latency checks) |
| Port budgets | as in the requirements, scan ports in both modes (integration notes, section 4.1) | met in both modes, port-register skew 6.9 ps | met in both modes, port-register skew 5.2 ps | signoff-9 |
| Static IR drop | within 3 % per rail | 2.05 % (VSS) | 2.13 % (VSS), macros at 4.4 mW | signoff-9 |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 11.2 %, RVT 66.2 %, LVT 22.6 % of the cells (7.2, 72.3 and 20.5 % of their area) | SLVT 10.8 %, RVT 72.2 %, LVT 17.0 % of the cells (10.1, 75.3 and 14.6 % of their area) | signoff-9 (Vt checks) |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M8 and M9 | the same | signoff-9 |
| Scan | shift at 100 MHz | 8 chains (7 on clk, 1 on ring_clk) shift correctly | the same | signoff-9 (scan checks) |
| Power | not bounded | 81.2 mW on the workload at TT, 61.4 mW of it macros (estimate) | 90.3 mW, 67.4 mW of it macros (estimate) | signoff-9 |
| ECO size (release 1.1) | at most 20 cells added, none moved or removed, at most 40 nets rerouted | 4 cells added, 0 moved, 0 removed, 17 nets rerouted | - | signoff-9 (frozen) |
| ECO timing (release 1.1) | setup at SS and hold at FF at most 1 ps below release 1.0's | setup +40.9 ps, hold +10.3 ps, both unchanged | - | signoff-9 |

## Release 1.3.1

Release 1.3.1 changes no layout. It gives the metal-only ECO hand-off views of
its own and opens the pins in the abstracts of releases 1.0 and 1.1, so that
chip integration can take every signed-off build
([doc/release_1_3.rst](doc/release_1_3.rst), section 7; integration notes,
sections 10 and 11).

- **Views of the ECO.** `make fallback-views` writes the ECO's views from its
  own database into `build/status_fallback/views`, in the set and formats of
  the other builds, and checks that its LEF equals the base's byte for byte.
  Beside them stand a change report (the 21 spares used with their islands,
  masters, Vt and places, the 36 nets added or rewired with their layers, and
  the masks M1 to M4 and V1 to V3 that a chip taped out with the base needs
  again) and the spare inventory after the ECO, 759 free cells in 52 islands.
  `make fallback-views-check` times both modes on the ECO's netlist and
  routes a top onto all 423 pins through the openings.
- **Ports of the ECO.** `make fallback-port-models` times every port of the
  ECO's timing models and of the base's in the same way, at SS and FF. 66
  ports change by 0.1 ps or more, `ring_in_data[3]` by 88 ps and
  `llr_evt_flags[3]` by 10.3 ps, and the integration notes list them all
  (section 11.4). The ECO stage's port check had found 157 outputs 2 to 11 ps
  faster, because each side chose its own reference register at the mean clock
  arrival and the ECO's coupling moved that choice. It now times the ECO with
  the base's constraints as resolved, and still stops a raised base (run
  `fallback-ports-1`).
- **Open-pin abstracts.** Releases 1.0 and 1.1 now have the grade's abstract
  form, each signal pin open on its layer from the pin to the die's edge and
  every other place blocked, because a top router that honours the old
  obstruction may not reach a pin. It is one setting of the view script, now
  set for every build. Their read-backs route a top onto all 423 pins through
  the openings and measure the wires. A checkout of `f06f882` or `c5a24e8`
  still builds the old abstract.
- **Faults.** A filled pin opening joins the faults of releases 1.0 and 1.1 and
  of the ECO.
- **Run records.** Every run that a document cites has one row in
  `runs/README.rst` and one record, which `make runs-check` holds in CI.

The views that each build hands over are given in the following table. Every
build has the same set of files, which the integration notes describe
(section 2.1).

| Build | `make` target | Folder | Abstract | Beside the views |
|---|---|---|---|---|
| Release 1.0 | `views` | `build/views` | open at the pins since 1.3.1 | - |
| Release 1.1 | `llr-views` | `build/llr_symmetric/views` | open at the pins since 1.3.1 | - |
| 1.1 GHz grade | `grade-views` | `build/grade_1100mhz/views` | open at the pins | - |
| Base with spare cells | `spares-views` | `build/spares/views` | open at the pins | - |
| Metal-only ECO | `fallback-views` | `build/status_fallback/views` | the base's, byte for byte | change report, spare inventory |

Release 1.3.1 is commit `8db7261`. The commits after it change only this
file, `doc/` and `runs/`. Release 1.1's patched copy takes in the whole of
`doc/`, so a build of a later commit builds release 1.1 and the builds after
it again, though none of their stages reads a document. `make signoff` on a
clean clone of `8db7261`, with an empty home folder, rebuilt all five
configurations, wrote every build's views and ran the own checks and sign-off
runs: 62 steps passed and none failed, in 1 h 15 min, and all five gave
SIGNOFF PASS (run `signoff-13`). No layout changed. The ECO DEFs of
releases 1.0 and 1.1, the grade, the base and the ECO have run `signoff-11`'s
MD5s (`ba9cf851`, `7919bb7e`, `5451ef00`, `4ccbbbea`, `93c7bf75`), and every
view of the four earlier builds equals that run's byte for byte, the GDS files
with their date records masked, except the two releases' LEFs and the views'
READMEs. On that build, `signoff run ... --release` gave SIGNOFF PASS with
nothing open for all five configurations and caught every planted fault: 12
of release 1.0, 4 of release 1.1, 10 of the grade, 5 of the base and 4 of the
ECO, the three filled pin openings among them (run `releases-3`). A dry run of
CI from a clean clone of `6b8658f`, the documents' commit after it, gave `20
passed, 0 failed` in 4 min 47 s. The first cut, commit `bc7bcdf`, whose views'
notes of the grade, the base and the ECO lacked the paragraph on the abstracts,
gave the same results in all 62 steps of its clean `make signoff` (run
`signoff-12`) and in its five release runs, with all 35 faults caught (run
`releases-2`).

## Release 1.3

Release 1.3 adds two builds beside releases 1.0, 1.1 and 1.2, which stay as
they are ([doc/release_1_3.rst](doc/release_1_3.rst)).

- **Base with spare cells** (`build/spares`, `spares-*` targets,
  `signoff/mawenzi_pdcch_spares.toml`). The 1.1 GHz grade laid out again, on
  the same RTL copy, constraints, case files, outline and pins, with 52 islands
  of 16 spare cells each: two scan flops of the design's own type, two NAND2,
  two NOR2, two inverters, AOI22, OAI22, AOI21, OAI21, XOR2, a buffer, a hold
  cell and a tie cell. The written rule in `flow/spare_plan.tcl` (settings in
  `flow/spares.tcl`) places them after placement: one on a 32 um grid wherever
  registers are, one more on a 16 um grid where the control units' registers
  are dense, and one wherever a register would otherwise lie more than 22 um
  from an island. Each island's Vt follows the setup slack of the registers
  within its reach less an assumed ECO delay. The islands take 87.2 um^2, 1.13 %
  of the standard-cell area. Spare logic is tied and don't-touch, and the spare
  flops are clocked by the ungated `clk` (or `ring_clk` by the ring node),
  stitched into the chains and held after the clock tree. `make
  spares-spare-check` checks every island, tie, output, clock, chain and the
  reach.
- **Metal-only ECO** (`build/status_fallback`, `fallback-*` targets,
  `signoff/mawenzi_pdcch_status_fallback.toml`). STATUS bit 3 becomes FALLBACK,
  which is 1 once a slot's estimate has fallen back to the composite source. The
  RTL, model, unit tests, documents and testbench changes are patches in
  `eco/status_fallback/`, applied after release 1.1's to a copy. The flag is
  cleared by the rise of `cfg_fetch`, one cycle after the slot start, and
  reads the delayed event bit in that cycle, so it reads as a flag cleared by
  the start itself while no ECO net lies on the `fft_first` input path. The
  change is mapped onto 21 spares of five islands. The nets that it joins are
  found by the functions they compute (`flow/net_functions.py`), and the new
  connections are routed on M2 to M4 with every other wire held
  (`flow/metal_eco.tcl`, `flow/def_wiring.py`). The same cells stand in the
  same places, fill included, 36 nets are rerouted, and M5 to M9 and V4 to V8
  are unchanged on every net. The ECO stage also checks every port's slack
  against the base (`flow/port_slack.tcl`).

The following table gives the figures of release 1.3's two builds where they
differ from the grade's or belong to them alone. The base's come from run
`spares-signoff-3` and the ECO's from run `signoff-fallback-4`, on the working
builds, whose ECO DEFs the clean run `signoff-11` rebuilt byte for byte and
whose figures it gave again.

| Target | Requirement | Base with spare cells | Metal-only ECO | Run, check |
|---|---|---|---|---|
| Core clock at SS | 1.1 GHz | setup +25.4 ps (func), +4.55 ns (shift) | setup +25.5 ps (func), +4.55 ns (shift) | spares-signoff-3, signoff-fallback-4 |
| Hold | met at every corner, also FF | +9.7 ps at FF, +16.9 at TT, +28.8 at SS | the same | spares-signoff-3, signoff-fallback-4 |
| Spare cells | islands of the kinds a small fix needs, about 1 % of the cell area, every register within a stated reach | 52 islands of 16 cells, 87.2 um^2 (1.13 %), every register within 22 um (worst 21.6 um) | 21 spares used in 5 islands | spare check |
| Cells | about 50,000 | 48,911 synthesized, 57,459 placed | the same cells in the same places | spares-signoff-3 (frozen for the ECO) |
| Utilization | 56 % at floorplan | 56.0 % at floorplan, 60.8 % routed | the same | spares-signoff-3 |
| Pins | release 1.1's | ports, pins, pin order and outline equal to release 1.0's ECO DEF | equal to the base's | frozen checks |
| ECO size | no cell added, removed or moved, at most 40 nets rerouted, masks above M4 unchanged | - | 0 added, 0 removed, 0 moved, 36 nets rerouted, M1 to M4 and V1 to V3 changed, M5 to M9 and V4 to V8 unchanged | signoff-fallback-4 (frozen), fallback-compare |
| ECO timing | setup at SS and hold at FF at most 1 ps below the base's | - | setup 0.05 ps above, hold 0.005 ps below; `llr_evt_flags[3]` 10.6 ps slower at the router's extraction | signoff-fallback-4, fallback-ports-1 |
| Worst-case slot | (slot_cycles - 256) x lanes <= 24,000 | 22,860 | 22,860 | bench workload |
| RE-buffer read to LLR write | at most 18 cycles | 17 cycles | 17 cycles | latency checks |
| Static IR drop | within 3 % per rail | 2.13 % | 2.13 % | ir |
| Vt mix | SLVT <= 35 %, RVT >= 30 % | SLVT 9.7 %, RVT 72.0 %, LVT 18.3 % of the cells | the same cells | vt check |
| Scan | shift at 100 MHz | 8 chains shift through every spare flop | the same chains on the ECO's netlist | scan checks |
| Power | not bounded | 90.5 mW, 67.4 mW of it macros (estimate) | 90.6 mW | power |

Both configurations include the 1.1 GHz grade's locked limits. The base's
`[frozen]` table keeps the ports, pins, pin order and outline of release 1.0's
ECO DEF. The ECO's keeps, against the base's ECO DEF, the same cells in the same
places with the fill (`base_layers`), the ports, pins, pin order and outline,
and every shape on M5 to M9 and V4 to V8, and its goals allow no cell added,
removed or moved and at most 40 nets rerouted.

- **Base signed off.** SIGNOFF PASS with 29 checks (run `spares-signoff-3`,
  `--record`): setup +25.4 ps at SS and hold +9.7 ps at FF, 90.5 mW, 2.13 %
  static drop, SLVT 9.7 % and RVT 72.0 % of the cells, 8 chains that shift
  through every spare flop, latency 17 cycles, slot 22,860. Its own checks, the
  views' read-back and the spare check pass.
- **ECO signed off.** SIGNOFF PASS with 29 checks (run `signoff-fallback-4`,
  `--record`): the frozen check, equivalence with the patched RTL's netlist,
  crossings and every goal. Its bench run (`fallback`) fails on the base's
  netlist and passes on the ECO's. Setup at SS is +25.5 ps against the base's
  +25.4 ps, and hold at FF +9.7 ps as in the base. Four earlier mappings
  cleared the flag by the slot start itself, and every net that carries the
  start lies on the `fft_first` input path, the base's worst at sign-off, where
  a new branch cost 1.4 to 5.4 ps (runs `fallback-5` to `fallback-8`). The
  flag's clear from the rise of `cfg_fetch` keeps the ECO off that path (run
  `fallback-9`), and taking the event bit behind the output port's buffer
  keeps `llr_evt_flags[3]` within 10.6 ps of the base, against a tenth of
  its 279 ps of slack (runs `fallback-10`, `fallback-ports-1`).
- **make signoff side by side.** The stages' input stamps and the patched
  copies are safe against a second make in one build folder, and `make signoff`
  runs the five configurations' builds, own checks and sign-off runs side by
  side (three steps at a time, at most two sign-off runs), with each step's log
  in `build/signoff_logs`. Every GDS now carries the commit's date.
- **Testbench out of the lock.** The lock holds the two limits files only. A
  checkout of `f502d36` passes the lock check beside today's lock, and one of
  `f06f882` or `c5a24e8` fails only that check, on the grade's limits file
  (checked with `signoff lock`).

Release 1.3 is commit `17d4c76`, and the commits after it up to `9a61ab6`
touch only this file, `doc/`, `runs/` and `tools/README.rst`. `make signoff` on a clean clone of
`17d4c76`, with an empty home folder, rebuilt all five configurations and ran
their own checks and sign-off runs side by side: 58 steps passed and none
failed, in 1 h 14 min, and all five gave SIGNOFF PASS (run `signoff-11`).
Release 1.0's, 1.1's, the grade's and the base's ECO DEFs equal run
`signoff-10`'s byte for byte, and so do their views, the GDS files with their
date records masked. On that build, `signoff run ... --release` gave SIGNOFF
PASS with nothing open for all five configurations, and caught every planted
fault: 11 of release 1.0, 3 of release 1.1, 10 of the grade, 5 of the base and
3 of the ECO (run `releases-1`). An earlier cut of release 1.3, commit
`f978d7e`, held an ECO that missed its setup goal by 0.44 ps (run
`signoff-10`).

## Release 1.2

Release 1.2 adds the 1.1 GHz speed grade
([doc/release_1_2.rst](doc/release_1_2.rst)). The grade has release 1.1's
function and closes the core clock at 909 ps at SS, on release 1.1's outline
with its pins at the same places, layers and sizes and the same nine macros, so
it can replace release 1.1 in a chip. No cycle timing at any port changes.
Release 1.2 is commit `f502d36`, and the commits after it touch only this file,
`doc/` and `runs/`.

- The grade's RTL is release 1.1's patched copy. Grade patches would go into
  `eco/grade_1100mhz/` and apply after release 1.1's, but none was needed.
  The bench is the locked testbench, on release 1.1's case files.
- Its constraints are `constraints/func_1100mhz.sdc`, with the crossing and
  `rst_n` bounds of one period at 909 ps. Its layout settings are in
  `flow/grade_1100mhz.tcl`, which the release's stages read after their own,
  and `flow/grade_1100mhz.mk` runs the release's stages and own checks in
  `build/grade_1100mhz` as the `grade-*` targets.
- The pins are copied from release 1.0's ECO DEF, and the floorplan, macros
  and power grid are release 1.0's.
- The Vt is set by a written rule (`flow/vt_rule.tcl`). Every logic cell is
  set to RVT before placement, repair may use RVT only, and the rule makes a
  cell LVT and then SLVT where the paths through it miss the stage's margin.
  The baseline missed 909 ps by 30 ps at placement on lane paths (run
  `grade-1`). RVT synthesis met the clock but grew the cells to 57.8 %
  utilization (run `grade-2`). The rule on synthesis's own structure met it at
  56.0 % (run `grade-3`), so neither the floorplan nor the RTL was changed.
- The grade's abstract leaves each signal pin open on its layer and blocks
  every layer elsewhere. Its read-back routes a wire onto every pin through its
  opening. The releases' abstracts are unchanged (integration notes,
  section 10).
- `signoff/mawenzi_pdcch_1100mhz.toml` includes the grade's locked limits, and
  its frozen check against release 1.0's ECO DEF keeps the ports, pins, pin
  order and outline. The modes now stand in each configuration, no longer in
  the common file.

`make signoff` on a clean checkout of `f502d36` with an empty home folder rebuilt
release 1.0, whose ECO DEF equals run `signoff-7`'s byte for byte, release 1.1,
whose ECO DEF equals run `signoff-8`'s, and then the grade. It ran every build's own checks
and gave SIGNOFF PASS for all three configurations in 84 minutes (run
`signoff-9`). Release 1.0's and 1.1's views equal those of `signoff-8`'s build
byte for byte, except the dates in the GDS files. `signoff run
signoff/mawenzi_pdcch_1100mhz.toml --release` on that build gave SIGNOFF PASS
with nothing open, and its ten planted faults were caught (run
`release-grade-2`).

## Release 1.1

Release 1.1 is release 1.0 with symmetric LLR saturation: every LLR now lies
from -31 to +31, because the blind decoder negates LLRs and -32 has no 6-bit
negation ([doc/release_1_1.rst](doc/release_1_1.rst)). It is commit
`c5a24e8`. The current checkout rebuilds it unchanged with `make llr-gds
llr-views`, and a checkout of `c5a24e8` rebuilds it as it was. The change was
made as an ECO, as the requirements ask for a change after the freeze:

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
checkout of `f06f882` rebuilds the release exactly as it was. Signed off beside
today's lock, a checkout of `f06f882` or `c5a24e8` fails only the sign-off
command's lock check, because the lock now also holds the grade's limits file
beside the release's limits, which are unchanged. The testbench has left the
lock. The RTL is frozen
from commit `3b2a1a2`, with one change since that left the netlist as it was (run
`syn-3`), and the outline is fixed in the specification (section 10).
`runs/README.rst` lists every run.

Chip integration takes the block from `make views`, `make llr-views` for
release 1.1, `make grade-views` for the 1.1 GHz grade, `make spares-views`
for the base with spare cells or `make fallback-views` for the metal-only ECO,
and the integration notes
([doc/integration.rst](doc/integration.rst)), which give each view with its
caveats, the pin map, the supply pins and the feed that the drop figure assumes,
clock insertion delay and port timing at SS and FF, the resets, scan and the ring
clock domain, and the figures that are estimates.

Open, or thin. Nothing is on the pending list, and no check fails:

- The ECO stage's own timing check reads the router's extraction, which timed
  a different worst path and saw at most 1 ps where sign-off saw 1.4 to 5.4 ps
  on the `fft_first` input path (design review, risk 42). Sign-off's slack and
  goals decide. The adopted ECO taps none of that path.
- The ECO's port check reads the router's extraction too, and its timing models
  give the same changes within 0.3 ps. The ECO makes `llr_evt_flags[3]` 10.3 ps
  and `ring_in_data[3]` 88 ps slower in its models (of 260 ps and 5.7 ns of
  slack), and 64 other ports change by 0.1 to 4.5 ps (integration notes,
  section 11.4; design review, risk 43).
- The ECO's hand-off SDC chooses other reference registers than the base's,
  as the committed constraints do on its layout, so its output budgets read 1.7
  to 11.4 ps better than the base's for the same paths (design review, risk 46).
- The spare plan's Vt rests on an assumed ECO delay of 110 ps in RVT and 80 ps
  in LVT against the placement's slack, and 40 of the 52 islands came out
  SLVT.
- A tapped net gets a new branch from its driver and keeps its wiring, but a
  net that loses pins and lies wholly on M1 to M4 (the used islands' tie nets
  and the D net of `ring_out_data[3]`) is routed again whole on M1 to M4.
- The ECO's views, like every build's, rest on the router's extraction, and
  its change report takes the split of new, tapped and rerouted nets from the
  ECO stage's plan, which it checks against both DEFs.
- A fault's copy of a project over 3 GB, as this one now is with five builds,
  holds no built file of over 1 MB that the fault does not name. Every
  configuration's layout faults now name theirs and run their checks with
  `CHECK_ONLY=1`, which leaves out the checks' build prerequisites (run
  `faults-needs-1`), so they read the damaged files as they stand.
- The layout faults assume a build that is up to date with its checkout.

- Hold at FF has the post-route ECO's 10 ps margin and no more. The worst hold
  paths are scan chain hops between abutting flops.
- The static drop is 2.05 % on VSS, 2.13 % in the grade, at the clock root's row
  in the channel south of RE1 and RE2, against the 3 % limit.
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
- A checkout of `f06f882` or `c5a24e8` still builds releases 1.0 and 1.1 with
  the closed abstract of those releases, which blocks every layer over the
  whole die, pins included. Since release 1.3.1 every build's LEF leaves each
  pin open on its layer, and every read-back measures the wires itself.
- make signoff runs the steps of its configurations side by side, three at a
  time and at most two sign-off runs at once (`SIGNOFF_JOBS`, `SIGNOFF_RUNS`),
  with each step's log in `build/signoff_logs`. The stage stamps and the
  patched copies are safe against a second make in one build folder, but two
  `grade-*` targets given to one `make -j` still start two makes in the grade's
  build. A step whose build failed is not run and counts as failed.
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
- The grade keeps 24.2 ps of setup at SS and 10.1 ps of hold at FF, the ECO
  stage's margin. The rule sets the Vt coarsely at placement, where one round
  took 27,960 cells to LVT and a later one took 10,375 back.
- The equivalence check of `make equiv` runs on release 1.0's placed netlist
  only. Sign-off's equivalence and RTL checks passed on the grade.
- The grade's layout faults assume a build that is up to date with its
  checkout, as make signoff leaves it. In a stale build make rebuilds the
  damaged files in each fault's copy before the check reads them, and a
  release run on such a build missed six faults (run `release-grade-1`).
- Every GDS carries the date of the commit that it was built from, or
  `SOURCE_DATE_EPOCH` where that is set. A GDS whose inputs did not change
  keeps an earlier commit's date in a build kept across commits, so only GDS
  files of fresh builds of one commit are equal byte for byte.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the unit tests and
their mutants, release 1.1's lock, design and bench checks on the patched copy
with its unit test, the failures expected on release 1.0's RTL and the
comparison of the case files, the grade's lock, design and bench checks and its
case check, the base's and the ECO's lock, design and bench checks with the
FALLBACK unit tests, their mutants and the failures expected on release 1.1's
RTL, then the flow through global placement and scan stitching, the
equivalence check of the placed netlist against the RTL, the sign-off command's
early check on the stitched DEF, the floorplan check and the runs check, which
holds every run that a document cites to one row in `runs/README.rst` and one
record. It ends with a line such as `20 passed, 0 failed`, after about 5
minutes on this machine.

`make signoff` rebuilds every stage of release 1.0 from synthesis through routing
and the post-route ECO to the GDS and the hand-off views, release 1.1's patched
copy, its synthesis, the functional ECO, its GDS and views, the grade, the base
with spare cells and the metal-only ECO. It runs each build's own checks and
sign-off run side by side as their builds allow: release 1.0's (clock report
with the macros' lead, floorplan, scan shift, Vt mix, latency, four-state reset
on the RTL and on the final netlist, and the views' read-back), release 1.1's
(its unit test, the failures expected on release 1.0, the case file comparison,
latency and reset on the patched RTL, and the clock report, scan shift, Vt mix,
netlist reset and read-back of its build), the grade's (the case check and
release 1.0's checks in the grade's build), the base's (the grade's checks in
its build and the spare check) and the ECO's (the FALLBACK unit tests and
mutants, the failures expected on release 1.1, latency and reset on the patched
RTL, scan shift and the bench run on the ECO's netlist, the comparison with the
base and its bad inputs, the spare check on the ECO's database, the read-back of
the ECO's views, the reports' and the port check's bad inputs, and the port
slacks of the ECO's timing models against the base's). It ends with the count
of steps passed and its time. `make views`, `make llr-views`, `make
grade-views`, `make spares-views` and `make fallback-views` write the hand-off
views, and the integration notes
([doc/integration.rst](doc/integration.rst)) describe them. `make
handoff-report`, `make unit-map`, `make placement-picture` and `make worst-paths`
report the clock insertion and port timing, where each unit is placed and the
worst paths of release 1.0, and `make path-classes` the worst paths by class
and the Vt mix of one stage. Each has a `grade-` twin for the grade.

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout.
The synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst). Every stage
writes under `build/`, and nothing there is committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review, releases 1.1, 1.2 and 1.3 |
| `eco/` | the patches of release 1.1 and of STATUS FALLBACK, the design descriptions of their copies and release 1.1's case file comparison |
| `model/` | bit-exact C reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | self-checking testbench, generated vectors, scan, reset and latency checks, unit tests, planted faults |
| `constraints/` | SDC of the functional mode of each clock rate and of scan shift |
| `flow/` | floorplan, power grid, scan, placement, Vt rule, clock tree, routing, ECO, GDS, views and their read-back, the grade's settings and make file, the spare plan and its check, and the metal-only ECO |
| `signoff/` | sign-off configurations of releases 1.0 and 1.1, the grade, the base with spare cells and the metal-only ECO, their common part and the locked limits |
| `runs/` | table of implementation runs, their records and the sign-off figures |
| `tools/` | tool commands, synthesis script and tool notes |
