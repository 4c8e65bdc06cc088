// ----------------------------------------------------------------------------
// mz_llr_scale.sv  -  noise scaling, rounding and saturation of LLRs
// ----------------------------------------------------------------------------
module mz_llr_scale (
  input  logic               clk,
  input  logic signed [26:0] sum_re,
  input  logic signed [26:0] sum_im,
  input  logic [15:0]        scale,
  input  logic [4:0]         exponent,
  output logic signed [5:0]  llr_re,
  output logic signed [5:0]  llr_im
);

  // rhu(x, n) is computed as (floor(x / 2^(n-1)) + 1) >> 1, so the shift by
  // e + 9 is split between stages 2 and 3 and only a 1 is added at the end.

  logic signed [34:0] low_re;
  logic signed [34:0] high_re;
  logic signed [34:0] low_im;
  logic signed [34:0] high_im;
  logic signed [34:0] low_re_q;
  logic signed [34:0] high_re_q;
  logic signed [34:0] low_im_q;
  logic signed [34:0] high_im_q;
  logic [4:0]         exponent_q1;
  logic [2:0]         exponent_q2;
  logic signed [42:0] product_re;
  logic signed [42:0] product_im;
  logic signed [33:0] coarse_re;
  logic signed [33:0] coarse_im;
  logic signed [33:0] coarse_re_q;
  logic signed [33:0] coarse_im_q;
  logic signed [33:0] fine_re;
  logic signed [33:0] fine_im;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;

  // Stage 1: half products with the noise reciprocal
  always_comb begin
    low_re = sum_re * $signed({1'b0, scale[7:0]});
    high_re = sum_re * $signed({1'b0, scale[15:8]});
    low_im = sum_im * $signed({1'b0, scale[7:0]});
    high_im = sum_im * $signed({1'b0, scale[15:8]});
  end

  always_ff @(posedge clk) begin
    low_re_q <= low_re;
    high_re_q <= high_re;
    low_im_q <= low_im;
    high_im_q <= high_im;
    exponent_q1 <= exponent;
  end

  // Stage 2: full product, shift by 9 plus a multiple of 8
  always_comb begin
    product_re = 43'(low_re_q) + (43'(high_re_q) <<< 8);
    product_im = 43'(low_im_q) + (43'(high_im_q) <<< 8);
    coarse_re = $signed(product_re[42:9]) >>> {exponent_q1[4:3], 3'b000};
    coarse_im = $signed(product_im[42:9]) >>> {exponent_q1[4:3], 3'b000};
  end

  always_ff @(posedge clk) begin
    coarse_re_q <= coarse_re;
    coarse_im_q <= coarse_im;
    exponent_q2 <= exponent_q1[2:0];
  end

  // Stage 3: remaining shift, round half up, saturate
  always_comb begin
    fine_re = coarse_re_q >>> exponent_q2;
    fine_im = coarse_im_q >>> exponent_q2;
    rounded_re = (fine_re + 34'sd1) >>> 1;
    rounded_im = (fine_im + 34'sd1) >>> 1;
  end

  always_ff @(posedge clk) begin
    if (rounded_re > 34'sd31) begin
      llr_re <= 6'sd31;
    end else if (rounded_re < -34'sd32) begin
      llr_re <= -6'sd32;
    end else begin
      llr_re <= rounded_re[5:0];
    end
    if (rounded_im > 34'sd31) begin
      llr_im <= 6'sd31;
    end else if (rounded_im < -34'sd32) begin
      llr_im <= -6'sd32;
    end else begin
      llr_im <= rounded_im[5:0];
    end
  end

endmodule
