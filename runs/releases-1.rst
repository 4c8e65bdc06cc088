..
   ----------------------------------------------------------------------------
   releases-1.rst  -  release runs of all five configurations
   ----------------------------------------------------------------------------

==============================================================
releases-1: release runs of the five configurations
==============================================================

``signoff run CONFIG --release`` ran for each of the five configurations on
the clean build of run ``signoff-11`` (commit ``17d4c76``), with an empty home
folder and four jobs each (three for the base and the ECO), up to four side
by side. A release run applies the release bars, allows nothing open and
plants every fault of its configuration in a copy of the project. Every run
gave SIGNOFF PASS, and every fault was caught, as the following table gives.

=============================== ================================================== ======== =========
Configuration                   Verdict                                            Faults   Time
=============================== ================================================== ======== =========
Release 1.0                     SIGNOFF PASS, 30 passed                            11 of 11 24 min
Release 1.1                     SIGNOFF PASS, 31 passed                            3 of 3   44 min
1.1 GHz grade                   SIGNOFF PASS, 31 passed                            10 of 10 24 min
Base with spare cells           SIGNOFF PASS, 31 passed                            5 of 5   33 min
Metal-only ECO                  SIGNOFF PASS, 31 passed                            3 of 3   32 min
=============================== ================================================== ======== =========

The faults of releases 1.0 and 1.1 and of the grade name the built files that
they read, as those of the base and the ECO do (run ``faults-needs-1``), and
this is their first release run on a build of five configurations. Release
1.1's faults took 20 minutes, most of it in the gate-level runs of its
netlist fault. The lock check compared the limits files with the locked ones
in every run. The ECO's verdict line was::

    SIGNOFF PASS mawenzi_pdcch_status_fallback: 31 passed; not applicable: antenna, rebuilt, levels
