..
   ----------------------------------------------------------------------------
   syn-1.rst  -  first synthesis of the whole block
   ----------------------------------------------------------------------------

==============================
syn-1: first synthesis
==============================

The whole block was synthesized at SS (0.63 V, 100 C) from commit ``c13fc59``
with the project's synthesis script and ``constraints/func.sdc``, once with
``LANES = 2`` and once with ``LANES = 1``. Both runs used all three Vt flavours and
four threads. The synthesis estimate of the layout met 1,000 ps in both (by 4 ps and
1 ps, because the tool spends spare time on area). The following table gives the
figures.

=========== ========= =========== ============= ===================================
``LANES``   Cells     Registers   Area (um^2)   Latest path in the estimate
=========== ========= =========== ============= ===================================
2           88,738    13,025      23,348        estimator, scale multiplier
1           69,494    11,055      21,103        estimator, residual accumulator
=========== ========= =========== ============= ===================================

The macros take 12,640 um^2 of each area. The difference between the runs puts a
lane at about 19,200 cells, and the unit syntheses gave the estimator about 37,900
cells, against the specification's estimates of 16,000 and 8,000. The estimator carried one solver
datapath for each antenna and a common one, nine multipliers in all, to end every
solve within 32 cycles of its copy even for two copies back to back at two lanes.

Decision. ``LANES`` is 1, the count nearest 50,000. At one lane a solve of 64 cycles
from its start is hidden behind at least 96 cycles of other reads for every unit but
the first of a slot, so the estimator was reworked to one solve at a time (run
``syn-2``).

Unchecked here. The tool's own timing report, which uses fan-out wires and no
buffering, showed up to -1,226 ps on the RE buffer's address nets, which one
register drives into seven macros. That path is left to layout buffering and is
judged at placement.
