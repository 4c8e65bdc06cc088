..
   ----------------------------------------------------------------------------
   signoff-1.rst  -  first whole sign-off run of the routed block
   ----------------------------------------------------------------------------

==================================
signoff-1: first whole sign-off
==================================

The whole sign-off command ran on the routed layout of run ``route-1`` (commit
``ee7d05f``), in the ``func`` and ``shift`` modes at SS, TT and FF, in 53 minutes
with four jobs. The lock check was not applicable in that copy of the project,
and the record check had no earlier row. The verdict was SIGNOFF FAIL, with 23
checks passed and five failed.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    6 of 7 items passed
          fail listed: 2 [[allow]] names that match no finding
    FAIL  sdc          19 of 21 items passed
          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    FAIL  rtl          5 of 6 items passed
          fail registers: 68 of 8225 registers' next states differ from the RTL
    FAIL  drc          3 of 6 items passed
          fail rule/M7.W.2: 2999 ... fail rule/M4.S.2: 124 ... fail rule/M4.W.5: 4
    ERROR record       runs/signoff.csv has no row for mawenzi_pdcch

The main figures are given in the following table.

========================== ==================== ====================================
Figure                     Value                Note
========================== ==================== ====================================
Setup slack, SS func       +28.3 ps             shift mode +4.70 ns
Hold slack, FF             +6.3 ps              both modes
Clock latency, SS          281 ps               skew 15.5 ps, port skew 8.1 ps
Clock slew, TT             30.9 ps              limit 60 ps
Placed cells               55,050               48,835 synthesized
Utilization                59.8 %               56.0 % at floorplan
Power, TT workload         81.7 mW              macros 61.4 mW
IR drop                    1.56 %               fed over all M9 pin shapes
Coverage                   99.2 % lines         97.3 % branches
Mutants                    93.3 %, 100 %        all, control
Slot cycles, workload      23,116               goal figure 22,860 of 24,000
========================== ==================== ====================================

Causes and fixes. The [[allow]] entries for the unstitched scan ports matched
nothing once the chains were stitched, and were removed. The functional SDC gave
the scan ports a budget that the specification gives only in shift mode; they
are false paths in the functional mode now. The rtl check could not pair the
reconstruction stage's pipeline registers, which synthesis renames, and twelve
constant bits of the packer's assembly register; the registers are listed under
[[retimed]] with that reason, and the equivalence checker proves the placed
netlist equal to the RTL. The DRC faults and their fixes are in ``route-1.rst``.

Unchecked in this run: the IR drop was taken with every M9 pin shape as an ideal
source, because the configuration had no feed points yet. The two mutant
survivors are described in ``tb/README.rst``.
