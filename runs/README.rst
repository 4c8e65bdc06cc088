..
   ----------------------------------------------------------------------------
   README.rst  -  table of the implementation runs
   ----------------------------------------------------------------------------

========================
Implementation runs
========================

Each run that decided something has a record beside this file. The table gives,
for each, the stage it reached and its figures at SS in the ``func`` mode (WNS and
TNS of setup, worst hold, global-route overflow, router DRC count and standard-cell
area). A dash marks a figure that the stage does not produce.

=========== ========= ======= ============ ========== ========= ========== ===== ============ ====================================
Run         Commit    Stage   WNS (ps)     TNS (ns)   Hold (ps) Overflow   DRC   Area (um^2)  Note
=========== ========= ======= ============ ========== ========= ========== ===== ============ ====================================
syn-1       c13fc59   synth   +1 (est.)    -          -         -          -     8,463        ``LANES = 1``, first estimator
=========== ========= ======= ============ ========== ========= ========== ===== ============ ====================================
