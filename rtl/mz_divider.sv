// ----------------------------------------------------------------------------
// mz_divider.sv  -  restoring divider, one quotient bit per cycle
// ----------------------------------------------------------------------------
module mz_divider #(
  parameter int WIDTH         = 9,
  parameter int DIVISOR_WIDTH = 7
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic                     busy,
  output logic [WIDTH-1:0]         quotient,
  output logic [DIVISOR_WIDTH-1:0] remainder
);

  localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

  logic [COUNT_WIDTH-1:0]   steps;
  logic [DIVISOR_WIDTH:0]   partial;
  logic                     fits;

  assign partial = {remainder, quotient[WIDTH-1]};
  assign fits = partial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      steps <= '0;
      quotient <= '0;
      remainder <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps <= COUNT_WIDTH'(WIDTH);
      quotient <= dividend;
      remainder <= '0;
    end else if (busy) begin
      quotient <= {quotient[WIDTH-2:0], fits};
      if (fits) begin
        remainder <= DIVISOR_WIDTH'(partial - {1'b0, divisor});
      end else begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
      end
      steps <= steps - 1'b1;
      busy <= steps != COUNT_WIDTH'(1);
    end
  end

endmodule
