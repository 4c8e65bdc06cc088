..
   ----------------------------------------------------------------------------
   signoff-llr-1.rst  -  first sign-off runs of release 1.1
   ----------------------------------------------------------------------------

==============================================
signoff-llr-1: release 1.1
==============================================

``signoff run signoff/mawenzi_pdcch_llr_symmetric.toml -j 8`` ran on the build of
run ``llr-eco-1`` (commit ``3dd3ed8``). It passed 29 checks and failed one, the
record check, because ``runs/signoff.csv`` had no row for the new configuration::

    PASS  frozen       6 of 6 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  rtl          7 of 7 items passed, 875 s
    PASS  gatesim      24 of 24 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       3 faults are planted only at a release; no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mawenzi_pdcch_llr_symmetric: run once with --record, and commit it
    SIGNOFF FAIL mawenzi_pdcch_llr_symmetric (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures of release 1.1 are given in the following table beside those of
release 1.0 (run ``signoff-7``).

=================================== ============ ============
Figure                              Release 1.0  Release 1.1
=================================== ============ ============
Setup, ``func``, SS (ps)            +40.9        +40.9
Hold, ``func``, FF (ps)             +10.3        +10.3
Hold, ``func``, TT (ps)             +17.0        +17.0
Setup, ``shift``, SS (ns)           +4.58        +4.58
Synthesized cells                   48,835       49,209
Placed cells                        55,081       55,085
Cell area (um^2)                    7,360.5      7,360.9
Power on the workload (mW)          81.19        81.19
Static IR drop (%)                  2.05         2.05
Mutants caught                      28 of 30     30 of 30
Control mutants caught              20 of 20     20 of 20
Cells added, moved, removed         -            4, 0, 0
Nets rerouted                       -            17
=================================== ============ ============

The synthesized netlist is the equivalence reference. The patched RTL was
synthesized again as a whole, and synthesis built it with 374 cells more than
release 1.0's, so that count says nothing of the ECO's size, which the frozen
check gives. The RTL comparison proved all but 672 of 27,107 points and ran
20,000 random cycles for those, as for release 1.0. The mutant draw of the
patched RTL caught 30 of 30, two more than release 1.0's draw in run
``signoff-7``, because the testbench gained the two directed cases of its
section 6 between the runs.

The design description's constraint path then pointed at the copy, which the
sdc check noted. It now names the committed constraints, which the patches do
not touch, and the goals gained a bound of zero removed cells.

The ``--record`` run that wrote release 1.1's rows is run ``signoff-llr-2``, and
the faults were checked in run ``faults-llr-1``.
