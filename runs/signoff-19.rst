..
   ----------------------------------------------------------------------------
   signoff-19.rst  -  make signoff of release 1.5 with the new clock trees
   ----------------------------------------------------------------------------

==============================================================
signoff-19: make signoff of release 1.5 with the new clock trees
==============================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of
commit ``a804351`` with an empty home folder and an empty build folder, from
17:53 UTC. It rebuilt all six configurations from synthesis, wrote every
build's views, and ran their own checks and sign-off runs side by side,
three sign-off runs at a time. It ended::

    78 passed, 0 failed
    make signoff took 0 h 52 min (3132 s)

Every configuration gave SIGNOFF PASS, and its record check passed against
the rows of run ``lead-2`` in ``runs/signoff.csv``, as the following table
gives from each run's report.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +27.583 ps   +9.257 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +27.583 ps   +9.257 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +22.815 ps   +9.583 ps
Base with spare cells           SIGNOFF PASS, 30 passed                  +22.262 ps   +9.218 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +22.262 ps   +9.221 ps
Release 1.4                     SIGNOFF PASS, 30 passed                  +35.612 ps   +9.708 ps
=============================== ======================================== ============ ============

Each sign-off run took from 1,274 s (the base) to 1,379 s (release 1.1). Every own check passed,
among them the clock reports of release 1.0, release 1.1, the grade, the
base and the power build, whose macro leads equal those of run ``lead-1``,
and::

    PASS spare_check: 51 islands, 816 cells, 85.5 um^2 (1.11 % of the standard-cell area), worst reach 21.8 um
    PASS port models: 421 ports in both models, 37 changed by 0.1 ps or more, 383 unchanged
    PASS port_trace: 12 runs, 398066 edges of clk and 39797 of ring_clk identical
    PASS vt_mix: SLVT 12.1 % (at most 35 %), RVT 67.6 % (at least 30 %), LVT 20.4 % of 57061 standard cells

After the run, ``make handoff-report`` and the same target with the prefix
``grade-``, ``spares-`` and ``power-`` ran in the same build folder without
remaking any stage; their insertion delay and port timing reports equal
those of run ``lead-1`` byte for byte.
