..
   ----------------------------------------------------------------------------
   release-grade-2.rst  -  grade release run on the clean build
   ----------------------------------------------------------------------------

================================================
release-grade-2: release run of the grade
================================================

``signoff run signoff/mawenzi_pdcch_1100mhz.toml --release`` ran on the clean
build of run ``signoff-9`` (commit ``f502d36``), with the same empty home folder,
and took 24 minutes::

    PASS  faults       10 of 10 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mawenzi_pdcch_1100mhz: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is in ``signoff/pending``. Each of the ten planted faults made its
check print the text that the configuration quotes, and each check passed in
a clean copy first. The figures equal those of run ``signoff-grade-1``.
