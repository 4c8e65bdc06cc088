..
   ----------------------------------------------------------------------------
   release-grade-1.rst  -  grade release run on a stale build
   ----------------------------------------------------------------------------

===============================================
release-grade-1: release run on a stale build
===============================================

``signoff run signoff/mawenzi_pdcch_1100mhz.toml --release`` ran on the working
build of run ``grade-3`` with the checkout of commit ``f502d36`` and took 43
minutes. Every check but the faults passed, and the record check held the
figures to the rows of ``signoff-grade-1``::

    FAIL  faults       4 of 10 items passed, 1176 s
    SIGNOFF FAIL mawenzi_pdcch_1100mhz (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The six layout faults were not caught. Commit ``f502d36`` changed only comments
in ``flow/vt_rule.tcl``, but the floorplan stage's stamp hashes that file, and
the build was older. In each fault's copy make therefore rebuilt release 1.0
and the grade from the floorplan on, and the new files replaced the damaged
ones before the check read them. The case fault and the two RTL faults, whose
inputs make does not rebuild, and the views fault were caught.

The faults assume a build that is up to date with its checkout, as ``make
signoff`` leaves it. The release run was repeated on the clean build of run
``signoff-9`` (run ``release-grade-2``).
