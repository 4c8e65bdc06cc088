..
   ----------------------------------------------------------------------------
   signoff-10.rst  -  clean make signoff of release 1.3's five configurations
   ----------------------------------------------------------------------------

==============================================================
signoff-10: clean make signoff of release 1.3
==============================================================

``make signoff`` ran on a clean clone of commit ``2798b26``, with an empty home
folder, an empty build folder and no other variables than the tool paths. It
rebuilt release 1.0, release 1.1, the 1.1 GHz grade, the base with spare cells
and the metal-only ECO, ran every build's own checks and the five sign-off
runs, each with four jobs, and ended with::

    58 passed, 0 failed
    make signoff took 1 h 24 min (5063 s)

The steps ran side by side, three at a time and at most two sign-off runs at
once. The sign-off runs gave the following lines::

    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_llr_symmetric: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN mawenzi_pdcch_status_fallback (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The ECO's goals check is open on the setup goal of ``signoff/pending``
(setup at SS +23.985 ps against the base's +25.421 ps). Its LVS and DRC
passed on the GDS that the build wrote in its own step. The step times are
given in the following table.

=================================== ============
Step                                Time (s)
=================================== ============
Release 1.0 layout                  92
Release 1.0 GDS and views           89
Release 1.1 build                   116
1.1 GHz grade build                 388
Base layout                         241
Base GDS and views                  110
ECO build                           87
Release 1.0 sign-off run            1,655
Release 1.1 sign-off run            1,644
Grade sign-off run                  1,606
Base sign-off run                   1,570
ECO sign-off run                    1,571
=================================== ============

Release 1.0's ECO DEF has MD5 ``ba9cf851``, release 1.1's ``7919bb7e`` and the
grade's ``5451ef00``, the same as run ``signoff-9``'s. The views of the three
equal ``signoff-9``'s byte for byte, apart from the GDS files, whose date
records now carry the commit's date. With those records masked, every GDS
equals ``signoff-9``'s. The base's ECO DEF (``4ccbbbea``) and the ECO's
(``cf88d39d``) equal those of the working builds of runs ``spares-signoff-3``
and ``signoff-fallback-1``. A second write of the base's GDS from this build
was byte-equal to the first.

The base's figures equal run ``spares-signoff-3``'s and the ECO's equal run
``signoff-fallback-1``'s, and the record check passed for both.
