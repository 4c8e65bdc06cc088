..
   ----------------------------------------------------------------------------
   signoff-13.rst  -  make signoff of release 1.3.1 on a clean clone
   ----------------------------------------------------------------------------

==============================================================
signoff-13: make signoff of release 1.3.1
==============================================================

``make signoff`` ran on a clean clone of commit ``8db7261``, release 1.3.1,
with an empty home folder. The commit differs from that of run
``signoff-12`` (``bc7bcdf``) only in one paragraph of the views' notes of the
grade, the base and the ECO, which now say that release 1.3.1 gave releases
1.0 and 1.1 the open abstract. It rebuilt all five configurations, wrote every
build's views, the ECO's included, and ran their own checks and sign-off runs
side by side. All 62 steps passed::

    62 passed, 0 failed
    make signoff took 1 h 15 min (4501 s)

Every configuration gave SIGNOFF PASS, and its record check passed against
``runs/signoff.csv``, as the following table gives.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +40.860 ps   +10.297 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +40.860 ps   +10.297 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +24.209 ps   +10.139 ps
Base with spare cells           SIGNOFF PASS, 30 passed                  +25.421 ps   +9.667 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +25.467 ps   +9.662 ps
=============================== ======================================== ============ ============

No layout changed. The ECO DEFs of releases 1.0 and 1.1, the grade, the base
and the ECO have run ``signoff-11``'s MD5s (``ba9cf851``, ``7919bb7e``,
``5451ef00``, ``4ccbbbea`` and ``93c7bf75``). Every view of the four earlier
builds equals that run's byte for byte, the GDS files with their date records
masked, except the LEFs of releases 1.0 and 1.1 and the views' READMEs. The
two LEFs differ only in their ``OBS`` section, which now equals the grade's,
and they equal those of run ``signoff-12``. The ECO's views equal run
``signoff-12``'s except the README and the GDS's date records, and so does the
report of the timing models' port slacks.

The read-backs, the ECO's LEF comparison, its port check and its timing
models' ports gave::

    LEF equal to the base's: build/status_fallback/views/mawenzi_pdcch.lef and build/spares/views/mawenzi_pdcch.lef, 77311 bytes
    PASS views_check: func, shift, abstract read back from build/views
    PASS views_check: func, shift, abstract read back from build/llr_symmetric/views
    PASS views_check: func, shift, abstract read back from build/status_fallback/views
    Port slack: 7 ports changed, none lost more than 10 ps or a tenth of its slack
    PASS port models: 421 ports in both models, 66 changed by 0.1 ps or more, 354 unchanged

The planted faults run only at a release (run ``releases-3``).
