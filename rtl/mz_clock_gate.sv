// ----------------------------------------------------------------------------
// mz_clock_gate.sv  -  clock gate cell wrapper
// ----------------------------------------------------------------------------
module mz_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Reset opens the gate so that gated flops see edges while it is asserted
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
