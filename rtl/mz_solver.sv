// ----------------------------------------------------------------------------
// mz_solver.sv  -  2x2 two-source solve, fallback and noise
// ----------------------------------------------------------------------------
module mz_solver (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      start,
  input  logic                      start_bank,
  input  logic signed [3:0][25:0]   c0_re,
  input  logic signed [3:0][25:0]   c0_im,
  input  logic signed [3:0][25:0]   c1_re,
  input  logic signed [3:0][25:0]   c1_im,
  input  logic [3:0][25:0]          energy,
  input  logic signed [25:0]        rho_re,
  input  logic signed [25:0]        rho_im,
  input  logic [8:0]                count,
  input  logic [15:0]               thr_det,
  input  logic [15:0]               thr_res,
  input  logic [27:0]               thr_noise,
  output logic                      start_allowed,
  output logic                      done,
  output logic                      done_bank,
  output mz_pkg::gain_set_t         result
);

  // Step tokens
  // Multiplier operands are loaded in the cycle before their step, the start
  // cycle for step 0. A second solve may start once the first has reached
  // step 18, because from there on the two never use the same multiplier,
  // table or register.
  logic [22:0] step;
  logic [22:0] load;
  logic        result_bank;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      step <= '0;
    end else begin
      step <= {step[21:0], start};
    end
  end

  assign load          = {step[21:0], start};
  assign start_allowed = ~(start | (|step[16:0]));
  assign done          = step[22];
  assign done_bank     = result_bank;

  always_ff @(posedge clk) begin
    if (step[17]) begin
      result_bank <= start_bank;
    end
  end

  // One reciprocal unit for N, D, N - 1, N - 2 and the noise
  logic [37:0] recip_input;
  logic [15:0] recip_mantissa;
  logic [5:0]  recip_exponent;
  logic [28:0] det;
  logic [37:0] noise1;
  logic [37:0] noise2;
  logic        fallback;

  always_comb begin
    recip_input = '0;
    if (step[0]) begin
      recip_input = 38'(count);
    end
    if (step[4]) begin
      recip_input = 38'(det);
    end
    if (step[5]) begin
      recip_input = 38'(count - 9'd1);
    end
    if (step[6]) begin
      recip_input = 38'(count - 9'd2);
    end
    if (step[21]) begin
      recip_input = fallback ? noise1 : noise2;
    end
  end

  mz_reciprocal #(
    .WIDTH (38)
  ) u_reciprocal (
    .clk      (clk),
    .x        (recip_input),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  logic [15:0] recip_count;
  logic [5:0]  exp_count;
  logic [15:0] recip_det;
  logic [5:0]  exp_det;
  logic [15:0] recip_noise1;
  logic [5:0]  exp_noise1;
  logic [15:0] recip_noise2;
  logic [5:0]  exp_noise2;

  // The noise divisors 4 (N - K) share the mantissa of N - K
  always_ff @(posedge clk) begin
    if (step[1]) begin
      recip_count <= recip_mantissa;
      exp_count   <= recip_exponent;
    end
    if (step[5]) begin
      recip_det <= recip_mantissa;
      exp_det   <= recip_exponent;
    end
    if (step[6]) begin
      recip_noise1 <= recip_mantissa;
      exp_noise1   <= recip_exponent + 6'd2;
    end
    if (step[7]) begin
      recip_noise2 <= recip_mantissa;
      exp_noise2   <= recip_exponent + 6'd2;
    end
  end

  // Antenna datapaths
  logic signed [3:0][15:0] g0_re;
  logic signed [3:0][15:0] g0_im;
  logic signed [3:0][15:0] g1_re;
  logic signed [3:0][15:0] g1_im;
  logic signed [3:0][15:0] gc_re;
  logic signed [3:0][15:0] gc_im;
  logic signed [29:0]      res1_antenna [4];
  logic signed [29:0]      res2_antenna [4];

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    mz_solver_antenna u_antenna (
      .clk         (clk),
      .load        (load[16:0]),
      .step        (step[16:0]),
      .c0_re       (c0_re[a]),
      .c0_im       (c0_im[a]),
      .c1_re       (c1_re[a]),
      .c1_im       (c1_im[a]),
      .energy      (energy[a]),
      .rho_re      (rho_re),
      .rho_im      (rho_im),
      .count       (count),
      .recip_count (recip_count),
      .exp_count   (exp_count),
      .recip_det   (recip_det),
      .exp_det     (exp_det),
      .g0_re       (g0_re[a]),
      .g0_im       (g0_im[a]),
      .g1_re       (g1_re[a]),
      .g1_im       (g1_im[a]),
      .gc_re       (gc_re[a]),
      .gc_im       (gc_im[a]),
      .res1        (res1_antenna[a]),
      .res2        (res2_antenna[a])
    );
  end

  // Residuals summed over the antennas, floored at zero
  logic signed [31:0] res1_total;
  logic signed [31:0] res2_total;
  logic [30:0]        res1;
  logic [30:0]        res2;

  always_comb begin
    res1_total = (32'(res1_antenna[0]) + 32'(res1_antenna[1])) + (32'(res1_antenna[2]) + 32'(res1_antenna[3]));
    res2_total = (32'(res2_antenna[0]) + 32'(res2_antenna[1])) + (32'(res2_antenna[2]) + 32'(res2_antenna[3]));
  end

  always_ff @(posedge clk) begin
    if (step[12]) begin
      res1 <= res1_total[31] ? '0 : res1_total[30:0];
    end
    if (step[17]) begin
      res2 <= res2_total[31] ? '0 : res2_total[30:0];
    end
  end

  // Common multiplier: |rho|^2, thresholds, noise
  logic [16:0]        count_squared;
  logic signed [32:0] common_a;
  logic signed [25:0] common_b;
  logic signed [58:0] common_product;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      count_squared <= 17'(count * count);
    end
  end

  always_ff @(posedge clk) begin
    common_a <= '0;
    common_b <= '0;
    if (load[0]) begin
      common_a <= 33'(rho_re);
      common_b <= rho_re;
    end
    if (load[1]) begin
      common_a <= 33'(rho_im);
      common_b <= rho_im;
    end
    if (load[2]) begin
      common_a <= $signed({16'd0, count_squared});
      common_b <= $signed({10'd0, thr_det});
    end
    // The noise products take the totals before the floor at zero. A negative
    // total rounds to zero or less and gives way to the threshold, as zero would.
    if (load[13]) begin
      common_a <= 33'(res1_total);
      common_b <= $signed({10'd0, recip_noise1});
    end
    if (load[16]) begin
      common_a <= $signed({2'd0, res1});
      common_b <= $signed({10'd0, thr_res});
    end
    if (load[18]) begin
      common_a <= 33'(res2_total);
      common_b <= $signed({10'd0, recip_noise2});
    end
  end

  mz_multiplier #(
    .A_WIDTH (33),
    .B_WIDTH (26),
    .CHUNK   (7)
  ) u_common (
    .clk     (clk),
    .a       (common_a),
    .b       (common_b),
    .product (common_product)
  );

  // Determinant and its test
  logic [51:0] rho_squared;
  logic [36:0] rho_rounded;
  logic [28:0] count_scaled;
  logic        fb_det;

  assign rho_rounded  = 37'((53'(rho_squared) + 53'(common_product)) >> 16);
  assign count_scaled = {count_squared, 12'd0};

  always_ff @(posedge clk) begin
    if (step[2]) begin
      rho_squared <= 52'(common_product) + 52'd32768;
    end
    if (step[3]) begin
      det <= (37'(count_scaled) > rho_rounded) ? count_scaled - rho_rounded[28:0] : '0;
    end
    if (step[4]) begin
      fb_det <= {det, 4'd0} < 33'(common_product);
    end
  end

  // Residual test and fallback
  always_ff @(posedge clk) begin
    if (step[18]) begin
      fallback <= fb_det | ({res2, 16'd0} >= 47'(common_product));
    end
  end

  // Noise, rhu(res R_q, e_q + 6) floored by the threshold
  logic [5:0]         noise_shift;
  logic signed [58:0] noise_shifted;
  logic signed [58:0] noise_rounded;
  logic [37:0]        noise_next;

  always_ff @(posedge clk) begin
    noise_shift <= step[14] ? exp_noise1 + 6'd5 : exp_noise2 + 6'd5;
  end

  assign noise_shifted = common_product >>> noise_shift;
  assign noise_rounded = (noise_shifted + 59'sd1) >>> 1;
  assign noise_next    = (noise_rounded > $signed({31'd0, thr_noise})) ? 38'(noise_rounded) : 38'(thr_noise);

  always_ff @(posedge clk) begin
    if (step[15]) begin
      noise1 <= noise_next;
    end
    if (step[20]) begin
      noise2 <= noise_next;
    end
  end

  // Gain set, taken by the estimator at step 22
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      result.g0_re[a] = fallback ? gc_re[a] : g0_re[a];
      result.g0_im[a] = fallback ? gc_im[a] : g0_im[a];
      result.g1_re[a] = fallback ? 16'sd0 : g1_re[a];
      result.g1_im[a] = fallback ? 16'sd0 : g1_im[a];
    end
    result.llr_r    = recip_mantissa;
    result.llr_e    = recip_exponent[4:0];
    result.fallback = fallback;
  end

endmodule
