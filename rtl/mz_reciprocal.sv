// ----------------------------------------------------------------------------
// mz_reciprocal.sv  -  normalized reciprocal from the 256-entry table
// ----------------------------------------------------------------------------
module mz_reciprocal #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] x,
  output logic [15:0]      mantissa,
  output logic [5:0]       exponent
);

  // Leading one, zero taken as one
  logic [5:0]       lead;
  logic [WIDTH-1:0] normal;
  logic [7:0]       index;

  always_comb begin
    lead = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (x[i]) begin
        lead = 6'(i);
      end
    end
  end

  // Eight bits below the leading one
  always_comb begin
    normal = x << (6'(WIDTH - 1) - lead);
  end

  always_ff @(posedge clk) begin
    index    <= 8'(normal >> (WIDTH - 9));
    exponent <= lead;
  end

  // Table read in the second cycle
  always_comb begin
    mantissa = mz_tables_pkg::recip_table(index);
  end

endmodule
