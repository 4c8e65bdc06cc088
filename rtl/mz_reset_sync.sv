// ----------------------------------------------------------------------------
// mz_reset_sync.sv  -  reset synchronizer, active-high output
// ----------------------------------------------------------------------------
module mz_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // The raw reset enters two plain flops and acts synchronously from there,
  // because the kit's scan flops have no asynchronous reset.
  mz_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
