// ----------------------------------------------------------------------------
// mz_mrc.sv  -  combining product conj(h) y or pilot energy
// ----------------------------------------------------------------------------
module mz_mrc (
  input  logic               clk,
  input  logic [1:0]         pilot,
  input  logic               first,
  input  logic signed [18:0] h_re,
  input  logic signed [18:0] h_im,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic signed [16:0] minus_y_re,
  output logic signed [34:0] m_re,
  output logic signed [34:0] m_im
);

  // pilot[n] is the mode of stage n + 1. Pilot REs put z in place of h, so
  // m_re becomes |z|^2. The negated real part of y turns m_im into a plain
  // sum, and every product is split into 8-bit halves of y to fit the clock.

  logic signed [18:0] channel_re;
  logic signed [18:0] channel_im;
  logic signed [27:0] low_re;
  logic signed [27:0] high_re;
  logic signed [27:0] low_im;
  logic signed [27:0] high_im;
  logic signed [27:0] low_re_q;
  logic signed [27:0] high_re_q;
  logic signed [27:0] low_im_q;
  logic signed [27:0] high_im_q;
  logic signed [34:0] offset;

  // Stage 1: pair sums of the half products
  always_comb begin
    channel_re = pilot[0] ? 19'(y_re) : h_re;
    channel_im = pilot[0] ? 19'(y_im) : h_im;
    low_re = 28'(channel_re * $signed({1'b0, y_re[7:0]})) + 28'(channel_im * $signed({1'b0, y_im[7:0]}));
    high_re = 28'(channel_re * $signed(y_re[15:8])) + 28'(channel_im * $signed(y_im[15:8]));
    low_im = 28'(channel_re * $signed({1'b0, y_im[7:0]})) + 28'(channel_im * $signed({1'b0, minus_y_re[7:0]}));
    high_im = 28'(channel_re * $signed(y_im[15:8])) + 28'(channel_im * $signed(minus_y_re[16:8]));
  end

  always_ff @(posedge clk) begin
    low_re_q <= low_re;
    high_re_q <= high_re;
    low_im_q <= low_im;
    high_im_q <= high_im;
  end

  // Stage 2: sums with the rounding offset of the energy or of the antenna sum
  always_comb begin
    if (pilot[1]) begin
      offset = 35'sd16384;
    end else if (first) begin
      offset = 35'sd512;
    end else begin
      offset = 35'sd0;
    end
  end

  always_ff @(posedge clk) begin
    m_re <= 35'(low_re_q) + (35'(high_re_q) <<< 8) + offset;
    m_im <= 35'(low_im_q) + (35'(high_im_q) <<< 8) + offset;
  end

endmodule
