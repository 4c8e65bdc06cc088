// ----------------------------------------------------------------------------
// mz_estimator.sv  -  pilot sums, solve sequencing and gain banks
// ----------------------------------------------------------------------------
module mz_estimator (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                slot_start,
  input  mz_pkg::prod_t [mz_pkg::LANES-1:0]   prod,
  input  mz_pkg::cfg_t                        cfg,
  output mz_pkg::gain_set_t [1:0]             gains,
  output logic [1:0]                          gains_ready
);

  localparam int LANES     = mz_pkg::LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Input register, with the lane and bank of each antenna decoded ahead
  // Lanes take their words two cycles apart and step through the antennas in
  // order, so two lanes never deliver the same antenna in one cycle. The
  // antenna sums therefore select a lane instead of adding both.
  mz_pkg::prod_t [LANES-1:0]  beat;
  logic [3:0]                 hit_next;
  logic [3:0]                 bank_next;
  logic [3:0][LANE_BITS-1:0]  lane_next;
  logic [3:0]                 double_next;
  logic [1:0][LANES-1:0]      rho_next;
  logic                       copy_next;
  logic                       copy_bank_next;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      hit_next[a]    = 1'b0;
      bank_next[a]   = 1'b0;
      lane_next[a]   = '0;
      double_next[a] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (prod[i].valid && prod[i].ant == 2'(a)) begin
          double_next[a] = hit_next[a];
          hit_next[a]    = 1'b1;
          bank_next[a]   = prod[i].bank;
          lane_next[a]   = LANE_BITS'(i);
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < LANES; i++) begin
        rho_next[b][i] = prod[i].valid && prod[i].rho_valid && prod[i].bank == 1'(b);
      end
    end
    copy_next      = 1'b0;
    copy_bank_next = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (prod[i].valid && prod[i].last) begin
        copy_next      = 1'b1;
        copy_bank_next = prod[i].bank;
      end
    end
  end

  logic [3:0]                antenna_hit;
  logic [3:0]                antenna_bank;
  logic [3:0][LANE_BITS-1:0] antenna_lane;
  logic [3:0]                antenna_double;
  logic [1:0][LANES-1:0]     rho_take;
  logic                      copy;
  logic                      copy_bank;

  always_ff @(posedge clk) begin
    beat         <= prod;
    antenna_bank <= bank_next;
    antenna_lane <= lane_next;
    copy_bank    <= copy_bank_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      antenna_hit    <= '0;
      antenna_double <= '0;
      rho_take       <= '0;
      copy           <= 1'b0;
    end else begin
      antenna_hit    <= hit_next;
      antenna_double <= double_next;
      rho_take       <= rho_next;
      copy           <= copy_next;
    end
  end

  // Increments of one cycle
  logic signed [3:0][25:0] add_c0_re;
  logic signed [3:0][25:0] add_c0_im;
  logic signed [3:0][25:0] add_c1_re;
  logic signed [3:0][25:0] add_c1_im;
  logic [3:0][25:0]        add_energy;
  logic signed [1:0][25:0] add_rho_re;
  logic signed [1:0][25:0] add_rho_im;
  logic [1:0][8:0]         add_count;
  logic [1:0]              rho_hit;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      add_c0_re[a]  = 26'(beat[antenna_lane[a]].p0_re);
      add_c0_im[a]  = 26'(beat[antenna_lane[a]].p0_im);
      add_c1_re[a]  = 26'(beat[antenna_lane[a]].p1_re);
      add_c1_im[a]  = 26'(beat[antenna_lane[a]].p1_im);
      add_energy[a] = 26'(beat[antenna_lane[a]].energy);
    end
  end

  // The Gram beats of two units can meet in one cycle, so each bank adds its own
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      add_rho_re[b] = '0;
      add_rho_im[b] = '0;
      add_count[b]  = '0;
      for (int i = 0; i < LANES; i++) begin
        if (rho_take[b][i]) begin
          add_rho_re[b] = add_rho_re[b] + 26'(beat[i].rho_re);
          add_rho_im[b] = add_rho_im[b] + 26'(beat[i].rho_im);
          add_count[b]  = add_count[b] + 9'd1;
        end
      end
      rho_hit[b] = |rho_take[b];
    end
  end

  // Sums, one set per bank
  // The two lanes overlap by two antennas, so the first pilot of the next
  // unit arrives before the last product of the current one. Each beat is
  // therefore summed into the set of its own bank, and a set is read by the
  // solver in place and cleared when its solve ends.
  logic signed [1:0][3:0][25:0] sum_c0_re;
  logic signed [1:0][3:0][25:0] sum_c0_im;
  logic signed [1:0][3:0][25:0] sum_c1_re;
  logic signed [1:0][3:0][25:0] sum_c1_im;
  logic [1:0][3:0][25:0]        sum_energy;
  logic signed [1:0][25:0]      sum_rho_re;
  logic signed [1:0][25:0]      sum_rho_im;
  logic [1:0][8:0]              sum_count;
  logic                         solve_done;
  logic                         done_bank;
  logic [1:0]                   bank_clear;

  for (genvar b = 0; b < 2; b++) begin : g_clear
    assign bank_clear[b] = rst | slot_start | (solve_done && done_bank == 1'(b));
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna_sum
    logic signed [25:0] next_c0_re;
    logic signed [25:0] next_c0_im;
    logic signed [25:0] next_c1_re;
    logic signed [25:0] next_c1_im;
    logic [25:0]        next_energy;

    assign next_c0_re  = sum_c0_re[antenna_bank[a]][a] + add_c0_re[a];
    assign next_c0_im  = sum_c0_im[antenna_bank[a]][a] + add_c0_im[a];
    assign next_c1_re  = sum_c1_re[antenna_bank[a]][a] + add_c1_re[a];
    assign next_c1_im  = sum_c1_im[antenna_bank[a]][a] + add_c1_im[a];
    assign next_energy = sum_energy[antenna_bank[a]][a] + add_energy[a];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (bank_clear[b]) begin
          sum_c0_re[b][a]  <= '0;
          sum_c0_im[b][a]  <= '0;
          sum_c1_re[b][a]  <= '0;
          sum_c1_im[b][a]  <= '0;
          sum_energy[b][a] <= '0;
        end else if (antenna_hit[a] && antenna_bank[a] == 1'(b)) begin
          sum_c0_re[b][a]  <= next_c0_re;
          sum_c0_im[b][a]  <= next_c0_im;
          sum_c1_re[b][a]  <= next_c1_re;
          sum_c1_im[b][a]  <= next_c1_im;
          sum_energy[b][a] <= next_energy;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_rho_sum
    always_ff @(posedge clk) begin
      if (bank_clear[b]) begin
        sum_rho_re[b] <= '0;
        sum_rho_im[b] <= '0;
        sum_count[b]  <= '0;
      end else if (rho_hit[b]) begin
        sum_rho_re[b] <= sum_rho_re[b] + add_rho_re[b];
        sum_rho_im[b] <= sum_rho_im[b] + add_rho_im[b];
        sum_count[b]  <= sum_count[b] + add_count[b];
      end
    end
  end

  // Solve sequencing, one unit may wait for the solver
  logic start;
  logic start_bank;
  logic start_allowed;
  logic waiting;
  logic waiting_bank;

  always_ff @(posedge clk) begin
    if (rst | slot_start) begin
      start   <= 1'b0;
      waiting <= 1'b0;
    end else begin
      start <= 1'b0;
      if (waiting && start_allowed) begin
        start        <= 1'b1;
        start_bank   <= waiting_bank;
        waiting      <= copy;
        waiting_bank <= copy_bank;
      end else if (copy && start_allowed) begin
        start      <= 1'b1;
        start_bank <= copy_bank;
      end else if (copy) begin
        waiting      <= 1'b1;
        waiting_bank <= copy_bank;
      end
    end
  end

  mz_pkg::gain_set_t result;

  mz_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .clear         (slot_start),
    .start         (start),
    .start_bank    (start_bank),
    .c0_re         (sum_c0_re[start_bank]),
    .c0_im         (sum_c0_im[start_bank]),
    .c1_re         (sum_c1_re[start_bank]),
    .c1_im         (sum_c1_im[start_bank]),
    .energy        (sum_energy[start_bank]),
    .rho_re        (sum_rho_re[start_bank]),
    .rho_im        (sum_rho_im[start_bank]),
    .count         (sum_count[start_bank]),
    .thr_det       (cfg.thr_det),
    .thr_res       (cfg.thr_res),
    .thr_noise     (cfg.thr_noise),
    .start_allowed (start_allowed),
    .done          (solve_done),
    .done_bank     (done_bank),
    .result        (result)
  );

  // Gain banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (solve_done && done_bank == 1'(b)) begin
        gains[b] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst | slot_start) begin
        gains_ready[b] <= 1'b0;
      end else if (copy && copy_bank == 1'(b)) begin
        gains_ready[b] <= 1'b0;
      end else if (solve_done && done_bank == 1'(b)) begin
        gains_ready[b] <= 1'b1;
      end
    end
  end

  // Schedule checks
  logic [1:0]      outstanding;
  logic [1:0][5:0] age;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst | slot_start) begin
        outstanding[b] <= 1'b0;
        age[b]         <= '0;
      end else if (copy && copy_bank == 1'(b)) begin
        outstanding[b] <= 1'b1;
        age[b]         <= '0;
      end else if (solve_done && done_bank == 1'(b)) begin
        outstanding[b] <= 1'b0;
      end else if (outstanding[b]) begin
        age[b] <= age[b] + 6'd1;
      end
    end
  end

  solve_in_time: assert property (@(posedge clk) disable iff (rst)
    !(outstanding[0] && age[0] > 6'd30) && !(outstanding[1] && age[1] > 6'd30));

  no_copy_while_solving: assert property (@(posedge clk) disable iff (rst)
    !(copy && outstanding[copy_bank]));

  no_beat_while_solving: assert property (@(posedge clk) disable iff (rst)
    !(antenna_hit[0] && outstanding[antenna_bank[0]]) &&
    !(antenna_hit[1] && outstanding[antenna_bank[1]]) &&
    !(antenna_hit[2] && outstanding[antenna_bank[2]]) &&
    !(antenna_hit[3] && outstanding[antenna_bank[3]]) &&
    !(rho_hit[0] && outstanding[0]) &&
    !(rho_hit[1] && outstanding[1]));

  one_lane_per_antenna: assert property (@(posedge clk) disable iff (rst)
    antenna_double == 4'd0);

  no_full_queue: assert property (@(posedge clk) disable iff (rst)
    !(copy && waiting && !start_allowed));

endmodule
