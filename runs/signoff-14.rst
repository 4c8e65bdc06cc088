..
   ----------------------------------------------------------------------------
   signoff-14.rst  -  make signoff after the clock tree settings
   ----------------------------------------------------------------------------

==============================================================
signoff-14: make signoff after the clock tree settings
==============================================================

``make signoff`` ran on a clean clone of commit ``385dac1``, with an empty home
folder. The commit turns the root buffer, the buffer list, the skew target and
the clustering of the register trees from literals in the clock tree stage
into layout settings, with today's values as defaults. Its stamp rebuilds
every build from the clock tree on, so this run shows whether the five earlier
builds are still built as before. All 62 steps passed::

    62 passed, 0 failed
    make signoff took 1 h 38 min (5897 s)

Every configuration gave SIGNOFF PASS, as the following table gives.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +40.860 ps   +10.297 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +40.860 ps   +10.297 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +24.209 ps   +10.139 ps
Base with spare cells           SIGNOFF PASS, 30 passed                  +25.421 ps   +9.667 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +25.467 ps   +9.662 ps
=============================== ======================================== ============ ============

The five ECO DEFs keep their MD5s, as the following table gives from the
run's build folder.

=================================================== ==========
DEF                                                 MD5
=================================================== ==========
``build/eco/mawenzi_pdcch.def``                     ``ba9cf851``
``build/llr_symmetric/layout/mawenzi_pdcch.def``    ``7919bb7e``
``build/grade_1100mhz/eco/mawenzi_pdcch.def``       ``5451ef00``
``build/spares/eco/mawenzi_pdcch.def``              ``4ccbbbea``
``build/status_fallback/layout/mawenzi_pdcch.def``  ``93c7bf75``
=================================================== ==========

Every views folder was compared file by file with the build of run
``signoff-13``: ``build/views``, ``build/llr_symmetric/views``,
``build/grade_1100mhz/views``, ``build/spares/views`` and
``build/status_fallback/views``, 62 files in all. Every file but the GDS files
is byte-equal, the READMEs and the ECO's change report and spare inventory
included. The five GDS files differ only in their date records, which carry
the commit's date, and are equal with those records masked. The ECO's report
of its timing models' port slacks is byte-equal too. Nothing differs.

The clock tree settings therefore keep every earlier build as it was, and the
power build may set its own (``flow/power.tcl``). The planted faults run only
at a release, and this run made none.
