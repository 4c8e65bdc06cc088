..
   ----------------------------------------------------------------------------
   design_review.rst  -  review findings, fixes and their tests
   ----------------------------------------------------------------------------

==================================
Mawenzi-PDCCH design review
==================================

1. Plan review
==============

The plan was reviewed independently against the requirements before design work,
for faults in normal operation, at limits, on errors and at mode changes, and
against its budgets. The table below keeps each finding with its failing case, its
severity, the fix now in the specification (or the reason for none), and the test
or run of this project that covers it. Bench runs are named as in *Testbench of the
demodulator*.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - 1
     - high
     - Gated port logic freezes. After the slot event the LLR read port has no clock, and at power-up gated flops see no edge during reset, so control outputs stay unknown.
     - Gates on the datapaths only, port logic on the free clock, and every gate enable ORed with the synchronized reset.
     - Runs ``llr_port`` and ``candidates`` (reads and descriptors between slots) and the four-state reset simulation
   * - 2
     - high
     - The solve of unit n overlaps the accumulation of unit n+1, and the last unit of a pass reaches reconstruction before its gains.
     - Each unit's sums in their own bank, handed to the solver at the unit's last pilot product. Data held until the gain set is ready. The solve bound is now 64 cycles from its start at one lane (row 18).
     - Runs ``two_reg`` and ``bundles``, and an RTL assertion in the top that no lane takes a data tag whose gain set is not ready
   * - 3
     - high
     - The FFT port hangs after a core reset or an early ``fft_first``.
     - Idle discards beats without ``fft_first``, the first beat is held, and an early ``fft_first`` aborts the slot and starts a new one.
     - Runs ``core_reset`` and ``abort``
   * - 4
     - medium
     - A commit during the configuration transfer mixes two configurations.
     - Commit held pending while the request is high. The interface datasheet states which slot a commit reaches.
     - Run ``ring`` (commits at every ring-cycle offset) and the sign-off crossings check
   * - 5
     - medium
     - After a ring reset the next slot runs on a cleared set.
     - A valid bit, cleared by ring reset and set by commit. A slot without it gives NO_CONFIG.
     - Run ``ring_reset``
   * - 6
     - medium
     - Descriptors beyond the limits overwrite the main region or address beyond the CORESET.
     - Each descriptor is checked when queued, and a rejected one gets a REJECTED event.
     - Run ``candidates`` and the model tests
   * - 7
     - medium
     - The noise estimate divided by 4N is biased (0.67 at N = 6, two sources).
     - Divide by ``4 (N - K)``.
     - Model test on synthetic pilots at a known noise level, and run ``fallback``
   * - 8
     - medium
     - The 18-cycle bound cannot hold for the first RE of a REG, which waits in assembly.
     - The bound is counted from the last data RE of a word to its write, and the first RE's wait is stated.
     - RTL assertion in the packer and the project's latency check
   * - 9
     - medium
     - M8 straps cover whole rails, and rails in a 12 um channel get no feed.
     - M8 only over the macro rows, and M9 at most 10 um apart per net with one pair in every channel.
     - Sign-off grid and ir checks on the first routed layout
   * - 10
     - medium
     - The band between the macro rows is overfull.
     - Estimator and scheduler in the central north gap, and band density at most 65 % at floorplan.
     - Floorplan check in CI (band density) and the congestion map at global route
   * - 11
     - low
     - ``cells = 100000`` lets the size check pass up to 150,000 synthesized cells.
     - Not changed. The entry is the size check's ceiling, and the 50,000 is held in the target table.
     - README target table, with placed cells against 50,000 and the run
   * - 12
     - low
     - Sign-off adds the locked macro power to each macro's own Liberty power.
     - Not changed. The analysis is stricter than the requirement.
     - Sign-off ir check, with a note in its run record
   * - 13
     - low
     - The 60 ps macro clock lead shrinks at the fast corner, near the macros' 50 ps hold.
     - Room for about one hold buffer per macro input in the channels. The lead
       must stay at least 20 ps at FF (specification, section 8.1).
     - Fast-corner hold in sign-off, and the clock report's lead limits

2. Second review
================

A second reading of the plan against the requirements gave four more cases. Each
held for the plan, and each is settled in the specification and the reference
model as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 14
     - high
     - A descriptor sent before a slot's first beat is checked against the previous slot's CORESET, and the pass has no defined end.
     - Descriptors are accepted only from the slot's valid capture until ``cand_last``, a null descriptor serves an empty list, and the queue is cleared at the slot's end or abort.
     - Run ``candidates`` (empty list, null descriptor, limits)
   * - 15
     - high
     - The next slot overwrites LLRs that the decoder has not read.
     - An ``llr_release`` input, and a new slot is accepted only after the release.
     - Run ``llr_port`` (reads before release, port closed until release)
   * - 16
     - medium
     - A commit held pending copies live registers written after it, a set never committed.
     - The commit write copies the live set into a pending set at once.
     - Run ``ring`` and the ring node's own unit test
   * - 17
     - medium
     - The slot number for the DMRS sequence has no source.
     - ``fft_slot`` sampled with ``fft_first``.
     - Every bench run (each slot has its own ``fft_slot`` in the vectors)

3. Review of the one-lane change
================================

The change to one lane and to a solve of 64 cycles from its start (specification
sections 3.2 and 10) was reviewed in the same way, against the requirements and the
changed specification only. The worst-case slot was found to take about 23,110
cycles against the goal's 24,256, with the descriptor list sent early. The table
below keeps the faults found and their fixes.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 18
     - medium
     - With one lane the estimator, scheduler and ring node in the north gap fill it to about 75 % at floorplan, while the band's density is held and checked alone.
     - The estimator moves into the band's east half. The 65 % limit applies to every region.
     - Floorplan check in CI, per region
   * - 19
     - medium
     - The throughput goal rests on the descriptor list arriving early. A list of 36 descriptors each arriving just late adds one solve per candidate, about 2,700 cycles.
     - The condition of the goal and the empty-queue behaviour are stated. The workload sends its list during ingest.
     - Runs ``workload`` (its figure) and ``stalls`` (descriptor gaps, every word and event checked)
   * - 20
     - medium
     - The hold rule of a valid and ready source conflicts with dropping a list when its slot has ended, so a held descriptor joins the next slot's list.
     - A descriptor of an ended slot may be withdrawn without a transfer.
     - Run ``slot_end`` (descriptors held across NO_CONFIG and aborted slots, then withdrawn)
   * - 21
     - medium
     - A descriptor accepted in the cycle of an aborting beat has no defined outcome.
     - An abort discards its slot's whole list, including descriptors accepted in that cycle and the next and REJECTED events not yet given.
     - Run ``slot_end`` (descriptors taken in the cycle of the aborting beat and the next)
   * - 22
     - low
     - During a long core reset STATUS keeps the value from before the reset.
     - The interface datasheet now gives STATUS as valid within 120 ns after the reset ends.
     - Run ``core_reset`` (STATUS read during and 120 ns after a long core reset)
   * - 23
     - low
     - A core reset pulse shorter than a ring cycle leaves the old request in the ring node's synchronizer, which then acknowledges the next slot's request with a stale set.
     - The core raises no request for 48 cycles after a reset.
     - Run ``core_reset`` (core reset pulses of 6 cycles around the request, COMMIT at each of the 2nd to 9th ring edges after them)
   * - 24
     - low
     - The configuration transfer takes up to eight ring cycles, not seven.
     - The interface datasheet says five to eight.
     - Run ``ring`` (commit offsets)

4. Review of the 1.1 GHz grade
==============================

4.1 Risks of the grade
----------------------

The 1.1 GHz grade (*Mawenzi-PDCCH release 1.2: the 1.1 GHz speed grade*) keeps
release 1.1's RTL, outline, pins and macros and shortens the core clock to
909 ps. The following table keeps the risks that the shorter period brings,
each with the run or check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Risk
     - Outcome
     - Covered by
   * - 25
     - high
     - Faster cells buy the period, and SLVT could pass its 35 % bar before the hold repair and the post-route ECO have had theirs.
     - RVT by default, and LVT and SLVT only where the rule finds a path under its margin. SLVT is 10.8 % of the cells (10.1 % of their area) at sign-off, with setup at SS met by +24.2 ps.
     - Vt check of the grade's build, the rule's log in each stage, runs ``grade-2`` and ``grade-3``
   * - 26
     - high
     - The port budgets stay in picoseconds, so the block keeps less of the period at its ports. By the integration notes' insertion delay and input setup at 1 ns, the west inputs would keep about 22 ps at 909 ps.
     - The grade's input logic is faster. The ``fft_*`` inputs need 107.0 ps of setup at the port against 143.1 ps, and by the grade's own figures keep about 50 ps at SS (*Mawenzi-PDCCH release 1.2: the 1.1 GHz speed grade*, section 4).
     - Sign-off slack check of the grade, ``make grade-handoff-report``
   * - 27
     - medium
     - Faster cells shorten hold paths at FF.
     - The ECO stage repairs hold to 10 ps at FF in RVT and HB cells.
     - Sign-off hold at FF, +10.1 ps (run ``signoff-grade-1``)
   * - 28
     - medium
     - The drop grows with the grade's power, and the macros are taken at 4.4 mW.
     - 2.13 % at sign-off, against 2.05 % for release 1.1 and the 3 % limit.
     - Sign-off ir check of the grade (run ``signoff-grade-1``)
   * - 29
     - medium
     - The solver runs 60 of the 64 cycles that the specification allows a solve, so a pipeline stage on its chain would leave four spare steps.
     - No RTL change. The solver's multipliers meet 909 ps by Vt and sizing (worst +13.5 ps by the router in run ``grade-3``), and its step table is release 1.1's.
     - Runs ``grade-1`` and ``grade-3`` (path classes), bench runs ``two_reg`` and ``bundles`` on the grade's netlist
   * - 30
     - medium
     - The 18-cycle read-to-write bound leaves the lane one spare cycle for a new stage.
     - No RTL change. The lane keeps 17 cycles.
     - Latency check of the grade's build
   * - 31
     - medium
     - A new netlist or a moved macro moves the pins that the pin placer chooses.
     - The grade's pins are copied from release 1.0's ECO DEF, and no macro moves.
     - Frozen check of the grade's sign-off (ports, pins, pin order, outline against release 1.0's ECO DEF)

4.2 Plan review of the grade
----------------------------

The grade's plan was reviewed once, against the requirements, the limits and
the released project, before work began. The following table keeps its five
findings.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The common sign-off file's ``func`` mode reads the release's SDC at 1,000 ps, and an included file cannot be overridden, while editing that SDC re-times releases 1.0 and 1.1.
     - The grade has its own functional SDC at 909 ps with crossing and ``rst_n`` bounds of one period, and the modes moved from the common file into each configuration.
     - Sign-off sdc and slack checks of the grade, and the byte-equal ECO DEFs of releases 1.0 and 1.1 in run ``signoff-9``
   * - G2
     - high
     - The pin placer chooses slots from the macro rows and the connectivity, so a new netlist or a moved macro moves the pins.
     - The pins are placed at release 1.0's coordinates and layers, read from its ECO DEF. The M9 straps and the macros stay.
     - Frozen check of the grade (ports, pins, pin order, outline)
   * - G3
     - high
     - The locked bench sets no parameters, so a parameter default in ``rtl/`` would test release 1.0's configuration, an ``rtl/`` edit would shift release 1.1's patch, and a port timing change could not be checked.
     - The grade is built from release 1.1's patched copy, with its own patches applied after, and needs none. No port's cycle timing changes.
     - The locked bench on the grade's RTL and netlist, and release 1.1's patches applying in run ``signoff-9``
   * - G4
     - medium
     - A grade patch to the model would pass the locked bench with other LLRs, and the locked pending list would let any check be listed.
     - No grade patch touches the model, the generator, a case file or the bench, and nothing is pending.
     - ``make grade-cases-check``, and the ``--release`` run of every configuration with nothing open
   * - G5
     - medium
     - Opening the abstract in the one view script would change the releases' LEFs under the same names.
     - The opening was a setting of the grade's views alone, and the releases' views stayed byte-equal in release 1.2. Release 1.3.1 set it for every build on purpose (risk 45), and the releases' other views stayed byte-equal.
     - ``make grade-views-check``, the releases' views in runs ``signoff-9`` and ``signoff-13``

5. Review of release 1.3
========================

5.1 Risks of the spare cells and the metal-only ECO
---------------------------------------------------

Release 1.3 (*Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*)
lays the 1.1 GHz grade out again with spare islands, and then makes STATUS
bit 3 FALLBACK by rewiring spares on M1 to M4. Release 1.3.1 adds the ECO's
own views and opens the pins in the abstracts of releases 1.0 and 1.1. The
following table keeps the risks that the two builds and release 1.3.1 (risks
44 to 48) bring, each with the run or check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Risk
     - Outcome
     - Covered by
   * - 32
     - high
     - The spares take area and routing from the grade and cost it the 909 ps clock.
     - 87.2 um^2 (1.13 %) and 0.2 % of utilization. Setup at SS +25.4 ps against the grade's +24.2 ps, and no route overflow.
     - Sign-off of the base (runs ``spares-signoff-2`` and ``spares-signoff-3``), run ``spares-3``
   * - 33
     - high
     - Repair or the Vt rule changes a spare's master, which no later metal change can undo.
     - The spare logic is don't-touch from its creation, the flops from the clock tree on, and the Vt rule skips every spare.
     - Spare check, islands item (each cell in its island's Vt), which failed in run ``spares-2``
   * - 34
     - high
     - A spare input floats, or a spare output drives logic.
     - Every spare input on its island's tie net, every spare logic output open.
     - Spare check, tied and outputs items, and the planted fault ``spare_untied``
   * - 35
     - medium
     - The spare flops break the scan chains or the shift timing.
     - 104 spare flops in the chains of their clock, 1,392 shift cycles, shift setup +4.55 ns.
     - ``make spares-scan-check``, ``make fallback-scan-check`` on the ECO's netlist
   * - 36
     - high
     - The ECO changes a cell, a place or a layer above M4, so it would need more masks than M1 to M4 and V1 to V3.
     - COMPONENTS, PINS and SPECIALNETS identical, M5 to M9 and V4 to V8 unchanged on every net, 61,523 nets byte-identical.
     - ``make fallback-compare`` and its bad inputs, the sign-off frozen check and its goals of no cell added, removed or moved
   * - 37
     - high
     - The rewired spares compute something other than the patched RTL.
     - The ``fallback`` bench run fails on the base's netlist and passes on the ECO's. The patched RTL's unit tests catch seven mutants, and the bench's assertion on the fetch rise catches a mutant of ``mz_ingest``.
     - ``make fallback-netlist-check``, ``fallback-unit-mutants``, and the sign-off equivalence check against the patched RTL's synthesis
   * - 38
     - medium
     - The new branches slow paths of the base.
     - Closed. The slot start's branch loaded the ``fft_first`` input path and cost 1.4 ps or more at sign-off (runs ``fallback-5`` to ``fallback-8``). The flag is now cleared by the rise of ``cfg_fetch``, a register, so no tap lies on that path. Setup at SS is +25.467 ps against the base's +25.421 ps, and hold at FF is 0.005 ps below the base's.
     - The ECO's timing stage (at most 1 ps lost), sign-off's slack check and its timing goals, runs ``fallback-9``, ``fallback-10`` and ``signoff-fallback-4``
   * - 39
     - medium
     - The holding bit now crosses from ``clk`` to ``ring_clk`` in a spare flop that the crossing check does not know.
     - The sign-off configuration names ``spare_i32_flop_0`` as a qualified crossing, as the RTL's holding register is.
     - Sign-off crossings check of the ECO
   * - 40
     - medium
     - The ECO's wiring breaks a spacing or an access rule beside a crowded island.
     - The router's mending leaves 0 markers, the result read afresh passes the routing stage's checks, and sign-off's routing check passes. Sign-off's DRC and LVS checks first ran on a GDS older than the layout and failed. On the GDS written again they passed.
     - Run ``fallback-7``, the sign-off routing, DRC and LVS checks of the ECO (runs ``signoff-fallback-2`` and ``signoff-10``)
   * - 41
     - low
     - A register lies too far from any island for a useful ECO.
     - Every register within 22 um of an island, the worst at 21.6 um.
     - Spare check, reach item
   * - 42
     - high
     - The ECO stage's timing, on the router's extraction, passes a tap that sign-off's timing fails.
     - Seen in run ``fallback-6``, whose slot start tap cost 1.0 ps at the router and 5.4 ps at sign-off on the ``fft_first`` input path. Each ECO build since has been judged by sign-off's slack and goals checks. The ECO of run ``fallback-9`` taps no net of that path.
     - Sign-off goals ``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns``, runs ``fallback-6`` to ``fallback-9``
   * - 43
     - medium
     - A tap loads the path from its net to a port, which no sign-off goal judges and which the base's timing views, read at chip level, do not show.
     - Seen in run ``fallback-9``, whose taps on the event bit slowed ``llr_evt_flags[3]`` by 173 ps at SS. The bit is now taken behind the port's buffer, and the ECO stage stops when a port loses more than 10 ps, or a tenth of its slack where that is more. The check first compared each side against its own reference register, which the committed constraints choose at the mean clock arrival. The ECO's coupling moved that choice, so 157 outputs read 1.7 to 11.4 ps better and ``llr_evt_flags[3]`` lost 4.3 ps where it loses 10.6 ps (run ``fallback-ports-1``). The ECO is now timed with the base's constraints as resolved, and 7 ports change, none over its limit. The check was seen to fail on a base with one port's slack raised by 50 ps, before and after the fix. The ECO's timing models give the same changes within 0.3 ps.
     - ``make fallback-port-check`` in ``make fallback-eco``, ``make fallback-port-bad-input``, ``make fallback-port-models``, runs ``fallback-10`` and ``fallback-ports-1``
   * - 44
     - medium
     - The ECO's hand-off views differ from what sign-off judged, because they come from the router's extraction of the ECO's layout.
     - Every build's views come from the router's extraction. The ECO's read-back times both modes on its netlist, SPEF and SDC (setup +17.3 ps, hold +29.1 ps at SS, as the base's read-back gives), and sign-off's goals judged the ECO itself.
     - ``make fallback-views-check``, run ``signoff-13``
   * - 45
     - medium
     - Opening the abstracts of releases 1.0 and 1.1 changes a view that a chip may already hold.
     - The opening only removes obstruction at the pins' layers, so a top that was routed to the closed form stays legal. No layout changed, and every other view of both releases is byte-equal to the earlier build's. A filled opening fails each read-back.
     - ``make views-check``, ``make llr-views-check``, faults ``pin_opening_filled``, runs ``signoff-13`` and ``releases-3``
   * - 46
     - medium
     - The ECO's hand-off SDC chooses other reference registers than the base's, so its output budgets read 1.7 to 11.4 ps better than the base's against the same paths.
     - Accepted. It is the committed constraints' own choice on the ECO's layout, which sign-off timed. The integration notes give the ECO's port changes against the base's registers and name both choices.
     - *Mawenzi-PDCCH integration notes*, section 11.4, run ``fallback-ports-1``
   * - 47
     - low
     - The change report or the spare inventory disagrees with the layout that it describes.
     - The reports are measured from both DEFs and checked against the edit list, the mapping and the comparison's report. They stop on any disagreement and were seen to stop on a spare that no island holds.
     - ``make fallback-reports-bad-input``
   * - 48
     - low
     - A document cites a run that has no row in the runs table or no record.
     - ``make runs-check`` holds every cited run to one row and one record, in CI. It failed with 14 misses before the missing records were written.
     - ``make runs-check``

5.2 Plan review of release 1.3
------------------------------

The plan of release 1.3 was reviewed against the requirements, the locked
limits and the released project. The following table keeps its findings, each
with its outcome (done, open or accepted) and where it is settled.

.. list-table::
   :header-rows: 1
   :widths: 3 8 33 33 23

   * - #
     - Severity
     - Finding
     - Outcome
     - Where
   * - S1
     - high
     - The island's Vt rests on an assumed ECO delay, three gates and two reach lengths (110 ps in RVT, 80 ps in LVT). A longer ECO, or one on an island's worst paths, can need a faster island than the plan gave.
     - Accepted. The ECO's own timing is the check, and the STATUS ECO kept +133.9 ps on its paths in RVT, LVT and SLVT islands.
     - ``flow/spares.tcl``, run ``fallback-10``
   * - S2
     - high
     - A rule on the worst slack within reach makes every island SLVT, because the Vt rule brings the worst path of every area to its margin.
     - Done. The lower quartile of the slacks within reach sets the Vt, which gives 8 RVT, 4 LVT and 40 SLVT islands.
     - Runs ``spares-1`` and ``spares-3``
   * - S3
     - medium
     - Islands of 16 cells in two rows crowd the router around them, and their tie nets run to 16 or more pins.
     - Done. One island for each 32 um square outside the control areas, no route overflow, and the ECO routes a cut tie net again whole.
     - Runs ``spares-3`` and ``fallback-3``
   * - S4
     - high
     - A tie net loses pins in the middle of its wiring, where the cut pin can carry the net on to others.
     - Done. A net that loses a pin and lies wholly on M1 to M4 is routed again whole. A net with wiring above M4 stops the plan.
     - ``flow/def_wiring.py`` (plan), runs ``fallback-1`` and ``fallback-3``
   * - S5
     - high
     - One tap per net, from its driver, can be long, and loads drivers that were sized for short nets.
     - Done. The mapping places each gate by the driver it taps, and takes each tap on the nearest net whose paths keep 100 ps at SS, or else on the net with the most slack. Until run ``fallback-8`` the slot start had no such net, and its 3.1 um branch still cost 1.4 ps at sign-off. With the flag cleared by the fetch request's rise every tap keeps more than 200 ps. The event bit is taken from the port's net behind its buffer, because a long branch on its register's QN slowed the port by 173 ps. The longest nets are the delayed event bit and the event bit's complement into ``i41``, about 73 um each, driven by spares.
     - ``flow/status_fallback_map.tcl``, runs ``fallback-4`` to ``fallback-10``
   * - S6
     - low
     - The spares add 1.1 % of the cell area and their leakage.
     - Accepted. 87.2 um^2, utilization 60.8 % against 60.6 %, leakage 1.21 mW as the grade's.
     - Sign-off of the base (run ``spares-signoff-2``)
   * - S7
     - low
     - Spare flops in the chains lengthen them, and their short hops within an island need hold cells.
     - Accepted. 13 or 14 flops more for each chain, 1,392 shift cycles against 1,379, and 82 hold cells at the ECO stage against the grade's 46.
     - Run ``spares-3``, ``make spares-scan-check``
   * - S8
     - high
     - A metal-only ECO cannot add a port or a clock, and a ring-clock change has only the ring node's islands.
     - Accepted. STATUS FALLBACK needs neither. Seven islands (14 flops) serve ``ring_clk``, and the ECO used two of them.
     - *Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*, section 3.3
   * - S9
     - medium
     - The hold cell of an island has the island's Vt, so in an SLVT island it gives little delay at FF.
     - Accepted. The STATUS ECO needed no hold cell (+26.5 ps on its paths at FF). A later ECO with a short path may need a hold cell from an RVT island.
     - Run ``fallback-10``
   * - S10
     - high
     - The mapping finds nets by their function and needs one net for each target. Synthesis or repair can fold a function into a complex gate, so that no net computes it.
     - Done for this ECO, where every target had a candidate (one for the STATUS address). A target without one stops the ECO, and would then need its function rebuilt from spares.
     - ``flow/net_functions.py``, ``flow/status_fallback_taps.txt``
   * - S11
     - medium
     - The spare check fails on spares that an ECO has taken.
     - Done. The check takes a list of used spares (``SPARE_USED``), which the tie and output items skip, and passes on the ECO's database with its 21 spares named as used.
     - ``flow/spare_check.mk``, ``make fallback-spare-check``
   * - S12
     - medium
     - A spare flop joins the clock tree as a sink, but the repair after the tree can change it.
     - Done. Spare flops are held don't-touch right after the tree is built.
     - ``hold_spare_flops`` in ``flow/settings.tcl``, runs ``spares-2`` and ``spares-3``
   * - S13
     - medium
     - The ECO has no Liberty or LEF of its own, so a chip-level run with the base's views does not see its paths.
     - Done in release 1.3.1. The ECO has its own views, a change report and a spare inventory, and they read back.
     - *Mawenzi-PDCCH integration notes*, section 11.3, run ``signoff-13``
   * - S14
     - high
     - The ECO stage times the ECO with the router's extraction, which differs from sign-off's. On an input path with little slack the two can disagree by more than the 1 ps allowance.
     - Accepted. The router's extraction saw 1.0 ps lost in run ``fallback-6`` and none in run ``fallback-7``, where sign-off saw 5.4 ps and 1.44 ps on the ``fft_first`` path. Sign-off's goals are the judge. The flag is now cleared by the fetch request's rise, which keeps the ECO off that path, and sign-off's goals pass (runs ``fallback-10`` and ``signoff-fallback-4``).
     - Runs ``fallback-6`` to ``fallback-10``

6. Review of release 1.4
========================

6.1 Risks of the power build
----------------------------

Release 1.4 (*Mawenzi-PDCCH release 1.4: power recovery*) is release 1.1 with
56 bank gates below the four unit gates, laid out again at 1.0 GHz on the same
outline and pins. The following table keeps the risks that the new gates and
the new layout bring, each with the run or check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 29

   * - #
     - Severity
     - Risk
     - Outcome
     - Covered by
   * - 49
     - high
     - A gate's enable arrives late at SS, because the gate's clock is ahead of its registers' and the enable's logic is new.
     - Enables come from registers through a few gates. The clock-gating checks stay timed, and nothing is excepted for them (15 exceptions on 904 endpoints, as in release 1.1). Setup at SS is +34.0 ps over 37,096 endpoints, against 36,984 in release 1.1.
     - Sign-off slack check and its setup goal at SS, exceptions check (run ``power-4``)
   * - 50
     - high
     - Hold fails at FF between registers beside new gates, whose branches are short and clocked apart.
     - Hold at FF is +9.5 ps, after the 10 ps hold uncertainty, on a scan hop from ``u_estimator.gains`` to ``u_estimator.u_solver.gain_slots`` behind two bank gates. The ECO stage's repair left +10.1 ps at the router's extraction.
     - Sign-off slack check and its hold goal at FF, gate-level runs of the bench (run ``power-4``)
   * - 51
     - high
     - A new gate does not pass the clock in shift, so a chain breaks or loses an edge.
     - Every gate takes ``scan_en`` as its test enable. The 8 chains shift through every register in 1,379 cycles on the final netlist. The wrapper passes every edge with the test enable high, and a test enable stuck high fails its unit test.
     - ``make power-scan-check``, ``make power-unit-check``, ``make power-unit-mutants``, shift setup at SS (+4.55 ns, run ``power-4``)
   * - 52
     - medium
     - A reset of one clock domain alone leaves a gated bank without the edges that clear it.
     - Every enable is ORed with its unit's synchronized reset, so gated flops see edges in reset. The bench's core and ring reset runs pass on the RTL and at gate level, and their port traces equal release 1.1's.
     - Runs ``core_reset`` and ``ring_reset`` of the bench, four-state reset checks on the RTL and the final netlist, trace check (run ``power-4``)
   * - 53
     - medium
     - The saving is overstated, because the power excludes glitches and the macros' figure rests on an estimated Liberty.
     - Accepted. Release 1.1 and release 1.4 are compared at the same corner, activity source, loads and drivers, so both leave out glitches alike. Glitches fall in the logic, which changed by 0.10 mW. The macros take 61.393 mW in both, stated as an unchanged estimate, and the macro goal is a guard only.
     - Sign-off power check and its notes, macro goal, runs ``power-1`` and ``power-4``
   * - 54
     - medium
     - The activity covers too few pins, so the power misses part of the netlist.
     - 100 % of the 233,740 pins are annotated, against at least 95 %, and the list of unannotated pins is empty.
     - Sign-off power check, item ``annotated`` (run ``power-4``)
   * - 55
     - high
     - A gate or the narrowed load adds a cycle between the RE-buffer read and the LLR write, which would move every LLR write and event a cycle later.
     - No register stage is added or removed. The path takes at most 17 cycles, and every output port's trace equals release 1.1's at every edge in all 12 bench runs. The workload takes 78,098.3 ns, as in release 1.1.
     - ``make power-latency-check``, ``make power-trace-check`` and its bad input, workload goal (run ``power-4``)
   * - 56
     - medium
     - Register arrays written from blocks on different gated clocks are read as memories with write ports on several clocks, which sign-off's RTL check cannot map.
     - Seen in run ``power-3`` on the candidate queue's entries and the lane's ``info_fifo``. Each entry is now a register of its own in its generate block, the port traces are unchanged, and the RTL check passes all 7 items.
     - Sign-off RTL check, runs ``power-3`` and ``power-4``
   * - 57
     - medium
     - The new tree moves the insertion delay and the port timing that a chip budgeted for release 1.1.
     - The mean register arrival on ``clk`` is 17.5 ps earlier at SS, the ``fft_*`` inputs need 55.3 ps more setup, and the port register skew is 16.1 ps against its limit of 50 ps. Every port budget is met, and the integration notes give the figures against release 1.1's.
     - ``make power-handoff-report``, ``make power-port-models``, sign-off clock check, *Mawenzi-PDCCH integration notes*, section 12

6.2 Review of the power recovery plan
-------------------------------------

The plan of release 1.4 was reviewed once before the work began, against the
requirements, the locked limits, the released project and the macro's
Liberty. The following table keeps its findings, each with its outcome (done
or accepted) and where it is settled.

.. list-table::
   :header-rows: 1
   :widths: 3 8 33 33 23

   * - #
     - Severity
     - Finding
     - Outcome
     - Where
   * - P1
     - high
     - The macros' 61.39 mW is 36.0 mW stated in the locked limits, 24.2 mW of clock-pin energy with no condition on the chip enable and 1.16 mW of leakage, so fewer accesses change nothing. A gated macro clock would credit about 20 mW that a real SRAM would not save and would cut the macro lead branches. Standard-cell leakage is about 0.05 mW, so the Vt mix is no power measure.
     - Done. The macros' clocks are release 1.1's, the macro goal is a guard only, and macro enables and Vt were dropped as power measures. The macros take 61.393 mW in both releases, the lead passes, and the Vt bars are kept.
     - Macro goal, clock report, runs ``power-1`` and ``power-4``
   * - P2
     - high
     - "No cycle timing at any port changes" had no check that can pass. A paired proof fails once held operands change register contents, an unpaired one is likely undecided, and the bench compares values, not cycles.
     - Done. The trace check records every output at each ``clk`` and ``ring_clk`` edge of every bench run on both RTLs and finds them identical. It fails at ``clk`` edge 10,337 on an output one cycle late. No equivalence proof against release 1.1 is claimed.
     - ``make power-trace-check``, ``make power-trace-bad-input``, fault ``trace_event_late``, run ``power-4``
   * - P3
     - medium
     - The plan allowed 18 cycles from RE-buffer read to LLR write, which moves every LLR write and event a cycle later, and a goal of one core period on ``workload_ns`` either fails or passes a changed block.
     - Done. Exactly 17 cycles, ``workload_ns`` within half a core period of release 1.1's as a guard, and the trace check as the evidence over the 12 bench runs; no proof is claimed.
     - Own latency check, workload goal, trace check (run ``power-4``)
   * - P4
     - medium
     - The clock tree stage set its root buffer, buffer list, skew target and clustering as literals, so a build's settings could not change the tree, and an edit there put the five earlier builds' MD5s at risk.
     - Done. Commit ``385dac1`` turned the literals into settings with the same defaults, and a clean ``make signoff`` rebuilt the five ECO DEFs with their MD5s and every view byte-equal, the GDS files with their date records masked. The power build states its own in ``flow/power.tcl``, still release 1.0's values.
     - Run ``signoff-14``
   * - P5
     - medium
     - Release 1.1's copy patches the whole of ``doc/``, and its last documents hunk and the ECO's documents patch read the specification's end and section 8.1, which new clocking text in the checkout would break.
     - Done. The build's text of section 8.3 is a documents patch on its own copy, and the checkout's specification is unchanged where those patches read it.
     - ``eco/power/2-documents.patch``, runs ``power-4`` and ``signoff-16``

Checked and found sound: the standard-cell formula ``power_mw -
macro_power_mw``, in which the stated 36 mW cancels; the slot goal's 1,140
cycles of margin; the bench unchanged since release 1.1; the grade's case-file
check as a precedent; the frozen check against release 1.0's ECO DEF;
``scan_en`` held by case analysis in both modes, so that new gates need no
exception; scan stitching through clock-gate cells; the wrapper's reset OR;
mutants that only open a gate replaced by the sign-off command's proof; the
floorplan check's 1 % of utilization room for new gates; the time of CI and of
``make signoff`` with a sixth build; and the Vt bars. A fifth less
standard-cell power had to come from register clocking and the tree, 15.0 of
19.8 mW, which the baseline measured before anything changed (run
``power-1``).
