// ----------------------------------------------------------------------------
// status_crossing_tb.sv  -  status holding word across short core resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module status_crossing_tb;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real RING_PERIOD_NS = 10.007;
  localparam real RING_PHASE_NS  = 3.317;
  localparam real INPUT_DELAY    = 0.1;

  // The ring node's flops must not sample the word within this time of a change
  localparam real SETTLE_NS = 1.0;

  localparam int  RESET_CYCLES_MAX = 40;
  localparam int  RESET_OFFSET_MAX = 28;
  localparam int  RESET_OFFSET_STEP = 4;
  localparam real STATUS_AGE_NS    = 120.0;
  localparam int  SETTLE_CYCLES    = 300;

  localparam logic [8:0] BUSY_STATE = 9'h15a;

  // ==========================================================================
  // Clocks and the two sides of the crossing
  // ==========================================================================
  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst           = 1'b1;
  logic         ring_rst      = 1'b1;
  logic [8:0]   core_status   = '0;
  logic         cfg_req;
  logic         cfg_ack;
  mz_pkg::cfg_t cfg_data;
  mz_pkg::cfg_t cfg;
  logic         done;
  logic         st_req;
  logic         st_ack;
  logic [8:0]   st_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  mz_cfg_core u_core (
    .clk            (clk),
    .rst            (rst),
    .fetch          (1'b0),
    .done           (done),
    .cfg            (cfg),
    .core_status    (core_status),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_data_async (cfg_data),
    .st_req         (st_req),
    .st_ack_async   (st_ack),
    .st_data        (st_data)
  );

  mz_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req_async  (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_data       (cfg_data),
    .st_req_async   (st_req),
    .st_ack         (st_ack),
    .st_data_async  (st_data)
  );

  // ==========================================================================
  // Monitor of the holding word
  // ==========================================================================
  bit    watching         = 1'b0;
  real   last_change_ns   = -1.0e9;
  real   last_capture_ns  = -1.0e9;
  int    captures_since_request = 0;
  int    changes          = 0;
  int    captures         = 0;
  string case_text        = "";

  task automatic fail(input string reason);
    $display("FAIL status_crossing: %s, %s", reason, case_text);
    $fatal(1, "status crossing check failed");
  endtask

  // The word must not change while the ring node may capture it, nor close
  // to a capture edge
  always @(st_data) begin
    if (watching) begin
      if (u_ring.st_req_sync && !st_ack)
        fail($sformatf("holding word changed to %h at %0.3f ns while the ring node's synchronized request was high and its acknowledge low",
                       st_data, $realtime));
      if ($realtime - last_capture_ns < SETTLE_NS)
        fail($sformatf("holding word changed to %h at %0.3f ns, %0.3f ns after the ring node captured it",
                       st_data, $realtime, $realtime - last_capture_ns));
      changes++;
    end
    last_change_ns = $realtime;
  end

  // The mirror captures at an edge with the synchronized request high and
  // the acknowledge low, once for each request
  always @(posedge st_req)
    captures_since_request = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst && u_ring.st_req_sync && !st_ack) begin
      if (watching) begin
        if ($realtime - last_change_ns < SETTLE_NS)
          fail($sformatf("ring node captured the holding word at %0.3f ns, %0.3f ns after it changed",
                         $realtime, $realtime - last_change_ns));
        if (captures_since_request > 0)
          fail($sformatf("ring node captured again at %0.3f ns without a new request", $realtime));
        captures++;
      end
      captures_since_request++;
      last_capture_ns = $realtime;
    end
  end

  // ==========================================================================
  // One core reset after a request
  // ==========================================================================
  // The core is busy with a slot count of 0x5A until the reset, which clears
  // its state. The mirror must read 0 within 120 ns after the reset ends.
  task automatic reset_after_request(input int offset, input int length);
    real end_ns;

    case_text = $sformatf("core reset of %0d cycles %0d ns after a request", length, offset);
    @(posedge st_req);
    repeat (offset) @(posedge clk);
    #(INPUT_DELAY);
    rst = 1'b1;
    core_status = '0;
    repeat (length) @(posedge clk);
    #(INPUT_DELAY);
    rst = 1'b0;
    end_ns = $realtime;

    #(STATUS_AGE_NS);
    if (u_ring.core_status !== 9'h000)
      fail($sformatf("mirror %h %0.0f ns after the reset ended, expected 0", u_ring.core_status,
                     STATUS_AGE_NS));

    core_status = BUSY_STATE;
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (u_ring.core_status !== BUSY_STATE)
      fail($sformatf("mirror %h %0d cycles after the state became %h", u_ring.core_status,
                     SETTLE_CYCLES, BUSY_STATE));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int cases;

    repeat (4) @(posedge ring_clk);
    #(INPUT_DELAY);
    ring_rst = 1'b0;
    repeat (3) @(posedge clk);
    #(INPUT_DELAY);
    rst = 1'b0;
    core_status = BUSY_STATE;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;

    cases = 0;
    for (int offset = 0; offset <= RESET_OFFSET_MAX; offset += RESET_OFFSET_STEP)
      for (int length = 1; length <= RESET_CYCLES_MAX; length++) begin
        reset_after_request(offset, length);
        cases++;
      end

    $display("PASS status_crossing: %0d core resets of 1 to %0d cycles, 0 to %0d ns after a request, %0d word changes and %0d captures, none within %0.1f ns of each other or under a pending capture, one capture for each request, the mirror 0 within %0.0f ns of each reset",
             cases, RESET_CYCLES_MAX, RESET_OFFSET_MAX, changes, captures, SETTLE_NS,
             STATUS_AGE_NS);
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog");
  end

endmodule
