// ----------------------------------------------------------------------------
// mz_solver_antenna.sv  -  per-antenna gains and residuals of the solve
// ----------------------------------------------------------------------------
module mz_solver_antenna (
  input  logic                clk,
  input  logic [16:0]         load,
  input  logic [16:0]         step,
  input  logic signed [25:0]  c0_re,
  input  logic signed [25:0]  c0_im,
  input  logic signed [25:0]  c1_re,
  input  logic signed [25:0]  c1_im,
  input  logic [25:0]         energy,
  input  logic signed [25:0]  rho_re,
  input  logic signed [25:0]  rho_im,
  input  logic [8:0]          count,
  input  logic [15:0]         recip_count,
  input  logic [5:0]          exp_count,
  input  logic [15:0]         recip_det,
  input  logic [5:0]          exp_det,
  output logic signed [15:0]  g0_re,
  output logic signed [15:0]  g0_im,
  output logic signed [15:0]  g1_re,
  output logic signed [15:0]  g1_im,
  output logic signed [15:0]  gc_re,
  output logic signed [15:0]  gc_im,
  output logic signed [29:0]  res1,
  output logic signed [29:0]  res2
);

  localparam int ACC_WIDTH = 54;

  function automatic logic signed [15:0] sat16(input logic signed [55:0] x);
    if (x > 56'sd32767) begin
      sat16 = 16'sd32767;
    end else if (x < -56'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = x[15:0];
    end
  endfunction

  // Wide multiplier: Gram terms, residual dot products
  // Operands are registered in the cycle before their step. Gains and the last
  // n term are taken from the logic that writes them, in that same cycle. The
  // signs of the n terms are applied to rho here, so that the accumulator only
  // adds. Sums of at most 288 beats of 17 bits keep rho inside 26 bits when
  // negated.
  logic signed [25:0] wide_a;
  logic signed [25:0] wide_b;
  logic signed [51:0] wide_product;
  logic signed [15:0] gain_saturated;
  logic signed [38:0] term_next;

  always_ff @(posedge clk) begin
    wide_a <= '0;
    if (load[0] | load[2] | load[4] | load[6]) begin
      wide_a <= -rho_re;
    end
    if (load[1] | load[7]) begin
      wide_a <= rho_im;
    end
    if (load[3] | load[5]) begin
      wide_a <= -rho_im;
    end
    if (load[8]) begin
      wide_a <= 26'(gc_re);
    end
    if (load[9] | load[11] | load[12] | load[13] | load[14]) begin
      wide_a <= 26'(gain_saturated);
    end
  end

  always_ff @(posedge clk) begin
    wide_b <= '0;
    if (load[4] | load[7] | load[8] | load[11]) begin
      wide_b <= c0_re;
    end
    if (load[5] | load[6] | load[9] | load[12]) begin
      wide_b <= c0_im;
    end
    if (load[0] | load[3] | load[13]) begin
      wide_b <= c1_re;
    end
    if (load[1] | load[2] | load[14]) begin
      wide_b <= c1_im;
    end
  end

  mz_multiplier #(
    .A_WIDTH (26),
    .B_WIDTH (26),
    .CHUNK   (9)
  ) u_wide (
    .clk     (clk),
    .a       (wide_a),
    .b       (wide_b),
    .product (wide_product)
  );

  // Scaling multiplier: N times c, c times R_N, n times R_D
  logic signed [16:0] scale_a;
  logic signed [38:0] scale_b;
  logic signed [55:0] scale_product;
  logic signed [38:0] solve_term [2];

  always_ff @(posedge clk) begin
    scale_a <= '0;
    if (load[0] | load[2] | load[4] | load[6]) begin
      scale_a <= $signed({8'd0, count});
    end
    if (load[3] | load[5]) begin
      scale_a <= $signed({1'b0, recip_count});
    end
    if (load[7] | load[8] | load[9] | load[10]) begin
      scale_a <= $signed({1'b0, recip_det});
    end
  end

  always_ff @(posedge clk) begin
    scale_b <= '0;
    if (load[0] | load[3]) begin
      scale_b <= 39'(c0_re);
    end
    if (load[2] | load[5]) begin
      scale_b <= 39'(c0_im);
    end
    if (load[4]) begin
      scale_b <= 39'(c1_re);
    end
    if (load[6]) begin
      scale_b <= 39'(c1_im);
    end
    if (load[7] | load[9]) begin
      scale_b <= solve_term[0];
    end
    if (load[8]) begin
      scale_b <= solve_term[1];
    end
    if (load[10]) begin
      scale_b <= term_next;
    end
  end

  mz_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (39),
    .CHUNK   (13)
  ) u_scale (
    .clk     (clk),
    .a       (scale_a),
    .b       (scale_b),
    .product (scale_product)
  );

  // Dot-product accumulator for the four n terms and both residuals
  logic signed [ACC_WIDTH-1:0] accumulator;
  logic signed [ACC_WIDTH-1:0] wide_extended;
  logic signed [ACC_WIDTH-1:0] count_term;
  logic signed [ACC_WIDTH-1:0] closing_sum;

  assign wide_extended = ACC_WIDTH'(wide_product);
  assign count_term    = ACC_WIDTH'(scale_product) <<< 14;
  assign closing_sum   = accumulator + wide_extended;

  // n = N c - rhu(x, 14) is formed as (N c 2^14 - x + 2^13 - 1) >> 14
  always_ff @(posedge clk) begin
    if (step[2] | step[4] | step[6] | step[8]) begin
      accumulator <= count_term + wide_extended + ACC_WIDTH'(8191);
    end
    if (step[10] | step[13]) begin
      accumulator <= wide_extended + ACC_WIDTH'(8192);
    end
    if (step[14] | step[15]) begin
      accumulator <= closing_sum;
    end
  end

  assign term_next = 39'(closing_sum >>> 14);

  always_ff @(posedge clk) begin
    if (step[3] | step[7]) begin
      solve_term[0] <= term_next;
    end
    if (step[5]) begin
      solve_term[1] <= term_next;
    end
  end

  // Residuals
  always_ff @(posedge clk) begin
    if (step[11]) begin
      res1 <= $signed({4'd0, energy}) - 30'(closing_sum >>> 14);
    end
    if (step[16]) begin
      res2 <= $signed({4'd0, energy}) - 30'(closing_sum >>> 14);
    end
  end

  // Gains, rhu(c0 R_N, e_N + 15) and rhu(n R_D, e_D + 3), in two cycles
  logic [5:0]         shift;
  logic signed [55:0] gain_shifted;
  logic signed [55:0] gain_rounded;

  always_ff @(posedge clk) begin
    shift <= (step[4] | step[6]) ? exp_count + 6'd14 : exp_det + 6'd2;
  end

  always_ff @(posedge clk) begin
    gain_shifted <= scale_product >>> shift;
  end

  assign gain_rounded   = (gain_shifted + 56'sd1) >>> 1;
  assign gain_saturated = sat16(gain_rounded);

  always_ff @(posedge clk) begin
    if (step[6]) begin
      gc_re <= gain_saturated;
    end
    if (step[8]) begin
      gc_im <= gain_saturated;
    end
    if (step[10]) begin
      g0_re <= gain_saturated;
    end
    if (step[11]) begin
      g0_im <= gain_saturated;
    end
    if (step[12]) begin
      g1_re <= gain_saturated;
    end
    if (step[13]) begin
      g1_im <= gain_saturated;
    end
  end

endmodule
