STATUS FALLBACK bit, RTL

mz_events holds the core's FALLBACK flag. The flag is set by the FALLBACK bit
of the event port's registered flags, cleared by the slot start strobe that
mz_ingest gives when a beat with fft_first is accepted, and cleared by the
core reset. It becomes bit 9 of the core's status word, which the holding
register of mz_cfg_core and the mirror of mz_ring_node each carry with one
more bit, and the ring node returns it as STATUS bit 3. Applied with patch -p1
to a copy of the release 1.1 sources.

diff --git a/rtl/mawenzi_pdcch.sv b/rtl/mawenzi_pdcch.sv
index 27eabe6..3bb91ee 100644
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
@@ -61,6 +61,8 @@ module mawenzi_pdcch (
   logic         proc_start;
   logic         proc_done;
   logic         slot_busy;
+  logic         slot_start;
+  logic         slot_fallback;
 
   // RE buffer ports
   logic         wr_valid;
@@ -195,6 +197,8 @@ module mawenzi_pdcch (
     .proc_start  (proc_start),
     .proc_done   (proc_done),
     .ingest_evt  (ingest_evt),
+    .slot_start  (slot_start),
+    .fallback    (slot_fallback),
     .slot_busy   (slot_busy),
     .core_status (core_status)
   );
@@ -300,6 +304,8 @@ module mawenzi_pdcch (
     .ingest_evt    (ingest_evt),
     .sched_evt     (sched_evt),
     .pack_evt      (pack_evt),
+    .slot_start    (slot_start),
+    .slot_fallback (slot_fallback),
     .llr_evt_valid (llr_evt_valid),
     .llr_evt_kind  (llr_evt_kind),
     .llr_evt_id    (llr_evt_id),
diff --git a/rtl/mz_cfg_core.sv b/rtl/mz_cfg_core.sv
index 4d55e1e..cf8af73 100644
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
index f3182dc..929a37d 100644
--- a/rtl/mz_events.sv
+++ b/rtl/mz_events.sv
@@ -9,6 +9,8 @@ module mz_events
   input  evt_t       ingest_evt,
   input  evt_t       sched_evt,
   input  evt_t       pack_evt,
+  input  logic       slot_start,
+  output logic       slot_fallback,
   output logic       llr_evt_valid,
   output logic [1:0] llr_evt_kind,
   output logic [7:0] llr_evt_id,
@@ -72,6 +74,17 @@ module mz_events
     end
   end
 
+  // STATUS FALLBACK flag
+  // Only BUNDLE and CANDIDATE events carry FALLBACK, and the port's flags are
+  // zero between events, so the flag bit alone sets it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slot_fallback <= 1'b0;
+    end else begin
+      slot_fallback <= llr_evt_flags[FLAG_FALLBACK] || (slot_fallback && !slot_start);
+    end
+  end
+
   no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     count + arrivals - 3'(pop) <= 3'(DEPTH));
 
diff --git a/rtl/mz_ingest.sv b/rtl/mz_ingest.sv
index 88b066c..77002e1 100644
--- a/rtl/mz_ingest.sv
+++ b/rtl/mz_ingest.sv
@@ -24,8 +24,10 @@ module mz_ingest (
   output logic          proc_start,
   input  logic          proc_done,
   output mz_pkg::evt_t  ingest_evt,
+  output logic          slot_start,
+  input  logic          fallback,
   output logic          slot_busy,
-  output logic [8:0]    core_status
+  output logic [9:0]    core_status
 );
 
   typedef enum logic [2:0] {
@@ -151,6 +153,7 @@ module mz_ingest (
   assign accept    = fft_valid && fft_ready;
   assign config_ok = check_config(slot_cfg);
   assign last_position = (position_sc == 4'd11) && (position_rb == last_rb) && (position_sym == last_sym);
+  assign slot_start = accept && fft_first;
 
   // ==========================================================================
   // Slot state, free clock
@@ -276,7 +279,7 @@ module mz_ingest (
     config_valid <= config_ok;
   end
 
-  assign core_status = {slot_busy, slot_count};
+  assign core_status = {fallback, slot_busy, slot_count};
 
   // ==========================================================================
   // Beat register and stream position, free clock
diff --git a/rtl/mz_ring_node.sv b/rtl/mz_ring_node.sv
index 7a293a0..da270be 100644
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
@@ -58,7 +58,7 @@ module mz_ring_node (
   logic                cfg_req_sync;
   logic                handshake_idle;
   logic                st_req_sync;
-  logic [8:0]          core_status;
+  logic [9:0]          core_status;
   logic [31:0]         read_value;
   logic [47:0]         forward;
 
@@ -214,6 +214,7 @@ module mz_ring_node (
         read_value[0]    = cfg_data.valid;
         read_value[1]    = pending;
         read_value[2]    = core_status[8];
+        read_value[3]    = core_status[9];
         read_value[15:8] = core_status[7:0];
       end
       default: ;
