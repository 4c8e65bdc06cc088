// ----------------------------------------------------------------------------
// mawenzi_pdcch.sv  -  dual-TCI SFN PDCCH demodulator top level
// ----------------------------------------------------------------------------
module mawenzi_pdcch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [127:0] fft_data,
  input  logic         fft_first,
  input  logic [7:0]   fft_slot,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [16:0]  cand_data,
  input  logic         cand_last,
  input  logic         llr_req_valid,
  output logic         llr_req_ready,
  input  logic [8:0]   llr_req_addr,
  output logic         llr_rsp_valid,
  output logic [107:0] llr_rsp_data,
  input  logic         llr_release,
  output logic         llr_evt_valid,
  output logic [1:0]   llr_evt_kind,
  output logic [7:0]   llr_evt_id,
  output logic [8:0]   llr_evt_addr,
  output logic [3:0]   llr_evt_flags,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = mz_pkg::LANES;

  // Resets
  logic rst;
  logic ring_rst;

  // Configuration and status crossing
  logic         cfg_fetch;
  logic         cfg_done;
  mz_pkg::cfg_t fetched_cfg;
  logic         cfg_req;
  logic         cfg_ack;
  mz_pkg::cfg_t cfg_data;
  logic         st_req;
  logic         st_ack;
  logic [8:0]   st_data;
  logic [8:0]   core_status;

  // Slot control
  mz_pkg::cfg_t slot_cfg;
  logic [7:0]   slot_num;
  logic         window_open;
  logic         slot_abort;
  logic         proc_start;
  logic         proc_done;
  logic         slot_given;
  logic         slot_busy;

  // RE buffer ports
  logic         wr_valid;
  logic [10:0]  wr_addr;
  logic [127:0] wr_data;
  logic         rd_valid;
  logic [10:0]  rd_addr;
  logic [127:0] rd_data;

  // Lanes and estimator
  logic [LANES-1:0]                 tag_valid;
  mz_pkg::re_tag_t                  tag;
  mz_pkg::prod_t [LANES-1:0]        prod;
  mz_pkg::llr_t [LANES-1:0]         llr;
  mz_pkg::gain_set_t [1:0]          gains;
  logic [1:0]                       gains_ready;
  logic                             est_slot_start;

  // Events
  mz_pkg::evt_t ingest_evt;
  mz_pkg::evt_t sched_evt;
  mz_pkg::evt_t pack_evt;

  // Gated clocks
  logic             ingest_gclk;
  logic             estimator_gclk;
  logic             packer_gclk;
  logic [LANES-1:0] lane_gclk;

  // ==========================================================================
  // Resets
  // ==========================================================================

  mz_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  mz_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // ==========================================================================
  // Register ring and configuration
  // ==========================================================================

  mz_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req_async  (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_data       (cfg_data),
    .st_req_async   (st_req),
    .st_ack         (st_ack),
    .st_data_async  (st_data)
  );

  mz_cfg_core u_cfg_core (
    .clk            (clk),
    .rst            (rst),
    .fetch          (cfg_fetch),
    .done           (cfg_done),
    .cfg            (fetched_cfg),
    .core_status    (core_status),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_data_async (cfg_data),
    .st_req         (st_req),
    .st_ack_async   (st_ack),
    .st_data        (st_data)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  mz_clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (slot_busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ingest_gclk)
  );

  mz_clock_gate u_estimator_gate (
    .clk         (clk),
    .enable      (slot_busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (estimator_gclk)
  );

  mz_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (slot_busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (packer_gclk)
  );

  // ==========================================================================
  // Ingest and RE buffer
  // ==========================================================================

  mz_ingest u_ingest (
    .clk         (clk),
    .gclk        (ingest_gclk),
    .rst         (rst),
    .fft_valid   (fft_valid),
    .fft_ready   (fft_ready),
    .fft_data    (fft_data),
    .fft_first   (fft_first),
    .fft_slot    (fft_slot),
    .cfg_fetch   (cfg_fetch),
    .cfg_done    (cfg_done),
    .cfg_in      (fetched_cfg),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .llr_release (llr_release),
    .slot_cfg    (slot_cfg),
    .slot_num    (slot_num),
    .window_open (window_open),
    .slot_abort  (slot_abort),
    .proc_start  (proc_start),
    .proc_done   (proc_done),
    .slot_given  (slot_given),
    .ingest_evt  (ingest_evt),
    .slot_busy   (slot_busy),
    .core_status (core_status)
  );

  mz_re_buffer u_re_buffer (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  mz_scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .slot_cfg       (slot_cfg),
    .slot_num       (slot_num),
    .window_open    (window_open),
    .slot_abort     (slot_abort),
    .proc_start     (proc_start),
    .proc_done      (proc_done),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .cand_last      (cand_last),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .tag_valid      (tag_valid),
    .tag            (tag),
    .est_slot_start (est_slot_start),
    .gains_ready    (gains_ready),
    .sched_evt      (sched_evt)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mz_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (slot_busy),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (lane_gclk[i])
    );

    mz_lane #(
      .INDEX (i)
    ) u_lane (
      .clk       (lane_gclk[i]),
      .rst       (rst),
      .tag_valid (tag_valid[i]),
      .tag       (tag),
      .re_data   (rd_data),
      .cfg       (slot_cfg),
      .gains     (gains),
      .prod      (prod[i]),
      .llr       (llr[i])
    );

    // No data RE before the gain set of its unit
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (tag_valid[i] && !tag.pilot) |-> gains_ready[tag.bank]);
  end

  // ==========================================================================
  // Estimator, packer and events
  // ==========================================================================

  mz_estimator u_estimator (
    .clk         (estimator_gclk),
    .rst         (rst),
    .slot_start  (est_slot_start),
    .prod        (prod),
    .cfg         (slot_cfg),
    .gains       (gains),
    .gains_ready (gains_ready)
  );

  mz_packer u_packer (
    .clk           (clk),
    .gclk          (packer_gclk),
    .rst           (rst),
    .llr           (llr),
    .llr_req_valid (llr_req_valid),
    .llr_req_ready (llr_req_ready),
    .llr_req_addr  (llr_req_addr),
    .llr_rsp_valid (llr_rsp_valid),
    .llr_rsp_data  (llr_rsp_data),
    .pack_evt      (pack_evt)
  );

  mz_events u_events (
    .clk           (clk),
    .rst           (rst),
    .ingest_evt    (ingest_evt),
    .sched_evt     (sched_evt),
    .pack_evt      (pack_evt),
    .llr_evt_valid (llr_evt_valid),
    .llr_evt_kind  (llr_evt_kind),
    .llr_evt_id    (llr_evt_id),
    .llr_evt_addr  (llr_evt_addr),
    .llr_evt_flags (llr_evt_flags)
  );

  // A SLOT event at the port, which opens the slot's LLRs to a release
  assign slot_given = llr_evt_valid && llr_evt_kind == mz_pkg::EVT_SLOT;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
