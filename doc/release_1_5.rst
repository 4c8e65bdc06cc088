..
   ----------------------------------------------------------------------------
   release_1_5.rst  -  release 1.5, four RTL mends in every build
   ----------------------------------------------------------------------------

==============================================================
Mawenzi-PDCCH release 1.5: four RTL mends in every build
==============================================================

1. Release
==========

Release 1.5 mends four faults of the RTL that every earlier build carries,
and lays every build out again with them. Each build keeps its function,
clock, outline, macros and pins, so it replaces the same build of the earlier
releases in a chip without change at the pins. The interface datasheet and
the specification are unchanged in what they ask of the block, apart from the
nine sentences of section 6, and the block now does what they say. The
specification's section 8.1 now describes how the clock tree sizes the
macros' branches (section 4).

The six builds are given in the following table with the release whose build
each replaces.

=============================== ============================ ============================================
Build                           Folder                       Sign-off configuration
=============================== ============================ ============================================
Release 1.0, 1.0 GHz            ``build``                    ``signoff/mawenzi_pdcch.toml``
Release 1.1, LLR ECO on 1.0     ``build/llr_symmetric``      ``signoff/mawenzi_pdcch_llr_symmetric.toml``
Release 1.2, 1.1 GHz grade      ``build/grade_1100mhz``      ``signoff/mawenzi_pdcch_1100mhz.toml``
Release 1.3, base with spares   ``build/spares``             ``signoff/mawenzi_pdcch_spares.toml``
Release 1.3, STATUS FALLBACK    ``build/status_fallback``    ``signoff/mawenzi_pdcch_status_fallback.toml``
Release 1.4, power build        ``build/power``              ``signoff/mawenzi_pdcch_power.toml``
=============================== ============================ ============================================

The builds are made as before. Release 1.0 is laid out from ``rtl/``, and
release 1.1 is its functional ECO, run again on the new layout. The grade, the
base and the power build are laid out again from their patched copies, and
the STATUS FALLBACK build is the metal-only ECO, run again on the new base.
No ECO script or patch has gone out of use. The commits of the earlier
releases still rebuild those releases as they were, faults included.

2. Mends
========

The four faults and their mends are given in the following table. Each mend
is in ``rtl/``, so every patched copy takes it, and the patches of the
STATUS FALLBACK build follow the changed lines.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause in the earlier RTL
     - Mend
   * - A release pulse in the cycle before the SLOT event reaches the port
       releases the slot (interface datasheet, sections 3.6 and 5.6)
     - ``mz_ingest`` left processing on the scheduler's ``proc_done``, one or
       more cycles before the event queue gave the SLOT event at the port,
       and took a release in those cycles.
     - ``mz_ingest`` holds a flag from ``proc_done`` until the SLOT event is
       at the port (``slot_given``), and the release flag and ``fft_ready``
       take a pulse only from that cycle on.
   * - STATUS after a ring reset returns a core state from before the reset
       (interface datasheet, section 4.4)
     - The core's status request waits through a ring reset with its word
       loaded, and the ring node's request synchronizer has no reset, so the
       node captured that word at its first edge out of reset.
     - The ring node sets ``st_stale`` in reset and clears it when the
       synchronized request is low. A request seen while it is set is
       acknowledged without a capture.
   * - After a short core reset the status holding word changes while the
       ring node captures it (specification, section 8.1)
     - ``st_load`` had no hold-off after a core reset, so the word loaded again
       while the node's synchronizer still held the request that the reset
       cut short.
     - ``st_load`` waits for the same 48-cycle hold-off as the configuration
       request. The mirror still reads busy 0 and count 0 within 120 ns after
       the reset.
   * - The packer assertion ``word_written_in_time`` fails after a core reset
       of one or two cycles (interface datasheet, section 6.1)
     - The assertion is clocked by the gated packer clock, whose history can
       reach back past a short reset to a word that the reset cancelled.
     - The assertion and the lanes' ``tag_spacing`` hold only where no reset
       lies in the cycles that they look back on. The netlist is unchanged by
       this mend.

3. Tests
========

Each fault has a test that fails on the earlier RTL and passes on the
mended RTL, as the following table gives. The lines are those of the earlier
RTL of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Fault
     - Test
     - Failure on the earlier RTL
   * - Release pulse
     - Bench run ``llr_port``: the last slot is sent again with one pulse one
       and two cycles before its SLOT event, and in its cycle
     - ``BENCH FAIL fft_ready high in cycle 6598 after one release pulse in
       cycle 6597, SLOT event in cycle 6598``
   * - STATUS after a ring reset
     - Bench run ``ring_reset``: slot 1's first beat is accepted four ring
       cycles into a ring reset of 20 cycles, and STATUS is read at every
       ring edge after it. Unit test ``ring_node_tb``: a request held
       through a ring reset of 3 or 8 edges
     - ``BENCH FAIL STATUS 00000100 at ring edge 4 after a ring reset (39.9
       ns) shows no core state of the last 120 ns``
   * - Status word under a capture
     - Unit test ``status_crossing_tb``: 320 core resets of 1 to 40 cycles, 0
       to 28 ns after a request. Bench run ``core_reset``: STATUS at every
       ring edge after a long core reset
     - ``FAIL status_crossing: holding word changed to 000 at 42212.500 ns
       while the ring node's synchronized request was high and its
       acknowledge low, core reset of 9 cycles 8 ns after a request``
   * - Packer assertion
     - Bench run ``core_reset``, slot 4: 32 core resets of one or two cycles
       in processing, each followed by the slot again 60 cycles later
     - ``Assertion failed in ... u_packer.word_written_in_time``

The STATUS FALLBACK build's bench and unit tests carry the same checks with
STATUS bit 3, and its bench also reads STATUS at the fourth ring edge after
ring resets of 1 to 12 cycles, which must read 0. Each mend is also a planted
fault of release 1.0's configuration, a patch in ``tests/faults/``
(``release_before_slot_event``, ``status_stale_capture``,
``status_load_holdoff`` and ``packer_past_across_reset``), which takes the
mend back out of ``rtl/`` and must make its test fail. The lanes' ``tag_spacing`` guard has no test
that fails without it, because no case of the sweep made it fire.

A mutant of the power build, bit 16 of the noise floor stuck at 0, survived
the bench, because every slot had a floor of 16. The ``fallback`` run has a
slot with a floor of 0x1FF0000, above every noise estimate, which catches
bits 16 to 24. Bits 25 to 27 are still not covered.

4. Layout
=========

The mends add two registers and a few gates, and every build was laid out
again by its own flow. Four changes of the flow came with it, all for every
build.

- Release 1.0's pins are read from ``flow/pins.def`` instead of being placed
  by the pin placer, which moved 400 of the 423 pins once the netlist changed.
  ``flow/pin_file.py`` wrote the file from release 1.0's floorplan, and the
  builds that copy release 1.0's pins keep them too.
- The post-route ECO repairs hold without judging setup at each buffer,
  because the grade and the base kept scan hops at 8.3 to 9.0 ps that the
  resizer would not buffer, and leaves out the weakest hold buffer, which
  drove a routed wire past the slew limit (run ``mend-1``). The stage still
  holds setup at SS to 10 ps afterwards.
- The metal-only ECO plans a branch again from the net's nearest other pin
  when the router finds its starting pin shut in by the held wiring.
- The clock tree stage sizes each macro's branch on global routes timed from
  the extraction rules, with arrivals taken midway between early and late as
  the clock report takes them (specification, section 8.1; run ``lead-1``).

The routed leads of the macros' clocks over the registers that feed them are
given in the following table (run ``signoff-19``, equal to those of run
``lead-1``).
Every build's register side has one buffer below the root.

=============================== ================ ================
Build                           Lead at SS       Lead at FF
=============================== ================ ================
Release 1.0 and 1.1             53.1 to 70.6 ps  30.2 to 58.4 ps
1.1 GHz grade                   50.9 to 62.5 ps  30.7 to 50.9 ps
Base with spare cells           52.0 to 66.6 ps  34.3 to 54.1 ps
Release 1.4, power build        60.2 to 70.8 ps  40.7 to 61.7 ps
=============================== ================ ================

The power build's register side had no such buffer before, so its registers
of ``clk`` are now clocked 42.9 ps later at SS on the mean than in release
1.4, and its macros 22.4 ps later (integration notes, section 13.1).

The sign-off figures of the six builds are given in the following table
(run ``signoff-19``, the clean ``make signoff`` of ``a804351``, whose figures
equal those that the recorded runs of run ``lead-2`` wrote).

=============================== ============ ========== ========== ============ =========
Build                           Setup, SS    Hold, FF   Placed     Power, TT    IR drop
=============================== ============ ========== ========== ============ =========
Release 1.0                     +27.6 ps     +9.3 ps    55,041     81.6 mW      1.94 %
Release 1.1                     +27.6 ps     +9.3 ps    55,045     81.6 mW      1.94 %
1.1 GHz grade (909 ps)          +22.8 ps     +9.6 ps    57,610     90.2 mW      2.14 %
Base with spares (909 ps)       +22.3 ps     +9.2 ps    57,646     90.5 mW      2.14 %
STATUS FALLBACK ECO (909 ps)    +22.3 ps     +9.2 ps    57,646     90.5 mW      2.14 %
Release 1.4, power build        +35.6 ps     +9.7 ps    57,061     73.9 mW      1.93 %
=============================== ============ ========== ========== ============ =========

The power build's standard-cell power is 12.52 mW on the workload at TT
(goal at most 15.84 mW, release 1.1 laid out again 20.21 mW), with 61.39 mW
of macros. The base has 51 islands of spare cells, 816 cells of 85.5 um^2
(1.11 % of the standard-cell area), every register within 21.8 um of one;
release 1.3's base had 52. Release 1.1's ECO added 4 cells and rerouted 17
nets, and the STATUS FALLBACK ECO rerouted 36 nets with no cell added, moved
or removed. The ECO timing goals of both follow their new starting layouts:
at most 1 ps below release 1.0's +27.6 ps and +9.3 ps, and below the base's
+22.3 ps and +9.2 ps (run ``lead-2``).

5. Checks
=========

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of
``a804351`` with an empty home folder and an empty build folder (run
``signoff-19``), and ended::

    78 passed, 0 failed
    make signoff took 0 h 52 min (3132 s)

All six sign-off runs gave SIGNOFF PASS, with 29 checks passed for release
1.0 and 30 for each other configuration, the record check among them, and
every own check of every build passed, the clock reports included. The
macro leads of section 4 are those of this run's clock reports.

The release runs of the six configurations on the same builds (run
``releases-6``) each gave SIGNOFF PASS with nothing open, and caught 52 of
52 planted faults: 16 of release 1.0, the four of the mends among them, 4 of
release 1.1, 10 of the grade, 5 of the base, 4 of the STATUS FALLBACK ECO
and 13 of the power build.

6. Documents
============

The following sentences of the interface datasheet changed. Apart from the
last, which follows the first mend, none changes the block.

- Section 5.5: ``fft_ready`` rises two cycles, not one, before the NO_CONFIG
  SLOT event appears at the port.
- Section 3.4: a request is answered in cycle ``n + 3`` of the cycle ``n`` in
  which its valid and ready are both high.
- Section 4.2: ``rb_start`` and ``n_shift`` above 274 are not checked and must
  not be committed.
- Section 5.3: a REJECTED event of an aborted slot, when given, follows the
  ABORTED SLOT event by up to four cycles.
- Section 2.2: the search-space unit drops the rest of a slot's list after a
  core reset too.
- Section 3.5: REJECTED events come within 8 cycles, and later narrowband
  CANDIDATE events within 16.
- Section 5.4: the ABORTED SLOT event comes within 8 cycles of the aborting
  beat.
- Section 3.1: ``fft_ready`` rises at most 128 cycles after ``cand_ready``.
- Section 6.1, and the specification's sections 2.3 and 8.2: the end of
  processing for the release flag, and the two handshakes after each reset.

7. Open items
=============

- The lanes' ``tag_spacing`` guard has no test that fails without it, and
  bits 25 to 27 of the noise floor are not covered by the bench (section 3).
- The STATUS FALLBACK map passes over four islands by name (run ``mend-3``).
  On the base with the new clock tree the same list gave a clean ECO (run
  ``lead-2``); another base may need it made again.
- The power build's coverage misses five branches, the false arms of its
  clock gates' enables, and the release 1.0 mutant draw's one survivor, the
  clock gate's test enable stuck at 1, is caught by ``clock_gate_tb`` alone.
- Every open item of the earlier datasheets that this release does not name
  still stands.
