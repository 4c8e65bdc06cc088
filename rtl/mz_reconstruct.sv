// ----------------------------------------------------------------------------
// mz_reconstruct.sv  -  channel reconstruction or pilot correlation
// ----------------------------------------------------------------------------
module mz_reconstruct (
  input  logic               clk,
  input  logic [2:0]         pilot,
  input  logic signed [15:0] cosine0,
  input  logic signed [15:0] sine0,
  input  logic signed [15:0] minus_sine0,
  input  logic signed [15:0] cosine1,
  input  logic signed [15:0] sine1,
  input  logic signed [15:0] minus_sine1,
  input  logic signed [15:0] g0_re,
  input  logic signed [15:0] g0_im,
  input  logic signed [15:0] g1_re,
  input  logic signed [15:0] g1_im,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  output logic signed [18:0] h_re,
  output logic signed [18:0] h_im,
  output logic signed [16:0] p0_re,
  output logic signed [16:0] p0_im,
  output logic signed [16:0] p1_re,
  output logic signed [16:0] p1_im
);

  // pilot[n] is the mode of stage n + 1. Four pair sums serve both modes.
  // Data REs give h_re = S0 + S1 and h_im = S2 + S3, pilot REs give
  // p0 = (S0, S2) and p1 = (S1, S3). The ramp supplies -sin because the sign
  // of a sine term depends on the mode. Every product is split into 8-bit
  // halves of its second operand to fit the clock.

  logic signed [15:0] ramp [8];
  logic signed [15:0] operand [4];
  logic signed [15:0] factor [8];
  logic signed [24:0] low [4];
  logic signed [24:0] high [4];
  logic signed [24:0] low_q [4];
  logic signed [24:0] high_q [4];
  logic signed [33:0] offset [4];
  logic signed [33:0] sum [4];
  logic signed [33:0] sum_q [4];
  logic signed [33:0] h_re_full;
  logic signed [33:0] h_im_full;
  logic [67:0]        pilot_word;
  logic [67:0]        result_q;

  // Operand selection, products taken in pairs (0, 1) .. (6, 7)
  always_comb begin
    operand[0] = pilot[0] ? z_re : g0_re;
    operand[1] = pilot[0] ? z_im : g0_im;
    operand[2] = pilot[0] ? z_re : g1_re;
    operand[3] = pilot[0] ? z_im : g1_im;
    ramp[0] = cosine0;
    ramp[1] = pilot[0] ? sine0 : minus_sine0;
    ramp[2] = cosine1;
    ramp[3] = pilot[0] ? sine1 : minus_sine1;
    ramp[4] = pilot[0] ? minus_sine0 : sine0;
    ramp[5] = cosine0;
    ramp[6] = pilot[0] ? minus_sine1 : sine1;
    ramp[7] = cosine1;
    factor[0] = operand[0];
    factor[1] = operand[1];
    factor[2] = operand[2];
    factor[3] = operand[3];
    factor[4] = operand[0];
    factor[5] = operand[1];
    factor[6] = operand[2];
    factor[7] = operand[3];
  end

  // Stage 1: pair sums of the half products
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low[k] = 25'(ramp[2*k] * $signed({1'b0, factor[2*k][7:0]})) + 25'(ramp[2*k+1] * $signed({1'b0, factor[2*k+1][7:0]}));
      high[k] = 25'(ramp[2*k] * $signed(factor[2*k][15:8])) + 25'(ramp[2*k+1] * $signed(factor[2*k+1][15:8]));
    end
  end

  // The stage registers are written element by element. A reader that sees
  // an array assigned whole may name its bits as one vector (low_q[74] for
  // low_q[1][24]), and the RTL comparison then cannot pair them by name.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      low_q[k] <= low[k];
      high_q[k] <= high[k];
    end
  end

  // Stage 2: pair sums with rounding offsets
  always_comb begin
    if (pilot[1]) begin
      offset[0] = 34'sd16384;
      offset[1] = 34'sd16384;
      offset[2] = 34'sd16384;
      offset[3] = 34'sd16384;
    end else begin
      offset[0] = 34'sd8192;
      offset[1] = 34'sd0;
      offset[2] = 34'sd8192;
      offset[3] = 34'sd0;
    end
    for (int k = 0; k < 4; k++) begin
      sum[k] = 34'(low_q[k]) + (34'(high_q[k]) <<< 8) + offset[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum_q[k] <= sum[k];
    end
  end

  // Stage 3: channel sums or pilot products, sharing one register
  always_comb begin
    h_re_full = sum_q[0] + sum_q[1];
    h_im_full = sum_q[2] + sum_q[3];
    pilot_word = {sum_q[0][31:15], sum_q[2][31:15], sum_q[1][31:15], sum_q[3][31:15]};
  end

  // The data result occupies the low 38 bits, so the upper bits load the
  // pilot products in both modes and need no select.
  always_ff @(posedge clk) begin
    result_q[67:38] <= pilot_word[67:38];
    if (pilot[2]) begin
      result_q[37:0] <= pilot_word[37:0];
    end else begin
      result_q[37:0] <= {h_re_full[32:14], h_im_full[32:14]};
    end
  end

  always_comb begin
    h_re = result_q[37:19];
    h_im = result_q[18:0];
    p0_re = result_q[67:51];
    p0_im = result_q[50:34];
    p1_re = result_q[33:17];
    p1_im = result_q[16:0];
  end

endmodule
