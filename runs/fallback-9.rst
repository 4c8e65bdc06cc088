..
   ----------------------------------------------------------------------------
   fallback-9.rst  -  metal-only ECO, flag cleared by the fetch rise
   ----------------------------------------------------------------------------

====================================================
fallback-9: flag cleared by the fetch request's rise
====================================================

Run ``fallback-9`` (``make fallback-eco``) built the ECO on the base of run
``spares-3`` after the RTL of the FALLBACK flag was written again. It was the
first ECO whose sign-off passed every goal (run ``signoff-fallback-3``). It was
not adopted, because its taps on the event bit slowed the output port
``llr_evt_flags[3]`` by 173 ps at SS, which no goal judges (run
``fallback-10``).

Runs ``fallback-5`` to ``fallback-8`` cleared the flag by the slot start, the
acceptance of a beat with ``fft_first``. Every net that carries the start lies
on the ``fft_first`` input path, the base's worst path at sign-off, and a new
branch on any of them cost that path 1.4 to 5.4 ps at sign-off, where the goal
allows 1 ps. The flag's clear now comes one cycle later, from the rise of
``cfg_fetch``, a register that every slot start sets. In that cycle the flag
reads the event bit of the cycle before, and in every other cycle a register
that the event bit sets and that keeps the flag as read. The flag reads as
before in every cycle, so the model, the case files, the testbench and the
interface datasheet are unchanged. The patch's RTL and unit tests changed as
follows.

- ``mz_ingest`` has a new register ``fetch_seen`` (``cfg_fetch`` delayed) and
  gives ``slot_started``, the rise. The assertion ``started_after_start``
  requires the rise exactly one cycle after each accepted first beat, in
  every bench run.
- ``mz_events`` has the registers ``fallback_kept`` and ``fallback_event``,
  and the flag as read is the choice between them.
- The unit test gives the queue the start one cycle late, as ``mz_ingest``
  does, and its reference still works on the start itself. The four mutants
  of the flag were written again for the new lines, and a fifth
  (``events_fallback_kept_unread``) keeps the flag without the clear. A mutant
  of ``mz_ingest`` that takes the fetch request's level for its rise stops the
  bench's workload run on the assertion.

Each patched file was checked before the layout run::

    PASS events_fallback: flag matched in 20049 cycles, 596 sets, 586 clears, 92 set and clear in one cycle, 47 resets from high, 3566 events without FALLBACK
    PASS unit_mutant events_fallback_kept_unread: caught by events_fallback, FAIL events_fallback: flag 1, expected 0, after an edge with reset 0, port flags 0000 (valid 0), slot start 0
    PASS unit_mutant ingest_started_level: caught by the workload run's assertion started_after_start

All twelve bench runs, the four-state reset run and the latency run passed on
the patched RTL.

The mapping takes five spare flops where it took three: the flag
(``fallback_kept``), the delayed fetch request and the delayed event bit,
beside the holding and mirror bits. The flag's logic stands in island ``i41``,
4 um from the fetch request's register, and the delayed event bit in
``i40`` by the event port's register. The netlist holds the fetch request
only as its register's QN, and the island's two inverters serve the rise and
the flag's complement, so a ``NAND2`` with both inputs on that QN gives the
fetch request. No tap lies on the ``fft_first`` path, and the fetch request's
tap keeps 546.0 ps::

    flag island i41 by 95.6 159.2 um, event island i40 by 144.8 124.3 um
    tap cfg_fetch complement _008530_                  slack 546.0 ps
    tap event_fallback true net9181                    slack 278.9 ps
    tap event_fallback complement _002422_             slack 278.9 ps
    tap core_reset true net660                         slack 301.4 ps

The ECO used 20 spares, three more than run ``fallback-7``, and rerouted 36
nets: 15 new nets, 15 taps, the D net of ``ring_out_data[3]`` and five tie
nets routed again whole. The comparison with the base passed::

    COMPONENTS               identical
    PINS                     identical
    SPECIALNETS              identical
    untouched nets           61521 byte-identical, 0 differ
    nets rerouted            36 (limit 40)
    layers changed           M1 M2 M3 M4 V1 V2 V3
    M5-M9, V4-V8 by net      0 nets differ
    PASS metal-only ECO against the base

The two longest taps run 79.4 um and 73.7 um from ``i40`` and the event
port's register to ``i41``, on paths with more than 130 ps of slack. The
following table gives the timing at the router's extraction (``timing.rpt``)
and at sign-off, beside the base and run ``fallback-7``.

=================================== =========== =========== ===========
Figure (ps)                         Base        fallback-7  fallback-9
=================================== =========== =========== ===========
Setup, ``func``, SS, router         +17.3       +17.3       +17.3
Hold, ``func``, FF, router          +10.0       +10.0       +10.0
Setup through the ECO, SS, router   -           +137.3      +138.6
Hold through the ECO, FF, router    -           +28.4       +26.5
Setup, ``func``, SS, sign-off       +25.421     +23.985     +25.133
Hold, ``func``, FF, sign-off        +9.667      +9.665      +9.667
=================================== =========== =========== ===========

Sign-off's slack and goals checks (``--only slack,goals``) passed the slack
check and both timing goals. Setup at SS is 0.29 ps below the base's, where
the goal allows 1 ps::

    figures: period_ns=0.909 setup_slack_ns=0.025133 hold_slack_ns=0.009667

The ECO's own checks passed on this build: scan shift through all 8 chains,
the ``fallback`` run failing on the base's netlist and passing on the ECO's,
the comparison and its bad inputs, and the spare check with the 20 spares
named as used.

A later look at the port paths, with the router's extraction at SS, found the
event bit's taps on the path from its register to the output port
``llr_evt_flags[3]``. The 79.4 um branch on the register's QN took the port's
slack from 278.9 ps to 105.7 ps. The port still meets its budget, but the
base's timing views, which chip integration reads, would misstate it by
173 ps. Run ``fallback-10`` moved the taps and added a check of every port.
