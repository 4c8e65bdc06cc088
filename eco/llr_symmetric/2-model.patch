Release 1.1: symmetric LLR saturation, reference model

mz_data_llr saturates both LLRs of every data RE to -31 to +31, as the RTL
does. The model tests check inputs that round to -33, -32, -31, +31 and +32,
the largest inputs of both signs, and every input from -200 to 200. The
vectors are regenerated from the patched model with make -C model cases.

diff --git a/model/mz_model.c b/model/mz_model.c
index 1758679..161e932 100644
--- a/model/mz_model.c
+++ b/model/mz_model.c
@@ -46,6 +46,13 @@ int64_t mz_sat(int64_t x, int bits)
     return x > hi ? hi : (x < lo ? lo : x);
 }
 
+// LLRs stop at -31, not -32, so that the decoder's check-node update can
+// negate every one of them in 6 bits.
+static int sat_llr(int64_t x)
+{
+    return (int)(x > 31 ? 31 : (x < -31 ? -31 : x));
+}
+
 void mz_check_width(__int128 x, int bits, int is_signed, const char *what)
 {
     __int128 hi, lo;
@@ -215,8 +222,8 @@ void mz_data_llr(const mz_gains_t *gains, const int rc[2], const int rs[2],
     mz_check_width(mq, 27, 1, "combined MQ");
 
     // Scaling by the noise reciprocal
-    *llr_i = (int)mz_sat(mz_rhu(mi * gains->llr_r, gains->llr_e + 10), 6);
-    *llr_q = (int)mz_sat(mz_rhu(mq * gains->llr_r, gains->llr_e + 10), 6);
+    *llr_i = sat_llr(mz_rhu(mi * gains->llr_r, gains->llr_e + 10));
+    *llr_q = sat_llr(mz_rhu(mq * gains->llr_r, gains->llr_e + 10));
 }
 
 // ----------------------------------------------------------------------------
diff --git a/model/test_model.c b/model/test_model.c
index 6f0f778..cc7c9a0 100644
--- a/model/test_model.c
+++ b/model/test_model.c
@@ -147,6 +147,62 @@ static void test_rhu_sat(void)
     report("sat6 and sat16 at their edges", ok);
 }
 
+// ----------------------------------------------------------------------------
+// LLR saturation
+// ----------------------------------------------------------------------------
+
+// LLRs of one data RE on a flat ramp with gain 1024 at antenna 0 alone, so
+// that MI = yI and MQ = yQ
+static void flat_llr(int64_t llr_r, int llr_e, int yi0, int yq0, int *llr_i, int *llr_q)
+{
+    mz_gains_t gains;
+    memset(&gains, 0, sizeof gains);
+    gains.g0[0].re = 1024;
+    gains.llr_r = llr_r;
+    gains.llr_e = llr_e;
+
+    int rc[2] = { 16384, 16384 };
+    int rs[2] = { 0, 0 };
+    int yi[MZ_ANTENNAS] = { yi0, 0, 0, 0 };
+    int yq[MZ_ANTENNAS] = { yq0, 0, 0, 0 };
+    mz_data_llr(&gains, rc, rs, yi, yq, llr_i, llr_q);
+}
+
+// Both LLRs of one input, each with the other part at 0
+static int llr_pair_is(int64_t llr_r, int llr_e, int y, int expect)
+{
+    int llr_i, llr_q, zero_i, zero_q;
+    flat_llr(llr_r, llr_e, y, 0, &llr_i, &zero_q);
+    flat_llr(llr_r, llr_e, 0, y, &zero_i, &llr_q);
+    return llr_i == expect && llr_q == expect && zero_i == 0 && zero_q == 0;
+}
+
+static void test_llr_saturation(void)
+{
+    // R_s = 2^15 at e_s = 6 halves MI, so an odd input lands on a tie.
+    // Each pair of inputs rounds to -33, -32, -31, +31 and +32.
+    static const struct { int y; int expect; } edges[] = {
+        { -67, -31 }, { -66, -31 }, { -65, -31 }, { -64, -31 }, { -63, -31 },
+        { -62, -31 }, {  61,  31 }, {  62,  31 }, {  63,  31 }, {  64,  31 },
+    };
+    int ok = 1;
+    for (size_t i = 0; i < sizeof edges / sizeof edges[0]; i++)
+        ok &= llr_pair_is(32768, 6, edges[i].y, edges[i].expect);
+
+    // Largest inputs at the largest reciprocal
+    ok &= llr_pair_is(65408, 0, 32767, 31);
+    ok &= llr_pair_is(65408, 0, -32768, -31);
+    ok &= llr_pair_is(65408, 0, -32767, -31);
+    report("LLRs saturate to -31 and +31", ok);
+
+    ok = 1;
+    for (int y = -200; y <= 200; y++) {
+        int64_t rounded = mz_rhu(y, 1);
+        ok &= llr_pair_is(32768, 6, y, rounded > 31 ? 31 : (rounded < -31 ? -31 : (int)rounded));
+    }
+    report("LLR rounding and saturation, -200 to 200", ok);
+}
+
 // ----------------------------------------------------------------------------
 // Tables and reciprocal
 // ----------------------------------------------------------------------------
@@ -436,6 +492,7 @@ static void test_descriptors(void)
 int main(void)
 {
     test_rhu_sat();
+    test_llr_saturation();
     test_tables();
     test_gold();
     test_solver_separable();
