..
   ----------------------------------------------------------------------------
   lead-1.rst  -  macro clock lead: cause of the power build's miss and mend
   ----------------------------------------------------------------------------

=====================================================================
lead-1: macro clock lead of the power build, cause and mend
=====================================================================

Run ``lead-1`` looked for the cause of the power build's clock report miss
in run ``signoff-18`` and laid out the four builds with a tree of their own
(release 1.0, the grade, the base and the power build) again with the mend,
commit ``3c10394``, with the STATUS FALLBACK ECO and release 1.1's ECO on
their new starting layouts. The figures below are read from each build's
``cts/macro_lead.rpt`` and from its clock report (``make clock-report`` and
the same target with the prefix ``grade-``, ``spares-`` or ``power-``). The
own checks and the hand-off reports of section 3 ran in a working tree whose
clock tree script differed from that commit's in its comments alone; its four
post-route DEF files, lead reports, clock reports and STATUS FALLBACK mapping
equal those of the commit's build byte for byte.

1. The miss
===========

The power build of ``f6c415a`` was built again; its layout equals that of run
``signoff-18``, and its clock report gave the same leads, 33.8 to 47.3 ps at
SS and 19.6 to 51.5 ps at FF. The clock tree stage had sized each branch on
placement estimates from the extraction rules and on the late arrival at SS,
and its own report gave 52.3 to 66.1 ps on that basis.

Each macro's lead was then timed in one session of the slow corner, on the
stage's database with three kinds of parasitics, and on the routed database
with the router's extraction, with the arrivals taken as the clock report
takes them (midway between early and late). The table gives the mean arrival
at the registers that feed RE-buffer macro 6 and at its clock pin, and the
range of the nine macros' leads, in ps.

================================= ============ ============ ====================
Parasitics                        Registers    Macro 6      Leads of 9 macros
================================= ============ ============ ====================
Placement, extraction rules       288.8        240.1        44.4 to 58.9
Global route, extraction rules    278.9        236.8        37.8 to 49.3
Routed, extracted                 275.7        235.8        33.8 to 47.3
================================= ============ ============ ====================

- On placement estimates the registers' mean arrival was 13 to 15 ps later
  than routed and the macros' 0.5 to 5 ps, so the estimate overstated each
  lead by 8 to 14 ps. The register paths' long trunk nets made the difference: on the
  path to ``u_ingest.wr_valid``, the wire from the root buffer to
  ``clkbuf_leaf_0_clk`` took 22.5 ps on the estimate against 19.0 ps routed,
  and the next one 11.8 against 8.6 ps, with the buffers slower on the larger
  slews. The branches' two-pin nets were within 3 ps a stage.
- The late arrival alone gave each lead 6.5 to 8 ps more than the midpoint
  (56.6 against 48.6 ps for macro 6 on the same estimates).
- A branch stopped within half a delay buffer of its target, up to 10 ps.
- On global routes from the extraction rules, the leads were 1 to 6 ps above
  the routed ones.

On the placement figures and the late arrival the power build's bare LLR
branches reached 60 ps, so its register side got no buffer below the root,
which each other build's had (``Clock tree: 0 delay buffers below the root``
in its log, 1 in the others'). Its registers were clocked about 30 ps earlier
than in the other builds, and its macros not.

2. Mend
=======

The clock tree stage (``flow/cts.tcl``) now routes the design globally once
the branches' repeaters are placed, times every arrival on those routes from
the extraction rules, as the midpoint of early and late arrival at SS, and
adds the register side's buffer and the branches' delay buffers round by
round with incremental global routes. The rest of the stage is as before.
Every build's tree takes the change.

3. Results
==========

Every build's register side now has one buffer below the root. The table
gives the lead of the nine macros on the global routes, routed at SS and FF,
and the difference of the routed lead from the global-route one, in ps.

=================== ============ ============ ============ ==============
Build               Global route Routed, SS   Routed, FF   Routed less GR
=================== ============ ============ ============ ==============
Release 1.0         55.4 to 66.8 53.1 to 70.6 30.2 to 58.4 -2.3 to +6.1
1.1 GHz grade       55.4 to 68.5 50.9 to 62.5 30.7 to 50.9 -6.0 to -2.3
Base with spares    54.6 to 68.1 52.0 to 66.6 34.3 to 54.1 -2.7 to +1.9
Power build         54.7 to 68.4 60.2 to 70.8 40.7 to 61.7 -0.2 to +5.7
=================== ============ ============ ============ ==============

Before the mend the routed leads were 48.4 to 70.3 ps at SS for release 1.0,
43.4 to 58.2 ps for the grade, 45.0 to 57.7 ps for the base and 33.8 to 47.3
ps for the power build, and 30.0, 26.0, 29.3 and 19.6 ps at least at FF. The
lead at FF is 0.56 to 0.98 of that at SS. Every clock report passes, and the
port register skew stays within its limit.

The mean insertion delay at the registers of ``clk`` at SS (``make
handoff-report`` and its prefixed forms) moved from 265.4 to 265.5 ps for
release 1.0, 265.8 to 267.0 ps for the grade, 258.9 to 259.9 ps for the base
and 259.5 to 289.6 ps for the power build; at FF the power build's moved from
159.2 to 177.7 ps.

``make signoff`` without the sign-off runs, in the same working tree, passed
its 72 own-check steps, the STATUS FALLBACK ECO's among them, on the mended
layouts. The power build's layout flow ended at setup +24.3 ps and hold
+10.0 ps on its own extraction, and release 1.0's at +19.4 ps and +10.0 ps.
