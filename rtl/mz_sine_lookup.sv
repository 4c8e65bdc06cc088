// ----------------------------------------------------------------------------
// mz_sine_lookup.sv  -  cosine and sine of a 10-bit phase
// ----------------------------------------------------------------------------
module mz_sine_lookup (
  input  logic [9:0]         phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic signed [15:0] minus_sine
);

  logic [1:0]  quadrant;
  logic [7:0]  fraction;
  logic [7:0]  cosine_index;
  logic [7:0]  sine_index;
  logic [15:0] cosine_magnitude;
  logic [15:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  // Quadrant folding
  always_comb begin
    quadrant = phase[9:8];
    fraction = phase[7:0];
    cosine_index = quadrant[0] ? fraction : ~fraction;
    sine_index = quadrant[0] ? ~fraction : fraction;
    cosine_negative = quadrant[0] ^ quadrant[1];
    sine_negative = quadrant[1];
  end

  // Quarter-wave table reads
  always_comb begin
    cosine_magnitude = mz_tables_pkg::sin_table(cosine_index);
    sine_magnitude = mz_tables_pkg::sin_table(sine_index);
  end

  always_comb begin
    cosine = cosine_negative ? -$signed(cosine_magnitude) : $signed(cosine_magnitude);
    sine = sine_negative ? -$signed(sine_magnitude) : $signed(sine_magnitude);
    minus_sine = sine_negative ? $signed(sine_magnitude) : -$signed(sine_magnitude);
  end

endmodule
