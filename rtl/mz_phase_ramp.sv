// ----------------------------------------------------------------------------
// mz_phase_ramp.sv  -  phase ramps of both sources for one RE
// ----------------------------------------------------------------------------
module mz_phase_ramp (
  input  logic               clk,
  input  logic               load,
  input  logic [5:0]         rb,
  input  logic [3:0]         sc,
  input  logic [1:0]         sym,
  input  logic [15:0]        phase0,
  input  logic [15:0]        delay0,
  input  logic [15:0]        doppler0,
  input  logic [15:0]        phase1,
  input  logic [15:0]        delay1,
  input  logic [15:0]        doppler1,
  output logic signed [15:0] cosine0,
  output logic signed [15:0] sine0,
  output logic signed [15:0] minus_sine0,
  output logic signed [15:0] cosine1,
  output logic signed [15:0] sine1,
  output logic signed [15:0] minus_sine1
);

  logic [13:0] delay0_times3_q;
  logic [15:0] symbol_step0;
  logic [15:0] symbol_step1;
  logic [15:0] theta0;
  logic [9:0]  index0_q;
  logic [9:0]  subcarrier;
  logic [9:0]  subcarrier_q;
  logic [15:0] base1_q;
  logic [15:0] theta1;
  logic [9:0]  index1_q;
  logic [9:0]  table_phase;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] table_minus_sine;
  logic signed [15:0] first_cosine_q;
  logic signed [15:0] first_sine_q;
  logic signed [15:0] first_minus_sine_q;

  // The configuration is static during a slot, so 3 * delay0 is registered.
  // The source 0 phase then needs no subcarrier sum and fits in the tag cycle.
  always_ff @(posedge clk) begin
    delay0_times3_q <= {delay0[12:0], 1'b0} + delay0[13:0];
  end

  // Symbol terms
  always_comb begin
    symbol_step0 = (sym[0] ? doppler0 : 16'd0) + (sym[1] ? {doppler0[14:0], 1'b0} : 16'd0);
    symbol_step1 = (sym[0] ? doppler1 : 16'd0) + (sym[1] ? {doppler1[14:0], 1'b0} : 16'd0);
  end

  // Source 0 phase in cycle t0, source 1 phase in t0 + 1
  always_comb begin
    theta0 = phase0 + symbol_step0 + 16'(rb * {delay0_times3_q, 2'b00}) + 16'(sc * delay0);
    subcarrier = 10'(rb) * 10'd12 + 10'(sc);
  end

  always_ff @(posedge clk) begin
    index0_q <= theta0[15:6];
    subcarrier_q <= subcarrier;
    base1_q <= phase1 + symbol_step1;
  end

  always_comb begin
    theta1 = base1_q + 16'(subcarrier_q * delay1);
  end

  always_ff @(posedge clk) begin
    index1_q <= theta1[15:6];
  end

  // One table serves both sources: source 0 in t0 + 1, source 1 in the load
  // cycle t0 + 2. Tags are four cycles apart, so the two reads never meet.
  assign table_phase = load ? index1_q : index0_q;

  mz_sine_lookup u_lookup (
    .phase      (table_phase),
    .cosine     (table_cosine),
    .sine       (table_sine),
    .minus_sine (table_minus_sine)
  );

  always_ff @(posedge clk) begin
    first_cosine_q <= table_cosine;
    first_sine_q <= table_sine;
    first_minus_sine_q <= table_minus_sine;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cosine0 <= first_cosine_q;
      sine0 <= first_sine_q;
      minus_sine0 <= first_minus_sine_q;
      cosine1 <= table_cosine;
      sine1 <= table_sine;
      minus_sine1 <= table_minus_sine;
    end
  end

endmodule
