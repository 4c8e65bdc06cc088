// ----------------------------------------------------------------------------
// mz_lane.sv  -  one antenna lane: ramps, reconstruction, MRC, LLRs
// ----------------------------------------------------------------------------
module mz_lane #(
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   tag_valid,
  input  mz_pkg::re_tag_t        tag,
  input  logic [127:0]           re_data,
  input  mz_pkg::cfg_t           cfg,
  input  mz_pkg::gain_set_t [1:0] gains,
  output mz_pkg::prod_t          prod,
  output mz_pkg::llr_t           llr
);

  // Stage n of the antenna beats holds antenna a of an RE in cycle t0 + 3 + a + n
  localparam int BEAT_STAGES = 7;
  localparam int STAGE_PROD  = 5;
  localparam int STAGE_SCALE = 6;

  typedef struct packed {
    logic pilot;
    logic bank;
    logic last;
  } re_info_t;

  typedef struct packed {
    logic       pilot;
    logic       bank;
    logic       last;
    logic [1:0] ant;
  } beat_t;

  typedef struct packed {
    logic [8:0]  addr;
    logic [3:0]  didx;
    logic        unit_last;
    logic [19:0] ctx;
  } llr_info_t;

  logic               re_valid_q1;
  logic               re_valid_q2;
  re_info_t           re_info_q1;
  re_info_t           re_info_q2;
  logic [127:0]       fanout_q;
  logic [BEAT_STAGES-1:0] beat_valid_q;
  beat_t              beat_q [BEAT_STAGES];
  logic               select_bank;
  logic [1:0]         select_ant;
  logic signed [15:0] g0_re_q;
  logic signed [15:0] g0_im_q;
  logic signed [15:0] g1_re_q;
  logic signed [15:0] g1_im_q;
  logic [31:0]        y_q [3];
  logic signed [15:0] cosine0;
  logic signed [15:0] sine0;
  logic signed [15:0] minus_sine0;
  logic signed [15:0] cosine1;
  logic signed [15:0] sine1;
  logic signed [15:0] minus_sine1;
  logic signed [16:0] minus_y_re_q;
  logic signed [18:0] h_re;
  logic signed [18:0] h_im;
  logic signed [16:0] p0_re;
  logic signed [16:0] p0_im;
  logic signed [16:0] p1_re;
  logic signed [16:0] p1_im;
  logic [67:0]        pilot_q [2];
  logic signed [34:0] m_re;
  logic signed [34:0] m_im;
  logic signed [36:0] acc_re_q;
  logic signed [36:0] acc_im_q;
  logic signed [15:0] rho_left;
  logic signed [15:0] rho_right;
  logic signed [23:0] rho_low_q;
  logic signed [23:0] rho_high_q;
  logic signed [31:0] rho_addend;
  logic signed [31:0] rho_sum;
  logic signed [31:0] rho_re_q;
  logic signed [31:0] rho_im_q;
  logic               scale_valid_q1;
  logic               scale_valid_q2;
  logic               fallback_q1;
  logic               fallback_q2;
  logic signed [5:0]  llr_re;
  logic signed [5:0]  llr_im;
  llr_info_t          info_fifo [4];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic               llr_valid_q;
  logic               llr_fallback_q;
  llr_info_t          llr_info_q;
  beat_t              prod_beat;
  logic [mz_pkg::LANE_LLR_LAT-1:0] data_tag_history_q;

  // ==========================================================================
  // RE control, cycles t0 .. t0 + 2
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      re_valid_q1 <= 1'b0;
      re_valid_q2 <= 1'b0;
    end else begin
      re_valid_q1 <= tag_valid;
      re_valid_q2 <= re_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    re_info_q1 <= '{pilot: tag.pilot, bank: tag.bank, last: tag.unit_last};
    re_info_q2 <= re_info_q1;
  end

  mz_phase_ramp u_ramp (
    .clk         (clk),
    .load        (re_valid_q2),
    .rb          (tag.rb),
    .sc          (tag.sc),
    .sym         (tag.sym),
    .phase0      (cfg.phase0),
    .delay0      (cfg.delay0),
    .doppler0    (cfg.doppler0),
    .phase1      (cfg.phase1),
    .delay1      (cfg.delay1),
    .doppler1    (cfg.doppler1),
    .cosine0     (cosine0),
    .sine0       (sine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .sine1       (sine1),
    .minus_sine1 (minus_sine1)
  );

  // ==========================================================================
  // Antenna beats
  // ==========================================================================
  // The word is taken at the end of t0 + 2 and shifted down one antenna a cycle
  always_ff @(posedge clk) begin
    if (re_valid_q2) begin
      fanout_q <= re_data;
    end else begin
      fanout_q <= {32'd0, fanout_q[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q[0] <= re_valid_q2 || (beat_valid_q[0] && beat_q[0].ant != 2'd3);
      beat_valid_q[BEAT_STAGES-1:1] <= beat_valid_q[BEAT_STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (re_valid_q2) begin
      beat_q[0] <= '{pilot: re_info_q2.pilot, bank: re_info_q2.bank, last: re_info_q2.last, ant: 2'd0};
    end else begin
      beat_q[0].ant <= beat_q[0].ant + 2'd1;
    end
    for (int n = 1; n < BEAT_STAGES; n++) begin
      beat_q[n] <= beat_q[n-1];
    end
  end

  // Gains of the next antenna, taken one cycle ahead of reconstruction
  always_comb begin
    select_bank = re_valid_q2 ? re_info_q2.bank : beat_q[0].bank;
    select_ant = re_valid_q2 ? 2'd0 : beat_q[0].ant + 2'd1;
  end

  always_ff @(posedge clk) begin
    g0_re_q <= gains[select_bank].g0_re[select_ant];
    g0_im_q <= gains[select_bank].g0_im[select_ant];
    g1_re_q <= gains[select_bank].g1_re[select_ant];
    g1_im_q <= gains[select_bank].g1_im[select_ant];
  end

  // Received sample, delayed to the combining stage
  always_ff @(posedge clk) begin
    y_q[0] <= fanout_q[31:0];
    y_q[1] <= y_q[0];
    y_q[2] <= y_q[1];
    minus_y_re_q <= -17'($signed(y_q[1][15:0]));
  end

  // ==========================================================================
  // Reconstruction and combining
  // ==========================================================================
  mz_reconstruct u_reconstruct (
    .clk         (clk),
    .pilot       ({beat_q[2].pilot, beat_q[1].pilot, beat_q[0].pilot}),
    .cosine0     (cosine0),
    .sine0       (sine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .sine1       (sine1),
    .minus_sine1 (minus_sine1),
    .g0_re       (g0_re_q),
    .g0_im       (g0_im_q),
    .g1_re       (g1_re_q),
    .g1_im       (g1_im_q),
    .z_re        (fanout_q[15:0]),
    .z_im        (fanout_q[31:16]),
    .h_re        (h_re),
    .h_im        (h_im),
    .p0_re       (p0_re),
    .p0_im       (p0_im),
    .p1_re       (p1_re),
    .p1_im       (p1_im)
  );

  always_ff @(posedge clk) begin
    pilot_q[0] <= {p0_re, p0_im, p1_re, p1_im};
    pilot_q[1] <= pilot_q[0];
  end

  mz_mrc u_mrc (
    .clk        (clk),
    .pilot      ({beat_q[4].pilot, beat_q[3].pilot}),
    .first      (beat_q[4].ant == 2'd0),
    .h_re       (h_re),
    .h_im       (h_im),
    .y_re       (y_q[2][15:0]),
    .y_im       (y_q[2][31:16]),
    .minus_y_re (minus_y_re_q),
    .m_re       (m_re),
    .m_im       (m_im)
  );

  // Sum over the four antennas, rounding offset in the first term
  always_ff @(posedge clk) begin
    if (beat_q[STAGE_PROD].ant == 2'd0) begin
      acc_re_q <= 37'(m_re);
      acc_im_q <= 37'(m_im);
    end else begin
      acc_re_q <= acc_re_q + 37'(m_re);
      acc_im_q <= acc_im_q + 37'(m_im);
    end
  end

  // ==========================================================================
  // Gram term, one product per antenna cycle
  // ==========================================================================
  // Order: cos0 cos1, sin0 sin1, cos0 sin1, -sin0 cos1
  always_comb begin
    case (beat_q[0].ant)
      2'd0:    rho_left = cosine0;
      2'd1:    rho_left = sine0;
      2'd2:    rho_left = cosine0;
      default: rho_left = minus_sine0;
    endcase
    rho_right = (beat_q[0].ant[0] ^ beat_q[0].ant[1]) ? sine1 : cosine1;
  end

  always_ff @(posedge clk) begin
    rho_low_q <= rho_left * $signed({1'b0, rho_right[7:0]});
    rho_high_q <= rho_left * $signed(rho_right[15:8]);
  end

  always_comb begin
    case (beat_q[1].ant)
      2'd1:    rho_addend = rho_re_q;
      2'd3:    rho_addend = rho_im_q;
      default: rho_addend = 32'sd8192;
    endcase
    rho_sum = rho_addend + 32'(rho_low_q) + (32'(rho_high_q) <<< 8);
  end

  always_ff @(posedge clk) begin
    if (beat_q[1].ant[1]) begin
      rho_im_q <= rho_sum;
    end else begin
      rho_re_q <= rho_sum;
    end
  end

  // ==========================================================================
  // Pilot products, rho with antenna 0
  // ==========================================================================
  assign prod_beat = beat_q[STAGE_PROD];

  always_comb begin
    prod.valid = beat_valid_q[STAGE_PROD] && prod_beat.pilot;
    prod.ant = prod_beat.ant;
    prod.bank = prod_beat.bank;
    prod.p0_re = pilot_q[1][67:51];
    prod.p0_im = pilot_q[1][50:34];
    prod.p1_re = pilot_q[1][33:17];
    prod.p1_im = pilot_q[1][16:0];
    prod.energy = m_re[31:15];
    prod.rho_valid = prod.valid && prod_beat.ant == 2'd0;
    prod.rho_re = rho_re_q[30:14];
    prod.rho_im = rho_im_q[30:14];
    prod.last = prod.valid && prod_beat.last && prod_beat.ant == 2'd3;
  end

  // ==========================================================================
  // LLR scaling, cycles t0 + 12 .. t0 + 14
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid_q1 <= 1'b0;
      scale_valid_q2 <= 1'b0;
      llr_valid_q <= 1'b0;
    end else begin
      scale_valid_q1 <= beat_valid_q[STAGE_SCALE] && !beat_q[STAGE_SCALE].pilot && beat_q[STAGE_SCALE].ant == 2'd3;
      scale_valid_q2 <= scale_valid_q1;
      llr_valid_q <= scale_valid_q2;
    end
  end

  mz_llr_scale u_scale (
    .clk      (clk),
    .sum_re   (acc_re_q[36:10]),
    .sum_im   (acc_im_q[36:10]),
    .scale    (gains[beat_q[STAGE_SCALE].bank].llr_r),
    .exponent (gains[beat_q[STAGE_SCALE].bank].llr_e),
    .llr_re   (llr_re),
    .llr_im   (llr_im)
  );

  always_ff @(posedge clk) begin
    fallback_q1 <= gains[beat_q[STAGE_SCALE].bank].fallback;
    fallback_q2 <= fallback_q1;
    llr_fallback_q <= fallback_q2;
  end

  // ==========================================================================
  // Tag fields of the data REs in flight, at most four
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (tag_valid && !tag.pilot) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (scale_valid_q2) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid && !tag.pilot) begin
      info_fifo[write_pointer] <= '{addr: tag.llr_addr, didx: tag.didx, unit_last: tag.unit_last, ctx: tag.ctx};
    end
  end

  always_ff @(posedge clk) begin
    llr_info_q <= info_fifo[read_pointer];
  end

  always_comb begin
    llr.valid = llr_valid_q;
    llr.llr_i = llr_re;
    llr.llr_q = llr_im;
    llr.addr = llr_info_q.addr;
    llr.didx = llr_info_q.didx;
    llr.unit_last = llr_info_q.unit_last;
    llr.fallback = llr_fallback_q;
    llr.ctx = llr_info_q.ctx;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Data tags of the last LANE_LLR_LAT cycles, cleared by reset like the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      data_tag_history_q <= '0;
    end else begin
      data_tag_history_q <= {data_tag_history_q[mz_pkg::LANE_LLR_LAT-2:0], tag_valid && !tag.pilot};
    end
  end

  llr_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    llr.valid == data_tag_history_q[mz_pkg::LANE_LLR_LAT-1]);

  // The lane clock is gated, so the history can reach back past a short reset
  tag_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tag_valid && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) |->
      !$past(tag_valid, 1) && !$past(tag_valid, 2) && !$past(tag_valid, 3));

endmodule
