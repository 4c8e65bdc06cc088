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
flag. It rewires 17 of the base's spare cells and changes the masks of M1 to
M4 and V1 to V3 alone, so a chip taped out with the base takes it on those
masks. Releases 1.0, 1.1 and 1.2 are still built and signed off unchanged
beside them.

The base is signed off. The ECO passes every check of its own stage and every
sign-off check but one goal. Its setup at SS is 1.44 ps below the base's,
0.44 ps beyond its goal of 1 ps, so its sign-off is open on that goal
(sections 3.5 and 5). Release 1.3 is commit ``f978d7e``. Its builds are those
of commit ``2798b26``, whose clean ``make signoff`` rebuilt and signed off all
five configurations (run ``signoff-10``), because the commits between change
no input of a stage.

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
read returns it as bit 3. The interface datasheet of the patched copy gives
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
Slot start        ``fft_valid``, ``fft_ready`` and ``fft_first`` 4           ``net6468``    35.0
Event FALLBACK    The event port's registered FALLBACK flag      3           ``_002422_``   278.9
                                                                             (inverted)
Core reset        The core's synchronized reset                  18          ``net627``,    212.5,
                                                                             ``net660``     301.4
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

No net of the slot start keeps 100 ps, because every one of them lies on the
``fft_first`` input path. The start is taken at ``net6468``, the output of the
hold delay cell ``rebuffer6468`` (``HB1xp67``), which keeps 35.0 ps, rather
than at the cell's input ``net1739``, which lies on the base's worst path at
sign-off. The slacks of the ring node's nets are long because they are timed
on ``ring_clk``.

3.3 Mapping
-----------

``flow/status_fallback_map.tcl`` maps the three new registers and their logic
onto spares of five islands. The flag and its gate on the slot start stand in
``i41`` beside the start's driver, so that the start's new branch is 3.1 um
long, because the start comes late on the ``fft_first`` input path. Its set
term is formed in ``i40`` beside the event port's register. The holding bit
stands in ``i32`` by the status word's load logic, and the mirror bit and the
read path in the ring-clock islands ``i36`` and ``i20`` by the ring output
register of bit 3. Each spare flop stores the RTL register's value, and its QN
gives the complement. The following table gives every spare used (run
``fallback-7``).

======================== ========== ==== ====================================================
Spare                    Cell       Vt   Function
======================== ========== ==== ====================================================
``spare_i40_nor2_0``     NOR2xp33   LVT  Set term, event FALLBACK and not core reset
``spare_i40_inv_0``      INVx1      LVT  Set term inverted
``spare_i41_nor2_1``     NOR2xp33   SLVT Keep term, flag and not core reset
``spare_i41_inv_1``      INVx1      SLVT Keep term inverted
``spare_i41_oai21_0``    OAI21xp5   SLVT Flag's next value, set or (keep and not slot start)
``spare_i41_flop_0``     SDFHx1     SLVT The flag (``u_events.slot_fallback`` in the RTL)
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
STATUS read, because bit 3 was unused. The three flops stay in their scan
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
New nets between spares                     14      new, on M1 to M4
Taps, one new branch each                   13      old wiring kept, branch on M1 to M4
D net of ``ring_out_data[3]``               1       routed again whole on M1 to M4
Tie nets of the five islands used           5       routed again whole on M1 to M4
Total rerouted                              33      limit 40
Untouched                                   61,523  byte-identical to the base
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
``spares-signoff-3`` and ``signoff-fallback-1``.

=================================== ========== ========== ============== ==============
Figure (ps)                         Base,      ECO,       Base,          ECO,
                                    router     router     sign-off       sign-off
=================================== ========== ========== ============== ==============
Setup, ``func``, SS                 +17.3      +17.3      +25.421        +23.985
Hold, ``func``, FF                  +10.0      +10.0      +9.667         +9.665
Hold, ``func``, SS                  +29.1      +29.1      +28.8          +28.8
Hold, ``shift``, FF                 +10.0      +10.0      +9.667         +9.665
Slew and capacitance violations     0          0          0              0
Setup through the ECO's cells, SS   -          +137.3     -              -
Hold through the ECO's cells, FF    -          +28.4      -              -
=================================== ========== ========== ============== ==============

At the router's extraction the ECO loses nothing, and its own paths keep more
than 130 ps of setup and 28 ps of hold. Sign-off's worst path in the base is
another one, from the input ``fft_first`` through ``rebuffer1739``
(``INVx2``) and ``_054865_`` to ``u_ingest.state[0]``, and every net that
carries the slot start lies on that input path. In the ECO the worst path is
again the ``fft_first`` path, now through ``rebuffer6468`` (``HB1xp67``),
whose delay is 57.7 ps at a load of 2.98 fF. The new branch of 0.7 fF to the
flag's gate costs the path 1.4 ps, so setup at SS is +23.985 ps against the
base's +25.421 ps, 0.44 ps beyond the goal. The router's extraction misjudges
the ``fft_first`` path, so the ECO stage's own timing cannot stand in for
sign-off's on a tap of that path. Run ``fallback-6`` passed the stage with
1.0 ps lost and lost 5.4 ps at sign-off.

The holding bit crosses from ``clk`` to ``ring_clk`` in the status mirror's
transfer, as the RTL's holding register does, and the sign-off configuration
names ``spare_i32_flop_0`` as a qualified crossing.

The ECO adds no cell, so the leakage is the base's. Its new nets change with
the flag, a few times a slot, and its taps add load to nets that already
switch. Sign-off gives 90.55 mW on the workload against the base's 90.50 mW,
and the static drop stays at 2.13 %.

3.6 Runs
--------

The ECO took eight runs. The following table gives them, and their records
are in ``runs/``. The setup figures of the last three are given at the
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
fallback-6  Setup +16.3 ps at the router, +20.0 ps at sign-off. The     rejected
            slot start's branch on ``net1739`` cost the base's worst
            path at sign-off 5.4 ps. Taps now go by the slack of their
            nets' paths
fallback-7  Setup +17.3 ps at the router, +23.985 ps at sign-off, with  adopted,
            the slot start taken after its hold cell (``net6468``).     goal open
            The branch costs 1.4 ps at sign-off
fallback-8  The slot start on a ``NOR2xp33`` pin of 0.34 fF. Setup      rejected
            +17.0 ps at the router, +22.2 ps at sign-off, because the
            branch came out longer. The mapping went back to
            ``fallback-7``'s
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
``spares-views-check``). Each passed on the base's build in run
``signoff-10``.

The ECO's targets are given in the following table.

================================= ===================================================
Target                            Work
================================= ===================================================
``make fallback-source``          The patched copy and its case files
``make fallback-synth``           Synthesis of the patched RTL
``make fallback-eco``             Nets found, mapping, routing, splice, comparison
                                  and timing, in ``build/status_fallback/layout``
``make fallback-gds``             Its GDS
``make fallback-signoff-run``     Sign-off of the ECO
================================= ===================================================

The ECO's own checks are given in the following table with their results,
from the clean ``make signoff`` of run ``signoff-10``, where each passed on the
build of run ``fallback-7``.

================================= ===================================================
Check                             Result
================================= ===================================================
``fallback-unit-check``           The ring node's 10-bit mirror in 8 transfers, and
                                  the event queue's flag in 20,049 cycles
``fallback-unit-mutants``         6 of 6 one-line mutants caught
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
                                  the 17 spares used named as used
================================= ===================================================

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

The ECO's sign-off ran with ``--record`` on the build of run ``fallback-7``
(run ``signoff-fallback-1``), in 26 minutes, and gave the following line::

    SIGNOFF FAIL mawenzi_pdcch_status_fallback (not signed off): 26 passed; failed: drc, lvs; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals check is open on the setup goal alone. Its row in
``signoff/pending`` gives the reason, which section 3.5 explains, and the
release run of the ECO cannot pass while the row stands. The LVS and DRC
checks of that run failed on a GDS written from the build of run
``fallback-6``, which still held that run's taps. Once ``make fallback-gds`` had
written it again, both passed (run ``signoff-fallback-2``). The frozen check
passed its 15 items, and the equivalence, bench, gate-level, crossings,
routing and slack checks passed.

The clean ``make signoff`` of commit ``2798b26`` (run ``signoff-10``) rebuilt
both builds with the same ECO DEFs and figures and gave::

    SIGNOFF PASS mawenzi_pdcch_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN mawenzi_pdcch_status_fallback (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

On that build, the base's release run gave SIGNOFF PASS with 31 checks,
nothing open and its five faults caught (run ``release-spares-1``). The ECO's
release run caught its three faults and failed only on the setup goal, because
a release run allows nothing open (run ``release-fallback-1``).

The ECO's figures are given in the following table beside the base's.

=================================== ========================= =========================
Figure                              Base                      ECO
=================================== ========================= =========================
Setup, ``func``, SS, TT, FF (ps)    +25.421, +146.2, +207.1   +23.985, +146.6, +207.5
Setup, ``shift``, SS                +4.55 ns                  +4.55 ns
Hold, FF, TT, SS (ps)               +9.667, +16.9, +28.8      +9.665, +16.9, +28.8
Cells added, removed, moved         -                         0, 0, 0
Nets rerouted                       -                         33 (limit 40)
Judged DRC markers, router          0, 0                      0, 0
Power on the workload at TT         90.50 mW                  90.55 mW
Static drop                         2.13 %                    2.13 %
=================================== ========================= =========================

6. Open items
=============

- The ECO is open on its sign-off goal for setup at SS, by 0.44 ps. Every net
  that carries the slot start lies on the ``fft_first`` input path, the base's
  worst path at sign-off, and a new branch on any of them cost at least 1.4 ps
  in four runs (``fallback-5`` to ``fallback-8``). The goal's row in
  ``signoff/pending`` gives this reason, and a release run of the ECO cannot
  pass while the row stands.
- The next step is an RTL form of the flag whose clear needs no combinational
  slot start. The flag register can be cleared one cycle late by a registered
  "first beat taken" (the rise of ``cfg_fetch``) and masked by that register
  in the status word, which keeps every STATUS read as the interface
  datasheet gives it. This is not yet done.
- The ECO stage's own timing reads the router's extraction, which misjudges
  the ``fft_first`` path. An ECO on an input path must be judged by sign-off's
  slack and goals checks.
- The spare Vt rests on an assumed ECO delay of 110 ps in RVT and 80 ps in
  LVT. An ECO longer than three gates, or on an island's worst paths, can
  need more than its island gives, and only the ECO's own timing shows it.
- An ECO can use only the base's clocks and ports. Seven islands (14 flops)
  serve ``ring_clk``, all at the ring node.
- The ECO has no hand-off views of its own. The base's abstract serves it,
  because cells and pins are unchanged, but the base's timing views do not
  show the ECO's paths (*Mawenzi-PDCCH integration notes*, section 11).
