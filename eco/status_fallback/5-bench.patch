STATUS FALLBACK bit, testbench

The testbench reads STATUS after every SLOT event, once the mirror's age has
passed, and compares bit 3 with line 14 of the slot's info file, or of the
alternative info file when the slot took the previous set. In the fallback run
bit 3 is also read after each slot's first beat and after its first event with
FALLBACK, and a core reset and a ring reset follow the two slots that fall
back. Around the resets of the core_reset, ring_reset and fallback runs,
STATUS is read in the first ring cycle after the reset ends and again 120 ns
later, and during each core reset. The polls after the long core reset and
after the ring_reset run's second ring reset compare bit 3 along with the rest
of the core's state. STATUS must read 0 at the third and fourth ring edges
after the fallback run's ring reset, and after each of the ring resets of 1 to
12 ring cycles that the ring_reset run adds after its NO_CONFIG slot. Applied
with patch -p1 to a copy of the release 1.1 sources after the RTL, model, unit
test and document patches.

diff --git a/tb/README.rst b/tb/README.rst
index f2224ed..3673af6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,7 +38,9 @@ Every slot follows the same sequence unless its run says otherwise:
    its slot arrives is withdrawn without a transfer, and the rest of that list
    is dropped. The next slot's list is offered only after that.
 4. The testbench waits for the SLOT event and compares the slot's events.
-5. Every expected LLR word is read through the LLR port and compared, and
+5. STATUS is read through the ring once 120 ns have passed since the SLOT
+   event (section 3).
+6. Every expected LLR word is read through the LLR port and compared, and
    ``llr_release`` is pulsed for one cycle.
 
 2. Runs
@@ -59,9 +61,7 @@ Together they take about two seconds of simulation at RTL.
        descriptors of 56 CCEs, at full rate.
      - Prints ``FIGURE slot_cycles`` (the largest count of cycles from the
        last CORESET beat accepted to the SLOT event) and ``FIGURE lanes``.
-       STATUS shows the core busy during processing, idle afterwards, and
-       a slot count equal to the SLOT events since the core reset, before
-       the first slot and after every slot.
+       STATUS shows the core busy during processing.
    * - bundles
      - Narrowband slots with L = 2, 3 and 6, interleaved and not, on 1 to 3
        symbols. In slot 5 every bundle has a data RE whose reconstruction
@@ -73,8 +73,17 @@ Together they take about two seconds of simulation at RTL.
    * - fallback
      - Slots in which the determinant test, the residual test or neither
        falls back, and a slot whose noise floor (``THR_NOISE`` 0x1FF0000)
-       lies above every noise estimate.
-     - FALLBACK flags of the BUNDLE and CANDIDATE events.
+       lies above every noise estimate. A core reset of 30 ring cycles
+       follows slot 0 and a ring reset follows slot 1, each while STATUS
+       FALLBACK is set.
+     - FALLBACK flags of the BUNDLE and CANDIDATE events. In each slot,
+       STATUS FALLBACK reads 0 from 120 ns after the first beat and 1 from
+       120 ns after the first event with FALLBACK. STATUS keeps its value
+       during the core reset and until 48 core cycles and two ring cycles
+       after it, read at every ring edge from the first after it, and reads
+       busy 0, FALLBACK 0 and count 0 from 120 ns after it. STATUS reads 0
+       at the first two ring edges out of the ring reset, and FALLBACK 1
+       from 120 ns after it.
    * - candidates
      - 37 descriptors of AL 1, a list over 56 CCEs, a descriptor beyond the
        CORESET, AL 3, a null descriptor with ``cand_last``, a narrowband slot
@@ -128,29 +137,40 @@ Together they take about two seconds of simulation at RTL.
        reset. It is then sent whole.
      - No event of an abandoned slot, except REJECTED events issued before
        the reset. Ring frames are forwarded during the core reset. The first
-       beat and the read are accepted as soon as the ports open. STATUS,
-       read at every ring edge after the long reset, keeps its slot count
-       during the reset and until 48 core cycles and two ring cycles after
-       it, because the core raises no request in that time, and reads busy
-       0 and count 0 from 120 ns after it. Each repetition of slot 3 matches
-       either set as a whole, and the new set when the COMMIT was taken less
-       than 48 core cycles after the reset ended. STATUS then counts one
-       slot. The events that slot 4 gives before each short reset begin its
-       list, and no assertion of the RTL fails.
+       beat and the read are accepted as soon as the ports open. During the
+       two resets that abandon slots 0 and 1, STATUS keeps its slot count
+       and FALLBACK, and in the first ring cycle after each it reads as
+       during the reset. It reads count 0 and FALLBACK 0 from 120 ns after
+       each. Slot 2 falls back. STATUS, read at every ring edge from the
+       first after the long reset, keeps busy 0, FALLBACK 1 and its slot
+       count during the reset and until 48 core cycles and two ring cycles
+       after it, because the core raises no request in that time, and reads
+       busy 0, FALLBACK 0 and count 0 from 120 ns after it. Each repetition
+       of slot 3 matches either set as a whole, and the new set when the
+       COMMIT was taken less than 48 core cycles after the reset ended.
+       STATUS then counts one slot. The events that slot 4 gives before each
+       short reset begin its list, and no assertion of the RTL fails.
    * - ring_reset
      - A ring reset 100 cycles into slot 0, with ring frames from the first
        ring cycle after it, then a slot without a commit and a slot with one.
-       Slot 1's first beat is accepted four ring cycles into a second ring
-       reset of 20 ring cycles, so the core's status request is held through
-       it, and STATUS is read at every ring edge from the third after the
-       reset for 30 edges.
+       The third frame is a STATUS READ, taken at the first ring edge out of
+       the reset. Slot 1's first beat is accepted four ring cycles into a
+       second ring reset of 20 ring cycles, so the core's status request is
+       held through it, and STATUS is read at every ring edge from the third
+       after the reset for 30 edges. After slot 1, with the core idle and no
+       commit in force, ring resets of 1 to 12 ring cycles follow, each with
+       STATUS read at the third and fourth ring edges after ``ring_rst_n``
+       rises.
      - Slot 0 completes on its set. ``ring_out_valid`` stays low during the
        reset. The registers read zero afterwards, and the next slot gives
-       SLOT with NO_CONFIG. After the second reset STATUS reads 0 until the
+       SLOT with NO_CONFIG. STATUS reads 0 at the first ring edge out of the
+       first reset, and FALLBACK 0 from 120 ns after it, as slot 0's first
+       beat left it. After the second reset STATUS reads 0 until the
        mirror's first transfer, which shows before 120 ns have passed since
-       the ring logic left reset, and every later read gives a busy bit and
-       slot count that the ports showed within the last 120 ns, with 5 ns of
-       margin.
+       the ring logic left reset, and every later read gives a FALLBACK bit,
+       busy bit and slot count that the ports showed within the last 120 ns,
+       with 5 ns of margin. Both reads after each short reset return 0, and
+       STATUS shows slot 1's state again 120 ns after it.
    * - stalls
      - Gaps of 1 to 4 cycles before about a quarter of the beats,
        descriptors and LLR reads, drawn from ``+seed`` (1 by default).
@@ -216,6 +236,19 @@ testbench's model of the ports restarts there.
        reset acts. A frame sampled in the first three ring cycles of the ring
        reset, or in the first three after it, may be forwarded or dropped.
 
+STATUS is read before the first slot and after every SLOT event, once the
+mirror's age of 120 ns has passed and before the slot's words are read. Busy
+must read 0, the slot count must equal the SLOT events since the last core
+reset, and FALLBACK (bit 3) must match line 14 of the slot's info file, or of
+its alternative info file where the slot took the previous set. After an
+aborted slot the next slot is already running, so only FALLBACK is compared,
+and the run fails if that slot gives an event with FALLBACK before the read.
+Bits 31:16 and 7:4 of every STATUS response must be 0.
+
+No STATUS read falls into the polls of the ``ring`` run, whose answers must
+come from consecutive ring edges, or between a short core reset of the
+``core_reset`` run and its COMMIT, whose ring edge is timed.
+
 A commit that arrives close to a slot start may take effect for that slot or
 for the next one, because the core's capture latency is not specified. The
 testbench therefore requires the new set for a COMMIT sampled before the
diff --git a/tb/mawenzi_pdcch_tb.sv b/tb/mawenzi_pdcch_tb.sv
index b574e19..39d77c7 100644
--- a/tb/mawenzi_pdcch_tb.sv
+++ b/tb/mawenzi_pdcch_tb.sv
@@ -38,6 +38,7 @@ module mawenzi_pdcch_tb;
 
   localparam int FLAG_REJECTED  = 0;
   localparam int FLAG_ABORTED   = 2;
+  localparam int FLAG_FALLBACK  = 3;
 
   // Info fields of a slot
   localparam int INFO_FFT_SLOT    = 0;
@@ -54,6 +55,7 @@ module mawenzi_pdcch_tb;
   localparam int INFO_SPLIT_DELAY = 11;
   localparam int INFO_TAIL_PERIOD = 12;
   localparam int INFO_OPTIONAL    = 13;
+  localparam int INFO_FALLBACK    = 14;
 
   // Ring frame modes around a ring reset
   localparam int RING_FORWARD   = 0;
@@ -103,6 +105,7 @@ module mawenzi_pdcch_tb;
   localparam int  RING_RESET_POLLS       = 30;
   localparam real RING_RESET_EXIT_NS     = 3.0 * RING_PERIOD_NS;
   localparam real STATE_MARGIN_NS        = 5.0;
+  localparam int  SHORT_RING_RESET_MAX   = 12;
 
   typedef struct packed {
     logic [1:0] kind;
@@ -286,6 +289,16 @@ module mawenzi_pdcch_tb;
     return 1'b0;
   endfunction
 
+  function automatic bit falls_back(int k);
+    event_t e;
+    for (int i = 0; i < info(k, INFO_EVENTS); i++) begin
+      e = expected_event(k, 0, i);
+      if ((e.kind == KIND_BUNDLE || e.kind == KIND_CANDIDATE) && e.flags[FLAG_FALLBACK])
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic string case_file(int k, string kind);
     return $sformatf("%s/%s/s%0d_%s.hex", case_dir, test_name, k, kind);
   endfunction
@@ -326,7 +339,7 @@ module mawenzi_pdcch_tb;
 
     for (k = 0; k < slot_count; k++) begin
       $readmemh(case_file(k, "info"), info_mem, k*INFO_FIELDS);
-      for (int field = 0; field <= INFO_OPTIONAL; field++)
+      for (int field = 0; field <= INFO_FALLBACK; field++)
         if ($isunknown(info_mem[k*INFO_FIELDS + field]) || info_mem[k*INFO_FIELDS + field] == '1)
           fail({"cannot read ", case_file(k, "info")});
       load_list("cfg", k, info(k, INFO_WRITES), MAX_WRITES);
@@ -366,7 +379,8 @@ module mawenzi_pdcch_tb;
 
       if (has_alternative(k)) begin
         $readmemh(case_file(k, "alt_info"), alt_info_mem, k*INFO_FIELDS);
-        if (alt_info_mem[k*INFO_FIELDS + INFO_EVENTS] == '1)
+        if (alt_info_mem[k*INFO_FIELDS + INFO_EVENTS] == '1
+            || alt_info_mem[k*INFO_FIELDS + INFO_FALLBACK] == '1)
           fail({"cannot read ", case_file(k, "alt_info")});
         load_list("alt_llr", k, option_info(k, 1, INFO_WORDS), MAX_WORDS);
         load_list("alt_evt", k, option_info(k, 1, INFO_EVENTS), MAX_EVENTS);
@@ -434,12 +448,17 @@ module mawenzi_pdcch_tb;
   int  abort_beat_cycle = -1;
   int  slot_ends        = 0;
   int  slot_end_cycle   [0:255];
+  real slot_end_ns      = 0.0;
+  int  fallback_events  = 0;
+  int  fallback_at_end  [0:255];
   bit  slot_open        = 1'b0;
+  bit  fallback_flag    = 1'b0;
 
-  // Busy bit and slot count as the ports show them, with the time of each change
+  // FALLBACK, busy bit and slot count as the ports show them, with the time
+  // of each change
   typedef struct {
     real        ns;
-    logic [8:0] value;
+    logic [9:0] value;
   } state_change_t;
 
   state_change_t state_history [$];
@@ -545,6 +564,7 @@ module mawenzi_pdcch_tb;
       beat_slot       = -1;
       slot_ends       = 0;
       slot_open       = 1'b0;
+      fallback_flag   = 1'b0;
     end
 
     // FFT port
@@ -559,6 +579,7 @@ module mawenzi_pdcch_tb;
         first_beat_cycle[drive_slot] = cycle;
         window_allowed = processes(drive_slot);
         slot_open = 1'b1;
+        fallback_flag = 1'b0;
       end else if (beat_slot >= 0)
         beat_count++;
       if (beat_slot >= 0 && beat_count == info(beat_slot, INFO_N_RE) && processes(beat_slot)) begin
@@ -590,6 +611,11 @@ module mawenzi_pdcch_tb;
         announce_words(processing_slot, observed);
       if (observed.kind == KIND_BUNDLE)
         bundle_events++;
+      if ((observed.kind == KIND_BUNDLE || observed.kind == KIND_CANDIDATE)
+          && observed.flags[FLAG_FALLBACK]) begin
+        fallback_events++;
+        fallback_flag = 1'b1;
+      end
       if (observed.kind == KIND_SLOT) begin
         if (processing) begin
           if (cycle - last_re_cycle[processing_slot] > slot_cycles_max)
@@ -601,6 +627,8 @@ module mawenzi_pdcch_tb;
         queued_slot_ends++;
         slot_ends = (slot_ends + 1) % 256;
         slot_end_cycle[observed.id] = cycle;
+        slot_end_ns = $realtime;
+        fallback_at_end[observed.id] = fallback_events;
         slot_open = 1'b0;
       end
     end
@@ -655,8 +683,9 @@ module mawenzi_pdcch_tb;
     end
     if (reset_certain)
       core_settled = 1'b1;
-    if (state_history.size() == 0 || state_history[$].value != {slot_open, 8'(slot_ends)})
-      state_history.push_back('{ns: $realtime, value: {slot_open, 8'(slot_ends)}});
+    if (state_history.size() == 0
+        || state_history[$].value != {fallback_flag, slot_open, 8'(slot_ends)})
+      state_history.push_back('{ns: $realtime, value: {fallback_flag, slot_open, 8'(slot_ends)}});
   end
 
   // ==========================================================================
@@ -672,6 +701,7 @@ module mawenzi_pdcch_tb;
   bit          ring_settled    = 1'b0;
   int          status_answers  = 0;
   logic [31:0] last_status     = '0;
+  real         last_status_ns  = 0.0;
   status_sample_t status_trace [$];
 
   int          expected_mode   = RING_UNCERTAIN;
@@ -753,8 +783,8 @@ module mawenzi_pdcch_tb;
       if (expected_valid && ring_out_valid && expected_mode != RING_DROP) begin
         if (expected_status) begin
           status = ring_out_data[31:0];
-          if (ring_out_data[47:32] !== expected_frame[47:32] || (status & ~32'h0000_FF07) != 0)
-            fail($sformatf("STATUS response %h, expected header %h and bits 31:16, 7:3 clear",
+          if (ring_out_data[47:32] !== expected_frame[47:32] || (status & ~32'h0000_FF0F) != 0)
+            fail($sformatf("STATUS response %h, expected header %h and bits 31:16, 7:4 clear",
                            ring_out_data, expected_frame[47:32]));
           if (!committed_model && status[1:0] != 2'b00)
             fail($sformatf("STATUS %h shows a commit before any", status));
@@ -762,6 +792,7 @@ module mawenzi_pdcch_tb;
             fail($sformatf("STATUS %h shows neither committed valid nor pending after a commit",
                            status));
           last_status = status;
+          last_status_ns = expected_status_ns;
           status_answers++;
           status_trace.push_back('{edge_index: expected_status_edge,
                                    edge_ns: expected_status_ns, value: status});
@@ -854,11 +885,9 @@ module mawenzi_pdcch_tb;
     end while (ready_of(port) !== 1'b1);
   endtask
 
-  task automatic read_status(output logic [31:0] status);
-    int answers;
+  // Answer to a STATUS READ already queued, the first after the count given
+  task automatic wait_status(int answers, output logic [31:0] status);
     int waited;
-    answers = status_answers;
-    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0);
     waited = 0;
     while (status_answers == answers) begin
       @(posedge ring_clk);
@@ -868,6 +897,13 @@ module mawenzi_pdcch_tb;
     status = last_status;
   endtask
 
+  task automatic read_status(output logic [31:0] status);
+    int answers;
+    answers = status_answers;
+    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0);
+    wait_status(answers, status);
+  endtask
+
   task automatic wait_commit_applied();
     logic [31:0] status;
     for (int attempt = 0; attempt < 40; attempt++) begin
@@ -1207,7 +1243,16 @@ module mawenzi_pdcch_tb;
              k, checked_reads - compared_before, refused_reads - refused_before);
   endtask
 
-  // Events up to the SLOT event, then reads and release unless deferred
+  task automatic check_aborted_slots();
+    int k;
+    while (aborted_unchecked.size() > 0) begin
+      k = aborted_unchecked.pop_front();
+      check_slot_events(k);
+      check_status_after_abort(k);
+    end
+  endtask
+
+  // Events up to the SLOT event, STATUS, then reads and release unless deferred
   task automatic finish_slot(int k, bit defer_reads);
     int bundles_before;
     bundles_before = bundle_events;
@@ -1216,17 +1261,16 @@ module mawenzi_pdcch_tb;
       fork
         read_during_processing(k, bundles_before);
         begin
-          while (aborted_unchecked.size() > 0)
-            check_slot_events(aborted_unchecked.pop_front());
+          check_aborted_slots();
           check_slot_events(k);
         end
       join
     else begin
-      while (aborted_unchecked.size() > 0)
-        check_slot_events(aborted_unchecked.pop_front());
+      check_aborted_slots();
       check_slot_events(k);
     end
     cand_owner = -1;
+    check_status_after_slot($sformatf("after slot %0d", k), info(k, INFO_FALLBACK));
 
     if (processes(k) && !defer_reads) begin
       read_slot_words(k);
@@ -1320,16 +1364,26 @@ module mawenzi_pdcch_tb;
                        ready_before, pulse_cycle, ready_after, pulse_cycle + 1, pulse_cycle));
       check_slot_events(k);
       cand_owner = -1;
+      check_status_after_slot($sformatf("after slot %0d with a release pulse in cycle E-%0d", k, lead),
+                              info(k, INFO_FALLBACK));
       $display("slot %0d: release pulse in cycle E-%0d of the SLOT event %s", k, lead,
                lead > 0 ? "ignored" : "taken");
     end
   endtask
 
-  // Core reset that abandons slot k, with slot k+1 configured during the reset
+  // Core reset that abandons slot k, with slot k+1 configured during the reset.
+  // STATUS keeps the mirror's value until the first ring cycle after the reset,
+  // and reads slot count 0 and FALLBACK 0 120 ns after it. Slot k+1 starts at
+  // once, so busy is not compared.
   task automatic abandon_with_core_reset(int k);
-    received_t taken [$];
-    string     why;
+    received_t   taken [$];
+    string       why;
+    int          count_before;
+    logic [31:0] during;
+    logic [31:0] status;
+    real         end_ns;
 
+    count_before = slot_ends;
     @(posedge clk);
     #(input_delay);
     rst_n = 1'b0;
@@ -1352,9 +1406,15 @@ module mawenzi_pdcch_tb;
         if (!events_match(k, 0, 1'b1, taken, why))
           fail($sformatf("slot %0d abandoned by a core reset: %s", k, why));
         $display("slot %0d: abandoned by a core reset, %0d events as expected", k, taken.size());
-        @(posedge clk);
-        #(input_delay);
-        rst_n = 1'b1;
+        check_status($sformatf("during the core reset in slot %0d", k), -1, count_before, 0);
+        during = last_status;
+
+        release_with_status_read(status, end_ns);
+        check_status_kept($sformatf("in the first ring cycle after the core reset in slot %0d", k),
+                          status, during);
+        while ($realtime < end_ns + STATUS_AGE_NS)
+          @(posedge ring_clk);
+        check_status($sformatf("120 ns after the core reset in slot %0d", k), -1, 0, 0);
         core_reset_active = 1'b0;
       end
       request_word(0);
@@ -1392,16 +1452,24 @@ module mawenzi_pdcch_tb;
              2 * $size(PULSE_DELAYS));
   endtask
 
-  // Ring reset in the middle of slot 0, with frames from the first ring cycle after it
+  // Ring reset in the middle of slot 0, with frames from the first ring cycle
+  // after it. The third, a STATUS READ, is taken at the first edge out of the
+  // reset. FALLBACK keeps the 0 that slot 0's first beat left.
   task automatic ring_reset_during(int k);
+    real rise_ns;
+    int  events_before;
+
     wait (first_beat_cycle[k] >= 0);
+    events_before = fallback_events;
     repeat (100) @(posedge clk);
     @(posedge ring_clk);
     #(input_delay);
     ring_rst_n = 1'b0;
     repeat (5) @(posedge ring_clk);
+    status_trace = {};
     ring_send(OP_READ, 6'd0, 8'h00, 32'h0, ring_cycle + 1);
     ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
+    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
     ring_send(OP_READ, 6'd1, REG_NID, 32'h0, ring_cycle + 1);
     ring_send(OP_NOP, 6'd0, 8'h00, 32'h0, ring_cycle + 1);
     ring_send(OP_READ, 6'd0, REG_NID, 32'h0, ring_cycle + 1);
@@ -1410,14 +1478,23 @@ module mawenzi_pdcch_tb;
     @(posedge ring_clk);
     #(input_delay);
     ring_rst_n = 1'b1;
+    rise_ns = $realtime;
     ring_drain();
+
+    check_zero_after_ring_reset(rise_ns, 3);
+    while ($realtime < rise_ns + 3 * RING_PERIOD_NS + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status($sformatf("120 ns after a ring reset in slot %0d", k), -1, -1, 0);
+    if (fallback_events != events_before)
+      fail($sformatf("slot %0d gave an event with FALLBACK before STATUS was read after the ring reset",
+                     k));
     ring_reset_done = 1'b1;
   endtask
 
   // True when the core showed the state at some time in the 120 ns up to ns.
   // The ports show a change a few cycles from the core's own register, which
   // the margin allows for.
-  function automatic bit state_recent(logic [8:0] value, real ns);
+  function automatic bit state_recent(logic [9:0] value, real ns);
     real until_ns;
     for (int i = 0; i < state_history.size(); i++) begin
       until_ns = i + 1 < state_history.size() ? state_history[i+1].ns : ns;
@@ -1436,7 +1513,7 @@ module mawenzi_pdcch_tb;
     int          rise_edge;
     real         rise_ns;
     bit          transferred;
-    logic [8:0]  mirror;
+    logic [9:0]  mirror;
     logic [31:0] status;
 
     while (fft_ready !== 1'b1)
@@ -1465,7 +1542,7 @@ module mawenzi_pdcch_tb;
     transferred = 1'b0;
     foreach (status_trace[i]) begin
       status = status_trace[i].value;
-      mirror = {status[2], status[15:8]};
+      mirror = {status[3], status[2], status[15:8]};
       if (mirror != '0)
         transferred = 1'b1;
       if (mirror == '0 && transferred)
@@ -1535,6 +1612,7 @@ module mawenzi_pdcch_tb;
     bit        events_ok [2];
     bit        words_ok [2];
     bit        allowed [2];
+    int        taken_option;
     logic [119:0] word;
 
     take_events(k, 1'b1, taken);
@@ -1570,8 +1648,11 @@ module mawenzi_pdcch_tb;
     if (!((allowed[0] && events_ok[0] && words_ok[0]) || (allowed[1] && events_ok[1] && words_ok[1])))
       fail($sformatf("slot %0d, %s: new set: %s; previous set: %s", k, label,
                      allowed[0] ? why[0] : "not allowed", allowed[1] ? why[1] : "not allowed"));
+    taken_option = allowed[0] && events_ok[0] && words_ok[0] ? 0 : 1;
     $display("slot %0d, %s: the slot took the %s set", k, label,
-             events_ok[0] && words_ok[0] ? "new" : "previous");
+             taken_option == 0 ? "new" : "previous");
+    check_status_after_slot($sformatf("after slot %0d, %s", k, label),
+                            option_info(k, taken_option, INFO_FALLBACK));
     if (processes(k))
       pulse_release();
   endtask
@@ -1652,68 +1733,246 @@ module mawenzi_pdcch_tb;
     check_either_set(k, 1'b1, !early,
                      $sformatf("reset %0d cycles after the first beat, commit %0.1f ns after it",
                                offset, commit_taken_ns - rise_ns));
-    check_status_after_slot($sformatf("slot %0d after a short core reset", k));
   endtask
 
-  // STATUS slot count against the SLOT events seen since the last core reset
-  task automatic check_status(string where, int busy_expected, int count_expected);
+  // STATUS fields against their expected values, each compared unless negative
+  task automatic check_status(string where, int busy_expected, int count_expected,
+                              int fallback_expected = -1);
     logic [31:0] status;
     read_status(status);
-    if (status[15:8] != count_expected[7:0])
+    if (count_expected >= 0 && status[15:8] != count_expected[7:0])
       fail($sformatf("STATUS %h %s: slot count %0d, expected %0d", status, where, status[15:8],
                      count_expected[7:0]));
     if (busy_expected >= 0 && status[2] != busy_expected[0])
       fail($sformatf("STATUS %h %s: busy %b, expected %0d", status, where, status[2],
                      busy_expected));
+    if (fallback_expected >= 0 && status[3] != fallback_expected[0])
+      fail($sformatf("STATUS %h %s: FALLBACK %b, expected %0d", status, where, status[3],
+                     fallback_expected));
+  endtask
+
+  // The mirror may be up to 120 ns old, so the read waits that long after the
+  // last SLOT event
+  task automatic check_status_after_slot(string where, int fallback_expected);
+    while ($realtime < slot_end_ns + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status(where, 0, slot_ends, fallback_expected);
   endtask
 
-  // The mirror may be up to 12 ring cycles old, so the read waits 20
-  task automatic check_status_after_slot(string where);
-    repeat (20) @(posedge ring_clk);
-    check_status(where, 0, slot_ends);
+  // The slot after an aborted one is under way, so only FALLBACK is compared,
+  // and only while that slot has given no event with FALLBACK
+  task automatic check_status_after_abort(int k);
+    int id;
+    id = info(k, INFO_FFT_SLOT);
+    while ($realtime < slot_end_ns + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status($sformatf("after aborted slot %0d", k), -1, -1, info(k, INFO_FALLBACK));
+    if (fallback_events != fallback_at_end[id])
+      fail($sformatf("an event with FALLBACK arrived before STATUS was read after aborted slot %0d",
+                     k));
+  endtask
+
+  // Bits 15:2 come from the core, whose reset leaves the mirror as it was
+  task automatic check_status_kept(string where, logic [31:0] status, logic [31:0] earlier);
+    if (status[15:2] !== earlier[15:2])
+      fail($sformatf("STATUS %h %s, expected bits 15:2 as before the reset (%h)", status, where,
+                     earlier));
+  endtask
+
+  // Releases the core reset one clk cycle after a ring edge, with a STATUS READ
+  // queued for the ring edge after next. That edge is the first after the reset
+  // ends, at the third clk edge after rst_n rises.
+  task automatic release_with_status_read(output logic [31:0] status, output real end_ns);
+    int answers;
+
+    @(posedge ring_clk);
+    answers = status_answers;
+    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
+    @(posedge ring_clk);
+    @(posedge clk);
+    #(input_delay);
+    rst_n = 1'b1;
+    end_ns = $realtime - input_delay + 3 * period_ns;
+    wait_status(answers, status);
+    if (last_status_ns < end_ns || last_status_ns > end_ns + RING_PERIOD_NS)
+      fail($sformatf("STATUS READ taken at %0.1f ns, outside the first ring cycle after the core reset ended at %0.1f ns",
+                     last_status_ns, end_ns));
   endtask
 
-  // A long core reset between slots. STATUS keeps its value during the reset
+  // A long core reset after slot k. STATUS keeps its value during the reset
   // and until the core's first request after it, which waits 48 core cycles,
-  // and reads busy 0 and slot count 0 once the mirror has had 120 ns. STATUS
-  // is read at every ring edge after the reset.
-  task automatic status_across_reset();
-    int          count_before;
+  // and reads busy 0, FALLBACK 0 and slot count 0 once the mirror has had
+  // 120 ns. STATUS is read at every ring edge from the first after the reset
+  // ends.
+  task automatic status_across_reset(int k);
+    logic [31:0] earlier;
+    logic [31:0] status;
     real         rise_ns;
+    real         end_ns;
     real         quiet_ns;
-    logic [8:0]  mirror;
-    logic [31:0] status;
 
-    check_status_after_slot("before a long core reset");
-    count_before = slot_ends;
+    check_status_after_slot($sformatf("after slot %0d, before a long core reset", k),
+                            info(k, INFO_FALLBACK));
+    earlier = last_status;
     @(posedge clk);
     #(input_delay);
     rst_n = 1'b0;
     repeat (30) @(posedge ring_clk);
-    check_status("during a long core reset", 0, count_before);
+    read_status(status);
+    check_status_kept("during a long core reset", status, earlier);
+
+    // Release one clk cycle after a ring edge, so that the first READ is taken
+    // at the next ring edge, the first after the reset ends
+    @(posedge ring_clk);
+    status_trace = {};
+    for (int i = 0; i < CORE_RESET_POLLS; i++)
+      ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
+    @(posedge ring_clk);
     @(posedge clk);
     #(input_delay);
     rst_n = 1'b1;
     rise_ns = $realtime;
-    poll_status(CORE_RESET_POLLS);
+    end_ns = rise_ns - input_delay + 3 * period_ns;
     ring_drain();
 
+    if (status_trace.size() != CORE_RESET_POLLS || status_trace[0].edge_ns < end_ns
+        || status_trace[0].edge_ns > end_ns + RING_PERIOD_NS)
+      fail($sformatf("%0d of %0d STATUS reads answered after a long core reset, the first not in the first ring cycle after it",
+                     status_trace.size(), CORE_RESET_POLLS));
+
     // The ring node captures at its third edge after the request rises
     quiet_ns = rise_ns + REQUEST_QUIET * period_ns + 2.0 * RING_PERIOD_NS;
     foreach (status_trace[i]) begin
       status = status_trace[i].value;
-      mirror = {status[2], status[15:8]};
-      if (status_trace[i].edge_ns < quiet_ns && mirror != {1'b0, 8'(count_before)})
-        fail($sformatf("STATUS %h %0.1f ns after a long core reset, expected slot count %0d until %0.1f ns",
-                       status, status_trace[i].edge_ns - rise_ns, count_before, quiet_ns - rise_ns));
-      if (status_trace[i].edge_ns >= rise_ns + STATUS_AGE_NS && mirror != '0)
-        fail($sformatf("STATUS %h %0.1f ns after a long core reset, expected busy 0 and slot count 0",
+      if (status_trace[i].edge_ns < quiet_ns)
+        check_status_kept($sformatf("%0.1f ns after a long core reset, before %0.1f ns",
+                                    status_trace[i].edge_ns - rise_ns, quiet_ns - rise_ns),
+                          status, earlier);
+      if (status_trace[i].edge_ns >= rise_ns + STATUS_AGE_NS && status[15:2] != '0)
+        fail($sformatf("STATUS %h %0.1f ns after a long core reset, expected busy 0, FALLBACK 0 and slot count 0",
                        status, status_trace[i].edge_ns - rise_ns));
-      if (mirror != '0 && mirror != {1'b0, 8'(count_before)})
+      if (status[15:2] != '0 && status[15:2] != earlier[15:2])
         fail($sformatf("STATUS %h %0.1f ns after a long core reset", status,
                        status_trace[i].edge_ns - rise_ns));
     end
-    $display("STATUS slot count %0d before and during a core reset, 0 after it", count_before);
+    $display("STATUS %h before and during a core reset and up to %0.1f ns after it, slot count 0 and FALLBACK 0 120 ns after it",
+             earlier, quiet_ns - rise_ns);
+  endtask
+
+  // The READ taken at the given ring edge after ring_rst_n rises must be
+  // answered with 0. The third edge is the first out of the reset.
+  task automatic check_zero_after_ring_reset(real rise_ns, int edge_number);
+    real edge_ns;
+    int  found;
+
+    edge_ns = rise_ns - input_delay + edge_number * RING_PERIOD_NS;
+    found = -1;
+    foreach (status_trace[i])
+      if (status_trace[i].edge_ns > edge_ns - 1.0 && status_trace[i].edge_ns < edge_ns + 1.0)
+        found = i;
+    if (found < 0)
+      fail($sformatf("no answer to the STATUS READ taken at ring edge %0d after a ring reset (%0.1f ns)",
+                     edge_number, edge_ns));
+    if (status_trace[found].value != 32'h0)
+      fail($sformatf("STATUS %h at ring edge %0d after a ring reset, expected 0",
+                     status_trace[found].value, edge_number));
+  endtask
+
+  // A ring reset after slot k. STATUS reads 0 at the first ring edge out of the
+  // reset and at the next, and the core's state, FALLBACK included, is back
+  // once the mirror has had 120 ns.
+  task automatic status_across_ring_reset(int k);
+    real rise_ns;
+
+    ring_drain();
+    @(posedge ring_clk);
+    #(input_delay);
+    ring_rst_n = 1'b0;
+    repeat (5) @(posedge ring_clk);
+    status_trace = {};
+    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 3);
+    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 4);
+    @(posedge ring_clk);
+    #(input_delay);
+    ring_rst_n = 1'b1;
+    rise_ns = $realtime;
+    ring_drain();
+
+    check_zero_after_ring_reset(rise_ns, 3);
+    check_zero_after_ring_reset(rise_ns, 4);
+    while ($realtime < rise_ns + 3 * RING_PERIOD_NS + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status($sformatf("120 ns after a ring reset after slot %0d", k), 0, slot_ends,
+                 info(k, INFO_FALLBACK));
+    $display("STATUS 0 at the first two ring edges out of a ring reset, FALLBACK %0d 120 ns later",
+             info(k, INFO_FALLBACK));
+  endtask
+
+  // Ring resets of 1 to 12 ring cycles after slot k, with the core idle and no
+  // commit in force, each released between ring edges. The READs taken at the
+  // third and fourth ring edges after ring_rst_n rises must be answered with 0,
+  // and the core's state must be back once the mirror has had 120 ns.
+  task automatic short_ring_resets(int k);
+    real rise_ns;
+
+    if (committed_model)
+      fail($sformatf("a commit in force after slot %0d, before the short ring resets", k));
+    for (int cycles = 1; cycles <= SHORT_RING_RESET_MAX; cycles++) begin
+      ring_drain();
+      @(posedge ring_clk);
+      #(input_delay);
+      ring_rst_n = 1'b0;
+      repeat (cycles) @(posedge ring_clk);
+      #(input_delay);
+      ring_rst_n = 1'b1;
+      rise_ns = $realtime;
+      status_trace = {};
+      ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
+      ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 2);
+      ring_drain();
+
+      check_zero_after_ring_reset(rise_ns, 3);
+      check_zero_after_ring_reset(rise_ns, 4);
+      while ($realtime < rise_ns + RING_RESET_EXIT_NS + STATUS_AGE_NS)
+        @(posedge ring_clk);
+      check_status($sformatf("120 ns after a ring reset of %0d ring cycles after slot %0d", cycles, k),
+                   0, slot_ends, info(k, INFO_FALLBACK));
+    end
+    $display("slot %0d: STATUS 0 at the third and fourth ring edges after ring resets of 1 to %0d ring cycles",
+             k, SHORT_RING_RESET_MAX);
+  endtask
+
+  // FALLBACK while slot k is sent and processed. It reads 0 once the first beat
+  // has had the mirror's age, and 1 once the first event with FALLBACK has.
+  task automatic check_fallback_in_slot(int k);
+    real accept_ns;
+    real event_ns;
+    int  events_before;
+
+    wait (first_beat_cycle[k] >= 0);
+    accept_ns = $realtime;
+    events_before = fallback_events;
+    while ($realtime < accept_ns + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status($sformatf("after the first beat of slot %0d", k), -1, -1, 0);
+    if (fallback_events != events_before)
+      fail($sformatf("slot %0d gave an event with FALLBACK before STATUS was read after its first beat",
+                     k));
+    $display("slot %0d: STATUS FALLBACK 0 %0.1f ns after the first beat", k,
+             last_status_ns - accept_ns);
+    if (!falls_back(k))
+      return;
+
+    // An RTL that never gives the event is left to the slot's event check
+    wait (fallback_events > events_before || slot_end_ns > accept_ns);
+    if (fallback_events == events_before)
+      return;
+    event_ns = $realtime;
+    while ($realtime < event_ns + STATUS_AGE_NS)
+      @(posedge ring_clk);
+    check_status($sformatf("after the first event with FALLBACK of slot %0d", k), -1, -1, 1);
+    $display("slot %0d: STATUS FALLBACK 1 %0.1f ns after the first event with FALLBACK, busy %b",
+             k, last_status_ns - event_ns, last_status[2]);
   endtask
 
   // Status mirror of the core, read while slot k is in its processing phase
@@ -1836,7 +2095,7 @@ module mawenzi_pdcch_tb;
   // Run
   // ==========================================================================
   // One slot, with the stimulus and checks that its run asks for
-  task automatic run_slot(int k, ref int previous_commit, input bit status_checked);
+  task automatic run_slot(int k, ref int previous_commit);
     bit defer;
 
     if (test_name == "ring" && k == 1)
@@ -1854,7 +2113,7 @@ module mawenzi_pdcch_tb;
 
     // Short core resets around the request, each with a COMMIT at every edge after it
     if (has_alternative(k) && test_name == "core_reset") begin
-      status_across_reset();
+      status_across_reset(k - 1);
       for (int i = 0; i < PULSE_OFFSET_COUNT; i++)
         for (int commit_edge = COMMIT_EDGE_FIRST; commit_edge <= COMMIT_EDGE_LAST; commit_edge++)
           short_reset_at(k, previous_commit, PULSE_OFFSETS[i], commit_edge);
@@ -1901,6 +2160,11 @@ module mawenzi_pdcch_tb;
       beats_finding_mirror_phase(k);
     else if (test_name == "ring" && k == 3)
       beats_at_mirror_edge(k);
+    else if (test_name == "fallback")
+      fork
+        drive_beats(k, info(k, INFO_BEATS));
+        check_fallback_in_slot(k);
+      join
     else if (test_name == "core_reset" && k == 0)
       drive_beats(k, info(k, INFO_BEATS) < info(k, INFO_N_RE) ? info(k, INFO_BEATS)
                                                                : info(k, INFO_N_RE) / 2);
@@ -1931,21 +2195,24 @@ module mawenzi_pdcch_tb;
     if (test_name == "llr_port" && k == slot_count - 1)
       early_release(k);
 
-    if (status_checked)
-      check_status_after_slot($sformatf("after slot %0d", k));
+    if (test_name == "ring_reset" && k == 1)
+      short_ring_resets(k);
+
+    // The first slot leaves FALLBACK set for a core reset, the second for a ring reset
+    if (test_name == "fallback" && k == 0)
+      status_across_reset(k);
+    if (test_name == "fallback" && k == 1)
+      status_across_ring_reset(k);
   endtask
 
   task automatic run_slots();
     int previous_commit;
-    bit status_checked;
 
     previous_commit = -1;
-    status_checked = test_name == "workload" || test_name == "slot_end";
-    if (status_checked)
-      check_status("before the first slot", 0, 0);
+    check_status("before the first slot", 0, 0, 0);
     for (int k = 0; k < slot_count; k++)
       for (int pass = 0; pass < (k == 0 ? first_repeats : 1); pass++)
-        run_slot(k, previous_commit, status_checked);
+        run_slot(k, previous_commit);
     wait (!core_reset_active);
   endtask
 
