..
   ----------------------------------------------------------------------------
   signoff-4.rst  -  make signoff from a clean checkout
   ----------------------------------------------------------------------------

=========================================
signoff-4: make signoff, clean checkout
=========================================

``make signoff`` ran on a clean checkout of commit ``a51581e`` with an empty home
folder. It rebuilt every stage from synthesis to the GDS and the hand-off views,
ran the project's own checks and then the whole sign-off command with four jobs.
The first attempt stopped at the GDS merge, because the recipe ran the merge
script as a command when ``PYTHON_EXE`` was not set; the Makefile now defaults
it to ``python3``, and the run went on from that stage.

::

    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS vt_mix: SLVT 10.3 % (at most 35 %), RVT 66.6 % (at least 30 %), LVT 23.1 % of 54878 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18
    PASS reset_four_state: core_reset ends with BENCH PASS, exit 0
    check_floorplan: 0 failed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed

The rebuilt layout gave exactly the figures of run ``signoff-3`` (setup +23.9 ps
at SS, hold +1.5 ps at FF, 54,878 placed cells, 81.5 mW), so the flow repeats
from the committed files, and the record check passed against
``runs/signoff.csv``.
