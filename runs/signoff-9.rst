..
   ----------------------------------------------------------------------------
   signoff-9.rst  -  clean make signoff of releases 1.0, 1.1 and the grade
   ----------------------------------------------------------------------------

==============================================================
signoff-9: clean make signoff of both releases and the grade
==============================================================

``make signoff`` ran on a clean clone of commit ``f502d36``, with an empty home
folder, an empty build folder and no other variables than the tool paths. It
rebuilt release 1.0 from synthesis to the GDS and the views, release 1.1's
patched copy, synthesis, functional ECO, GDS and views, and then the 1.1 GHz
grade from its synthesis to its GDS and views. It ran every build's own checks
and the three sign-off runs, each with four jobs, and took 84 minutes, while a
release run of the grade on another build shared the machine::

    SIGNOFF PASS mawenzi_pdcch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_llr_symmetric: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mawenzi_pdcch_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    30 passed, 0 failed

Releases 1.0 and 1.1 came out unchanged. Release 1.0's ECO DEF has the MD5 of
runs ``signoff-7`` and ``signoff-8`` (``ba9cf851...``), and release 1.1's that of
runs ``llr-eco-1`` and ``signoff-8`` (``7919bb7e...``). Every view of both
releases equals the views of run ``signoff-8``'s build byte for byte, except the
two GDS files, whose only differing bytes are the dates in their library and
cell headers. With those masked, both GDS files are equal too. The grade's ECO
DEF equals that of the working build of run ``grade-3``. The three record checks
passed against ``runs/signoff.csv``.

The main figures are given in the following table.

=================================== ====================== ======================
Figure                              Releases 1.0 and 1.1   1.1 GHz grade
=================================== ====================== ======================
Setup, ``func``, SS (ps)            +40.9                  +24.2
Setup, ``shift``, SS (ns)           +4.58                  +4.55
Hold, FF, TT, SS (ps)               +10.3, +17.0, +28.5    +10.1, +16.0, +24.2
Synthesized cells                   48,835 and 49,209      48,911
Placed cells                        55,081 and 55,085      56,666
Power on the workload (mW)          81.19                  90.28
Static IR drop (%)                  2.05                   2.13
Port register skew (ps)             6.9                    5.2
Mutants caught                      100 %                  100 %
=================================== ====================== ======================

Every own check of the grade passed, among them::

    PASS grade_cases: 12 bench runs read build/llr_symmetric/src/tests/cases; 32 of its 273 case files are release 1.1's LLRs, ...
    check_floorplan: 0 failed
    PASS scan_shift: 8 chains of lengths 1122 1123 1123 1122 1123 1123 1123 698 shift 1379 cycles unchanged
    PASS vt_mix: SLVT 10.8 % (at most 35 %), RVT 72.2 % (at least 30 %), LVT 17.0 % of 56666 standard cells
    PASS lane_latency: workload, 1440 words, at most 17 cycles (word 0) from the last data RE read to the word write, bound 18; ...
    PASS reset_netlist: core_reset on mawenzi_pdcch.v ends with BENCH PASS, exit 0
    PASS views_check: func, shift, abstract read back from build/grade_1100mhz/views
