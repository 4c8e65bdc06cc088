// ----------------------------------------------------------------------------
// ring_node_tb.sv  -  unit test of the STATUS mirror's capture cycle
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ring_node_tb;

  localparam real PERIOD_NS   = 10.0;
  localparam real INPUT_DELAY = 1.0;
  localparam real SAMPLE      = 0.5;

  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] REG_STATUS  = 8'h11;

  localparam int CAPTURE_EDGE   = 3;
  localparam int STALE_ACK_EDGE = 2;
  localparam int STALE_EDGES    = 6;

  // ==========================================================================
  // Clock and the node
  // ==========================================================================
  logic         ring_clk      = 1'b0;
  logic         ring_rst      = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         cfg_ack;
  mz_pkg::cfg_t cfg_data;
  logic         st_req_async  = 1'b0;
  logic         st_ack;
  logic [8:0]   st_data_async = '0;

  int transfers      = 0;
  int stale_requests = 0;

  initial forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  mz_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req_async  (1'b0),
    .cfg_ack        (cfg_ack),
    .cfg_data       (cfg_data),
    .st_req_async   (st_req_async),
    .st_ack         (st_ack),
    .st_data_async  (st_data_async)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic fail(input string reason);
    $display("FAIL ring_node: %s", reason);
    $fatal(1, "ring node check failed");
  endtask

  // The READ frame taken at an edge leaves at that edge with the mirror as
  // it stood before it.
  task automatic check_status(input logic [8:0] expected, input string moment);
    logic [8:0] mirror;

    if (ring_out_valid !== 1'b1 || ring_out_data[47:46] !== OP_RESPONSE ||
        ring_out_data[39:32] !== REG_STATUS)
      fail($sformatf("no STATUS response %b %h %s", ring_out_valid, ring_out_data, moment));

    mirror = {ring_out_data[2], ring_out_data[15:8]};
    if (mirror !== expected || ring_out_data[1:0] !== 2'b00)
      fail($sformatf("STATUS %h (busy %b, count %0d) %s, expected busy %b, count %0d",
                     ring_out_data[31:0], ring_out_data[2], ring_out_data[15:8], moment,
                     expected[8], expected[7:0]));
  endtask

  task automatic next_edge();
    @(posedge ring_clk);
    #(SAMPLE);
  endtask

  // ==========================================================================
  // One status transfer
  // ==========================================================================
  // The core loads its word and raises the request together, away from the
  // ring clock's edges, and drops the request some edges after the
  // acknowledge rises, as its own synchronizer delays it.
  task automatic transfer(input logic [8:0] word, input real rise_delay, input int hold_edges);
    logic [8:0] previous;
    string      moment;

    previous = {ring_out_data[2], ring_out_data[15:8]};
    if (word === previous)
      fail("transfer of an unchanged word");

    @(posedge ring_clk);
    #(rise_delay);
    st_data_async = word;
    st_req_async  = 1'b1;

    for (int edge_count = 1; edge_count <= CAPTURE_EDGE + hold_edges; edge_count++) begin
      next_edge();
      moment = $sformatf("at ring edge %0d after the request rose %.1f ns after an edge",
                         edge_count, rise_delay);
      check_status(edge_count <= CAPTURE_EDGE ? previous : word, moment);
      if (st_ack !== (edge_count >= CAPTURE_EDGE))
        fail($sformatf("acknowledge %b %s", st_ack, moment));
    end

    #(rise_delay);
    st_req_async = 1'b0;

    for (int edge_count = 1; edge_count <= CAPTURE_EDGE + 1; edge_count++) begin
      next_edge();
      moment = $sformatf("at ring edge %0d after the request fell", edge_count);
      check_status(word, moment);
      if (st_ack !== (edge_count < CAPTURE_EDGE))
        fail($sformatf("acknowledge %b %s", st_ack, moment));
    end

    transfers++;
  endtask

  // ==========================================================================
  // Request held through a ring reset
  // ==========================================================================
  // The core raises its request early in a ring reset, which holds the
  // acknowledge low, and keeps it high through the reset. The node
  // acknowledges that request without a capture, so the mirror reads 0 until
  // the next transfer. The reset lasts long enough for the request to pass
  // the synchronizer before it ends.
  task automatic request_across_reset(input logic [8:0] stale, input int reset_edges);
    string moment;

    @(posedge ring_clk);
    #(INPUT_DELAY);
    ring_rst = 1'b1;
    @(posedge ring_clk);
    #(INPUT_DELAY);
    st_data_async = stale;
    st_req_async  = 1'b1;
    repeat (reset_edges - 1) @(posedge ring_clk);
    #(INPUT_DELAY);
    ring_rst = 1'b0;

    for (int edge_count = 1; edge_count <= STALE_EDGES; edge_count++) begin
      next_edge();
      moment = $sformatf("at ring edge %0d after a ring reset of %0d edges with the request held high",
                         edge_count, reset_edges);
      check_status(9'h000, moment);
      if (edge_count == STALE_ACK_EDGE && st_ack !== 1'b1)
        fail($sformatf("acknowledge %b %s", st_ack, moment));
      if (edge_count == STALE_ACK_EDGE)
        st_req_async = 1'b0;
    end
    if (st_ack !== 1'b0)
      fail($sformatf("acknowledge still high %0d edges after the request fell", STALE_EDGES - STALE_ACK_EDGE));
    stale_requests++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // A STATUS READ with hop 0 enters at every edge from the end of the reset
  initial begin
    repeat (4) @(posedge ring_clk);
    #(INPUT_DELAY);
    ring_rst      = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data  = {OP_READ, 6'd0, REG_STATUS, 32'd0};

    repeat (2) next_edge();
    check_status(9'h000, "after the ring reset");

    transfer(9'h101, 5.0, 1);
    transfer(9'h0a5, 2.0, 0);
    transfer(9'h15a, 8.0, 3);
    transfer(9'h0ff, 5.0, 2);
    transfer(9'h100, 3.0, 1);
    transfer(9'h000, 7.0, 0);

    request_across_reset(9'h15a, 3);
    transfer(9'h0a5, 4.0, 1);
    request_across_reset(9'h101, 8);
    transfer(9'h13c, 6.0, 0);

    $display("PASS ring_node: in %0d transfers the STATUS mirror captured at ring edge %0d after the request rose, with the acknowledge, one edge after the synchronized request, and read 0 after %0d ring resets with the request held high",
             transfers, CAPTURE_EDGE, stale_requests);
    $finish;
  end

  initial begin
    #(200.0 * PERIOD_NS);
    fail("watchdog");
  end

endmodule
