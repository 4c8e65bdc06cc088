..
   ----------------------------------------------------------------------------
   route-1.rst  -  first routed layout and its DRC faults
   ----------------------------------------------------------------------------

==================================
route-1: first routed layout
==================================

The chains were stitched, the clock trees built and the block routed from the
placement of run ``place-1`` (commit ``ee7d05f``). The tree put the clock at the
registers 267 ps after the port at SS with 14 ps of skew, and the port registers
within 8 ps of the mean. Global routing had no overflow (17.6 % of the capacity
used), and detailed routing ended with no violation.

The first whole sign-off run (``signoff-1``) passed timing in both modes at every
corner, but its DRC check failed on three rules.

=========== ========== =====================================================
Rule        Markers    Cause
=========== ========== =====================================================
M7.W.2      2,999      power-grid via stacks as wide as the 1.6 um straps,
                       leaving M7 pads up to 1.5 um wide (limit 0.64 um)
M4.S.2      124        SRAM pins drawn from their LEF, 24 nm from the
                       macro's own M4 supply pins (40 nm needed)
M4.W.5      4          the same pins, 24 nm wide (44 nm needed)
=========== ========== =====================================================

The stacks were limited to six cut columns, which gives 0.60 um pads (five would
give an M5 pad of exactly twice the minimum width, also forbidden). The SRAMs have
no layout in the kit, so the GDS now holds them as empty cells, which the decks
take as black boxes, as in the stock flow. The next layout (run ``route-2``) had
no judged marker in the 72 windows the deck ran, and none of the three rules in
a count over the whole die.

The run also showed that the functional SDC gave the scan ports a budget, which
the specification gives them in shift mode only. They are false paths in the
functional mode now.
