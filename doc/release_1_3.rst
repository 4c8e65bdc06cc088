..
   ----------------------------------------------------------------------------
   release_1_3.rst  -  release 1.3, spare cells and STATUS FALLBACK
   ----------------------------------------------------------------------------

==============================================================
Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK
==============================================================

1. Release
==========

Release 1.3 has two builds. The base is the 1.1 GHz grade of release 1.2,
laid out again with 52 islands of spare cells spread over the core. It has
the grade's function, clock, outline, pins and macros, so it replaces release
1.2 in a chip without change at the pins. The ECO is a metal-only change on
the base's routed database that makes STATUS bit 3 read the core's FALLBACK
flag. It rewires 21 of the base's spare cells and changes the masks of M1 to
M4 and V1 to V3 alone, so a chip taped out with the base takes it on those
masks. Releases 1.0, 1.1 and 1.2 are still built and signed off unchanged
beside them.

Both builds are signed off. The ECO's setup at SS is 0.05 ps better than the
base's and its hold at FF 0.005 ps worse, within its goals of 1 ps (sections
3.5 and 5). Release 1.3 is commit ``17d4c76``, whose clean ``make signoff``
rebuilt and signed off all five configurations (run ``signoff-11``). An
earlier cut of the release, commit ``f978d7e``, held an ECO that missed its
setup goal by 0.44 ps, because it cleared the flag by the slot start itself
(section 3.6).

The builds are given in the following table.

=========== ============================ ================ ==========================================
Build       Folder                       Targets          Sign-off configuration
=========== ============================ ================ ==========================================
Base        ``build/spares``             ``spares-*``     ``signoff/mawenzi_pdcch_spares.toml``
ECO         ``build/status_fallback``    ``fallback-*``   ``signoff/mawenzi_pdcch_status_fallback.toml``
=========== ============================ ================ ==========================================

Both builds are timed with the grade's constraints (909 ps at SS) and signed
off against the grade's locked limits.

2. Base with spare cells
========================

2.1 Islands
-----------

A spare island is a small set of unused cells, placed together, from which an
ECO can build a few gates and state bits by wiring alone. Every island holds
the same 16 cells. The following table gives them, with the reason for each.

=============== ====== ==========================================================
Cell            Count  Use in an ECO
=============== ====== ==========================================================
``SDFHx1``      2      A new state bit, or a retimed one. It is the design's own
                       scan flop, so it joins the scan chains
``NAND2xp5``    2      With the NOR2 and the inverters, any small function
``NOR2xp33``    2
``INVx1``       2      Polarity, or a stronger driver on a new branch
``AOI22xp5``    1      A two-way multiplexer or a load enable
``OAI22xp5``    1
``AOI21xp5``    1      A set or clear term on a register's next value
``OAI21xp5``    1
``XOR2xp5``     1      A compare or a parity bit
``BUFx2``       1      Slew on a long new wire
``HB1xp67``     1      Delay on a new short path at the fast corner
``TIELOx1``     1      Drives every spare input of the island
=============== ====== ==========================================================

An island's cells are 6.21 um wide in all. They stand in two rows around the
island's place and take 1.68 um^2, of which the two flops are 43 %. The 52 islands hold 832
cells and 87.2 um^2, which is 1.13 % of the standard-cell area at sign-off
and keeps the spares near the 1 % aimed at.

2.2 Places
----------

``flow/spare_plan.tcl`` places the islands after global placement, from the
registers' places. It gives each island a place by three rules, in order:

1. one island in each 32 um square of the core that holds registers, at the
   registers' centroid (32 islands),
2. one more in each 16 um square that holds at least 12 control registers, at
   their centroid, unless an island already lies within 8 um (18 islands),
3. one at the farthest register while any register lies more than 22 um from
   every island (2 islands).

An island whose centroid falls on a macro goes to the register nearest the
centroid. Control registers are those of the ring node, the configuration
core, the event queue and the scheduler, and those of the estimator and the
ingest whose group of bits (the register's name without indices) is at most
8 bits wide. Such logic is where a functional ECO is most likely, so it gets
the denser grid. Of the 8,557 registers, 2,296 are control registers. The
worst distance from a register to its nearest island, the reach, is 21.6 um
against the 22 um bound, at the lane's scaling stage. Detailed placement then
legalizes the islands with their neighbours, and no cell moved more than
1.8 um.

2.3 Threshold voltage
---------------------

An island has one Vt for all its cells, chosen from the setup slack at SS of
the registers within its reach, at placement with estimated wires. The lower
quartile of those slacks, less the delay that an ECO through the island would
add, must keep the placement stage's 20 ps margin. The ECO delay is taken as
three spare gates and two reach lengths of wire, 110 ps in RVT and 80 ps in
LVT. An island is RVT where that leaves 20 ps in RVT, LVT where it does in
LVT, and SLVT otherwise.

The quartile is used because the grade's Vt rule brings the worst path of
nearly every area of the core to its margin. The worst slack within reach is
7.3 to 24.2 ps in every island, so a rule on the worst slack would make every
island SLVT and tell nothing (run ``spares-1``). An ECO joins ordinary paths
of an area more often than its worst one, and the lower quartile, from
32.5 ps to 721.4 ps across the islands, describes those. The islands came out
as the following table gives.

========= ======== ================== ==========================================
Vt        Islands  Clock              Where
========= ======== ================== ==========================================
RVT       8        7 ``ring_clk``,    The ring node below the ring pins, and the
                   1 ``clk``          configuration core beside it (``i32``)
LVT       4        ``clk``            The core's south-west (``i10``, ``i12``),
                                      and the scheduler in the band's east half
                                      (``i40``, ``i43``)
SLVT      40       ``clk``            Everywhere else
========= ======== ================== ==========================================

2.4 Connections, clocks and chains
----------------------------------

Every input of an island's spare logic, and the D input of both its flops,
is on the island's own tie net (``spare_<island>_low``), driven by its
``TIELOx1`` alone. The outputs of the spare logic are left open. An island's
flops take the clock of the registers within its reach. Where ring-clock
registers are the majority, the flops are clocked by ``ring_clk``, otherwise
by ``clk``, in both cases on the clock port's net ahead of every clock gate.
Seven islands, all at the ring node, are ring-clock islands and the other 45
are core-clock islands. The flops' scan enable is ``scan_en``.

The scan stitch places the 104 spare flops in the chains of their clock,
like any other register. The chains of the base are given in the following
table against the grade's.

=========================== ===================== =====================
Figure                      Grade                 Base
=========================== ===================== =====================
Chains on ``clk``           7, of 1,122 or 1,123  7, of 1,135 or 1,136
Chain on ``ring_clk``       698                   712
Scan flops                  8,557                 8,661
Shift cycles                1,379                 1,392
=========================== ===================== =====================

2.5 How the flow keeps them
---------------------------

Spare cells must reach the final layout as the plan made them, because an ECO
on the masks can change neither a cell's master nor its place. The flow keeps
them as follows.

- The spare logic, the tie cells and the tie nets are don't-touch from their
  creation, so no repair resizes, buffers or removes them.
- The spare flops enter the clock tree as free sinks, and are held
  don't-touch right after the tree is built (``hold_spare_flops`` in
  ``flow/settings.tcl``, called in ``flow/cts.tcl``). Without this the routing
  stage's repair moved ten spare flops from SLVT to RVT (run ``spares-2``).
- The Vt rule skips every cell named ``spare_*`` (``vt_rule_keep`` in
  ``flow/spares.tcl``).

The spare check (``flow/spare_check.tcl``, ``make spares-spare-check``) reads
the final database and the island report, and checks the items of the
following table.

=========== ==================================================================
Item        Check
=========== ==================================================================
islands     52 islands of 16 cells of the listed kinds, each cell within 5 um
            of its island's place and in its island's Vt, and no other cell
            named ``spare_*``
tied        Every spare input on its island's tie net, each tie net driven by
            its tie cell alone
outputs     Every spare logic output open
clocks      Every spare flop clocked from its island's clock port through
            buffers and inverters alone
chains      Every spare flop in a chain of its island's clock, SI and QN
            connected, SE on the ``scan_en`` tree
reach       Every register within 22 um of an island
=========== ==================================================================

On the base the check reads as follows (run ``spares-3``)::

    PASS tied      1560 spare inputs on their island's tie net, each tie net driven by its tie cell alone
    PASS outputs   676 spare logic outputs unconnected, no used cell
    PASS clocks    104 spare flops clocked from their island's clock port through buffers and inverters alone
    PASS chains    104 spare flops in chains of their island's clock, SI and QN connected, SE on the scan_en tree
    PASS spare_check: 52 islands, 832 cells, 87.2 um^2 (1.13 % of the standard-cell area), worst reach 21.6 um

The plan's own report gives 1.17 %, because it counts before legalization
against the cell area at placement.

2.6 Runs
--------

The spare plan was settled in three runs. The following table gives them,
and their records are in ``runs/``.

=========== ================================================== ============= ==========
Run         Plan                                               Result        Outcome
=========== ================================================== ============= ==========
spares-1    24 um grid, 16 um reach, 12 um control grid from   95 islands,   rejected
            6 registers, Vt by the worst slack                 2.12 %, all
                                                               SLVT
spares-2    32 um grid, 22 um reach, 16 um control grid from   spare check   rejected
            12 registers, Vt by the lower quartile             failed
spares-3    as ``spares-2``, spare flops held after the tree   spare check   adopted
                                                               passes
=========== ================================================== ============= ==========

2.7 Figures against the grade
-----------------------------

The following table gives the base's sign-off figures (run
``spares-signoff-2``) beside the grade's (run ``signoff-grade-1``).

=================================== ========================= =========================
Figure                              Grade                     Base
=================================== ========================= =========================
Setup, ``func``, SS, TT, FF (ps)    +24.2, +143.5, +203.6     +25.4, +146.2, +207.1
Setup, ``shift``, SS                +4.55 ns                  +4.55 ns
Hold, FF, TT, SS (ps)               +10.1, +16.0, +24.2       +9.7, +16.9, +28.8
Clock latency, skew at SS           275.7 ps, 13.1 ps         275.3 ps, 14.3 ps
Port register skew                  5.2 ps                    6.7 ps
Synthesized, placed cells           48,911, 56,666            48,911, 57,459
Standard-cell area                  7,595 um^2                7,684 um^2
Utilization, routed                 60.6 %                    60.8 %
RVT, LVT, SLVT (cells)              72.2, 17.0, 10.8 %        72.0, 18.3, 9.7 %
Power on the workload at TT         90.3 mW                   90.5 mW
Leakage                             1.21 mW                   1.21 mW
Static drop                         2.13 %                    2.13 %
Worst-case slot                     22,860 cycles             22,860 cycles
Judged DRC markers, router          0, 0                      0, 0
=================================== ========================= =========================

The spares cost about 89 um^2, 0.2 % of utilization and 0.2 mW on the
workload, and nothing in leakage or drop. The base's layout is its own, so its slacks differ from the
grade's by a few picoseconds either way. The ECO stage added 82 hold cells
against the grade's 46, in part for the short scan hops between the two flops
of an island and from a spare flop to its neighbour in the chain.

3. STATUS FALLBACK as a metal-only ECO
======================================

3.1 Function
------------

STATUS bit 3 (FALLBACK) tells firmware whether the estimate of the current or
last slot fell back to the composite source. The core sets its flag in the
``clk`` cycle after a BUNDLE or CANDIDATE event with the FALLBACK flag is
given at the event port, clears it when the next slot's first beat is
accepted, and clears it on a core reset. The flag becomes bit 9 of the core's
status word, which the status mirror carries to the ring node, and a STATUS
read returns it as bit 3.

The acceptance of a first beat is decided late in the cycle, on the
``fft_first`` input path, which is the base's worst path at sign-off. The RTL
therefore clears the flag from a register. Every slot start raises
``cfg_fetch``, and its rise, one cycle after the start, is the clear
(``slot_started`` in ``mz_ingest``, with the register ``fetch_seen``). In the
cycle of the rise the flag reads the event bit of the cycle before
(``fallback_event``), which is what a flag cleared by the start itself would
hold, setting winning. In every other cycle it reads ``fallback_kept``, which
the event bit sets and which keeps the flag as read. The flag therefore reads
exactly as a register cleared by the start would, and the assertion
``started_after_start`` checks in every bench run that the rise comes exactly
one cycle after each accepted first beat. The interface datasheet of the patched copy gives
the bit in every case of slot end and reset (*Mawenzi-PDCCH interface*,
section 4.4). The change is written as five patches in
``eco/status_fallback/`` (RTL, model, unit tests, documents and testbench),
applied after release 1.1's to a copy in ``build/status_fallback/src``. The
patched RTL is synthesized into ``build/status_fallback/synth``, the reference
of the ECO's equivalence check.

3.2 Nets joined
---------------

The ECO joins eight signals of the base. The base's netlist has no names for
them that survive synthesis and repair, so each is found by the function it
computes. ``flow/status_fallback_taps.txt`` gives each target as an expression
of register states and input ports in the RTL's names, and
``flow/net_functions.py`` evaluates every net of the base's final netlist
whose cone stops at those registers and ports, on every input combination. A
net that computes the target or its complement is a candidate.

A new branch loads the driver of the net that it taps, and slows every path
through that driver. The mapping therefore times the base's routed database at
SS with the router's extraction, and gives each candidate the worst setup
slack at its driver. A tap goes on the nearest candidate of the wanted
polarity among those that keep at least 100 ps, and where none does, on the
candidate with the most slack. A target with no candidate stops the ECO. The
targets, the nets taken and their slack are given in the following table.

================= ============================================== =========== ============== ==========
Target            Function                                       Candidates  Net taken      Slack (ps)
================= ============================================== =========== ============== ==========
Fetch request     The register ``cfg_fetch``                     1           ``_008530_``   546.0
                                                                             (inverted)
Event FALLBACK    The event port's registered FALLBACK flag,     3           Port net       278.9
                  taken on the port net ``llr_evt_flags[3]``
Core reset        The core's synchronized reset                  18          ``net660``     301.4
Status load       The status word's load into the holding        3           ``_012060_``,  224.8,
                  register                                                   ``net2154``    224.8
                                                                             (inverted)
Ring reset        The ring node's synchronized reset             8           ``net4305``    9,051.6
Mirror hold       The mirror's hold enable                       2           ``net2224``    9,365.7
Read hit          A valid READ frame with ``hop`` 0              3           ``_021971_``   5,008.3
                                                                             (inverted)
STATUS address    The frame's address equal to 0x11              1           ``_026012_``   5,297.6
                                                                             (inverted)
================= ============================================== =========== ============== ==========

Every tap keeps more than 200 ps, and none lies on the ``fft_first`` input
path. The fetch request's only net is its register's QN. The event bit is
taken from the output port's own net, behind the port's buffer, because taps
on the register's QN or on the weak inverter after it slowed the port
``llr_evt_flags[3]`` by 15 to 173 ps (run ``fallback-10``). The slacks of the
ring node's nets are long because they are timed on ``ring_clk``. Until run
``fallback-9`` the flag was cleared by the slot start itself, and its tap on
the ``fft_first`` path cost 1.4 ps or more at sign-off (section 3.6).

3.3 Mapping
-----------

``flow/status_fallback_map.tcl`` maps the five new registers and their logic
onto spares of five islands. The flag, the delayed fetch request and their
gates take island ``i41``, beside the fetch request's register. The delayed
event bit and the event bit's inverter take island ``i40``, beside the event
port's register.
The holding bit stands in ``i32`` by the status word's load logic, and the
mirror bit and the read path in the ring-clock islands ``i36`` and ``i20`` by
the ring output register of bit 3. Each spare flop stores the RTL register's
value, and its QN gives the complement. The fetch request is tapped on its
register's QN, and a ``NAND2`` with both inputs on it gives the true value,
because the island's two inverters serve the rise and the flag's complement.
The following table gives every spare used (run ``fallback-10``).

======================== ========== ==== ====================================================
Spare                    Cell       Vt   Function
======================== ========== ==== ====================================================
``spare_i41_nand2_1``    NAND2xp5   SLVT The fetch request, from its register's QN
``spare_i41_flop_1``     SDFHx1     SLVT The delayed fetch request (``u_ingest.fetch_seen``)
``spare_i41_nand2_0``    NAND2xp5   SLVT The fetch rise inverted, fetch request and not
                                         delayed fetch request
``spare_i41_inv_0``      INVx1      SLVT The fetch rise (``u_ingest.slot_started``)
``spare_i40_flop_0``     SDFHx1     LVT  The delayed event bit (``u_events.fallback_event``)
``spare_i40_inv_0``      INVx1      LVT  The event bit inverted, to the kept flag's gate
``spare_i41_aoi22_0``    AOI22xp5   SLVT The flag as read (``u_events.slot_fallback``), the
                                         delayed event bit on the fetch rise, else the kept
                                         flag
``spare_i41_inv_1``      INVx1      SLVT The flag as read, inverted
``spare_i41_aoi21_0``    AOI21xp5   SLVT The kept flag's next value, (event FALLBACK or flag)
                                         and not core reset
``spare_i41_flop_0``     SDFHx1     SLVT The kept flag (``u_events.fallback_kept``)
``spare_i32_aoi22_0``    AOI22xp5   RVT  Holding bit's next value, the flag on a status load,
                                         else the holding bit
``spare_i32_flop_0``     SDFHx1     RVT  The holding bit (``u_cfg_core.st_data[9]``)
``spare_i36_nor2_0``     NOR2xp33   RVT  Holding bit and not ring reset
``spare_i36_inv_0``      INVx1      RVT  The same inverted
``spare_i36_inv_1``      INVx1      RVT  Mirror hold enable inverted
``spare_i36_aoi22_0``    AOI22xp5   RVT  Mirror bit's next value, kept while the hold enable
                                         is high, else taken from the holding bit
``spare_i36_flop_0``     SDFHx1     RVT  The mirror bit (``u_ring_node.core_status[9]``)
``spare_i36_nor2_1``     NOR2xp33   RVT  STATUS read, read hit and STATUS address
``spare_i20_inv_0``      INVx1      RVT  Mirror bit from its QN
``spare_i36_aoi21_0``    AOI21xp5   RVT  Read bit inverted, the old next value or (STATUS read
                                         and mirror bit)
``spare_i20_inv_1``      INVx1      RVT  Read bit, onto D of ``u_ring_node.ring_out_data[3]``
======================== ========== ==== ====================================================

Bit 3 of every frame that the ring node returns now takes the mirror bit on
a STATUS read, ORed into the register's old next value. That value is 0 on a
STATUS read, because bit 3 was unused. The five flops stay in their scan
chains, with their scan inputs, clocks and scan enable as the base had them.

3.4 Routing and masks
---------------------

``flow/metal_eco_edit.tcl`` applies the edits to the base's routed database.
``flow/def_wiring.py`` then plans the wiring (``plan``), the router routes
the changed nets in a scratch session (``flow/metal_eco.tcl``), and
``def_wiring.py`` splices the new wiring into the edited database
(``splice``) and compares the result with the base (``compare``). A tap is a
new branch from the tapped net's driver pin, and the net's old wiring stays.
A tie net that loses pins to the ECO and lies wholly on M1 to M4 is routed
again whole, and so is the D net of ``ring_out_data[3]``. The scratch session
holds every other net's wiring as special wiring, routes on M2 to M4, and
mends its own violations, which left 0 markers. The result is read afresh and
passes the routing stage's checks.

The changed nets are given in the following table, from ``plan.rpt`` and
``compare.rpt`` in ``build/status_fallback/layout``.

=========================================== ======= ==========================================
Nets                                        Count   Wiring
=========================================== ======= ==========================================
New nets between spares                     16      new, on M1 to M4
Taps, one new branch each                   14      old wiring kept, branch on M1 to M4
D net of ``ring_out_data[3]``               1       routed again whole on M1 to M4
Tie nets of the five islands used           5       routed again whole on M1 to M4
Total rerouted                              36      limit 40
Untouched                                   61,522  byte-identical to the base
=========================================== ======= ==========================================

The masks that change are M1, M2, M3, M4, V1, V2 and V3. M5 to M9 and V4 to
V8 are unchanged on every net, and COMPONENTS (cells, places and fill), PINS
and SPECIALNETS of the DEF are identical to the base's. The sign-off
configuration's frozen check compares the same layers with the base's DEF,
and its goals allow no cell added, removed or moved and at most 40 nets
rerouted.

3.5 Timing and power
--------------------

The ECO stage times the ECO with the router's extraction, as the base's ECO
stage timed the base. ``make fallback-eco`` stops when setup at SS or hold at
FF loses more than 1 ps against the base, or when a slew or capacitance limit
gains a violation. Sign-off times both builds again with its own extraction,
and its goals allow the ECO to lose at most 1 ps of setup at SS and of hold at
FF against the base's sign-off (at least +24.421 ps and +8.667 ps). The
figures of both are given in the following table, from
``build/status_fallback/layout/timing.rpt`` and from the sign-off runs
``spares-signoff-3`` and ``signoff-fallback-4``.

=================================== ========== ========== ============== ==============
Figure (ps)                         Base,      ECO,       Base,          ECO,
                                    router     router     sign-off       sign-off
=================================== ========== ========== ============== ==============
Setup, ``func``, SS                 +17.3      +17.3      +25.421        +25.467
Hold, ``func``, FF                  +10.0      +10.0      +9.667         +9.662
Hold, ``func``, SS                  +29.1      +29.1      +28.8          +28.8
Hold, ``shift``, FF                 +10.0      +10.0      +9.667         +9.662
Slew and capacitance violations     0          0          0              0
Setup through the ECO's cells, SS   -          +133.9     -              -
Hold through the ECO's cells, FF    -          +26.5      -              -
=================================== ========== ========== ============== ==============

At the router's extraction the ECO loses nothing, and its own paths keep more
than 130 ps of setup and 26 ps of hold. Sign-off's worst path in the base is
another one, from the input ``fft_first`` through ``rebuffer1739``
(``INVx2``) and ``_054865_`` to ``u_ingest.state[0]``, and every net that
carries the slot start lies on that input path. The ECO taps none of them,
and its worst path at sign-off is the same path, with +25.467 ps against the
base's +25.421 ps. Small changes of coupling from new wires beside a path
move it by tenths of a picosecond either way: run ``fallback-9``, whose wiring
differed only around the event port, gave +25.133 ps. The router's extraction
misjudges the ``fft_first`` path, so the ECO stage's own timing cannot stand
in for sign-off's on a tap of that path. Run ``fallback-6`` passed the stage
with 1.0 ps lost and lost 5.4 ps at sign-off, and run ``fallback-7``, which
tapped the start after its hold cell, lost 1.44 ps at sign-off.

A tap also loads the path through its net to a port, which no sign-off goal
judges and which the base's timing views do not show. The ECO stage therefore
times every port's setup slack at SS in the base and in the ECO, and stops
when a port loses more than 10 ps, or a tenth of its slack where that is more
(``flow/port_slack.tcl``). Both sides count the port delays from the base's
reference registers, as the base's constraints resolved them. The ports that
change by 1 ps or more are given in the following table (run
``fallback-ports-1``, router extraction).

===================== =============== =============== ==========================================
Port                  Base (ps)       ECO (ps)        Cause
===================== =============== =============== ==========================================
``ring_in_data[3]``   5,735.1         5,647.0         The STATUS read's gates before
                                                      ``ring_out_data[3]``
``llr_evt_flags[3]``  278.9           268.3           The event bit's taps on the port's net
``llr_rsp_data[85]``  269.1           264.6           Coupling to the register's QN net
``llr_rsp_data[55]``  267.9           263.6           Coupling to the register's QN net
``fft_slot[5]``       147.4           144.9           Coupling to a new wire
``llr_evt_addr[2]``   268.4           267.2           Coupling to the register's QN net
``ring_in_data[8]``   5,734.8         5,733.7         Coupling to a new wire
===================== =============== =============== ==========================================

Run ``fallback-10`` first gave ``llr_evt_flags[3]`` 4.3 ps and 157 outputs 2
to 11 ps of gain, because each side chose its own reference register and the
ECO's coupling moved the choice. The ECO's timing models give the same changes
within 0.3 ps (release 1.3.1, section 7).

The holding bit crosses from ``clk`` to ``ring_clk`` in the status mirror's
transfer, as the RTL's holding register does, and the sign-off configuration
names ``spare_i32_flop_0`` as a qualified crossing.

The ECO adds no cell, so the leakage is the base's. Its new nets change with
the flag and the fetch request, a few times a slot, and its taps add load to
nets that already switch. Sign-off gives 90.55 mW on the workload against the
base's 90.50 mW, and the static drop stays at 2.13 %.

3.6 Runs
--------

The ECO took ten runs. The following table gives them, and their records
are in ``runs/``. The setup figures of the last five are given at the
router's extraction and at sign-off.

=========== ========================================================== ==========
Run         Fault and fix                                              Outcome
=========== ========================================================== ==========
fallback-1  The plan stopped at a tie net whose cut pin carried the    stopped
            net through. Such a net is now routed again whole
fallback-2  No access point at a tapped sink pin beside the net's own  stopped
            via. Taps now start from the net's driver
fallback-3  3 router violations beside the used islands. Every cut     failed
            tie net on M1 to M4 is now routed again whole
fallback-4  Setup -455 ps and 14 slew violations from weak load logic  failed
            66 um from the holding bit, and a tap on a hold cell.
            The holding bit now stands by the load logic, and nets
            of hold cells are skipped
fallback-5  Setup -2.7 ps from a 45 um branch of the slot start. The   failed
            flag now stands by the start's driver
fallback-6  Setup +16.3 ps at the router, +20.0 ps at sign-off. The    rejected
            slot start's branch on ``net1739`` cost the base's worst
            path at sign-off 5.4 ps. Taps now go by the slack of their
            nets' paths
fallback-7  Setup +17.3 ps at the router, +23.985 ps at sign-off, with goal
            the slot start taken after its hold cell (``net6468``).    missed
            The branch costs 1.4 ps at sign-off
fallback-8  The slot start on a ``NOR2xp33`` pin of 0.34 fF. Setup     rejected
            +17.0 ps at the router, +22.2 ps at sign-off, because the
            branch came out longer. The mapping went back to
            ``fallback-7``'s
fallback-9  The flag cleared by the rise of ``cfg_fetch``, one cycle   rejected
            after the start, so no tap lies on the ``fft_first`` path.
            Setup +17.3 ps at the router, +25.133 ps at sign-off, but
            the event bit's taps slowed ``llr_evt_flags[3]`` by 173 ps
fallback-10 The event bit taken from the port's net behind its         adopted
            buffer, which costs the port 10.6 ps, and a check of every
            port's slack against the base. Setup +25.467 ps at
            sign-off
=========== ========================================================== ==========

4. Building and checking
========================

``make signoff`` builds both of the release's builds after releases 1.0, 1.1
and 1.2, runs every build's own checks, and signs off each configuration.
The base's targets are given in the following table.

================================= ===================================================
Target                            Work
================================= ===================================================
``make spares-eco``               The base's layout from synthesis to the post-route
                                  ECO, with the spare plan after placement
``make spares-gds``               Its GDS
``make spares-views``             Its hand-off views in ``build/spares/views``
``make spares-spare-check``       The spare check (section 2.5)
``make spares-signoff-run``       Sign-off of the base
================================= ===================================================

The base's other own checks are the grade's, run in its build: the clock
report, the floorplan check, scan shift, the Vt mix, the lane latency, the
four-state reset on the RTL and on the netlist, and the views and their
read-back (``make spares-clock-report``, ``spares-check-floorplan``,
``spares-scan-check``, ``spares-vt-check``, ``spares-latency-check``,
``spares-reset-check``, ``spares-reset-netlist-check`` and
``spares-views-check``). Each passed on the base's build in runs
``signoff-10`` and ``signoff-11``.

The ECO's targets are given in the following table.

================================= ===================================================
Target                            Work
================================= ===================================================
``make fallback-source``          The patched copy and its case files
``make fallback-synth``           Synthesis of the patched RTL
``make fallback-eco``             Nets found, mapping, routing, splice, comparison,
                                  timing and the port check, in
                                  ``build/status_fallback/layout``
``make fallback-gds``             Its GDS
``make fallback-signoff-run``     Sign-off of the ECO
================================= ===================================================

The ECO's own checks are given in the following table with their results,
from the clean ``make signoff`` of run ``signoff-11``, where each passed on the
build of run ``fallback-10``.

================================= ===================================================
Check                             Result
================================= ===================================================
``fallback-unit-check``           The ring node's 10-bit mirror in 8 transfers, and
                                  the event queue's flag in 20,049 cycles
``fallback-unit-mutants``         7 of 7 one-line mutants caught by the unit
                                  tests, and a mutant of ``mz_ingest`` by the
                                  workload run's assertion
``fallback-unpatched-check``      Both unit tests fail on release 1.1's RTL
``fallback-latency-check``        17 cycles, bound 18
``fallback-reset-check``          The four-state reset run passes
``fallback-scan-check``           All 8 chains shift through the ECO's netlist
                                  (1,135 or 1,136 flops on ``clk``, 712 on
                                  ``ring_clk``)
``fallback-netlist-check``        The ``fallback`` run fails on the base's netlist
                                  (FALLBACK 0, expected 1, after the first event
                                  with FALLBACK of slot 0) and passes on the ECO's
``fallback-compare``              The comparison with the base passes
``fallback-bad-inputs``           The comparison stops a moved M5 shape and a lost
                                  via
``fallback-spare-check``          The spare check on the ECO's database passes, with
                                  the 21 spares used named as used
================================= ===================================================

Since release 1.3.1 the ECO's own checks in ``make signoff`` also take in the
read-back of its views, the bad inputs of the reports and of the port check,
and the port slacks of its timing models against the base's (section 7).
``make ci`` runs the base's lock, design and bench checks and the ECO's lock,
design, bench, coverage and mutant checks, with the FALLBACK unit tests, their
mutants and the failures expected on release 1.1's RTL.

5. Sign-off
===========

The base's sign-off passed 29 checks in 24 minutes (run ``spares-signoff-2``).
Its record check failed only because ``runs/signoff.csv`` had no row for the
base yet. The ``--record`` run on the same build (run ``spares-signoff-3``)
wrote the base's rows in 27 minutes, with the same figures::

    SIGNOFF PASS mawenzi_pdcch_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the ports, pins, pin order and outline with release
1.0's ECO DEF, which shows the base to be pin-compatible with releases 1.0 to
1.2. The faults plant a spare input moved off its tie and four of the grade's
faults in the base's build (*Planted faults*, section 4).

The ECO's first recorded sign-off ran on the build of run ``fallback-7``
(run ``signoff-fallback-1``). Its goals check was open on the setup goal,
1.44 ps below the base's, and its LVS and DRC checks failed on a GDS older
than the layout, which passed once ``make fallback-gds`` had written it again
(run ``signoff-fallback-2``). With the flag cleared by the fetch request's
rise, the ECO of run ``fallback-9`` passed every check (run
``signoff-fallback-3``). The adopted build, run ``fallback-10``, was signed
off with ``--record`` in 12 minutes (run ``signoff-fallback-4``)::

    SIGNOFF PASS mawenzi_pdcch_status_fallback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check passed its 15 items, with no cell added, removed or moved
and 36 nets rerouted, and the equivalence, bench, gate-level, crossings,
routing, LVS, DRC, slack and goals checks passed.

The clean ``make signoff`` of commit ``17d4c76`` (run ``signoff-11``) rebuilt
all five configurations with the same ECO DEFs and figures, and gave, among
the five::

    SIGNOFF PASS mawenzi_pdcch_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_status_fallback: 30 passed; not applicable: antenna, rebuilt, levels, faults

On that build, the release runs of all five configurations gave SIGNOFF PASS
with nothing open and every planted fault caught (run ``releases-1``). The
base's caught its five faults, and the ECO's its three: a spare input left on
its tie, an ECO wire on M5 and a used spare of another Vt.

The ECO's figures are given in the following table beside the base's.

=================================== ========================= =========================
Figure                              Base                      ECO
=================================== ========================= =========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1   +25.467, +146.7, +207.1
Setup, ``shift``, SS                +4.55 ns                  +4.55 ns
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8      +9.662, +16.9, +28.8
Cells added, removed, moved         -                         0, 0, 0
Nets rerouted                       -                         36 (limit 40)
Judged DRC markers, router          0, 0                      0, 0
Power on the workload at TT         90.50 mW                  90.55 mW
Static drop                         2.13 %                    2.13 %
=================================== ========================= =========================

6. Open items
=============

- The ECO stage's own timing reads the router's extraction, which timed a
  different worst path and saw at most 1 ps where sign-off saw 1.4 to 5.4 ps on
  the ``fft_first`` input path (design review, risk 42). An ECO on an input path
  must be judged by sign-off's slack and goals checks. The STATUS ECO taps none
  of that path.
- The port check reads the router's extraction. The ECO's timing models give
  the same port changes within 0.3 ps (section 7). They make
  ``llr_evt_flags[3]`` 10.3 ps and ``ring_in_data[3]`` 88 ps slower (of 260 ps
  and 5.7 ns of slack), and 64 other ports change by 0.1 to 4.5 ps (integration
  notes, section 11.4; design review, risk 43).
- The ECO's hand-off SDC chooses other reference registers than the base's, as
  the committed constraints do on its layout, so its output budgets read 1.7 to
  11.4 ps better than the base's for the same paths (design review, risk 46).
- The spare Vt rests on an assumed ECO delay of 110 ps in RVT and 80 ps in
  LVT against the placement's slack, and 40 of the 52 islands came out SLVT.
  An ECO longer than three gates, or on an island's worst paths, can need more
  than its island gives, and only the ECO's own timing shows it.
- A tapped net gets a new branch from its driver and keeps its wiring, but a
  net that loses pins and lies wholly on M1 to M4 (the used islands' tie nets
  and the D net of ``ring_out_data[3]``) is routed again whole on M1 to M4.
- The ECO's views, like every build's, rest on the router's extraction, and its
  change report takes the split of new, tapped and rerouted nets from the ECO
  stage's plan, which it checks against both DEFs.
- An ECO can use only the base's clocks and ports. Seven islands (14 flops)
  serve ``ring_clk``, all at the ring node.
- A fault's copy of a project over 3 GB, as this one is with five builds, holds
  no built file of over 1 MB that the fault does not name. Every
  configuration's layout faults name theirs and run their checks with
  ``CHECK_ONLY=1``, which leaves out the checks' build prerequisites (run
  ``faults-needs-1``), so they read the damaged files as they stand.
- The layout faults assume a build that is up to date with its checkout.
- ``make signoff`` runs the steps of its configurations side by side, three at
  a time and at most two sign-off runs at once (``SIGNOFF_JOBS``,
  ``SIGNOFF_RUNS``), with each step's log in ``build/signoff_logs``. The stage
  stamps and the patched copies are safe against a second make in one build
  folder, but two ``grade-*`` targets given to one ``make -j`` still start two
  makes in the grade's build. A step whose build failed is not run and counts as
  failed.
- The open items of release 1.0 hold for both builds too (release 1.0
  datasheet, section 6).

7. Release 1.3.1
================

Release 1.3.1 changes no layout. It gives the ECO hand-off views of its own,
with a change report and a spare inventory, gives every port that the ECO
changes from its timing models, and opens the pins in the abstracts of
releases 1.0 and 1.1. Release 1.3.1 is commit ``8db7261``.

7.1 Views of the ECO
--------------------

``make fallback-views`` writes the ECO's views into
``build/status_fallback/views/`` from the ECO stage's database and SPEF, with
the base's settings and the grade's constraints, in the set and formats of
the other builds (*Mawenzi-PDCCH integration notes*, section 11.3). Each
timing model is written in a session of its own corner. The ECO's LEF equals
the base's byte for byte (77,311 bytes), because the ECO moves no cell or pin
and the abstract holds only the outline, the pins and the obstructions, and
``make fallback-views`` stops on any difference. ``make fallback-views-check``
read the views back in run ``signoff-13``, as the following lines give. The
timing parts read the slow corner, where the base's views give the same
functional figures and +4,501.1 ps of shift setup.

::

    func: mawenzi_pdcch_func.sdc on 423 ports and 57468 cells, 61558 nets with every loaded
          one in the SPEF (723 drivers without load), 2 clocks propagated, setup +17.3 ps, hold +29.1 ps
    shift: mawenzi_pdcch_shift.sdc on 423 ports and 57468 cells, 61558 nets with every loaded
          one in the SPEF (723 drivers without load), 2 clocks propagated, setup +4500.5 ps, hold +29.1 ps
    abstract: LEF 147.204 x 234.360 um, 423 signal pins (west 139, east 165, north 100, south 19)
          as in the netlist and the Liberty at ss, tt, ff, VDD and VSS on M9, M1 to M9 blocked
          except the pin openings on M4 and M5, every pin reached through its opening, top routed
          to all 423 nets
    PASS views_check: func, shift, abstract read back from build/status_fallback/views

7.2 Change report and spare inventory
-------------------------------------

``flow/eco_reports.py`` writes both reports from the base's and the ECO's DEFs,
the edit list, the mapping, the plan and the comparison's report, and checks
each against the others. The change report measures the masks shape by shape
on every net that differs. It gives M1, V1, M2, V2, M3, V3 and M4, so a chip
taped out with the base needs those seven masks made again, and keeps the
front-end layers, V0 and every layer from V4 up. It lists the 21 spares used
in islands i20, i32, i36, i40 and i41, and the 36 nets added or rewired: 16
new, 14 tapped and 6 routed again whole. The spare inventory gives each of
the 52 islands with its free cells by kind and Vt, as the following table
totals them.

======== ======== ======== ======== ========
Vt       Islands  Cells    Used     Free
======== ======== ======== ======== ========
RVT      8        120      11       109
LVT      4        60       2        58
SLVT     40       600      8        592
All      52       780      21       759
======== ======== ======== ======== ========

The tie cell of each island is not counted. The reports' script stops on an
input that it cannot read or parse and on any disagreement between its
inputs, and it was seen to stop on an edit list that names a spare no island
holds (``make fallback-reports-bad-input``).

7.3 Ports
---------

The ECO stage's port check had found 157 of the 204 outputs 1.7 to 11.4 ps
faster in the ECO. The committed constraints count every port delay from the
register whose clock arrival lies nearest the mean, and each side chose its
own. The ECO's wires add coupling to 51 clock nets, which moved the mean
arrival by 0.003 ps on ``clk`` and 0.025 ps on ``ring_clk`` and chose other
registers, so every port of a clock moved by the change in the pessimism
removed against the reference (run ``fallback-ports-1``). The ECO is now timed
with the base's constraints as the base's run resolved them. Seven ports
change by 1 ps or more (section 3.5), and the check still stops a base whose
``llr_evt_flags[3]`` was raised by 50 ps.

``make fallback-port-models`` times the ports of the ECO's and the base's
timing models in the same way, at SS for setup and at FF for hold. 66 ports
change by 0.1 ps or more, and the integration notes list every one
(section 11.4). The models' changes equal the router's within 0.3 ps.

7.4 Abstracts of releases 1.0 and 1.1
-------------------------------------

Releases 1.0 and 1.1 had an abstract that blocks every layer over the whole
die, the pins included, and a top router that honours that obstruction may not
reach a pin. They now have the grade's form, with each signal pin's layer open
from the pin to the die's edge and every other place blocked. The form is the
setting ``abstract_pin_access`` of ``flow/settings.tcl``, which only the view
script and the read-back read, now ``open`` for every build. The read-backs
route a top onto all 423 pins through the openings and measure the wires
against the obstruction, and a filled opening fails them. A checkout of
``f06f882`` or ``c5a24e8`` still builds the old abstract.

7.5 Sign-off
------------

``make signoff`` on a clean clone of ``8db7261`` passed all 62 steps in 1 h
15 min, and all five configurations gave SIGNOFF PASS (run ``signoff-13``).
The five ECO DEFs have run ``signoff-11``'s MD5s, and every view of the four
earlier builds equals that run's, except the LEFs of releases 1.0 and 1.1,
whose obstruction section is now the grade's, and the views' READMEs. The
ECO's sign-off figures are those of section 5. On that build the release
runs of all five configurations gave SIGNOFF PASS with nothing open and caught
all 35 planted faults, among them a filled pin opening in the views of
releases 1.0 and 1.1 and of the ECO (run ``releases-3``). The first cut
of the release, commit ``bc7bcdf``, differed only in the notes of three
builds' views and gave the same results (runs ``signoff-12`` and
``releases-2``).
8. Release history
==================

8.1 Release 1.3
---------------

Release 1.3 added the base and the ECO beside releases 1.0, 1.1 and 1.2, which
stay as they are. The base is the 1.1 GHz grade laid out again on the same RTL
copy, constraints, case files, outline and pins, with the islands of section 2
placed by the written rule in ``flow/spare_plan.tcl`` (settings in
``flow/spares.tcl``). The ECO's RTL, model, unit tests, documents and testbench
changes are patches in ``eco/status_fallback/``, applied after release 1.1's to
a copy. The flag is cleared by the rise of ``cfg_fetch`` and reads the delayed
event bit in that cycle, so it reads as a flag cleared by the slot start itself
while no ECO net lies on the ``fft_first`` input path (section 3.1).

Both sign-off configurations include the 1.1 GHz grade's locked limits. The
base's ``[frozen]`` table keeps the ports, pins, pin order and outline of
release 1.0's ECO DEF. The ECO's keeps, against the base's ECO DEF, the same
cells in the same places with the fill (``base_layers``), the ports, pins, pin
order and outline, and every shape on M5 to M9 and V4 to V8, and its goals allow
no cell added, removed or moved and at most 40 nets rerouted.

The base's figures come from run ``spares-signoff-3`` and the ECO's from run
``signoff-fallback-4``, both on working builds, whose ECO DEFs the clean run
``signoff-11`` rebuilt byte for byte and whose figures it gave again. The work
of the release is summed up below.

- **Base signed off.** SIGNOFF PASS with 29 checks (run ``spares-signoff-3``,
  ``--record``), with setup +25.4 ps at SS and hold +9.7 ps at FF, 90.5 mW,
  2.13 % static drop, SLVT 9.7 % and RVT 72.0 % of the cells, 8 chains that
  shift through every spare flop, a latency of 17 cycles and a slot of 22,860.
  Its own checks, the views' read-back and the spare check pass.
- **ECO signed off.** SIGNOFF PASS with 29 checks (run ``signoff-fallback-4``,
  ``--record``), the frozen check, equivalence with the patched RTL's netlist,
  crossings and every goal among them. Its bench run (``fallback``) fails on the
  base's netlist and passes on the ECO's. Setup at SS is +25.5 ps against the
  base's +25.4 ps, and hold at FF +9.7 ps as in the base. Four earlier mappings
  cleared the flag by the slot start itself, and every net that carries the
  start lies on the ``fft_first`` input path, the base's worst at sign-off,
  where a new branch cost 1.4 to 5.4 ps (runs ``fallback-5`` to
  ``fallback-8``). The flag's clear from the rise of ``cfg_fetch`` keeps the
  ECO off that path (run ``fallback-9``), and taking the event bit behind the
  output port's buffer keeps ``llr_evt_flags[3]`` within 10.6 ps of the base,
  against a tenth of its 279 ps of slack (runs ``fallback-10`` and
  ``fallback-ports-1``).
- **make signoff side by side.** The stages' input stamps and the patched
  copies are safe against a second make in one build folder, and ``make
  signoff`` runs the five configurations' builds, own checks and sign-off runs
  side by side (three steps at a time, at most two sign-off runs), with each
  step's log in ``build/signoff_logs``. Every GDS now carries the commit's
  date.
- **Testbench out of the lock.** The lock holds the two limits files only. A
  checkout of ``f502d36`` passes the lock check beside today's lock, and one of
  ``f06f882`` or ``c5a24e8`` fails only that check, on the grade's limits file
  (checked with ``signoff lock``).

Release 1.3 is commit ``17d4c76``, and the commits after it up to ``9a61ab6``
touch only the README, ``doc/``, ``runs/`` and ``tools/README.rst``. ``make
signoff`` on a clean clone of ``17d4c76``, with an empty home folder, rebuilt
all five configurations and ran their own checks and sign-off runs side by side.
58 steps passed and none failed, in 1 h 14 min, and all five gave SIGNOFF PASS
(run ``signoff-11``). Release 1.0's, 1.1's, the grade's and the base's ECO DEFs
equal run ``signoff-10``'s byte for byte, and so do their views, the GDS files
with their date records masked. On that build, ``signoff run ... --release``
gave SIGNOFF PASS with nothing open for all five configurations, and caught
every planted fault, 11 of release 1.0, 3 of release 1.1, 10 of the grade, 5 of
the base and 3 of the ECO (run ``releases-1``). An earlier cut of release 1.3,
commit ``f978d7e``, held an ECO that missed its setup goal by 0.44 ps (run
``signoff-10``).

8.2 Release 1.3.1
-----------------

Release 1.3.1 changes no layout. It gives the ECO hand-off views of its own and
opens the pins in the abstracts of releases 1.0 and 1.1, so that chip
integration can take every signed-off build (section 7; integration notes,
sections 10 and 11). Its changes are listed below.

- **Views of the ECO.** ``make fallback-views`` writes the ECO's views from its
  own database into ``build/status_fallback/views``, in the set and formats of
  the other builds, and checks that its LEF equals the base's byte for byte.
  Beside them stand a change report (the 21 spares used with their islands,
  masters, Vt and places, the 36 nets added or rewired with their layers, and
  the masks M1 to M4 and V1 to V3 that a chip taped out with the base needs
  again) and the spare inventory after the ECO, 759 free cells in 52 islands.
  ``make fallback-views-check`` times both modes on the ECO's netlist and routes
  a top onto all 423 pins through the openings.
- **Ports of the ECO.** ``make fallback-port-models`` times every port of the
  ECO's timing models and of the base's in the same way, at SS and FF. 66 ports
  change by 0.1 ps or more, ``ring_in_data[3]`` by 88 ps and
  ``llr_evt_flags[3]`` by 10.3 ps, and the integration notes list them all
  (section 11.4). The ECO stage's port check had found 157 outputs 2 to 11 ps
  faster, because each side chose its own reference register at the mean clock
  arrival and the ECO's coupling moved that choice. It now times the ECO with
  the base's constraints as resolved, and still stops a raised base (run
  ``fallback-ports-1``).
- **Open-pin abstracts.** Releases 1.0 and 1.1 now have the grade's abstract
  form, because a top router that honours the old obstruction may not reach a
  pin. It is one setting of the view script, now set for every build. Their
  read-backs route a top onto all 423 pins through the openings and measure
  the wires. A checkout of ``f06f882`` or ``c5a24e8`` still builds the old
  abstract.
- **Faults.** A filled pin opening joins the faults of releases 1.0 and 1.1 and
  of the ECO.
- **Run records.** Every run that a document cites has one row in the table of
  implementation runs and one record, which ``make runs-check`` holds in CI.

The views that each build hands over are given in the following table. Every
build has the same set of files, which the integration notes describe (section
2.1).

============= ======================= =============================== ============================ ==============================
Build         Target                  Folder                          Abstract                     Beside the views
============= ======================= =============================== ============================ ==============================
Release 1.0   ``make views``          ``build/views``                 open at the pins since 1.3.1 -
Release 1.1   ``make llr-views``      ``build/llr_symmetric/views``   open at the pins since 1.3.1 -
1.1 GHz grade ``make grade-views``    ``build/grade_1100mhz/views``   open at the pins             -
Base          ``make spares-views``   ``build/spares/views``          open at the pins             -
ECO           ``make fallback-views`` ``build/status_fallback/views`` the base's, byte for byte    change report, spare inventory
============= ======================= =============================== ============================ ==============================

Release 1.3.1 is commit ``8db7261``, and the two commits after it, ``6b8658f``
and ``4c41b2a``, changed only the README, ``doc/`` and ``runs/``. Release 1.1's
patched copy takes in the whole of ``doc/``, so a build of a later commit builds
release 1.1 and the builds after it again, though none of their stages reads a
document. ``make signoff`` on a clean clone of ``8db7261``, with an empty home
folder, rebuilt all five configurations, wrote every build's views and ran the
own checks and sign-off runs. 62 steps passed and none failed, in 1 h 15 min,
and all five gave SIGNOFF PASS (run ``signoff-13``). No layout changed. The ECO
DEFs of releases 1.0 and 1.1, the grade, the base and the ECO have run
``signoff-11``'s MD5s (``ba9cf851``, ``7919bb7e``, ``5451ef00``, ``4ccbbbea``
and ``93c7bf75``), and every view of the four earlier builds equals that run's
byte for byte, the GDS files with their date records masked, except the two
releases' LEFs and the views' READMEs.

On that build, ``signoff run ... --release`` gave SIGNOFF PASS with nothing open
for all five configurations and caught every planted fault, 12 of release 1.0,
4 of release 1.1, 10 of the grade, 5 of the base and 4 of the ECO, the three
filled pin openings among them (run ``releases-3``). A dry run of CI from a
clean clone of ``6b8658f``, the documents' commit after it, gave ``20 passed,
0 failed`` in 4 min 47 s. The first cut, commit ``bc7bcdf``, whose views' notes
of the grade, the base and the ECO lacked the paragraph on the abstracts, gave
the same results in all 62 steps of its clean ``make signoff`` (run
``signoff-12``) and in its five release runs, with all 35 faults caught (run
``releases-2``).
