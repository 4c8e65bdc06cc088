STATUS FALLBACK bit, RTL

mz_events holds the core's FALLBACK flag. It reads as a register that the
FALLBACK bit of the event port's registered flags sets, the slot start clears
(setting winning) and the core reset clears. The clear comes one cycle late
from mz_ingest, as the rise of the fetch request that every slot start
raises, so no path from the FFT port reaches the flag: in that cycle the flag
reads the event bit of the cycle before, and otherwise a register that the
event bit sets and that keeps the flag as read. An assertion in mz_ingest
checks that the rise comes exactly one cycle after each accepted first beat.
The flag becomes bit 9 of the core's status word, which the holding register
of mz_cfg_core and the mirror of mz_ring_node each carry with one more bit,
and the ring node returns it as STATUS bit 3. Applied with patch -p1 to a copy
of the release 1.1 sources.

diff --git a/rtl/mawenzi_pdcch.sv b/rtl/mawenzi_pdcch.sv
index 5a7a3e8..408a16b 100644
--- a/rtl/mawenzi_pdcch.sv
+++ b/rtl/mawenzi_pdcch.sv
@@ -50,8 +50,8 @@ module mawenzi_pdcch (
   mz_pkg::cfg_t cfg_data;
   logic         st_req;
   logic         st_ack;
-  logic [8:0]   st_data;
-  logic [8:0]   core_status;
+  logic [9:0]   st_data;
+  logic [9:0]   core_status;
 
   // Slot control
   mz_pkg::cfg_t slot_cfg;
@@ -62,6 +62,8 @@ module mawenzi_pdcch (
   logic         proc_done;
   logic         slot_given;
   logic         slot_busy;
+  logic         slot_started;
+  logic         slot_fallback;
 
   // RE buffer ports
   logic         wr_valid;
@@ -197,6 +199,8 @@ module mawenzi_pdcch (
     .proc_done   (proc_done),
     .slot_given  (slot_given),
     .ingest_evt  (ingest_evt),
+    .slot_started (slot_started),
+    .fallback    (slot_fallback),
     .slot_busy   (slot_busy),
     .core_status (core_status)
   );
@@ -302,6 +306,8 @@ module mawenzi_pdcch (
     .ingest_evt    (ingest_evt),
     .sched_evt     (sched_evt),
     .pack_evt      (pack_evt),
+    .slot_started  (slot_started),
+    .slot_fallback (slot_fallback),
     .llr_evt_valid (llr_evt_valid),
     .llr_evt_kind  (llr_evt_kind),
     .llr_evt_id    (llr_evt_id),
diff --git a/rtl/mz_cfg_core.sv b/rtl/mz_cfg_core.sv
index b11883b..b7da04d 100644
--- a/rtl/mz_cfg_core.sv
+++ b/rtl/mz_cfg_core.sv
@@ -7,13 +7,13 @@ module mz_cfg_core (
   input  logic         fetch,
   output logic         done,
   output mz_pkg::cfg_t cfg,
-  input  logic [8:0]   core_status,
+  input  logic [9:0]   core_status,
   output logic         cfg_req,
   input  logic         cfg_ack_async,
   input  mz_pkg::cfg_t cfg_data_async,
   output logic         st_req,
   input  logic         st_ack_async,
-  output logic [8:0]   st_data
+  output logic [9:0]   st_data
 );
 
   typedef enum logic [1:0] {
diff --git a/rtl/mz_events.sv b/rtl/mz_events.sv
index f3182dc..e0dd64f 100644
--- a/rtl/mz_events.sv
+++ b/rtl/mz_events.sv
@@ -9,6 +9,8 @@ module mz_events
   input  evt_t       ingest_evt,
   input  evt_t       sched_evt,
   input  evt_t       pack_evt,
+  input  logic       slot_started,
+  output logic       slot_fallback,
   output logic       llr_evt_valid,
   output logic [1:0] llr_evt_kind,
   output logic [7:0] llr_evt_id,
@@ -72,6 +74,32 @@ module mz_events
     end
   end
 
+  // STATUS FALLBACK flag
+  // Only BUNDLE and CANDIDATE events carry FALLBACK, and the port's flags are
+  // zero between events, so the flag bit alone sets it. The flag reads as a
+  // register that the event bit sets and the slot start clears, setting
+  // winning. The start comes one cycle late, as slot_started, so the clear
+  // acts through the read: in the cycle of slot_started the flag reads the
+  // event bit of the cycle before, which is what that register holds after a
+  // start, and in every other cycle it reads fallback_kept, which is set by
+  // the event bit and keeps the flag as read.
+  logic fallback_kept;
+  logic fallback_event;
+
+  always_ff @(posedge clk) begin
+    fallback_event <= llr_evt_flags[FLAG_FALLBACK];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fallback_kept <= 1'b0;
+    end else begin
+      fallback_kept <= llr_evt_flags[FLAG_FALLBACK] || slot_fallback;
+    end
+  end
+
+  assign slot_fallback = slot_started ? fallback_event : fallback_kept;
+
   no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     count + arrivals - 3'(pop) <= 3'(DEPTH));
 
diff --git a/rtl/mz_ingest.sv b/rtl/mz_ingest.sv
index e98194f..cab9e47 100644
--- a/rtl/mz_ingest.sv
+++ b/rtl/mz_ingest.sv
@@ -25,8 +25,10 @@ module mz_ingest (
   input  logic          proc_done,
   input  logic          slot_given,
   output mz_pkg::evt_t  ingest_evt,
+  output logic          slot_started,
+  input  logic          fallback,
   output logic          slot_busy,
-  output logic [8:0]    core_status
+  output logic [9:0]    core_status
 );
 
   typedef enum logic [2:0] {
@@ -49,6 +51,7 @@ module mz_ingest (
   logic           last_position;
   logic           config_ok;
   logic           config_valid;
+  logic           fetch_seen;
 
   // Stream position of the next beat
   logic [3:0]     position_sc;
@@ -293,7 +296,22 @@ module mz_ingest (
     config_valid <= config_ok;
   end
 
-  assign core_status = {slot_busy, slot_count};
+  // Slot start for the STATUS FALLBACK flag, one cycle late
+  // A slot starts only where the fetch is idle, and the fetch lasts at least
+  // one cycle, so the fetch request rises in the cycle after each slot start
+  // and in no other. The flag takes its clear from this registered form,
+  // because the first beat's acceptance is decided late in the cycle by the
+  // port.
+  always_ff @(posedge clk) begin
+    fetch_seen <= cfg_fetch;
+  end
+
+  assign slot_started = cfg_fetch && !fetch_seen;
+
+  started_after_start: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    slot_started == $past(accept && fft_first && !rst));
+
+  assign core_status = {fallback, slot_busy, slot_count};
 
   // ==========================================================================
   // Beat register and stream position, free clock
diff --git a/rtl/mz_ring_node.sv b/rtl/mz_ring_node.sv
index a670010..b7da7a1 100644
--- a/rtl/mz_ring_node.sv
+++ b/rtl/mz_ring_node.sv
@@ -13,7 +13,7 @@ module mz_ring_node (
   output mz_pkg::cfg_t cfg_data,
   input  logic         st_req_async,
   output logic         st_ack,
-  input  logic [8:0]   st_data_async
+  input  logic [9:0]   st_data_async
 );
 
   // Frame operations
@@ -59,7 +59,7 @@ module mz_ring_node (
   logic                handshake_idle;
   logic                st_req_sync;
   logic                st_stale;
-  logic [8:0]          core_status;
+  logic [9:0]          core_status;
   logic [31:0]         read_value;
   logic [47:0]         forward;
 
@@ -226,6 +226,7 @@ module mz_ring_node (
         read_value[0]    = cfg_data.valid;
         read_value[1]    = pending;
         read_value[2]    = core_status[8];
+        read_value[3]    = core_status[9];
         read_value[15:8] = core_status[7:0];
       end
       default: ;
