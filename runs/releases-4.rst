..
   ----------------------------------------------------------------------------
   releases-4.rst  -  release runs of all six configurations
   ----------------------------------------------------------------------------

==============================================================
releases-4: release runs of all six configurations
==============================================================

``signoff run signoff/CONFIG.toml --release -j 4 --out build/releases/CONFIG``
ran for each of the six configurations on the clean build of run
``signoff-17`` (commit ``23bb7e8``, release 1.4), with an empty home folder.
Release 1.0's run started once its sign-off run in ``make signoff`` had
passed, and ran beside the three sign-off runs of ``make signoff``; the others
started after ``make signoff`` had ended, at most three side by side, each only
with more than 16 GB of memory free. Every run gave SIGNOFF PASS with nothing
open, every planted fault was caught, and the lock check compared the limits
files with the locked ones in every run, as the following table gives.

=============================== ================================================== ======== =========
Configuration                   Verdict                                            Faults   Time
=============================== ================================================== ======== =========
Release 1.0                     SIGNOFF PASS, 30 passed                            12 of 12 43 min
Release 1.1                     SIGNOFF PASS, 31 passed                            4 of 4   80 min
1.1 GHz grade                   SIGNOFF PASS, 31 passed                            10 of 10 44 min
Base with spare cells           SIGNOFF PASS, 31 passed                            5 of 5   45 min
Metal-only ECO                  SIGNOFF PASS, 31 passed                            4 of 4   46 min
Release 1.4                     SIGNOFF PASS, 31 passed                            13 of 13 43 min
=============================== ================================================== ======== =========

The power build plants 13 faults: the ten of release 1.0's checks on the
build and the three of its own checks (``trace_event_late``,
``clock_gate_cut`` and ``reconstruct_low_bit``). Its verdict line was::

    PASS  faults       13 of 13 items passed, 71 s
    SIGNOFF PASS mawenzi_pdcch_power: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1's faults took 37 minutes, most of it in the gate-level runs of its
netlist fault, and its mutants 43 minutes, with three release runs side by
side.

A first set of release runs on the build of run ``signoff-16`` (commit
``8d68cd1``) was lost with that build. Release 1.0's and the power build's had
ended with SIGNOFF PASS, 12 of 12 and 13 of 13 faults caught; the others had
not ended. Only those two verdicts were noted before the loss, and no report
of that set is kept.
