..
   ----------------------------------------------------------------------------
   signoff-18.rst  -  make signoff of release 1.5 on a clean clone
   ----------------------------------------------------------------------------

==============================================================
signoff-18: make signoff of release 1.5
==============================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of commit
``f6c415a`` with an empty home folder and an empty build folder, from 09:45
UTC. It rebuilt all six configurations from synthesis, wrote every build's
views, and ran their own checks and sign-off runs side by side, three
sign-off runs at a time, with release 1.0's release run (run ``releases-5``)
beside them from the moment release 1.0's sign-off run had passed. It
ended::

    76 passed, 2 failed
    make signoff took 2 h 1 min (7289 s)

Every configuration gave SIGNOFF PASS, and its record check passed against
``runs/signoff.csv``, as the following table gives from each run's report.

=============================== ======================================== ============ ============
Configuration                   Verdict                                  Setup, SS    Hold, FF
=============================== ======================================== ============ ============
Release 1.0                     SIGNOFF PASS, 29 passed                  +35.035 ps   +9.573 ps
Release 1.1                     SIGNOFF PASS, 30 passed                  +35.035 ps   +9.573 ps
1.1 GHz grade                   SIGNOFF PASS, 30 passed                  +24.458 ps   +10.008 ps
Base with spare cells           SIGNOFF PASS, 30 passed                  +23.2 ps     +9.1 ps
Metal-only ECO                  SIGNOFF PASS, 30 passed                  +23.153 ps   +9.126 ps
Release 1.4                     SIGNOFF PASS, 30 passed                  +40.7 ps     +9.2 ps
=============================== ======================================== ============ ============

Each sign-off run took from 2,880 s (the base) to 3,340 s (the grade).

The two failed steps are the power build's own checks:

- ``power/power-unit-check``: the status crossing unit test, new in this
  release, did not compile on the power build's copy::

      build/power/src/rtl/mz_cfg_core.sv:98: error: no module, interface, program or primitive is named mz_clock_gate
      FAIL status_crossing: see build/power/checks/unit/status_crossing.log

  The test's file list lacked the clock-gate wrapper and its cell model,
  which the power build's ``mz_cfg_core`` instantiates. The commit after
  ``f6c415a`` adds them, and ``make unit-check power-unit-check`` then gave
  ``PASS status_crossing`` on ``rtl/`` and on the power build's copy. The
  make signoff step itself was not run again.
- ``power/power-clock-report``: the project's clock report stopped with::

      Error: clock_report.log.tcl, 2 Clock report: 6 port register skews or macro leads miss their limits

  Five macros (``u_packer`` LLR macros 0 and 1, RE-buffer macros 0, 5 and 6)
  lead their input registers by 33.8 to 39.9 ps at SS against the report's
  window of 40 to 80 ps, and LLR macro 1 by 19.6 ps at FF against at least
  20 ps. The port-register skews of both clocks are within their limits
  (9.2 ps at SS). Sign-off's timing passes with these leads. The power
  build's clock tree was not built again to the window, so this stays open.

The other own checks passed, among them::

    PASS spare_check: 51 islands, 816 cells, 85.5 um^2 (1.10 % of the standard-cell area), worst reach 21.2 um
    PASS port models: 421 ports in both models, 53 changed by 0.1 ps or more, 367 unchanged
    PASS port_trace: 12 runs, 398066 edges of clk and 39797 of ring_clk identical
    PASS vt_mix: SLVT 12.6 % (at most 35 %), RVT 68.0 % (at least 30 %), LVT 19.4 % of 57227 standard cells
