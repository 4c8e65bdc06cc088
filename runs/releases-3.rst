..
   ----------------------------------------------------------------------------
   releases-3.rst  -  release runs of release 1.3.1
   ----------------------------------------------------------------------------

==============================================================
releases-3: release runs of release 1.3.1
==============================================================

``signoff run CONFIG --release`` ran for each of the five configurations on
the clean build of run ``signoff-13`` (commit ``8db7261``, release 1.3.1),
with an empty home folder and four jobs each (three for the base and the ECO).
Releases 1.0 and 1.1 started once their sign-off runs in ``make signoff`` had
passed, and at most three release runs went side by side, because five had
run out of memory in run ``releases-2``. Every run gave SIGNOFF PASS with
nothing open, and every planted fault was caught, as the following table
gives.

=============================== ================================================== ======== =========
Configuration                   Verdict                                            Faults   Time
=============================== ================================================== ======== =========
Release 1.0                     SIGNOFF PASS, 30 passed                            12 of 12 26 min
Release 1.1                     SIGNOFF PASS, 31 passed                            4 of 4   44 min
1.1 GHz grade                   SIGNOFF PASS, 31 passed                            10 of 10 21 min
Base with spare cells           SIGNOFF PASS, 31 passed                            5 of 5   32 min
Metal-only ECO                  SIGNOFF PASS, 31 passed                            4 of 4   32 min
=============================== ================================================== ======== =========

The three faults new in release 1.3.1 fill the opening of ``fft_first`` in
the LEF of release 1.0, of release 1.1 and of the ECO, and each read-back
stopped with::

    FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first; pins whose net runs into the obstruction (1): fft_first

The lock check compared the limits files with the locked ones in every run.
Release 1.1's faults took 17 minutes, most of it in the gate-level runs of its
netlist fault. The ECO's verdict line was::

    SIGNOFF PASS mawenzi_pdcch_status_fallback: 31 passed; not applicable: antenna, rebuilt, levels
