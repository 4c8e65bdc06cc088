Release 1.4: per-bank clock gates, RTL

Every register bank that holds its value at most edges gets a clock gate of
its own through mz_clock_gate. Each enable is the bank's load condition, or a
wider one taken from registers through a few gates, and the wrapper ORs the
unit's synchronized reset into it. scan_en reaches every unit as a port and
is each gate's test enable. Each register keeps its load condition inside
its always block, so its value is the same with its gate open or closed, and
no register stage is added or removed. The unit gates stay, and a bank gate
inside a unit takes the unit's gated clock. Free-clock banks open only on
their own loads. One load is narrowed: the estimator's input register takes
a lane's beat only when it carries a pilot product, the only beats that are
summed, so it and the adders behind it stay still on data REs.

The gates, 56 at one lane, and under each the rows of release 1.1's register
banks on the workload that call for it (bank, flops, mW at TT), 5,142 flops
in all:

  u_cfg_core.u_capture_gate
      u_cfg_core.cfg 211 0.253
  u_ingest.u_capture_gate
      u_ingest.slot_cfg 211 0.255, u_ingest.slot_num 8 0.010
  u_ingest.u_beat_gate
      u_ingest.beat_data 128 0.155, u_ingest.beat_slot 8 0.009
  u_ingest.u_position_gate
      u_ingest.beat_addr 11, position_base 11, last_rb 6, rb_stride 6,
      position_rb 6, position_sc 4, position_sym 2, last_sym 2, beat_sym 2,
      beat_bits 2, beat_pilot 1: 53 flops, 0.063
  u_ingest.u_write_gate
      u_ingest.wr_data 128 0.149, u_ingest.wr_addr 11 0.013
  u_ingest.g_gold[0..2].u_gold.u_gold_gate
      u_ingest.g_gold.u_gold.x1 93 0.103, x2 93 0.103, factor_a 42, factor_b 42,
      product 42, bulk_count 21, pair_count 12, multiply_count 9, phase 9:
      363 flops, 0.411
  u_re_buffer.u_read_gate
      u_re_buffer.rd_data 128 0.169
  u_scheduler.u_queue.g_entries[0..8].u_entry_gate
      u_scheduler.u_queue.entries 540 0.654
  u_scheduler.u_unit_gate
      u_scheduler.pending 86 0.098, gen_pos 17, gen_word 9, gen_x 7, started 6,
      pending_count 2, bank_next 1: 128 flops, 0.147
  u_scheduler.u_walk_gate
      u_scheduler.walk_unit 20, walk_pos 17, walk_word 9, walk_left 6, walk_re 4,
      walk_m 3 and three single flops: 62 flops, 0.071
  u_scheduler.u_prep_gate
      u_scheduler.prep_unit 42 0.048, u_scheduler.prep_sum 7 0.008
  u_scheduler.u_shift_divider.u_divide_gate
      u_scheduler.u_shift_divider.quotient 9, remainder 7, steps 4, busy 1:
      21 flops, 0.025
  u_scheduler.u_part_divider.u_divide_gate
      u_scheduler.u_part_divider.quotient 7, remainder 3, steps 3, busy 1:
      14 flops, 0.016
  u_estimator.g_beat[0].u_beat_gate
      u_estimator.beat 122 0.248, which changed at up to 0.96 of the edges
      although only pilot products are summed
  u_estimator.g_bank[0..1].g_antenna[0..3].u_sum_gate
      u_estimator.sum_pilot 832 0.953, u_estimator.sum_energy 208 0.241
  u_estimator.g_rho_sum[0..1].u_rho_gate
      u_estimator.sum_rho_re 52 0.060, sum_rho_im 52 0.060, sum_count 18 0.021
  u_estimator.g_gain[0..1].u_gain_gate
      u_estimator.gains 556 0.596
  u_estimator.u_solver.g_slot[0..3].u_slot_gate
      u_estimator.u_solver.gain_slots 256 0.273
  u_estimator.u_solver.u_setup_gate
      u_estimator.u_solver.count_squared 17, recip_scale 16, pilots 9,
      exp_scale 6: 48 flops, 0.055
  u_estimator.u_solver.u_recip_det_gate
      u_estimator.u_solver.recip_det 16, exp_det 6: 22 flops, 0.024
  u_estimator.u_solver.u_pair_gate
      u_estimator.u_solver.pair_sum 53 0.059
  u_estimator.u_solver.u_det_gate
      u_estimator.u_solver.det 29 0.031
  u_estimator.u_solver.u_dot_gate
      u_estimator.u_solver.dot1 44 0.049, dot2 44 0.049
  u_estimator.u_solver.u_total_gate
      u_estimator.u_solver.res1_total 32 0.036, res2_total 32 0.036
  u_estimator.u_solver.u_noise_gate
      u_estimator.u_solver.noise 38 0.043
  g_lane[i].u_lane.g_info[0..3].u_info_gate
      g_lane.u_lane.info_fifo 132 0.144
  g_lane[i].u_lane.u_ramp.u_ramp_gate
      g_lane.u_lane.u_ramp.cosine0, sine0, minus_sine0, cosine1, sine1,
      minus_sine1, 16 each: 96 flops, 0.129
  u_packer.u_assembly_gate
      u_packer.assembly 96 0.103
  u_packer.u_word_gate
      u_packer.write_data 108 0.116, u_packer.write_addr 9 0.010
  u_packer.u_response_gate
      u_packer.llr_rsp_data 108 0.125
  u_events.u_entry_gate
      u_events.entries 92 0.107

Applied with patch -p1 -F 0 to a copy of the release 1.1 sources, after
their own patches.

diff --git a/rtl/mawenzi_pdcch.sv b/rtl/mawenzi_pdcch.sv
index 27eabe6..6e2c93b 100644
--- a/rtl/mawenzi_pdcch.sv
+++ b/rtl/mawenzi_pdcch.sv
@@ -128,6 +128,7 @@ module mawenzi_pdcch (
   mz_cfg_core u_cfg_core (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .fetch          (cfg_fetch),
     .done           (cfg_done),
     .cfg            (fetched_cfg),
@@ -176,6 +177,7 @@ module mawenzi_pdcch (
     .clk         (clk),
     .gclk        (ingest_gclk),
     .rst         (rst),
+    .scan_en     (scan_en),
     .fft_valid   (fft_valid),
     .fft_ready   (fft_ready),
     .fft_data    (fft_data),
@@ -202,6 +204,7 @@ module mawenzi_pdcch (
   mz_re_buffer u_re_buffer (
     .clk      (clk),
     .rst      (rst),
+    .scan_en  (scan_en),
     .wr_valid (wr_valid),
     .wr_addr  (wr_addr),
     .wr_data  (wr_data),
@@ -217,6 +220,7 @@ module mawenzi_pdcch (
   mz_scheduler u_scheduler (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .slot_cfg       (slot_cfg),
     .slot_num       (slot_num),
     .window_open    (window_open),
@@ -254,6 +258,7 @@ module mawenzi_pdcch (
     ) u_lane (
       .clk       (lane_gclk[i]),
       .rst       (rst),
+      .scan_en   (scan_en),
       .tag_valid (tag_valid[i]),
       .tag       (tag),
       .re_data   (rd_data),
@@ -274,6 +279,7 @@ module mawenzi_pdcch (
   mz_estimator u_estimator (
     .clk         (estimator_gclk),
     .rst         (rst),
+    .scan_en     (scan_en),
     .slot_start  (est_slot_start),
     .prod        (prod),
     .cfg         (slot_cfg),
@@ -285,6 +291,7 @@ module mawenzi_pdcch (
     .clk           (clk),
     .gclk          (packer_gclk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .llr           (llr),
     .llr_req_valid (llr_req_valid),
     .llr_req_ready (llr_req_ready),
@@ -297,6 +304,7 @@ module mawenzi_pdcch (
   mz_events u_events (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .ingest_evt    (ingest_evt),
     .sched_evt     (sched_evt),
     .pack_evt      (pack_evt),
diff --git a/rtl/mz_candidate_queue.sv b/rtl/mz_candidate_queue.sv
index 192ffdd..f3a7728 100644
--- a/rtl/mz_candidate_queue.sv
+++ b/rtl/mz_candidate_queue.sv
@@ -6,6 +6,7 @@ module mz_candidate_queue
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        window_open,
   input  logic [4:0]  n_cce,
@@ -28,6 +29,7 @@ module mz_candidate_queue
 );
 
   localparam int ENTRY_WIDTH = 15;
+  localparam int GROUP       = 4;
 
   logic        window;
   logic        take;
@@ -159,9 +161,32 @@ module mz_candidate_queue
   end
 
   // Entry storage, written once per accepted descriptor
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      entries[count] <= {check_id, check_first_cce, level_code};
+  // Each group of four entries has its own gate, opened by any checked
+  // descriptor while count points into the group. The enable leaves out the
+  // checks because their adders would lie in front of the gate.
+  for (genvar g = 0; g < MAX_CANDS / GROUP; g++) begin : g_entries
+    logic group_gclk;
+
+    mz_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (check_valid && (count >> $clog2(GROUP)) == 6'(g)),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (group_gclk)
+    );
+
+    // Each entry is a register of its own, so that the entries on
+    // different gated clocks form no memory
+    for (genvar k = GROUP * g; k < GROUP * (g + 1); k++) begin : g_entry
+      logic [ENTRY_WIDTH-1:0] entry_q;
+
+      always_ff @(posedge group_gclk) begin
+        if (accept && count == 6'(k)) begin
+          entry_q <= {check_id, check_first_cce, level_code};
+        end
+      end
+
+      assign entries[k] = entry_q;
     end
   end
 
diff --git a/rtl/mz_cfg_core.sv b/rtl/mz_cfg_core.sv
index 4d55e1e..a4b46b7 100644
--- a/rtl/mz_cfg_core.sv
+++ b/rtl/mz_cfg_core.sv
@@ -4,6 +4,7 @@
 module mz_cfg_core (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
   input  logic         fetch,
   output logic         done,
   output mz_pkg::cfg_t cfg,
@@ -90,9 +91,19 @@ module mz_cfg_core (
   end
 
   // Committed set capture
+  logic capture_gclk;
+
   assign capture = (state == REQUEST) && cfg_ack_sync;
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (capture_gclk)
+  );
+
+  always_ff @(posedge capture_gclk) begin
     if (rst) begin
       cfg <= '0;
     end else if (capture) begin
diff --git a/rtl/mz_divider.sv b/rtl/mz_divider.sv
index f11999c..3844483 100644
--- a/rtl/mz_divider.sv
+++ b/rtl/mz_divider.sv
@@ -7,6 +7,7 @@ module mz_divider #(
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     scan_en,
   input  logic                     start,
   input  logic [WIDTH-1:0]         dividend,
   input  logic [DIVISOR_WIDTH-1:0] divisor,
@@ -20,11 +21,20 @@ module mz_divider #(
   logic [COUNT_WIDTH-1:0]   steps;
   logic [DIVISOR_WIDTH:0]   partial;
   logic                     fits;
+  logic                     divide_gclk;
 
   assign partial = {remainder, quotient[WIDTH-1]};
   assign fits = partial >= {1'b0, divisor};
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_divide_gate (
+    .clk         (clk),
+    .enable      (start || busy),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (divide_gclk)
+  );
+
+  always_ff @(posedge divide_gclk) begin
     if (rst) begin
       busy <= 1'b0;
       steps <= '0;
diff --git a/rtl/mz_estimator.sv b/rtl/mz_estimator.sv
index 57a8cd0..ab23780 100644
--- a/rtl/mz_estimator.sv
+++ b/rtl/mz_estimator.sv
@@ -4,6 +4,7 @@
 module mz_estimator (
   input  logic                                clk,
   input  logic                                rst,
+  input  logic                                scan_en,
   input  logic                                slot_start,
   input  mz_pkg::prod_t [mz_pkg::LANES-1:0]   prod,
   input  mz_pkg::cfg_t                        cfg,
@@ -48,8 +49,27 @@ module mz_estimator (
   logic                        copy;
   logic                        copy_bank;
 
+  // Only pilot products are summed, so a lane's beat is taken only when it
+  // carries one and the adders behind it stay still on data REs.
+  for (genvar i = 0; i < LANES; i++) begin : g_beat
+    logic beat_gclk;
+
+    mz_clock_gate u_beat_gate (
+      .clk         (clk),
+      .enable      (prod[i].valid),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (beat_gclk)
+    );
+
+    always_ff @(posedge beat_gclk) begin
+      if (prod[i].valid) begin
+        beat[i] <= prod[i];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
-    beat      <= prod;
     copy_bank <= copy_bank_next;
   end
 
@@ -97,9 +117,28 @@ module mz_estimator (
     end
   end
 
+  // One gate per sum set, open for its clear and its own beats
   for (genvar b = 0; b < 2; b++) begin : g_bank
     for (genvar a = 0; a < 4; a++) begin : g_antenna
-      always_ff @(posedge clk) begin
+      logic sum_load;
+      logic sum_gclk;
+
+      always_comb begin
+        sum_load = bank_clear[b];
+        for (int i = 0; i < LANES; i++) begin
+          sum_load = sum_load | target[i][b][a];
+        end
+      end
+
+      mz_clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (sum_load),
+        .reset       (rst),
+        .test_enable (scan_en),
+        .gated_clk   (sum_gclk)
+      );
+
+      always_ff @(posedge sum_gclk) begin
         if (bank_clear[b]) begin
           sum_pilot[b][a]  <= '0;
           sum_energy[b][a] <= '0;
@@ -138,7 +177,17 @@ module mz_estimator (
   end
 
   for (genvar b = 0; b < 2; b++) begin : g_rho_sum
-    always_ff @(posedge clk) begin
+    logic rho_gclk;
+
+    mz_clock_gate u_rho_gate (
+      .clk         (clk),
+      .enable      (bank_clear[b] | rho_hit[b]),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (rho_gclk)
+    );
+
+    always_ff @(posedge rho_gclk) begin
       if (bank_clear[b]) begin
         sum_rho_re[b] <= '0;
         sum_rho_im[b] <= '0;
@@ -186,6 +235,7 @@ module mz_estimator (
   mz_solver u_solver (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .clear     (slot_start),
     .start     (start),
     .pilot     (sum_pilot[solve_bank]),
@@ -201,10 +251,23 @@ module mz_estimator (
     .result    (result)
   );
 
-  // Gain banks
-  always_ff @(posedge clk) begin
-    for (int b = 0; b < 2; b++) begin
-      if (solve_done && solve_bank == 1'(b)) begin
+  // Gain banks, each on its own gate
+  for (genvar b = 0; b < 2; b++) begin : g_gain
+    logic gain_load;
+    logic gain_gclk;
+
+    assign gain_load = solve_done && solve_bank == 1'(b);
+
+    mz_clock_gate u_gain_gate (
+      .clk         (clk),
+      .enable      (gain_load),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (gain_gclk)
+    );
+
+    always_ff @(posedge gain_gclk) begin
+      if (gain_load) begin
         gains[b] <= result;
       end
     end
diff --git a/rtl/mz_events.sv b/rtl/mz_events.sv
index f3182dc..19648f6 100644
--- a/rtl/mz_events.sv
+++ b/rtl/mz_events.sv
@@ -6,6 +6,7 @@ module mz_events
 (
   input  logic       clk,
   input  logic       rst,
+  input  logic       scan_en,
   input  evt_t       ingest_evt,
   input  evt_t       sched_evt,
   input  evt_t       pack_evt,
@@ -31,13 +32,22 @@ module mz_events
   logic                   pop;
   logic [1:0]             sched_slot;
   logic [1:0]             ingest_slot;
+  logic                   entry_gclk;
 
   assign pop = count != 3'd0;
   assign arrivals = 3'(pack_evt.valid) + 3'(sched_evt.valid) + 3'(ingest_evt.valid);
   assign sched_slot = write_pointer + 2'(pack_evt.valid);
   assign ingest_slot = sched_slot + 2'(sched_evt.valid);
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (pack_evt.valid || sched_evt.valid || ingest_evt.valid),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (entry_gclk)
+  );
+
+  always_ff @(posedge entry_gclk) begin
     if (pack_evt.valid) begin
       entries[write_pointer] <= pack_evt[ENTRY_WIDTH-1:0];
     end
diff --git a/rtl/mz_gold.sv b/rtl/mz_gold.sv
index 9b975cb..0ae37b1 100644
--- a/rtl/mz_gold.sv
+++ b/rtl/mz_gold.sv
@@ -6,6 +6,7 @@ module mz_gold #(
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        start,
   input  logic [7:0]  slot_num,
   input  logic [3:0]  first_sym,
@@ -35,6 +36,7 @@ module mz_gold #(
   logic [3:0]  pair_count;
   logic [11:0] symbol_term;
   logic [10:0] prime_pairs;
+  logic        gold_gclk;
 
   // Sequences advanced by 32 steps
   function automatic logic [30:0] x1_run32(input logic [30:0] x);
@@ -68,7 +70,16 @@ module mz_gold #(
   assign symbol_term = {slot_num, 4'd0} - {3'd0, slot_num, 1'b0} + 12'(first_sym) + 12'(SYMBOL + 1);
   assign prime_pairs = 11'd800 + {1'b0, rb_start, 1'b0} + {2'd0, rb_start};
 
-  always_ff @(posedge clk) begin
+  // Idle and ready hold every register but for an advance
+  mz_clock_gate u_gold_gate (
+    .clk         (clk),
+    .enable      (start || advance || (phase != IDLE && phase != READY)),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (gold_gclk)
+  );
+
+  always_ff @(posedge gold_gclk) begin
     if (rst) begin
       phase <= IDLE;
     end else if (start) begin
@@ -95,7 +106,7 @@ module mz_gold #(
   end
 
   // c_init product modulo 2^14, two bits of factor_b a cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gold_gclk) begin
     if (start) begin
       factor_a       <= {2'd0, symbol_term};
       factor_b       <= {n_id[12:0], 1'b1};
@@ -110,7 +121,7 @@ module mz_gold #(
   end
 
   // Priming and output
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gold_gclk) begin
     if (start) begin
       x1         <= 31'd1;
       bulk_count <= prime_pairs[10:4];
diff --git a/rtl/mz_ingest.sv b/rtl/mz_ingest.sv
index 88b066c..8deffa0 100644
--- a/rtl/mz_ingest.sv
+++ b/rtl/mz_ingest.sv
@@ -5,6 +5,7 @@ module mz_ingest (
   input  logic          clk,
   input  logic          gclk,
   input  logic          rst,
+  input  logic          scan_en,
   input  logic          fft_valid,
   output logic          fft_ready,
   input  logic [127:0]  fft_data,
@@ -262,11 +263,24 @@ module mz_ingest (
   end
 
   // Captured configuration, slot number and check result
-  always_ff @(posedge clk) begin
+  logic capture;
+  logic capture_gclk;
+
+  assign capture = state == FETCH && cfg_done;
+
+  mz_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (capture_gclk)
+  );
+
+  always_ff @(posedge capture_gclk) begin
     if (rst) begin
       slot_cfg <= '0;
       slot_num <= 8'd0;
-    end else if (state == FETCH && cfg_done) begin
+    end else if (capture) begin
       slot_cfg <= cfg_in;
       slot_num <= beat_slot;
     end
@@ -284,7 +298,17 @@ module mz_ingest (
 
   // The beat is taken whenever the port is ready, so the first beat of a slot
   // stays in the register while the port is closed for the capture.
-  always_ff @(posedge clk) begin
+  logic beat_gclk;
+
+  mz_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (fft_ready),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (beat_gclk)
+  );
+
+  always_ff @(posedge beat_gclk) begin
     if (fft_ready) begin
       beat_data <= fft_data;
       beat_slot <= fft_slot;
@@ -300,7 +324,19 @@ module mz_ingest (
   end
 
   // Position counters
-  always_ff @(posedge clk) begin
+  // The port is ready throughout INGEST, so the state alone opens the gate
+  // and fft_valid stays off the enable path.
+  logic position_gclk;
+
+  mz_clock_gate u_position_gate (
+    .clk         (clk),
+    .enable      (state == CHECK || state == INGEST),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (position_gclk)
+  );
+
+  always_ff @(posedge position_gclk) begin
     if (state == CHECK) begin
       beat_addr     <= 11'd0;
       beat_pilot    <= 1'b0;
@@ -342,6 +378,7 @@ module mz_ingest (
     ) u_gold (
       .clk       (gclk),
       .rst       (rst),
+      .scan_en   (scan_en),
       .start     (gold_start),
       .slot_num  (slot_num),
       .first_sym (slot_cfg.first_sym),
@@ -374,7 +411,17 @@ module mz_ingest (
     end
   end
 
-  always_ff @(posedge gclk) begin
+  logic write_gclk;
+
+  mz_clock_gate u_write_gate (
+    .clk         (gclk),
+    .enable      (beat_write),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (write_gclk)
+  );
+
+  always_ff @(posedge write_gclk) begin
     if (beat_write) begin
       wr_addr <= beat_addr;
       wr_data <= beat_pilot ? descrambled : beat_data;
diff --git a/rtl/mz_lane.sv b/rtl/mz_lane.sv
index 17a6f68..5710d4b 100644
--- a/rtl/mz_lane.sv
+++ b/rtl/mz_lane.sv
@@ -6,6 +6,7 @@ module mz_lane #(
 ) (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   scan_en,
   input  logic                   tag_valid,
   input  mz_pkg::re_tag_t        tag,
   input  logic [127:0]           re_data,
@@ -115,6 +116,8 @@ module mz_lane #(
 
   mz_phase_ramp u_ramp (
     .clk         (clk),
+    .rst         (rst),
+    .scan_en     (scan_en),
     .load        (re_valid_q2),
     .rb          (tag.rb),
     .sc          (tag.sc),
@@ -345,10 +348,32 @@ module mz_lane #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (tag_valid && !tag.pilot) begin
-      info_fifo[write_pointer] <= '{addr: tag.llr_addr, didx: tag.didx, unit_last: tag.unit_last, ctx: tag.ctx};
+  // One gate per entry
+  for (genvar k = 0; k < 4; k++) begin : g_info
+    logic info_load;
+    logic info_gclk;
+
+    assign info_load = tag_valid && !tag.pilot && write_pointer == 2'(k);
+
+    mz_clock_gate u_info_gate (
+      .clk         (clk),
+      .enable      (info_load),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (info_gclk)
+    );
+
+    // A register of its own for each entry, so that the entries on
+    // different gated clocks form no memory
+    llr_info_t info_q;
+
+    always_ff @(posedge info_gclk) begin
+      if (info_load) begin
+        info_q <= '{addr: tag.llr_addr, didx: tag.didx, unit_last: tag.unit_last, ctx: tag.ctx};
+      end
     end
+
+    assign info_fifo[k] = info_q;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/mz_packer.sv b/rtl/mz_packer.sv
index 08d5de5..67f50d5 100644
--- a/rtl/mz_packer.sv
+++ b/rtl/mz_packer.sv
@@ -7,6 +7,7 @@ module mz_packer
   input  logic                clk,
   input  logic                gclk,
   input  logic                rst,
+  input  logic                scan_en,
   input  llr_t [LANES-1:0]    llr,
   input  logic                llr_req_valid,
   output logic                llr_req_ready,
@@ -70,11 +71,37 @@ module mz_packer
 
   assign beat_bundle = beat.ctx[19:18] == EVT_BUNDLE;
 
-  always_ff @(posedge gclk) begin
+  // Assembly and write register, each on its own gate
+  logic assembly_gclk;
+  logic word_load;
+  logic word_gclk;
+
+  assign word_load = beat.valid && beat.didx == 4'd8;
+
+  mz_clock_gate u_assembly_gate (
+    .clk         (gclk),
+    .enable      (beat.valid),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (assembly_gclk)
+  );
+
+  mz_clock_gate u_word_gate (
+    .clk         (gclk),
+    .enable      (word_load),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (word_gclk)
+  );
+
+  always_ff @(posedge assembly_gclk) begin
     if (beat.valid) begin
       assembly <= word_next[95:0];
     end
-    if (beat.valid && beat.didx == 4'd8) begin
+  end
+
+  always_ff @(posedge word_gclk) begin
+    if (word_load) begin
       write_addr <= beat.addr;
       write_data <= word_next;
     end
@@ -143,6 +170,20 @@ module mz_packer
     if (read_valid) begin
       data_select <= read_addr[8];
     end
+  end
+
+  // Response data
+  logic response_gclk;
+
+  mz_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (data_valid),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (response_gclk)
+  );
+
+  always_ff @(posedge response_gclk) begin
     if (data_valid) begin
       llr_rsp_data <= macro_rdata[data_select][107:0];
     end
diff --git a/rtl/mz_phase_ramp.sv b/rtl/mz_phase_ramp.sv
index 78fb5c3..c522ee2 100644
--- a/rtl/mz_phase_ramp.sv
+++ b/rtl/mz_phase_ramp.sv
@@ -3,6 +3,8 @@
 // ----------------------------------------------------------------------------
 module mz_phase_ramp (
   input  logic               clk,
+  input  logic               rst,
+  input  logic               scan_en,
   input  logic               load,
   input  logic [5:0]         rb,
   input  logic [3:0]         sc,
@@ -38,6 +40,7 @@ module mz_phase_ramp (
   logic signed [15:0] first_cosine_q;
   logic signed [15:0] first_sine_q;
   logic signed [15:0] first_minus_sine_q;
+  logic               ramp_gclk;
 
   // The configuration is static during a slot, so 3 * delay0 is registered.
   // The source 0 phase then needs no subcarrier sum and fits in the tag cycle.
@@ -88,7 +91,15 @@ module mz_phase_ramp (
     first_minus_sine_q <= table_minus_sine;
   end
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_ramp_gate (
+    .clk         (clk),
+    .enable      (load),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (ramp_gclk)
+  );
+
+  always_ff @(posedge ramp_gclk) begin
     if (load) begin
       cosine0 <= first_cosine_q;
       sine0 <= first_sine_q;
diff --git a/rtl/mz_re_buffer.sv b/rtl/mz_re_buffer.sv
index f3b8878..bd366c1 100644
--- a/rtl/mz_re_buffer.sv
+++ b/rtl/mz_re_buffer.sv
@@ -4,6 +4,7 @@
 module mz_re_buffer (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
   input  logic         wr_valid,
   input  logic [10:0]  wr_addr,
   input  logic [127:0] wr_data,
@@ -19,6 +20,7 @@ module mz_re_buffer (
   logic [127:0]            macro_rdata [MACROS];
   logic [MACROS-1:0]       read_macro;
   logic [127:0]            read_select;
+  logic                    read_gclk;
 
   // Macro port, write or read
   assign macro_addr = wr_valid ? wr_addr[7:0] : rd_addr[7:0];
@@ -63,7 +65,15 @@ module mz_re_buffer (
     end
   end
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (|read_macro),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (read_gclk)
+  );
+
+  always_ff @(posedge read_gclk) begin
     if (|read_macro) begin
       rd_data <= read_select;
     end
diff --git a/rtl/mz_scheduler.sv b/rtl/mz_scheduler.sv
index b565b0a..7fd4d0f 100644
--- a/rtl/mz_scheduler.sv
+++ b/rtl/mz_scheduler.sv
@@ -6,6 +6,7 @@ module mz_scheduler
 (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   input  cfg_t             slot_cfg,
   input  logic [7:0]       slot_num,
   input  logic             window_open,
@@ -139,6 +140,7 @@ module mz_scheduler
   ) u_shift_divider (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (proc_start),
     .dividend  (shift_in),
     .divisor   (bundles),
@@ -153,6 +155,7 @@ module mz_scheduler
   ) u_part_divider (
     .clk       (clk),
     .rst       (rst),
+    .scan_en   (scan_en),
     .start     (part_start),
     .dividend  (part_dividend),
     .divisor   (inter_r),
@@ -182,6 +185,7 @@ module mz_scheduler
   mz_candidate_queue u_queue (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .clear          (queue_clear),
     .window_open    (window_open),
     .n_cce          (n_cce),
@@ -221,11 +225,37 @@ module mz_scheduler
     if (rst || proc_start) begin
       prep_divide <= 1'b0;
       prep_valid <= 1'b0;
+    end else begin
+      if (prep_load) begin
+        prep_divide <= 1'b1;
+      end
+      if (prep_divide && !part_busy) begin
+        prep_divide <= 1'b0;
+        prep_valid <= 1'b1;
+      end
+      if (take_candidate) begin
+        prep_valid <= 1'b0;
+      end
+    end
+  end
+
+  // Prepared unit
+  logic prep_gclk;
+
+  mz_clock_gate u_prep_gate (
+    .clk         (clk),
+    .enable      (proc_start || prep_load || prep_divide),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (prep_gclk)
+  );
+
+  always_ff @(posedge prep_gclk) begin
+    if (rst || proc_start) begin
       prep_sum <= 7'd0;
       prep_unit <= '0;
     end else begin
       if (prep_load) begin
-        prep_divide <= 1'b1;
         prep_sum <= prep_sum + 7'(entry_level);
         prep_unit.bundles <= 6'(per_cce) * 6'(entry_level);
         prep_unit.word <= 9'(CAND_BASE) + 9'(prep_sum) * 9'd6;
@@ -234,15 +264,10 @@ module mz_scheduler
         prep_unit.id <= {2'b00, entry_id};
       end
       if (prep_divide && !part_busy) begin
-        prep_divide <= 1'b0;
-        prep_valid <= 1'b1;
         prep_unit.start.c <= part_quotient;
         prep_unit.start.r <= part_remainder;
         prep_unit.start.y <= 7'(part_remainder) * columns + part_quotient;
       end
-      if (take_candidate) begin
-        prep_valid <= 1'b0;
-      end
     end
   end
 
@@ -347,17 +372,29 @@ module mz_scheduler
   assign bank_ok = ~need_low & gains_ready;
   assign issue = walk_active && spacing == 2'd0 && !(walk_hold && !bank_ok[walk_unit.bank]);
 
-  always_ff @(posedge clk) begin
+  // Units in line and the bundle generator change only when a phase starts,
+  // the walk at most at every issue.
+  logic unit_gclk;
+  logic walk_gclk;
+
+  mz_clock_gate u_unit_gate (
+    .clk         (clk),
+    .enable      (proc_start || (state == RUN && !walk_active)),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (unit_gclk)
+  );
+
+  mz_clock_gate u_walk_gate (
+    .clk         (clk),
+    .enable      (proc_start || (state == RUN && !walk_active) || (walk_active && spacing == 2'd0)),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (walk_gclk)
+  );
+
+  always_ff @(posedge unit_gclk) begin
     if (rst || proc_start) begin
-      walk_active <= 1'b0;
-      walk_pilot <= 1'b0;
-      walk_hold <= 1'b0;
-      walk_unit <= '0;
-      walk_pos <= '0;
-      walk_m <= 3'd0;
-      walk_left <= 6'd0;
-      walk_re <= 4'd0;
-      walk_word <= 9'd0;
       gen_pos <= '0;
       gen_x <= 7'd0;
       gen_word <= 9'd0;
@@ -366,24 +403,7 @@ module mz_scheduler
       pending[1] <= '0;
       pending_count <= 2'd0;
       started <= 6'd0;
-      need_low <= 2'b00;
-      spacing <= 2'd0;
-      lane <= '0;
-      drain <= 5'd0;
     end else begin
-      // Phase start
-      if (start_pilot || start_data) begin
-        walk_active <= 1'b1;
-        walk_pilot <= start_pilot;
-        walk_hold <= start_data;
-        walk_unit <= load_unit;
-        walk_pos <= load_unit.start;
-        walk_m <= 3'd0;
-        walk_left <= load_unit.bundles;
-        walk_re <= 4'd0;
-        walk_word <= load_unit.word;
-      end
-
       if (start_pilot) begin
         bank_next <= !bank_next;
         if (pending_count == 2'd0) begin
@@ -405,6 +425,33 @@ module mz_scheduler
         pending[0] <= pending[1];
         pending_count <= pending_count - 2'd1;
       end
+    end
+  end
+
+  always_ff @(posedge walk_gclk) begin
+    if (rst || proc_start) begin
+      walk_active <= 1'b0;
+      walk_pilot <= 1'b0;
+      walk_hold <= 1'b0;
+      walk_unit <= '0;
+      walk_pos <= '0;
+      walk_m <= 3'd0;
+      walk_left <= 6'd0;
+      walk_re <= 4'd0;
+      walk_word <= 9'd0;
+    end else begin
+      // Phase start
+      if (start_pilot || start_data) begin
+        walk_active <= 1'b1;
+        walk_pilot <= start_pilot;
+        walk_hold <= start_data;
+        walk_unit <= load_unit;
+        walk_pos <= load_unit.start;
+        walk_m <= 3'd0;
+        walk_left <= load_unit.bundles;
+        walk_re <= 4'd0;
+        walk_word <= load_unit.word;
+      end
 
       // RE walk
       if (issue) begin
@@ -426,7 +473,16 @@ module mz_scheduler
           walk_active <= 1'b0;
         end
       end
+    end
+  end
 
+  always_ff @(posedge clk) begin
+    if (rst || proc_start) begin
+      need_low <= 2'b00;
+      spacing <= 2'd0;
+      lane <= '0;
+      drain <= 5'd0;
+    end else begin
       // Gain sets
       // A bank's flag can still stand for the unit two back, so after a unit's
       // last pilot the flag must be seen low (the copy) before it counts as ready.
diff --git a/rtl/mz_solver.sv b/rtl/mz_solver.sv
index 98510af..507b887 100644
--- a/rtl/mz_solver.sv
+++ b/rtl/mz_solver.sv
@@ -4,6 +4,7 @@
 module mz_solver (
   input  logic                          clk,
   input  logic                          rst,
+  input  logic                          scan_en,
   input  logic                          clear,
   input  logic                          start,
   input  logic [3:0][3:0][25:0]         pilot,
@@ -61,10 +62,24 @@ module mz_solver (
 
   assign done = busy && step == LAST_STEP;
 
+  // Registers loaded in steps 0 and 2 share one gate
+  logic setup_load;
+  logic setup_gclk;
+
+  assign setup_load = busy && (step == 6'd0 || step == 6'd2);
+
+  mz_clock_gate u_setup_gate (
+    .clk         (clk),
+    .enable      (setup_load),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (setup_gclk)
+  );
+
   // N is taken once the last beat of the unit has been summed
   logic [8:0] pilots;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge setup_gclk) begin
     if (busy && step == 6'd0) begin
       pilots <= count;
     end
@@ -157,14 +172,26 @@ module mz_solver (
   logic signed [52:0] pair_sum;
   logic               pair_valid;
   logic               pair_gram;
+  logic               pair_gclk;
+
+  mz_clock_gate u_pair_gate (
+    .clk         (clk),
+    .enable      (gram_tag[2].valid),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (pair_gclk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge pair_gclk) begin
     if (gram_tag[2].valid && !gram_tag[2].second) begin
       pair_sum <= 53'(gram_product);
     end
     if (gram_tag[2].valid && gram_tag[2].second) begin
       pair_sum <= gram_tag[2].subtract ? pair_sum - 53'(gram_product) : pair_sum + 53'(gram_product);
     end
+  end
+
+  always_ff @(posedge clk) begin
     pair_gram <= gram_tag[2].gram;
   end
 
@@ -202,7 +229,7 @@ module mz_solver (
     .product (count_product)
   );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge setup_gclk) begin
     if (busy && step == 6'd2) begin
       count_squared <= count_product[16:0];
     end
@@ -214,12 +241,21 @@ module mz_solver (
   logic [36:0]        rho_rounded;
   logic [28:0]        count_scaled;
   logic signed [38:0] n_term;
+  logic               det_gclk;
 
   assign rho_rounded  = 37'(pair_sum >>> 16) + 37'(pair_sum[15]);
   assign count_scaled = {count_squared, 12'd0};
   assign n_term       = 39'(count_product) - 39'(pair_sum >>> 14) - 39'(pair_sum[13]);
 
-  always_ff @(posedge clk) begin
+  mz_clock_gate u_det_gate (
+    .clk         (clk),
+    .enable      (pair_valid && pair_gram),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (det_gclk)
+  );
+
+  always_ff @(posedge det_gclk) begin
     if (pair_valid && pair_gram) begin
       det <= (37'(count_scaled) > rho_rounded) ? count_scaled - rho_rounded[28:0] : '0;
     end
@@ -279,12 +315,27 @@ module mz_solver (
   logic [5:0]  exp_det;
   logic [15:0] recip_scale;
   logic [5:0]  exp_scale;
+  logic        recip_det_load;
+  logic        recip_det_gclk;
 
-  always_ff @(posedge clk) begin
-    if (busy && (step == 6'd7 || step == 6'd47)) begin
+  assign recip_det_load = busy && (step == 6'd7 || step == 6'd47);
+
+  mz_clock_gate u_recip_det_gate (
+    .clk         (clk),
+    .enable      (recip_det_load),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (recip_det_gclk)
+  );
+
+  always_ff @(posedge recip_det_gclk) begin
+    if (recip_det_load) begin
       recip_det <= recip_mantissa;
       exp_det   <= recip_exponent;
     end
+  end
+
+  always_ff @(posedge setup_gclk) begin
     if (busy && step == 6'd2) begin
       recip_scale <= recip_mantissa;
       exp_scale   <= recip_exponent;
@@ -395,17 +446,43 @@ module mz_solver (
   assign rounded = (shifted >>> 1) + $signed({55'd0, shifted[0]});
   assign gain    = sat16(rounded);
 
-  always_ff @(posedge clk) begin
+  logic noise_gclk;
+
+  mz_clock_gate u_noise_gate (
+    .clk         (clk),
+    .enable      (scale_tag[2].noise),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (noise_gclk)
+  );
+
+  always_ff @(posedge noise_gclk) begin
     if (scale_tag[2].noise) begin
       noise <= (rounded > $signed({28'd0, thr_noise})) ? 38'(rounded) : 38'(thr_noise);
     end
   end
 
+  // Gain slots, one gate per antenna
   logic [3:0][3:0][15:0] gain_slots;
 
-  always_ff @(posedge clk) begin
-    if (scale_tag[2].keep) begin
-      gain_slots[scale_tag[2].antenna][scale_tag[2].slot[1:0]] <= gain;
+  for (genvar a = 0; a < 4; a++) begin : g_slot
+    logic slot_load;
+    logic slot_gclk;
+
+    assign slot_load = scale_tag[2].keep && scale_tag[2].antenna == 2'(a);
+
+    mz_clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      (slot_load),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (slot_gclk)
+    );
+
+    always_ff @(posedge slot_gclk) begin
+      if (slot_load) begin
+        gain_slots[a][scale_tag[2].slot[1:0]] <= gain;
+      end
     end
   end
 
@@ -462,14 +539,28 @@ module mz_solver (
   logic [1:0]         close_antenna;
   logic signed [43:0] dot_closed;
   logic signed [31:0] closed_term;
+  logic               dot_gclk;
+  logic               total_load;
+  logic               total_gclk;
+
+  mz_clock_gate u_dot_gate (
+    .clk         (clk),
+    .enable      (residual_tag[1].valid),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (dot_gclk)
+  );
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge dot_gclk) begin
     if (residual_tag[1].valid && residual_tag[1].single) begin
       dot1 <= residual_tag[1].first ? 44'(residual_product) : dot1 + 44'(residual_product);
     end
     if (residual_tag[1].valid && !residual_tag[1].single) begin
       dot2 <= residual_tag[1].first ? 44'(residual_product) : dot2 + 44'(residual_product);
     end
+  end
+
+  always_ff @(posedge clk) begin
     close_single  <= residual_tag[1].single;
     close_antenna <= residual_tag[1].antenna;
   end
@@ -485,7 +576,17 @@ module mz_solver (
   assign dot_closed  = close_single ? dot1 : dot2;
   assign closed_term = $signed({6'd0, energy[close_antenna]}) - 32'(dot_closed >>> 14) - 32'(dot_closed[13]);
 
-  always_ff @(posedge clk) begin
+  assign total_load = (busy && step == 6'd0) || close_valid;
+
+  mz_clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (total_load),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (total_gclk)
+  );
+
+  always_ff @(posedge total_gclk) begin
     if (busy && step == 6'd0) begin
       res1_total <= '0;
       res2_total <= '0;
