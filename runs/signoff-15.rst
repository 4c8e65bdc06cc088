..
   ----------------------------------------------------------------------------
   signoff-15.rst  -  first make signoff of release 1.4, stopped
   ----------------------------------------------------------------------------

==============================================================
signoff-15: first make signoff of release 1.4, stopped
==============================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RUNS=3`` ran on a clean clone of commit
``23973e0``, the first with all six configurations, with an empty home
folder, from 17:06 UTC. All six builds passed, and so did every own check of
the power build but one::

    === power/power-clock-gates failed in 6 s: make[2]: *** [flow/power_report.mk:91: power-clock-gates] Error 1
    FAIL clock_gates: the workload run exited 0, last line 'test workload: 3 slots, LANES 1', see build/power/checks/clock_gates/workload.log
    === power/power-clock-gates-bad-input passed in 11 s: PASS clock gates bad input: the cut gate was stopped

Diagnosis: the clock-gate report and its bad input were two steps of the
power build's group, and the bad input makes the report first. The two makes
ran the report side by side in one folder, and the second emptied the folder
while the first's workload run was writing its log, so the first read a cut
log. The planted fault of the report and the check on the working build had
passed, each run alone.

Fix: the bad input is the only step, and it runs the report before it (commit
``8d68cd1``). The run was stopped after 73 steps, while the sign-off runs of
releases 1.0 and 1.1 and of the grade were running, and run ``signoff-16``
started on the fixed commit. Its figures are not kept, since no sign-off run
of it ended.
