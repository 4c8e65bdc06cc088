// ----------------------------------------------------------------------------
// clock_gate_tb.sv  -  unit test of the clock gate wrapper
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module clock_gate_tb;

  localparam real PERIOD_NS   = 1.0;
  localparam real INPUT_DELAY = 0.1;
  localparam int  WINDOW      = 8;

  // ==========================================================================
  // Clock and the gate
  // ==========================================================================
  logic clk         = 1'b0;
  logic enable      = 1'b0;
  logic reset       = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  mz_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Every rising edge counts, from X as well as from 0
  int gated_edges = 0;

  always @(posedge gated_clk) gated_edges++;

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic fail(input string reason);
    $display("FAIL clock_gate: %s", reason);
    $fatal(1, "clock gate check failed");
  endtask

  function automatic string inputs_text(input logic [2:0] code);
    return $sformatf("enable %b, reset %b, scan_en %b", code[0], code[1], code[2]);
  endfunction

  // The inputs change a tenth of a period after a clock edge, as a register
  // of the same clock drives them. The gate must follow from the next edge
  // on, and the clock must pass whole or not at all.
  task automatic check_window(input logic [2:0] code);
    int   expected_edges;
    logic expected_high;

    {test_enable, reset, enable} = code;
    expected_high  = |code;
    expected_edges = expected_high ? WINDOW : 0;
    gated_edges    = 0;

    repeat (WINDOW) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (gated_clk !== expected_high)
        fail($sformatf("gated clock %b in the high phase with %s", gated_clk, inputs_text(code)));
      @(negedge clk);
      #(PERIOD_NS / 4.0);
      if (gated_clk !== 1'b0)
        fail($sformatf("gated clock %b in the low phase with %s", gated_clk, inputs_text(code)));
    end

    if (gated_edges != expected_edges)
      fail($sformatf("%0d rising edges in %0d clock cycles with %s, expected %0d",
                     gated_edges, WINDOW, inputs_text(code), expected_edges));

    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Each opening combination follows a closed window, so every input is
  // seen to open the gate and to let it close again.
  initial begin
    @(posedge clk);
    #(INPUT_DELAY);

    for (int code = 1; code < 8; code++) begin
      check_window(3'd0);
      check_window(3'(code));
    end
    check_window(3'd0);

    $display("PASS clock_gate: no edge in %0d cycles with enable, reset and scan_en low, %0d of %0d edges passed with each of the 7 other input combinations",
             8 * WINDOW, WINDOW, WINDOW);
    $finish;
  end

  initial begin
    #(200.0 * PERIOD_NS);
    fail("watchdog");
  end

endmodule
