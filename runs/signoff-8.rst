..
   ----------------------------------------------------------------------------
   signoff-8.rst  -  clean make signoff of releases 1.0 and 1.1
   ----------------------------------------------------------------------------

==================================================
signoff-8: clean make signoff of both releases
==================================================

``make signoff`` ran on a clean clone of commit ``c5a24e8``, with an empty home
folder, an empty build folder and no other variables than the tool paths. It
rebuilt release 1.0 from synthesis to the GDS and the views, then release 1.1's
patched copy, its synthesis, the functional ECO, its GDS and its views. It ran
both builds' own checks and both sign-off runs, each with four jobs, and took 48
minutes::

    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_llr_symmetric: 30 passed; not applicable: antenna, rebuilt, levels, faults
    20 passed, 0 failed

Release 1.0's ECO DEF has the same hash as run ``signoff-7``'s
(``ba9cf851...``), and release 1.1's equals run ``llr-eco-1``'s (``7919bb7e...``).
Both record checks passed against ``runs/signoff.csv``. The main figures are
given in the following table.

=================================== ====================== ======================
Figure                              Release 1.0            Release 1.1
=================================== ====================== ======================
Setup, ``func``, SS (ps)            +40.9                  +40.9
Setup, ``shift``, SS (ns)           +4.58                  +4.58
Hold, FF, TT, SS (ps)               +10.3, +17.0, +28.5    +10.3, +17.0, +28.5
Synthesized cells                   48,835                 49,209
Placed cells                        55,081                 55,085
Power on the workload (mW)          81.19                  81.19
Static IR drop (%)                  2.05                   2.05
Port register skew (ps)             6.9                    6.9
Mutants caught, all and control     30 of 30, 20 of 20     30 of 30, 20 of 20
Cells added, moved, removed         -                      4, 0, 0
Nets rerouted                       -                      17
=================================== ====================== ======================

Release 1.0's mutant draw now catches 30 of 30, where run ``signoff-7`` caught
28, because the testbench gained the two directed cases of its section 6. Every
own check of release 1.1 passed, among them::

    PASS unit_mutant release_1.0_rtl: caught by llr_scale, FAIL llr_scale: llr_im -32, expected -31 ...
    PASS llr_unpatched: release 1.0 RTL fails the patched workload run, BENCH FAIL LLR word 0 of slot 0: ...
    PASS llr_saturation: workload 394 of 25920 LLRs saturate to -31, nothing else differs
    PASS reset_netlist: core_reset on mawenzi_pdcch.v ends with BENCH PASS, exit 0
    PASS views_check: func, shift, abstract read back from build/llr_symmetric/views

Release 1.1 has no floorplan check of its own, for the reason given in the
release 1.1 datasheet (section 8). Two earlier starts of this run, at ``fa22d2a`` and ``b9cb179``, were
stopped. The first showed that make signoff did not build release 1.1's
synthesis, which its size, equivalence and gate-level checks read. The second
was stopped when run ``faults-llr-1`` found the stage fault's miss.
