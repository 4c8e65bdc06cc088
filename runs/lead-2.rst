..
   ----------------------------------------------------------------------------
   lead-2.rst  -  recorded sign-off runs of the six builds with the new trees
   ----------------------------------------------------------------------------

=====================================================================
lead-2: recorded sign-off runs of the six builds with the new trees
=====================================================================

Run ``lead-2`` ran ``signoff run signoff/CONFIG.toml --record -j 4`` on the
six builds of run ``lead-1``, three side by side, in a working tree of commit
``3c10394`` beside the locked limits. Release 1.0, the base and the power
build ran first. Their figures set the ECO timing goals of release 1.1 and of
STATUS FALLBACK, at most 1 ps below release 1.0's +27.6 ps and +9.3 ps and
below the base's +22.3 ps and +9.2 ps, before the grade, release 1.1 and the
ECO ran. The working tree's only other changes were documents and these
runs' rows in ``runs/signoff.csv``; the goals and the rows are committed
together.

The record check is not applicable in a recording run, and release 1.0's
configuration has no ECO goals, which gives the counts below.

=============================== ================================ ============ ============ ===========
Configuration                   Verdict                          Setup, SS    Hold, FF     Cell area
=============================== ================================ ============ ============ ===========
Release 1.0                     SIGNOFF PASS, 28 passed          +27.583 ps   +9.257 ps    7,374 um^2
Release 1.1                     SIGNOFF PASS, 29 passed          +27.583 ps   +9.257 ps    7,374 um^2
1.1 GHz grade                   SIGNOFF PASS, 29 passed          +22.815 ps   +9.583 ps    7,647 um^2
Base with spare cells           SIGNOFF PASS, 29 passed          +22.262 ps   +9.218 ps    7,728 um^2
Metal-only ECO                  SIGNOFF PASS, 29 passed          +22.262 ps   +9.221 ps    7,728 um^2
Release 1.4                     SIGNOFF PASS, 29 passed          +35.612 ps   +9.708 ps    7,546 um^2
=============================== ================================ ============ ============ ===========

Each run took about 30 minutes. Against the rows of run ``mend-2``, setup at
SS fell by 7.5 ps for release 1.0 and 1.1, 1.6 ps for the grade, 0.9 ps for
the base and its ECO and 5.1 ps for the power build, and hold at FF moved by
-0.4 to +0.5 ps. Release 1.1's ECO added 4 cells and rerouted 17 nets, and
the STATUS FALLBACK ECO rerouted 36 nets with no cell added, moved or
removed.
