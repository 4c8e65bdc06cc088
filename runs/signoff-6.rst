..
   ----------------------------------------------------------------------------
   signoff-6.rst  -  make signoff from a clean checkout, ECO layout
   ----------------------------------------------------------------------------

=====================================================
signoff-6: make signoff, clean checkout, ECO layout
=====================================================

``make signoff`` ran on a clean checkout of commit ``17c8c16`` with an empty home
folder, in 48 minutes. It rebuilt every stage from synthesis through routing, the
post-route ECO, the GDS and the hand-off views, ran the project's own checks and
then the whole sign-off command with four jobs.

::

    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS vt_mix: SLVT 11.2 % (at most 35 %), RVT 66.2 % (at least 30 %), LVT 22.6 % of 55081 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18
    PASS reset_four_state: core_reset ends with BENCH PASS, exit 0
    PASS reset_netlist: core_reset on mawenzi_pdcch.v ends with BENCH PASS, exit 0
    check_floorplan: 0 failed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mawenzi_pdcch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    8 passed, 0 failed

The ECO's DEF equals that of run ``signoff-5`` apart from its header, and of the
95 figures of the report only two differ: the RTL simulation time and the mutant
draw, which caught 28 of 30 here (the clock gate's test enable was proved
equivalent) against 27 of 30 in run ``signoff-5``. The record check passed against
``runs/signoff.csv``. The lock check had nothing to compare, because the clean
checkout stood apart from the locked limits' folder. The clock report, run before
the checks above, passed with every macro's lead within its limits.

Not checked by this run: the scan check's testbench was changed after commit
``17c8c16`` (its chains' sequences now start far apart), and the new testbench was
run on this layout's netlist on its own, with the same PASS line. The worst paths
of this layout are those of run ``signoff-5``.
