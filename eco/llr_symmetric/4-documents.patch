Release 1.1: symmetric LLR saturation, documents

The specification and the interface datasheet give the LLR range, from -31
to +31, and its reason. The pipeline table, the arithmetic conventions, the
data RE formula and the LLR word format change, and the freeze section notes
the RTL change.

diff --git a/doc/interface.rst b/doc/interface.rst
index 9ea198b..8359c6d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -314,7 +314,9 @@ Words        Contents
 A word holds the 18 LLRs of one REG. LLR ``i`` occupies bits ``6i + 5`` to ``6i``,
 where ``i = 2d`` is the I part and ``i = 2d + 1`` the Q part of data RE ``d``, and
 the data REs are the subcarriers 0, 2, 3, 4, 6, 7, 8, 10 and 11 of the REG in that
-order. A positive LLR means that the bit is more likely 0.
+order. Each LLR is a two's-complement value from -31 to +31, so a written word
+never holds the code ``100000`` (-32). A positive LLR means that the bit is more
+likely 0.
 
 A request whose valid and ready are high in cycle ``n``, and which the edge that
 ends cycle ``n`` takes, is answered in cycle ``n + 3``, with ``llr_rsp_valid`` high
diff --git a/doc/specification.rst b/doc/specification.rst
index 08b6e40..e17f81a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -219,7 +219,7 @@ Cycles Stage
 2      MRC product ``conj(h) * y`` (or pilot energy)
 4      accumulation over the four antennas, one per cycle
 2      scaling by the unit's noise reciprocal
-1      round half up, saturate to 6 bits
+1      round half up, saturate to the range -31 to +31
 2      REG word assembly and LLR buffer write
 ====== ================================================================
 
@@ -254,10 +254,11 @@ unit's LLRs.
 ---------------
 
 All arithmetic is two's-complement fixed point. ``rhu(x, n)`` rounds half up:
-``floor((x + 2^(n-1)) / 2^n)`` for ``n >= 1``, and ``x`` for ``n = 0``. ``sat6`` and
-``sat16`` clamp to the 6-bit and 16-bit signed ranges. The reference model in
-``model/`` implements each formula below, and the RTL matches it bit for bit. Every
-width below is large enough for its worst case, so no sum wraps.
+``floor((x + 2^(n-1)) / 2^n)`` for ``n >= 1``, and ``x`` for ``n = 0``. ``sat16``
+clamps to the 16-bit signed range, and ``satL`` clamps to the symmetric LLR range,
+from -31 to +31. The reference model in ``model/`` implements each formula below,
+and the RTL matches it bit for bit. Every width below is large enough for its worst
+case, so no sum wraps.
 
 6.2 Descrambling
 ----------------
@@ -350,17 +351,19 @@ For each antenna the lane reconstructs
 ``mI = hr yI + hi yQ`` and ``mQ = hr yQ - hi yI``. Over the four antennas
 ``MI = rhu(sum mI, 10)`` and ``MQ = rhu(sum mQ, 10)``, and the LLRs are
 
-    ``LLR_I = sat6(rhu(MI R_s, e_s + 10))``, ``LLR_Q = sat6(rhu(MQ R_s, e_s + 10))``.
+    ``LLR_I = satL(rhu(MI R_s, e_s + 10))``, ``LLR_Q = satL(rhu(MQ R_s, e_s + 10))``.
 
-A positive LLR means that the bit is more likely 0.
+A positive LLR means that the bit is more likely 0. The range is symmetric because
+the blind decoder's check-node update negates LLRs, and the 6-bit code -32 has no
+6-bit negation.
 
 6.8 LLR word
 ------------
 
 The data REs of a REG, in subcarrier order 0, 2, 3, 4, 6, 7, 8, 10 and 11, are
 numbered ``d = 0 .. 8``. LLR ``i = 2d`` is the I part and ``i = 2d + 1`` the Q part,
-held in bits ``6i + 5`` to ``6i`` of the 108-bit word. The upper 20 bits of the
-macro word are 0.
+held in two's complement in bits ``6i + 5`` to ``6i`` of the 108-bit word. The
+code ``100000`` (-32) never occurs. The upper 20 bits of the macro word are 0.
 
 7. Floorplan
 ============
@@ -633,3 +636,6 @@ After the freeze the RTL changed once, on the sign-off RTL comparison's report
 element, so that their registers keep names that the comparison can pair, and the
 packer's assembly register lost the twelve bits of data RE 8, which were never
 read. The synthesized netlist is the same as before.
+
+Release 1.1 changes the RTL a second time. The last stage of the LLR scaling
+saturates to the symmetric range of section 6.7, which the blind decoder requires.
