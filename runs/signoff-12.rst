..
   ----------------------------------------------------------------------------
   signoff-12.rst  -  make signoff of release 1.3.1 on a clean clone
   ----------------------------------------------------------------------------

==============================================================
signoff-12: make signoff of release 1.3.1
==============================================================

``make signoff`` ran on a clean clone of commit ``bc7bcdf`` with an empty home
folder. It rebuilt all five configurations, wrote every build's views, the
ECO's included, and ran their own checks and sign-off runs side by side. All
62 steps passed, four more than in run ``signoff-11``: the read-back of the
ECO's views, the bad inputs of the ECO's reports and of its port check, and
the port slacks of the ECO's timing models with their bad inputs::

    62 passed, 0 failed
    make signoff took 1 h 16 min (4606 s)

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
masked, except these:

- the LEF of releases 1.0 and 1.1, whose obstruction is now open at each
  signal pin's layer. Only the ``OBS`` section differs, and it equals the
  grade's. The two releases' LEFs are equal to each other;
- the README of releases 1.0 and 1.1, which says so, and the grade's README,
  whose intro now reads "As in the releases' abstracts" in place of "Unlike".

The base's views are unchanged. The ECO's views are new. Their read-back
passed, and the ECO's LEF equals the base's::

    LEF equal to the base's: build/status_fallback/views/mawenzi_pdcch.lef and build/spares/views/mawenzi_pdcch.lef, 77311 bytes
    PASS views_check: func, shift, abstract read back from build/status_fallback/views
    PASS views_check: func, shift, abstract read back from build/views
    PASS views_check: func, shift, abstract read back from build/llr_symmetric/views

The ECO stage's port check, now on the base's reference registers, and the
ports of the timing models gave::

    Port slack: 7 ports changed, none lost more than 10 ps or a tenth of its slack
    PASS port models: 421 ports in both models, 66 changed by 0.1 ps or more, 354 unchanged

The ECO's views and reports from this run equal, byte for byte, those written
in the working build from the same ECO database, apart from the GDS's commit date.
The planted faults run only at a release (run ``releases-2``).

Commit ``bc7bcdf`` was the first cut of release 1.3.1. The next commit,
``8db7261``, adds one paragraph to the views' notes of the grade, the base and
the ECO, and release 1.3.1 is that commit (run ``signoff-13``).
