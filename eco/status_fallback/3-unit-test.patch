STATUS FALLBACK bit, unit tests

The ring node's unit test drives 10-bit status words, with changes of the
FALLBACK bit alone, and checks STATUS bit 3 at every ring edge of each
transfer. The requests that it holds through a ring reset carry words with
FALLBACK set, which must not reach STATUS. The test of the status crossing
takes the 10-bit word, with FALLBACK set in the core's state before each
reset. A new unit test of mz_events checks
the flag in every cycle against the event port's flags, the slot start and the
reset, with directed cases of set, clear, reset and a set and clear in one
cycle, then random events. The test gives the queue the slot start one cycle
late, as mz_ingest does. Each mutant script changes one line of mz_events or
mz_ring_node, and the matching test must fail on it. A mutant of mz_ingest
that takes the fetch request's level for its rise must stop the bench's
workload run on the assertion that the rise comes one cycle after each slot
start.

diff --git a/tests/unit/events_fallback_aborted_flag.sed b/tests/unit/events_fallback_aborted_flag.sed
new file mode 100644
index 0000000..ecbc179
--- /dev/null
+++ b/tests/unit/events_fallback_aborted_flag.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# events_fallback_aborted_flag.sed  -  mutant that sets FALLBACK from the ABORTED flag
+# ----------------------------------------------------------------------------
+s/fallback_kept <= llr_evt_flags\[FLAG_FALLBACK\]/fallback_kept <= llr_evt_flags[FLAG_ABORTED]/
diff --git a/tests/unit/events_fallback_clear_wins.sed b/tests/unit/events_fallback_clear_wins.sed
new file mode 100644
index 0000000..df8988f
--- /dev/null
+++ b/tests/unit/events_fallback_clear_wins.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# events_fallback_clear_wins.sed  -  mutant whose slot start wins over a FALLBACK event
+# ----------------------------------------------------------------------------
+s/assign slot_fallback = slot_started ? fallback_event : fallback_kept;/assign slot_fallback = slot_started ? 1'b0 : fallback_kept;/
diff --git a/tests/unit/events_fallback_kept_unread.sed b/tests/unit/events_fallback_kept_unread.sed
new file mode 100644
index 0000000..da1b136
--- /dev/null
+++ b/tests/unit/events_fallback_kept_unread.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# events_fallback_kept_unread.sed  -  mutant whose kept flag ignores the slot start's clear
+# ----------------------------------------------------------------------------
+s/fallback_kept <= llr_evt_flags\[FLAG_FALLBACK\] || slot_fallback;/fallback_kept <= llr_evt_flags[FLAG_FALLBACK] || fallback_kept;/
diff --git a/tests/unit/events_fallback_never_cleared.sed b/tests/unit/events_fallback_never_cleared.sed
new file mode 100644
index 0000000..ff1fd49
--- /dev/null
+++ b/tests/unit/events_fallback_never_cleared.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# events_fallback_never_cleared.sed  -  mutant whose FALLBACK flag no slot start clears
+# ----------------------------------------------------------------------------
+s/assign slot_fallback = slot_started ? fallback_event : fallback_kept;/assign slot_fallback = fallback_kept;/
diff --git a/tests/unit/events_fallback_no_reset.sed b/tests/unit/events_fallback_no_reset.sed
new file mode 100644
index 0000000..993956f
--- /dev/null
+++ b/tests/unit/events_fallback_no_reset.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# events_fallback_no_reset.sed  -  mutant whose FALLBACK flag holds through the reset
+# ----------------------------------------------------------------------------
+s/fallback_kept <= 1'b0;/fallback_kept <= fallback_kept;/
diff --git a/tests/unit/events_fallback_tb.sv b/tests/unit/events_fallback_tb.sv
new file mode 100644
index 0000000..ca57c60
--- /dev/null
+++ b/tests/unit/events_fallback_tb.sv
@@ -0,0 +1,277 @@
+// ----------------------------------------------------------------------------
+// events_fallback_tb.sv  -  unit test of the STATUS FALLBACK flag
+// ----------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module events_fallback_tb;
+
+  import mz_pkg::*;
+
+  localparam real PERIOD_NS     = 1.0;
+  localparam real INPUT_DELAY   = 0.1;
+  localparam real SAMPLE        = 0.05;
+  localparam int  RANDOM_CYCLES = 20000;
+  localparam int  SEED          = 5;
+
+  // ==========================================================================
+  // Clock and the event queue
+  // ==========================================================================
+  logic       clk        = 1'b0;
+  logic       rst        = 1'b1;
+  evt_t       ingest_evt = '0;
+  evt_t       sched_evt  = '0;
+  evt_t       pack_evt   = '0;
+  logic       slot_start = 1'b0;
+  logic       slot_started = 1'b0;
+  logic       slot_fallback;
+  logic       llr_evt_valid;
+  logic [1:0] llr_evt_kind;
+  logic [7:0] llr_evt_id;
+  logic [8:0] llr_evt_addr;
+  logic [3:0] llr_evt_flags;
+
+  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
+
+  // The queue takes the slot start one cycle late, as mz_ingest gives it: the
+  // fetch request's rise after a start, never out of a reset cycle. The
+  // reference below works on the start itself.
+  always @(posedge clk) begin
+    slot_started <= slot_start && !rst;
+  end
+
+  mz_events dut (
+    .clk           (clk),
+    .rst           (rst),
+    .ingest_evt    (ingest_evt),
+    .sched_evt     (sched_evt),
+    .pack_evt      (pack_evt),
+    .slot_started  (slot_started),
+    .slot_fallback (slot_fallback),
+    .llr_evt_valid (llr_evt_valid),
+    .llr_evt_kind  (llr_evt_kind),
+    .llr_evt_id    (llr_evt_id),
+    .llr_evt_addr  (llr_evt_addr),
+    .llr_evt_flags (llr_evt_flags)
+  );
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+  task automatic fail(input string reason);
+    $display("FAIL events_fallback: %s", reason);
+    $fatal(1, "FALLBACK flag check failed");
+  endtask
+
+  // Cases seen by the reference
+  int sets     = 0;
+  int clears   = 0;
+  int both     = 0;
+  int resets   = 0;
+  int held     = 0;
+  int plain    = 0;
+  int checked  = 0;
+  bit checking = 1'b0;
+  bit expected = 1'b0;
+
+  // The flag's next value from the port's flags, the slot start and the reset
+  // as they stood before the edge. Outside the reset it is checked every cycle.
+  always @(posedge clk) begin
+    logic [3:0] was_flags;
+    logic       was_reset;
+    logic       was_fallback;
+    logic       was_start;
+    logic       was_valid;
+    logic       was_expected;
+
+    was_flags    = llr_evt_flags;
+    was_reset    = rst;
+    was_fallback = llr_evt_flags[FLAG_FALLBACK];
+    was_start    = slot_start;
+    was_valid    = llr_evt_valid;
+    was_expected = expected;
+    #(SAMPLE);
+
+    if (was_reset) begin
+      expected = 1'b0;
+      if (was_expected)
+        resets++;
+    end else begin
+      expected = was_fallback || (was_expected && !was_start);
+      if (was_fallback && was_start)
+        both++;
+      else if (was_fallback && !was_expected)
+        sets++;
+      else if (was_start && was_expected)
+        clears++;
+      else if (was_expected && expected)
+        held++;
+      if (was_valid && !was_fallback)
+        plain++;
+    end
+
+    if (checking) begin
+      if (slot_fallback !== expected)
+        fail($sformatf("flag %b, expected %b, after an edge with reset %b, port flags %b (valid %b), slot start %b",
+                       slot_fallback, expected, was_reset, was_flags, was_valid, was_start));
+      checked++;
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+  function automatic evt_t event_of(input logic [1:0] kind, input logic [3:0] flags);
+    evt_t value;
+
+    value.valid = 1'b1;
+    value.kind  = kind;
+    value.id    = 8'($urandom);
+    value.addr  = 9'($urandom);
+    value.flags = flags;
+    return value;
+  endfunction
+
+  // Only BUNDLE and CANDIDATE events carry FALLBACK, as in the core
+  function automatic evt_t random_event();
+    logic [1:0] kind;
+    logic [3:0] flags;
+
+    kind = 2'($urandom_range(2));
+    case (kind)
+      EVT_BUNDLE:    flags = $urandom_range(1) ? 4'(1 << FLAG_FALLBACK) : 4'd0;
+      EVT_CANDIDATE: flags = 4'($urandom_range(2) == 0 ? 1 << FLAG_REJECTED
+                                                       : ($urandom_range(1) << FLAG_FALLBACK));
+      default:       flags = 4'($urandom_range(2) << FLAG_NO_CONFIG);
+    endcase
+    return event_of(kind, flags);
+  endfunction
+
+  // One event from one source, then idle inputs
+  task automatic send(input evt_t value, input int source);
+    case (source)
+      0:       ingest_evt = value;
+      1:       sched_evt  = value;
+      default: pack_evt   = value;
+    endcase
+    @(posedge clk);
+    #(INPUT_DELAY);
+    ingest_evt = '0;
+    sched_evt  = '0;
+    pack_evt   = '0;
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      @(posedge clk);
+      #(INPUT_DELAY);
+    end
+  endtask
+
+  task automatic start_pulse();
+    slot_start = 1'b1;
+    idle(1);
+    slot_start = 1'b0;
+  endtask
+
+  // The event reaches the port two edges after it is given, and the slot
+  // start is timed to meet it there
+  task automatic start_with_event(input evt_t value);
+    int count_before;
+
+    count_before = both;
+    send(value, 2);
+    idle(1);
+    slot_start = 1'b1;
+    idle(1);
+    slot_start = 1'b0;
+    if (both == count_before)
+      fail("slot start and an event with FALLBACK did not meet at the port");
+  endtask
+
+  task automatic expect_flag(input logic value, input string moment);
+    if (slot_fallback !== value)
+      fail($sformatf("flag %b %s, expected %b", slot_fallback, moment, value));
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+  initial begin
+    void'($urandom(SEED));
+    idle(3);
+    rst = 1'b0;
+    idle(1);
+    checking = 1'b1;
+    expect_flag(1'b0, "after the reset");
+
+    // Events without FALLBACK leave the flag low
+    send(event_of(EVT_BUNDLE, 4'd0), 2);
+    send(event_of(EVT_CANDIDATE, 4'(1 << FLAG_REJECTED)), 1);
+    send(event_of(EVT_SLOT, 4'(1 << FLAG_ABORTED)), 0);
+    send(event_of(EVT_SLOT, 4'(1 << FLAG_NO_CONFIG)), 0);
+    idle(4);
+    expect_flag(1'b0, "after events without FALLBACK");
+
+    // Set by a BUNDLE event, held, cleared by the slot start
+    send(event_of(EVT_BUNDLE, 4'(1 << FLAG_FALLBACK)), 2);
+    idle(1);
+    expect_flag(1'b0, "while the BUNDLE event is at the port");
+    idle(1);
+    expect_flag(1'b1, "in the cycle after the BUNDLE event");
+    send(event_of(EVT_SLOT, 4'd0), 0);
+    idle(20);
+    expect_flag(1'b1, "20 cycles after the SLOT event");
+    start_pulse();
+    expect_flag(1'b0, "in the cycle after the slot start");
+
+    // Set by a CANDIDATE event, cleared by the reset
+    send(event_of(EVT_CANDIDATE, 4'(1 << FLAG_FALLBACK)), 1);
+    idle(3);
+    expect_flag(1'b1, "after a CANDIDATE event with FALLBACK");
+    rst = 1'b1;
+    idle(1);
+    rst = 1'b0;
+    expect_flag(1'b0, "in the cycle after a one-cycle reset");
+
+    // A slot start that meets an event with FALLBACK, from low and from high
+    start_with_event(event_of(EVT_BUNDLE, 4'(1 << FLAG_FALLBACK)));
+    expect_flag(1'b1, "after a slot start and an event with FALLBACK in one cycle, from low");
+    start_with_event(event_of(EVT_CANDIDATE, 4'(1 << FLAG_FALLBACK)));
+    expect_flag(1'b1, "after a slot start and an event with FALLBACK in one cycle, from high");
+    start_pulse();
+    expect_flag(1'b0, "after a slot start alone");
+
+    // Random events, slot starts and resets
+    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
+      if ($urandom_range(3) == 0) begin
+        case ($urandom_range(2))
+          0:       ingest_evt = random_event();
+          1:       sched_evt  = random_event();
+          default: pack_evt   = random_event();
+        endcase
+      end
+      slot_start = $urandom_range(15) == 0;
+      rst        = $urandom_range(199) == 0;
+      idle(1);
+      ingest_evt = '0;
+      sched_evt  = '0;
+      pack_evt   = '0;
+    end
+    slot_start = 1'b0;
+    rst        = 1'b0;
+    idle(4);
+
+    if (sets == 0 || clears == 0 || both == 0 || resets == 0 || held == 0 || plain == 0)
+      fail($sformatf("cases missed: %0d sets, %0d clears, %0d both, %0d resets, %0d held, %0d plain events",
+                     sets, clears, both, resets, held, plain));
+    $display("PASS events_fallback: flag matched in %0d cycles, %0d sets, %0d clears, %0d set and clear in one cycle, %0d resets from high, %0d events without FALLBACK",
+             checked, sets, clears, both, resets, plain);
+    $finish;
+  end
+
+  initial begin
+    #(100000.0 * PERIOD_NS);
+    fail("watchdog");
+  end
+
+endmodule
diff --git a/tests/unit/ingest_started_level.sed b/tests/unit/ingest_started_level.sed
new file mode 100644
index 0000000..23751de
--- /dev/null
+++ b/tests/unit/ingest_started_level.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# ingest_started_level.sed  -  mutant that takes the fetch request's level for its rise
+# ----------------------------------------------------------------------------
+s/^  assign slot_started = cfg_fetch \&\& !fetch_seen;/  assign slot_started = cfg_fetch;/
diff --git a/tests/unit/ring_node_mirror_fallback.sed b/tests/unit/ring_node_mirror_fallback.sed
new file mode 100644
index 0000000..cc339dd
--- /dev/null
+++ b/tests/unit/ring_node_mirror_fallback.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# ring_node_mirror_fallback.sed  -  mutant whose mirror drops the FALLBACK bit
+# ----------------------------------------------------------------------------
+s/core_status <= st_data_async;/core_status <= {1'b0, st_data_async[8:0]};/
diff --git a/tests/unit/ring_node_status_fallback.sed b/tests/unit/ring_node_status_fallback.sed
new file mode 100644
index 0000000..84c521b
--- /dev/null
+++ b/tests/unit/ring_node_status_fallback.sed
@@ -0,0 +1,4 @@
+# ----------------------------------------------------------------------------
+# ring_node_status_fallback.sed  -  mutant with STATUS bit 3 tied low
+# ----------------------------------------------------------------------------
+s/read_value\[3\]    = core_status\[9\];/read_value[3]    = 1'b0;/
diff --git a/tests/unit/ring_node_tb.sv b/tests/unit/ring_node_tb.sv
index a579d98..2a415ff 100644
--- a/tests/unit/ring_node_tb.sv
+++ b/tests/unit/ring_node_tb.sv
@@ -30,7 +30,7 @@ module ring_node_tb;
   mz_pkg::cfg_t cfg_data;
   logic         st_req_async  = 1'b0;
   logic         st_ack;
-  logic [8:0]   st_data_async = '0;
+  logic [9:0]   st_data_async = '0;
 
   int transfers      = 0;
   int stale_requests = 0;
@@ -62,18 +62,18 @@ module ring_node_tb;
 
   // The READ frame taken at an edge leaves at that edge with the mirror as
   // it stood before it.
-  task automatic check_status(input logic [8:0] expected, input string moment);
-    logic [8:0] mirror;
+  task automatic check_status(input logic [9:0] expected, input string moment);
+    logic [9:0] mirror;
 
     if (ring_out_valid !== 1'b1 || ring_out_data[47:46] !== OP_RESPONSE ||
         ring_out_data[39:32] !== REG_STATUS)
       fail($sformatf("no STATUS response %b %h %s", ring_out_valid, ring_out_data, moment));
 
-    mirror = {ring_out_data[2], ring_out_data[15:8]};
-    if (mirror !== expected || ring_out_data[1:0] !== 2'b00)
-      fail($sformatf("STATUS %h (busy %b, count %0d) %s, expected busy %b, count %0d",
-                     ring_out_data[31:0], ring_out_data[2], ring_out_data[15:8], moment,
-                     expected[8], expected[7:0]));
+    mirror = {ring_out_data[3], ring_out_data[2], ring_out_data[15:8]};
+    if (mirror !== expected || ring_out_data[1:0] !== 2'b00 || ring_out_data[7:4] !== 4'd0)
+      fail($sformatf("STATUS %h (FALLBACK %b, busy %b, count %0d) %s, expected FALLBACK %b, busy %b, count %0d",
+                     ring_out_data[31:0], ring_out_data[3], ring_out_data[2], ring_out_data[15:8],
+                     moment, expected[9], expected[8], expected[7:0]));
   endtask
 
   task automatic next_edge();
@@ -87,11 +87,11 @@ module ring_node_tb;
   // The core loads its word and raises the request together, away from the
   // ring clock's edges, and drops the request some edges after the
   // acknowledge rises, as its own synchronizer delays it.
-  task automatic transfer(input logic [8:0] word, input real rise_delay, input int hold_edges);
-    logic [8:0] previous;
+  task automatic transfer(input logic [9:0] word, input real rise_delay, input int hold_edges);
+    logic [9:0] previous;
     string      moment;
 
-    previous = {ring_out_data[2], ring_out_data[15:8]};
+    previous = {ring_out_data[3], ring_out_data[2], ring_out_data[15:8]};
     if (word === previous)
       fail("transfer of an unchanged word");
 
@@ -131,7 +131,7 @@ module ring_node_tb;
   // acknowledges that request without a capture, so the mirror reads 0 until
   // the next transfer. The reset lasts long enough for the request to pass
   // the synchronizer before it ends.
-  task automatic request_across_reset(input logic [8:0] stale, input int reset_edges);
+  task automatic request_across_reset(input logic [9:0] stale, input int reset_edges);
     string moment;
 
     @(posedge ring_clk);
@@ -149,7 +149,7 @@ module ring_node_tb;
       next_edge();
       moment = $sformatf("at ring edge %0d after a ring reset of %0d edges with the request held high",
                          edge_count, reset_edges);
-      check_status(9'h000, moment);
+      check_status(10'h000, moment);
       if (edge_count == STALE_ACK_EDGE && st_ack !== 1'b1)
         fail($sformatf("acknowledge %b %s", st_ack, moment));
       if (edge_count == STALE_ACK_EDGE)
@@ -172,21 +172,24 @@ module ring_node_tb;
     ring_in_data  = {OP_READ, 6'd0, REG_STATUS, 32'd0};
 
     repeat (2) next_edge();
-    check_status(9'h000, "after the ring reset");
-
-    transfer(9'h101, 5.0, 1);
-    transfer(9'h0a5, 2.0, 0);
-    transfer(9'h15a, 8.0, 3);
-    transfer(9'h0ff, 5.0, 2);
-    transfer(9'h100, 3.0, 1);
-    transfer(9'h000, 7.0, 0);
-
-    request_across_reset(9'h15a, 3);
-    transfer(9'h0a5, 4.0, 1);
-    request_across_reset(9'h101, 8);
-    transfer(9'h13c, 6.0, 0);
-
-    $display("PASS ring_node: in %0d transfers the STATUS mirror captured at ring edge %0d after the request rose, with the acknowledge, one edge after the synchronized request, and read 0 after %0d ring resets with the request held high",
+    check_status(10'h000, "after the ring reset");
+
+    // The last three words change FALLBACK alone, busy alone, FALLBACK alone
+    transfer(10'h301, 5.0, 1);
+    transfer(10'h0a5, 2.0, 0);
+    transfer(10'h25a, 8.0, 3);
+    transfer(10'h0ff, 5.0, 2);
+    transfer(10'h100, 3.0, 1);
+    transfer(10'h300, 6.0, 0);
+    transfer(10'h200, 4.0, 2);
+    transfer(10'h000, 7.0, 0);
+
+    request_across_reset(10'h35a, 3);
+    transfer(10'h0a5, 4.0, 1);
+    request_across_reset(10'h201, 8);
+    transfer(10'h33c, 6.0, 0);
+
+    $display("PASS ring_node: in %0d transfers the 10-bit STATUS mirror (FALLBACK, busy, count) captured at ring edge %0d after the request rose, with the acknowledge, one edge after the synchronized request, and read 0 after %0d ring resets with the request held high",
              transfers, CAPTURE_EDGE, stale_requests);
     $finish;
   end
diff --git a/tests/unit/status_crossing_tb.sv b/tests/unit/status_crossing_tb.sv
index a223093..caf9d30 100644
--- a/tests/unit/status_crossing_tb.sv
+++ b/tests/unit/status_crossing_tb.sv
@@ -19,7 +19,7 @@ module status_crossing_tb;
   localparam real STATUS_AGE_NS    = 120.0;
   localparam int  SETTLE_CYCLES    = 300;
 
-  localparam logic [8:0] BUSY_STATE = 9'h15a;
+  localparam logic [9:0] BUSY_STATE = 10'h35a;
 
   // ==========================================================================
   // Clocks and the two sides of the crossing
@@ -28,7 +28,7 @@ module status_crossing_tb;
   logic         ring_clk      = 1'b0;
   logic         rst           = 1'b1;
   logic         ring_rst      = 1'b1;
-  logic [8:0]   core_status   = '0;
+  logic [9:0]   core_status   = '0;
   logic         cfg_req;
   logic         cfg_ack;
   mz_pkg::cfg_t cfg_data;
@@ -36,7 +36,7 @@ module status_crossing_tb;
   logic         done;
   logic         st_req;
   logic         st_ack;
-  logic [8:0]   st_data;
+  logic [9:0]   st_data;
   logic         ring_out_valid;
   logic [47:0]  ring_out_data;
 
@@ -131,8 +131,9 @@ module status_crossing_tb;
   // ==========================================================================
   // One core reset after a request
   // ==========================================================================
-  // The core is busy with a slot count of 0x5A until the reset, which clears
-  // its state. The mirror must read 0 within 120 ns after the reset ends.
+  // The core is busy, with FALLBACK set and a slot count of 0x5A, until the
+  // reset, which clears its state. The mirror must read 0 within 120 ns after
+  // the reset ends.
   task automatic reset_after_request(input int offset, input int length);
     real end_ns;
 
@@ -148,7 +149,7 @@ module status_crossing_tb;
     end_ns = $realtime;
 
     #(STATUS_AGE_NS);
-    if (u_ring.core_status !== 9'h000)
+    if (u_ring.core_status !== 10'h000)
       fail($sformatf("mirror %h %0.0f ns after the reset ended, expected 0", u_ring.core_status,
                      STATUS_AGE_NS));
 
