..
   ----------------------------------------------------------------------------
   signoff-16.rst  -  make signoff of release 1.4 on a clean clone
   ----------------------------------------------------------------------------

==============================================================
signoff-16: make signoff of release 1.4
==============================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of commit
``8d68cd1`` with an empty home folder, from 17:29 UTC. It rebuilt all six
configurations, wrote every build's views, and ran their own checks and
sign-off runs side by side, three sign-off runs at a time. 77 of its 78 steps
passed::

    77 passed, 1 failed
    make signoff took 1 h 29 min (5354 s)

The failed step is the base's sign-off run, which the kernel killed for memory
after 1,266 s::

    === spares/spares-signoff-run failed in 1266 s: make[2]: *** [flow/spares.mk:77: spares-signoff-run] Killed

Two release runs (run ``releases-4``) had been started beside the three
sign-off runs of ``make signoff``, five runs of several gigabytes each on
47 GB. One release run was stopped at once, and no later run went beyond four
side by side. The step ran again alone in the same build, as ``make signoff``
runs it (``make build/signoff_logs/spares/spares-signoff-run.result`` after
its result file was removed), and passed::

    SIGNOFF PASS mawenzi_pdcch_spares: 30 passed
    === spares/spares-signoff-run passed in 2429 s

Its setup and hold figures were not copied out of its log before the build
was lost (below). Its ECO DEF has run ``signoff-13``'s MD5, and the figures
that the table gives for it are that run's.

Every configuration gave SIGNOFF PASS, and its record check passed against
``runs/signoff.csv``, as the following table gives.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +40.860 ps   +10.297 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +40.860 ps   +10.297 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +24.209 ps   +10.139 ps
Base with spare cells           SIGNOFF PASS, 30 passed, run again       +25.421 ps   +9.667 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +25.467 ps   +9.662 ps
Release 1.4                     SIGNOFF PASS, 30 passed                  +34.022 ps   +9.500 ps
=============================== ======================================== ============ ============

No earlier layout changed. The ECO DEFs of releases 1.0 and 1.1, the grade,
the base and the ECO have run ``signoff-13``'s MD5s (``ba9cf851``,
``7919bb7e``, ``5451ef00``, ``4ccbbbea`` and ``93c7bf75``), and all 62 view
files of the five builds equal that run's byte for byte, the GDS files with
their date records masked, as does the ECO's report of its timing models'
ports. The power build's ECO DEF has run ``power-4``'s MD5 (``70b7ea60``), and
each of its views equals that run's, the GDS with its date records masked. Its
figures are run ``power-4``'s: 12.091 mW of standard-cell power against at
most 15.84, 61.393 mW of macros, 78,098.3 ns of workload, and all seven goals
pass.

The power build's own checks gave::

    PASS grade_cases: 12 bench runs read build/llr_symmetric/src/tests/cases; 32 of its 273 case files are release 1.1's LLRs, the rest equal release 1.0's; 2 power patches leave the model, cases and bench alone
    PASS vt_mix: SLVT 10.3 % (at most 35 %), RVT 66.5 % (at least 30 %), LVT 23.2 % of 57242 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18; first RE wait at most 49 cycles; cases from build/llr_symmetric/src/tests/cases
    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS views_check: func, shift, abstract read back from build/power/views
    PASS port_trace: 12 runs, 372316 edges of clk and 37222 of ring_clk identical
    PASS clock_gates: 60 gates, 7,439 registers behind gates, enable duty 0.1 to 96.0 % over the workload, BENCH PASS, table in build/power/checks/clock_gates/clock_gates.rst
    PASS clock gates bad input: the cut gate was stopped

The planted faults run only at a release (run ``releases-4``).

The build folder of this run, with its logs and reports, was lost before the
release runs on it ended: the machine's cache folder, which held it, was
emptied. Of the release runs begun on it (run ``releases-4``), those of
release 1.0 and of the power build had ended with SIGNOFF PASS; the others had
not ended, and no report of them is kept. The figures above were copied from
the logs while they stood. A clean ``make signoff`` of the release commit
was run again on a new build, and the release runs on that build.
