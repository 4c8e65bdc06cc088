..
   ----------------------------------------------------------------------------
   releases-2.rst  -  release runs of the five configurations at bc7bcdf
   ----------------------------------------------------------------------------

==============================================================
releases-2: release runs on the build of signoff-12
==============================================================

``signoff run CONFIG --release`` ran for each of the five configurations on
the clean build of run ``signoff-12`` (commit ``bc7bcdf``), with an empty home
folder. Every run gave SIGNOFF PASS with nothing open and caught every planted
fault, three more than in run ``releases-1``: a filled pin opening in the views
of releases 1.0 and 1.1 and of the ECO.

=============================== ================================================== ======== =========
Configuration                   Verdict                                            Faults   Time
=============================== ================================================== ======== =========
Release 1.0                     SIGNOFF PASS, 30 passed                            12 of 12 31 min
Release 1.1                     SIGNOFF PASS, 31 passed                            4 of 4   47 min
1.1 GHz grade                   SIGNOFF PASS, 31 passed                            10 of 10 32 min
Base with spare cells           SIGNOFF PASS, 31 passed                            5 of 5   39 min
Metal-only ECO                  SIGNOFF PASS, 31 passed                            4 of 4   26 min
=============================== ================================================== ======== =========

The first start ran five of them side by side, and the machine's 47 GB ran
out. The kernel killed release 1.1's run in its routing check and the ECO's in
its frozen check::

    ERROR routing      5 of 6 items passed, 911 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 77 STEP 3042 ;; ...
    Out of memory: Killed process 4347 (openroad.bin) total-vm:6981644kB, anon-rss:6528724kB

Both were run again from the start with at most three runs side by side, and
the table gives those runs. Release 1.1's faults took 21 minutes, most of it in
the gate-level runs of its netlist fault. Release 1.3.1 itself is the next
commit, ``8db7261``, whose views' notes differ (run ``releases-3``).
