..
   ----------------------------------------------------------------------------
   syn-2.rst  -  synthesis after the estimator rework
   ----------------------------------------------------------------------------

==================================
syn-2: estimator rework
==================================

The estimator of run ``syn-1`` carried a solver datapath for each antenna. At one
lane a solve may take 64 cycles from its start, so the solver was rewritten as one
time-shared datapath with four multipliers (Gram 26x26 in two stages, scale 17x39,
residual 26x16 and count 26x10). Each solve ends 60 cycles after its start, and a
unit whose pilots complete while the solver is busy waits in its own bank. The
result stayed bit-exact with the model on 2,796 solves.

The following table compares the estimator alone and the whole block at SS, both
at ``LANES = 1`` (commit ``3b2a1a2`` against ``c13fc59``).

=================== ============ ============ ============ ============
Figure              Estimator    Estimator    Block        Block
                    before       after        before       after
=================== ============ ============ ============ ============
Cells               37,162       17,669       71,014       48,844
Registers           5,444        3,036        11,068       8,557
Area (um^2)         4,580        2,191        21,219       18,593
=================== ============ ============ ============ ============

The block's synthesis estimate missed 1,000 ps by 63 ps, on the lane's first MRC
stage and on ``fft_ready``. Neither unit changed, and both paths closed at
placement (run ``place-1``), so the RTL was left as it was and frozen at this
commit. The bench's workload slot took 23,116 cycles, against 23,080 before,
because the first unit of each slot now waits about 36 cycles longer.
