Release 1.4: per-bank clock gates, documents

Section 8.3 of the specification gives the bank gates below the unit gates:
the banks behind each, their enables, the reset OR, the test enable and the
narrowed load of the estimator's input register. No port changes, so the
interface datasheet stays as it is. Applied with patch -p1 -F 0 to a copy
of the release 1.1 sources, after their own patches.

diff --git a/doc/specification.rst b/doc/specification.rst
index e17f81a..153a404 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -559,13 +559,71 @@ No port accepts a transfer while the logic behind it is in reset.
 8.3 Clock gates
 ---------------
 
-Clock gates are ``ICGx1`` cells behind a wrapper, on the datapaths only: the
-ingest's write path, each lane, the estimator and solver, and the packer's word
-assembly, closed outside a slot. The port-facing logic runs on the free clock:
-first-beat capture and ``fft_ready``, the descriptor queue, the LLR read port and
-the event register. Every gate's enable is ORed with the synchronized reset, so the
-gated flops see edges while reset is asserted. The gates' test enable is
-``scan_en``.
+Clock gates are ``ICGx1`` cells behind a wrapper, at two levels. The unit gates
+are on the datapaths only: the ingest's write path, each lane, the estimator and
+solver, and the packer's word assembly, closed outside a slot. Below them, and on
+the free clock, every register bank that holds its value at most edges has a gate
+of its own, open only in the cycles in which the bank can load. A bank gate inside
+a unit is clocked by the unit's gated clock, so its registers see an edge only
+when both gates are open.
+
+Each register keeps its load condition behind its bank gate, so its value never
+depends on whether the gate is open, and no register stage is added or removed. A
+bank gate's enable may therefore be wider than the loads behind it, but never
+narrower. Because a gate's clock arrives ahead of its registers' clock, enables
+are taken from registers through a few gates of logic, and never from the SRAM
+read data or a multiplier output.
+
+One load condition is narrower than in release 1.1. The estimator's input
+register took every beat of its lane and now takes only a beat that carries a
+pilot product, since no other beat is summed. Between pilot products it holds,
+so the adders behind it stay still on data REs, and no output changes.
+
+The port-facing logic runs on the free clock: first-beat capture and
+``fft_ready``, the descriptor queue, the LLR read port and the event register.
+Its data banks are gated by their own load conditions alone and never by the
+slot, so every port works between slots as before. Every gate's enable, unit or
+bank, is ORed with the synchronized reset, so the gated flops see edges while
+reset is asserted. The gates' test enable is ``scan_en``.
+
+The following table gives the bank gates, 56 at one lane, with the flops of
+release 1.1's netlist that each group holds, 5,142 in all. A lane's gates are
+repeated in every lane.
+
+==================== ===== ========================================= ============================ =====
+Unit                 Gates Enable                                    Registers                    Flops
+==================== ===== ========================================= ============================ =====
+Ingest               1     ``FETCH`` and ``cfg_done``                slot configuration, number   219
+                     1     ``fft_ready``                             beat register                136
+                     1     ``CHECK`` or ``INGEST``                   stream position              53
+Ingest write path    1     ``beat_write``                            write register               139
+                     3     start, seeding, priming or advance        Gold generator, one per gate 363
+Configuration core   1     capture of the committed set              committed set                211
+RE buffer            1     a read in flight                          read register                128
+Scheduler            9     a checked descriptor, count in the group  queue entries, four per gate 540
+                     1     processing start, or ``RUN`` and no walk  units in line, generator     128
+                     1     the same, or a walk at its issue spacing  RE walk                      62
+                     1     start, preparation load or divide         prepared unit                49
+                     2     start or busy                             dividers, one per gate       35
+Estimator            1     a pilot product                           input register of the lane   122
+                     8     clear, or a beat of the bank and antenna  pilot and energy sums        1,040
+                     2     clear, or a Gram beat of the bank         Gram sums and count          122
+                     2     end of the bank's solve                   gain banks                   556
+Solver               4     a kept gain of the antenna                gain slots of the antenna    256
+                     1     steps 0 and 2                             ``N``, ``N^2``, ``R_N``      48
+                     1     steps 7 and 47                            ``R_D``, then ``R_q``        22
+                     1     a Gram product                            pair sum                     53
+                     1     the pair that gives ``D``                 ``D``                        29
+                     1     a residual product                        dot products                 88
+                     1     step 0 or a closed antenna                residual totals              64
+                     1     the noise product                         noise                        38
+Lane                 4     a data tag into the entry                 tag entries, one per gate    132
+                     1     ramp load                                 ramp outputs                 96
+Packer               1     an LLR beat                               word assembly                96
+                     1     the beat of RE 8                          write register               117
+                     1     ``data_valid``                            response data                108
+Event register       1     any event                                 entries                      92
+==================== ===== ========================================= ============================ =====
 
 8.4 Scan
 --------
