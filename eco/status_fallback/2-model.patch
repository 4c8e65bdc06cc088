STATUS FALLBACK bit, reference model

mz_status_fallback gives STATUS bit 3 after a slot's SLOT event, 1 when any
BUNDLE or CANDIDATE event of the slot carries FALLBACK. Line 14 of every info
file holds it. Slot 2 of the core_reset run and slot 0 of the ring_reset run
get identical ramps, so that the flag is high around each run's reset. The
model tests check the flag for hand-made event lists and for processed,
NO_CONFIG and ABORTED slots. The vectors are regenerated from the patched
model with make -C model cases.

diff --git a/model/gen_cases.c b/model/gen_cases.c
index 1b253c8..6b681e5 100644
--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -209,6 +209,14 @@ static void build_two_reg(run_t *run)
     close_list(s);
 }
 
+// Both points on one ramp, so that the determinant test falls back in every unit
+static void same_ramps(slot_spec_t *s)
+{
+    s->cfg.phase[1] = s->cfg.phase[0];
+    s->cfg.delay[1] = s->cfg.delay[0];
+    s->cfg.doppler[1] = s->cfg.doppler[0];
+}
+
 static void fallback_candidates(slot_spec_t *s)
 {
     add_desc(s, 2, 0, 1);
@@ -223,9 +231,7 @@ static void build_fallback(run_t *run)
 
     // Identical ramps, the determinant test falls back
     s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 100);
-    s->cfg.phase[1] = s->cfg.phase[0];
-    s->cfg.delay[1] = s->cfg.delay[0];
-    s->cfg.doppler[1] = s->cfg.doppler[0];
+    same_ramps(s);
     fallback_candidates(s);
 
     // Second point absent, the residual test falls back
@@ -331,8 +337,11 @@ static void build_abort(run_t *run)
 
 static void build_core_reset(run_t *run)
 {
+    // Slot 2 falls back, so that STATUS FALLBACK is high at the long core reset
     for (int k = 0; k < 3; k++) {
         slot_spec_t *s = add_slot(run, coreset(12, 2, 1, 6, 2, k != 1), 200 + k);
+        if (k == 2)
+            same_ramps(s);
         add_desc(s, 1, k, 1);
         add_desc(s, 2, 2, 2);
         close_list(s);
@@ -359,7 +368,9 @@ static void build_ring_reset(run_t *run)
 {
     slot_spec_t *s;
 
+    // Slot 0 falls back, so that the mirror must carry FALLBACK after the ring reset
     s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 220);
+    same_ramps(s);
     add_desc(s, 2, 0, 1);
     close_list(s);
 
@@ -747,10 +758,11 @@ static void write_results(const char *dir, const char *run, const char *prefix,
     snprintf(name, sizeof name, "%s_info.hex", prefix);
     FILE *f = open_case(dir, run, name);
     int beats = spec->beats ? spec->beats : n_re;
-    int info[14] = { spec->fft_slot, n_re, beats, spec->n_desc, result->n_words,
+    int info[15] = { spec->fft_slot, n_re, beats, spec->n_desc, result->n_words,
                      result->n_events, n_writes, no_config, alt, spec->list_lead,
-                     spec->list_split, spec->split_delay, spec->tail_period, n_optional };
-    for (int i = 0; i < 14; i++)
+                     spec->list_split, spec->split_delay, spec->tail_period, n_optional,
+                     mz_status_fallback(result) };
+    for (int i = 0; i < 15; i++)
         fprintf(f, "%08x\n", info[i]);
     close_case(f);
 
@@ -881,10 +893,10 @@ static void write_run(const char *dir, run_t *run, uint64_t seed)
         write_results(dir, run->name, prefix, spec, n_re, n_writes, no_config, spec->alt,
                       n_optional, &result);
         printf("%-12s s%d: %3d RB x %d sym, %4d beats, %2d descriptors, %3d words, "
-               "%2d events, fallback %d bundles %d candidates\n",
+               "%2d events, fallback %d bundles %d candidates, STATUS %d\n",
                run->name, k, spec->cfg.n_rb, spec->cfg.n_sym, beats, spec->n_desc,
                result.n_words, result.n_events, result.bundle_fallbacks,
-               result.candidate_fallbacks);
+               result.candidate_fallbacks, mz_status_fallback(&result));
 
         if (spec->alt) {
             assert(mz_n_re(&previous) == n_re);
diff --git a/model/mz_model.c b/model/mz_model.c
index 161e932..ae086f8 100644
--- a/model/mz_model.c
+++ b/model/mz_model.c
@@ -645,3 +645,16 @@ void mz_slot(const mz_cfg_t *cfg, int fft_slot, const mz_beat_t *re, int n_beats
     add_event(result, MZ_EVT_SLOT, fft_slot, 0, 0);
     free(store);
 }
+
+// The core sets the flag on every BUNDLE or CANDIDATE event that carries
+// FALLBACK and clears it at the slot's first beat.
+int mz_status_fallback(const mz_result_t *result)
+{
+    for (int i = 0; i < result->n_events; i++) {
+        const mz_event_t *e = &result->events[i];
+        if ((e->kind == MZ_EVT_BUNDLE || e->kind == MZ_EVT_CANDIDATE)
+            && (e->flags & MZ_FLAG_FALLBACK))
+            return 1;
+    }
+    return 0;
+}
diff --git a/model/mz_model.h b/model/mz_model.h
index b517606..f926008 100644
--- a/model/mz_model.h
+++ b/model/mz_model.h
@@ -172,4 +172,7 @@ int mz_desc_check(const mz_cfg_t *cfg, const mz_desc_t *desc, int accepted, int
 void mz_slot(const mz_cfg_t *cfg, int fft_slot, const mz_beat_t *re, int n_beats,
              const mz_desc_t *desc, int n_desc, mz_result_t *result);
 
+// STATUS FALLBACK after the slot's SLOT event
+int mz_status_fallback(const mz_result_t *result);
+
 #endif
diff --git a/model/test_model.c b/model/test_model.c
index cc7c9a0..3a941a1 100644
--- a/model/test_model.c
+++ b/model/test_model.c
@@ -489,6 +489,61 @@ static void test_descriptors(void)
     report("NO_CONFIG and ABORTED slots", ok);
 }
 
+// ----------------------------------------------------------------------------
+// STATUS FALLBACK
+// ----------------------------------------------------------------------------
+
+static int status_of(int n_events, const mz_event_t *events)
+{
+    static mz_result_t result;
+    memset(&result, 0, sizeof result);
+    result.n_events = n_events;
+    memcpy(result.events, events, n_events * sizeof events[0]);
+    return mz_status_fallback(&result);
+}
+
+static void test_status_fallback(void)
+{
+    static const mz_event_t plain[3] = {
+        { MZ_EVT_BUNDLE, 4, 0, 0 },
+        { MZ_EVT_CANDIDATE, 1, MZ_CAND_BASE, 0 },
+        { MZ_EVT_SLOT, 4, 0, 0 },
+    };
+    static const mz_event_t bundle[3] = {
+        { MZ_EVT_BUNDLE, 4, 0, MZ_FLAG_FALLBACK },
+        { MZ_EVT_CANDIDATE, 1, MZ_CAND_BASE, 0 },
+        { MZ_EVT_SLOT, 4, 0, 0 },
+    };
+    static const mz_event_t candidate[4] = {
+        { MZ_EVT_CANDIDATE, 7, 0, MZ_FLAG_REJECTED },
+        { MZ_EVT_BUNDLE, 4, 0, 0 },
+        { MZ_EVT_CANDIDATE, 1, MZ_CAND_BASE, MZ_FLAG_FALLBACK },
+        { MZ_EVT_SLOT, 4, 0, 0 },
+    };
+    static const mz_event_t slot_only[1] = {
+        { MZ_EVT_SLOT, 4, 0, MZ_FLAG_NO_CONFIG | MZ_FLAG_ABORTED | MZ_FLAG_FALLBACK },
+    };
+    int ok = status_of(3, plain) == 0 && status_of(3, bundle) == 1
+          && status_of(4, candidate) == 1 && status_of(1, slot_only) == 0;
+    report("FALLBACK from BUNDLE and CANDIDATE", ok);
+
+    // The narrowband slot on zero REs falls back in every bundle
+    static mz_beat_t re[MZ_MAX_RE];
+    static mz_result_t result;
+    mz_desc_t list[2] = { { 2, 0, 1, 0 }, { 0, 0, 2, 1 } };
+    mz_cfg_t cfg = base_cfg();
+    cfg.wideband = 0;
+    mz_slot(&cfg, 9, (const mz_beat_t *)re, mz_n_re(&cfg), list, 2, &result);
+    ok = mz_status_fallback(&result) == 1;
+    mz_cfg_t none = cfg;
+    none.valid = 0;
+    mz_slot(&none, 21, (const mz_beat_t *)re, 0, list, 2, &result);
+    ok &= mz_status_fallback(&result) == 0;
+    mz_slot(&cfg, 22, (const mz_beat_t *)re, 500, list, 0, &result);
+    ok &= mz_status_fallback(&result) == 0;
+    report("FALLBACK of three kinds of slot", ok);
+}
+
 int main(void)
 {
     test_rhu_sat();
@@ -501,6 +556,7 @@ int main(void)
     test_interleaver();
     test_config_check();
     test_descriptors();
+    test_status_fallback();
 
     printf("%d passed, %d failed\n", passed, failed);
     return failed != 0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 3b9f813..84cd1ea 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,9 +60,11 @@ Folder          Slots  Content
                        slots, slot 2 with alternative results
 ``abort``       2      Slot 0 cut at beat 500, slot 1 on the same commit
 ``core_reset``  5      Normal slots, the first two disturbed by a core reset,
-                       slot 3 with alternative results, slot 4 of 6 RBs by one
-                       symbol (L = 2, R = 3, wideband) with one candidate
-``ring_reset``  3      Slot 1 after a ring reset with no commit (NO_CONFIG)
+                       slot 2 with identical ramps (fallback), slot 3 with
+                       alternative results, slot 4 of 6 RBs by one symbol
+                       (L = 2, R = 3, wideband) with one candidate
+``ring_reset``  3      Slot 0 with identical ramps (fallback), slot 1 after a
+                       ring reset with no commit (NO_CONFIG)
 ``stalls``      2      Normal slots
 ``slot_end``    7      Slot 0 before any commit (NO_CONFIG, one beat, sent 40
                        times), slots 1 to 3 cut at beat 100 with descriptors,
@@ -113,6 +115,9 @@ Line  Field
 11    Cycles from the BUNDLE event to the rest of the list
 12    Cycles from one descriptor to the next in the rest of the list
 13    Lines of the opt file
+14    1 when STATUS bit 3 (FALLBACK) must read 1 after the slot's SLOT
+      event, which is when any BUNDLE or CANDIDATE event of the slot
+      carries FALLBACK
 ====  ======================================================================
 
 A cfg file writes all twelve configuration registers (0x00 to 0x0B) and ends
@@ -151,4 +156,16 @@ either the new set or the one committed for slot 1. The files
 ``s2_alt_info.hex``, ``s2_alt_llr.hex`` and ``s2_alt_evt.hex`` hold the results
 for the set of slot 1, in the formats above. Slot 3 of the ``core_reset`` run has
 the same files for the set of slot 2. The stimulus is the same in both
-cases, and either complete set of results is a pass.
+cases, and either complete set of results is a pass. Line 14 of the alternative
+info file applies when the slot took the previous set. In the ``core_reset`` run
+it is 1, and 0 for the new set, because slot 2's set has identical ramps.
+
+6. Resets
+=========
+
+The long core reset of the ``core_reset`` run follows slot 2, which falls back,
+so STATUS bit 3 reads 1 before and during that reset and 0 after it. The ring
+reset of the ``ring_reset`` run comes in slot 0, which falls back, so the mirror,
+which the ring reset clears, must show FALLBACK again after the slot's SLOT event.
+The core's flag is 0 after every core reset, so the resets need no other model
+output.
