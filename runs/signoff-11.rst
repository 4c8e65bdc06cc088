..
   ----------------------------------------------------------------------------
   signoff-11.rst  -  clean make signoff of release 1.3 with the ECO closed
   ----------------------------------------------------------------------------

==============================================================
signoff-11: clean make signoff of release 1.3
==============================================================

``make signoff`` ran on a clean clone of commit ``17d4c76``, with an empty home
folder, an empty build folder and no other variables than the tool paths. It
rebuilt release 1.0, release 1.1, the 1.1 GHz grade, the base with spare cells
and the metal-only ECO, ran every build's own checks and the five sign-off
runs, each with four jobs, and ended with::

    58 passed, 0 failed
    make signoff took 1 h 14 min (4494 s)

The steps ran side by side, three at a time and at most two sign-off runs at
once. All five configurations were signed off::

    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_llr_symmetric: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_status_fallback: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed its 18 items in each, so every figure equals its row
in ``runs/signoff.csv``: the ECO's those of run ``signoff-fallback-4``. The step
times are given in the following table.

=================================== ============
Step                                Time (s)
=================================== ============
Release 1.0 layout                  70
Release 1.0 GDS and views           78
Release 1.1 build                   110
1.1 GHz grade build                 379
Base layout                         272
Base GDS and views                  87
ECO build                           111
Release 1.0 sign-off run            1,398
Release 1.1 sign-off run            1,400
Grade sign-off run                  1,364
Base sign-off run                   1,333
ECO sign-off run                    1,517
=================================== ============

The ECO DEFs have the MD5s of run ``signoff-10``: ``ba9cf851`` (release 1.0),
``7919bb7e`` (release 1.1), ``5451ef00`` (the grade) and ``4ccbbbea`` (the
base). The ECO's (``93c7bf75``) equals that of the working build of run
``fallback-10``. The views of the four builds that have them equal
``signoff-10``'s byte for byte, apart from the GDS files, whose date records
carry the commit's date. With those records masked, every GDS equals
``signoff-10``'s.
