..
   ----------------------------------------------------------------------------
   signoff-17.rst  -  make signoff of release 1.4 on a clean clone, again
   ----------------------------------------------------------------------------

==============================================================
signoff-17: make signoff of release 1.4, again
==============================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of commit
``23bb7e8`` with an empty home folder and an empty build folder, from
20:11 UTC, because the build of run ``signoff-16`` had been lost. The commit's
builds are those of ``8d68cd1``: the two commits after it change documents and
records alone. It rebuilt all six configurations, wrote every build's views,
and ran their own checks and sign-off runs side by side, three sign-off runs
at a time, with one release run (run ``releases-4``) beside them from the
moment release 1.0's sign-off run had passed. Every step passed::

    78 passed, 0 failed
    make signoff took 1 h 42 min (6176 s)

Every configuration gave SIGNOFF PASS, and its record check passed against
``runs/signoff.csv``, as the following table gives from each run's report.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +40.860 ps   +10.297 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +40.860 ps   +10.297 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +24.209 ps   +10.139 ps
Base with spare cells           SIGNOFF PASS, 30 passed                  +25.421 ps   +9.667 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +25.467 ps   +9.662 ps
Release 1.4                     SIGNOFF PASS, 30 passed                  +34.022 ps   +9.500 ps
=============================== ======================================== ============ ============

Each sign-off run took from 2,476 s (release 1.4) to 2,662 s (release 1.0).
No layout changed. The six ECO DEFs have the MD5s of runs ``signoff-13`` and
``power-4``, as the following table gives from the run's build folder.

=================================================== ==========
DEF                                                 MD5
=================================================== ==========
``build/eco/mawenzi_pdcch.def``                     ``ba9cf851``
``build/llr_symmetric/layout/mawenzi_pdcch.def``    ``7919bb7e``
``build/grade_1100mhz/eco/mawenzi_pdcch.def``       ``5451ef00``
``build/spares/eco/mawenzi_pdcch.def``              ``4ccbbbea``
``build/status_fallback/layout/mawenzi_pdcch.def``  ``93c7bf75``
``build/power/eco/mawenzi_pdcch.def``               ``70b7ea60``
=================================================== ==========

The views were not compared file by file with an earlier run's, because no
earlier build folder was left to compare with; the equal DEFs and the equal
figures of every sign-off run are what this run shows. The power build's
figures equal run ``power-4``'s: 12.091 mW of standard-cell power against at
most 15.84, 61.393 mW of macros and 73.484 mW in all on the workload at TT.

The power build's own checks gave::

    PASS grade_cases: 12 bench runs read build/llr_symmetric/src/tests/cases; 32 of its 273 case files are release 1.1's LLRs, the rest equal release 1.0's; 2 power patches leave the model, cases and bench alone
    PASS vt_mix: SLVT 10.3 % (at most 35 %), RVT 66.5 % (at least 30 %), LVT 23.2 % of 57242 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18; first RE wait at most 49 cycles; cases from build/llr_symmetric/src/tests/cases
    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS views_check: func, shift, abstract read back from build/power/views
    PASS port_trace: 12 runs, 372316 edges of clk and 37222 of ring_clk identical
    PASS port_trace_bad_input: llr_evt_valid one cycle late is caught, FAIL port_trace: workload: first difference at clk edge 10337 (time 10337.500 ns): port llr_evt_valid is 1 on release 1.1, 0 on the power build
    PASS clock_gates: 60 gates, 7,439 registers behind gates, enable duty 0.1 to 96.0 % over the workload, BENCH PASS, table in build/power/checks/clock_gates/clock_gates.rst
    PASS clock gates bad input: the cut gate was stopped

The planted faults run only at a release (run ``releases-4``).
