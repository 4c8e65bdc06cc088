..
   ----------------------------------------------------------------------------
   release-fallback-1.rst  -  release run of the metal-only ECO
   ----------------------------------------------------------------------------

==============================================================
release-fallback-1: release run of the ECO
==============================================================

``signoff run signoff/mawenzi_pdcch_status_fallback.toml --release`` ran on the
build of run ``signoff-10`` with the configuration of commit ``f978d7e``, in 30
minutes, and gave::

    FAIL  goals        8 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 18 s
    SIGNOFF FAIL mawenzi_pdcch_status_fallback (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

A release run allows nothing open, so the setup goal that ``signoff/pending``
holds fails it, as expected: setup at SS +23.985 ps against the base's +25.421
ps, 1.44 ps below where the goal allows 1 ps. Every other check passed. The
three planted faults were caught: a used spare's input put back on its tie
(the ECO's netlist run fails), an M5 wire added to an ECO net and a used spare
given another Vt (the comparison with the base fails).
