..
   ----------------------------------------------------------------------------
   signoff-6.rst  -  make signoff from a clean checkout, ECO layout
   ----------------------------------------------------------------------------

=====================================================
signoff-6: make signoff, clean checkout, ECO layout
=====================================================

``make signoff`` ran on a clean checkout of commit ``d559abb`` with an empty home
folder, in 52 minutes. It rebuilt every stage from synthesis through routing, the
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
95 figures of the report only the RTL simulation time differs. The mutant draw
caught 27 of 30, as in run ``signoff-5``. The record check passed against
``runs/signoff.csv``. The lock check had nothing to compare, because the clean
checkout stood apart from the locked limits' folder; it passes in the working
copy. The clock report, run before the checks above, passed with every macro's
lead within its limits. An earlier clean run of the same files, before one
commit of the history was split in two, gave the same figures with 28 of 30
mutants caught. The worst paths of this layout are those of run ``signoff-5``.
