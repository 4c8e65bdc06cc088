..
   ----------------------------------------------------------------------------
   releases-6.rst  -  release runs of the six builds of run signoff-19
   ----------------------------------------------------------------------------

==============================================================
releases-6: release runs of the six builds of run signoff-19
==============================================================

``signoff run signoff/CONFIG.toml --release -j 4 --out
build/releases/CONFIG`` ran for each of the six configurations on the clean
build of run ``signoff-19`` (commit ``a804351``) with an empty home folder,
after its ``make signoff`` had ended, three side by side from 18:49 UTC.
Each planted its configuration's faults in a copy of the project and its
build. The following table gives each run's end.

=============================== ======================================== ============ ==================
Configuration                   Verdict                                  Faults       Ended (UTC)
=============================== ======================================== ============ ==================
Release 1.0                     SIGNOFF PASS, 30 passed                  16 of 16     19:16
Release 1.1                     SIGNOFF PASS, 31 passed                  4 of 4       19:56
1.1 GHz grade                   SIGNOFF PASS, 31 passed                  10 of 10     19:39
Base with spare cells           SIGNOFF PASS, 31 passed                  5 of 5       19:38
Metal-only ECO                  SIGNOFF PASS, 31 passed                  4 of 4       19:15
Release 1.4                     SIGNOFF PASS, 31 passed                  13 of 13     19:16
=============================== ======================================== ============ ==================

Every run's lock and record checks passed, and nothing was open. Release
1.0's 16 faults are its 12 and the four patches of ``tests/faults/`` that
each take one mend of the RTL back out; each made its test fail.
