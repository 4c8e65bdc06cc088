..
   ----------------------------------------------------------------------------
   signoff-3.rst  -  third whole sign-off run, which passed
   ----------------------------------------------------------------------------

==================================
signoff-3: SIGNOFF PASS
==================================

The whole sign-off ran on the layout of commit ``82434d4`` (run ``route-3``,
with the scan enable tree of four branches a buffer), in both modes at SS, TT and
FF, with eight jobs, and recorded its figures in ``runs/signoff.csv``. Every check
passed or had nothing to judge.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
          note: 79632 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mawenzi_pdcch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures.

========================== ==================== ====================================
Figure                     Value                Note
========================== ==================== ====================================
Setup slack, func          +23.9 ps SS          +245 ps TT, +309 ps FF
Setup slack, shift         +4.75 ns SS          10 ns clocks
Hold slack                 +1.5 ps FF           +19.7 ps SS, both modes alike
Clock latency, SS          277 ps               skew 21.5 ps, port skew 7.7 ps
Clock slew, TT             25.7 ps              limit 60 ps
Placed cells               54,878               48,835 synthesized
Utilization                59.9 %               56.0 % at floorplan
Power, TT workload         81.5 mW              macros 61.4 mW, leakage 1.2 mW
IR drop, worst rail        1.95 % (13.6 mV)     limit 3 %, 90 feed points a rail
Coverage                   99.2 % lines         97.3 % branches
Mutants                    93.3 %, 100 %        all, control
Judged DRC markers         0                    72 of 360 windows
Goal slot_lane_cycles      22,860               at most 24,000
========================== ==================== ====================================

The project's own checks passed on the same build: floorplan (utilization,
aspect, every region's density, pins, orientations, layers, scan flops and
chains), the clock report (port registers within 6 ps of the mean), scan shift
through all eight chains, Vt mix (SLVT 10.3 %, RVT 66.6 %, LVT 23.1 % of 54,878
cells), the read-to-write latency (17 cycles at most) and the four-state reset
run.

Still thin or unchecked. Hold at FF has 1.5 ps to spare, so a later change to
the clock tree must be checked against it. After routing the macros' clock pins
lead their input registers by 21 to 59 ps, against the about 60 ps that the
specification gives, and hold at the macros is met without more. The deck ran on
72 of the die's 360 windows. Figures on paths through the SRAMs rest on their
typical-only view, and power and IR drop on the SRAMs' stated power, so both are
estimates.
