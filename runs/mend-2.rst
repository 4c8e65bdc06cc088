..
   ----------------------------------------------------------------------------
   mend-2.rst  -  recorded sign-off runs of the mended RTL's six builds
   ----------------------------------------------------------------------------

=============================================================
mend-2: recorded sign-off runs of the six mended builds
=============================================================

Run ``mend-2`` laid out all six builds again from the mended RTL with the
post-route ECO change of ``1fa67d7``, release 1.0's pins read from
``flow/pins.def``, and the STATUS FALLBACK map of run ``mend-3``, and ran
``signoff run signoff/CONFIG.toml --record -j 4`` on each, up to three side
by side, in a working tree of commit ``1c53127`` whose only change was the
rows that these runs wrote to ``runs/signoff.csv``. The working tree was not
beside the locked limits, so the lock check did not apply and each run lists
one check fewer than a clean ``make signoff``.

The rows are committed in ``f6c415a``. The build folder and the runs' own
reports were lost when the machine was shut down, so the figures of this
record are those noted while the runs went on, and the ECO's are its rows
in ``runs/signoff.csv``; run ``signoff-18``, the clean
``make signoff`` of ``f6c415a``, rebuilt the six builds and gave the same
figures from its own reports.

=============================== ================================================ ============ ============
Configuration                   Verdict                                          Setup, SS    Hold, FF
=============================== ================================================ ============ ============
Release 1.0                     FAIL on routing alone: the router was killed     +35.0 ps     +9.6 ps
                                for memory beside two other runs; the routing
                                check run again alone (``--only routing``)
                                passed
Release 1.1                     SIGNOFF PASS, 28 passed                          +35.0 ps     +9.6 ps
1.1 GHz grade                   SIGNOFF PASS, 28 passed                          +24.5 ps     +10.0 ps
Base with spare cells           SIGNOFF PASS, 28 passed                          +23.2 ps     +9.1 ps
Metal-only ECO                  not kept: the run ended and wrote its rows, but  +23.2 ps     +9.1 ps
                                its verdict was lost with the build; it started
                                before the crossing waiver and planted fault
                                named the holding bit's new island, so its
                                crossings check was expected to fail
Release 1.4                     SIGNOFF PASS, 28 passed                          +40.7 ps     +9.2 ps
=============================== ================================================ ============ ============

Other figures noted from these runs: release 1.0 shift setup +4.90 ns, hold
+16.8 ps at TT and +28.3 ps at SS, 48,798 cells synthesized and 55,028
placed, 59.9 % routed utilization, 1.94 % drop, port-register skew 15.8 ps,
81.5 mW on the workload at TT (61.4 mW of it macros); release 1.4 12.54 mW of
standard-cell power and 61.39 mW of macros, 49,508 cells synthesized and
57,227 placed, 60.5 % routed, 1.93 % drop, port-register skew 9.5 ps.

The ECO timing goals of release 1.1 and of STATUS FALLBACK were set in
``650f66f`` from these starting layouts: at most 1 ps below release 1.0's
+35.0 ps and +9.6 ps, and below the base's +23.2 ps and +9.1 ps.
