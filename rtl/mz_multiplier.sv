// ----------------------------------------------------------------------------
// mz_multiplier.sv  -  pipelined signed multiplier, one or two stages
// ----------------------------------------------------------------------------
module mz_multiplier #(
  parameter int A_WIDTH = 26,
  parameter int B_WIDTH = 26,
  parameter int CHUNK   = 9,
  parameter bit SPLIT   = 1'b1
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int CHUNKS  = (B_WIDTH + CHUNK - 1) / CHUNK;
  localparam int P_WIDTH = A_WIDTH + CHUNK + 1;
  localparam int WIDTH   = A_WIDTH + B_WIDTH;

  if (SPLIT) begin : g_split

    // Stage 1: partial products of B chunks, lower chunks unsigned, top chunk signed
    logic signed [P_WIDTH-1:0] partial [CHUNKS];

    for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
      localparam int LOW  = i * CHUNK;
      localparam int HIGH = (LOW + CHUNK < B_WIDTH) ? LOW + CHUNK - 1 : B_WIDTH - 1;

      logic signed [HIGH-LOW+1:0] digit;

      if (i == CHUNKS - 1) begin : g_top
        assign digit = $signed({b[HIGH], b[HIGH:LOW]});
      end else begin : g_low
        assign digit = $signed({1'b0, b[HIGH:LOW]});
      end

      always_ff @(posedge clk) begin
        partial[i] <= P_WIDTH'(a * digit);
      end
    end

    // Stage 2: weighted sum
    logic signed [WIDTH-1:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < CHUNKS; i++) begin
        total = total + (WIDTH'(partial[i]) <<< (i * CHUNK));
      end
    end

    always_ff @(posedge clk) begin
      product <= total;
    end

  end else begin : g_single

    always_ff @(posedge clk) begin
      product <= a * b;
    end

  end

endmodule
