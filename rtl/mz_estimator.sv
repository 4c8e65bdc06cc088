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

  localparam int LANES = mz_pkg::LANES;

  // Input register, with the sum set that each lane adds to decoded ahead
  // Lanes take their words two cycles apart and step through the antennas in
  // order, so two lanes never deliver the same antenna in one cycle. Each
  // lane therefore has one adder, and a sum set takes the result of the lane
  // that targets it.
  mz_pkg::prod_t [LANES-1:0]   beat;
  logic [LANES-1:0][1:0][3:0]  target_next;
  logic [1:0][LANES-1:0]       rho_next;
  logic                        copy_next;
  logic                        copy_bank_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 4; a++) begin
          target_next[i][b][a] = prod[i].valid && prod[i].bank == 1'(b) && prod[i].ant == 2'(a);
        end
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

  logic [LANES-1:0][1:0][3:0]  target;
  logic [1:0][LANES-1:0]       rho_take;
  logic                        copy;
  logic                        copy_bank;

  always_ff @(posedge clk) begin
    beat      <= prod;
    copy_bank <= copy_bank_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target   <= '0;
      rho_take <= '0;
      copy     <= 1'b0;
    end else begin
      target   <= target_next;
      rho_take <= rho_next;
      copy     <= copy_next;
    end
  end

  // Sums, one set per bank, pilot terms c0 re, c0 im, c1 re, c1 im
  // The two lanes overlap by two antennas, so the first pilot of the next
  // unit arrives before the last product of the current one. Each beat is
  // therefore summed into the set of its own bank, and a set is read by the
  // solver in place and cleared when its solve ends.
  logic [1:0][3:0][3:0][25:0]  sum_pilot;
  logic [1:0][3:0][25:0]       sum_energy;
  logic signed [1:0][25:0]     sum_rho_re;
  logic signed [1:0][25:0]     sum_rho_im;
  logic [1:0][8:0]             sum_count;
  logic                        solve_done;
  logic                        solve_bank;
  logic [1:0]                  bank_clear;

  for (genvar b = 0; b < 2; b++) begin : g_clear
    assign bank_clear[b] = rst | slot_start | (solve_done && solve_bank == 1'(b));
  end

  // Lane adders
  logic [LANES-1:0][3:0][25:0] pilot_next;
  logic [LANES-1:0][25:0]      energy_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pilot_next[i][0] = sum_pilot[beat[i].bank][beat[i].ant][0] + 26'(beat[i].p0_re);
      pilot_next[i][1] = sum_pilot[beat[i].bank][beat[i].ant][1] + 26'(beat[i].p0_im);
      pilot_next[i][2] = sum_pilot[beat[i].bank][beat[i].ant][2] + 26'(beat[i].p1_re);
      pilot_next[i][3] = sum_pilot[beat[i].bank][beat[i].ant][3] + 26'(beat[i].p1_im);
      energy_next[i]   = sum_energy[beat[i].bank][beat[i].ant] + 26'(beat[i].energy);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar a = 0; a < 4; a++) begin : g_antenna
      always_ff @(posedge clk) begin
        if (bank_clear[b]) begin
          sum_pilot[b][a]  <= '0;
          sum_energy[b][a] <= '0;
        end else begin
          for (int i = 0; i < LANES; i++) begin
            if (target[i][b][a]) begin
              sum_pilot[b][a]  <= pilot_next[i];
              sum_energy[b][a] <= energy_next[i];
            end
          end
        end
      end
    end
  end

  // The Gram beats of two units can meet in one cycle, so each bank adds its own
  logic signed [1:0][25:0] add_rho_re;
  logic signed [1:0][25:0] add_rho_im;
  logic [1:0][8:0]         add_count;
  logic [1:0]              rho_hit;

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

  // Solve sequencing
  // A unit whose copy arrives while the solver is busy waits in its own bank
  // and starts in the cycle the running solve ends.
  logic       solver_busy;
  logic       start;
  logic       start_bank;
  logic       waiting;
  logic       waiting_bank;

  assign start      = (waiting | copy) & (~solver_busy | solve_done);
  assign start_bank = waiting ? waiting_bank : copy_bank;

  always_ff @(posedge clk) begin
    if (rst | slot_start) begin
      waiting <= 1'b0;
    end else if (copy && (waiting || !start)) begin
      waiting      <= 1'b1;
      waiting_bank <= copy_bank;
    end else if (start) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      solve_bank <= start_bank;
    end
  end

  // The solver reads the sums of its bank in place
  mz_pkg::gain_set_t result;

  mz_solver u_solver (
    .clk       (clk),
    .rst       (rst),
    .clear     (slot_start),
    .start     (start),
    .pilot     (sum_pilot[solve_bank]),
    .energy    (sum_energy[solve_bank]),
    .rho_re    (sum_rho_re[solve_bank]),
    .rho_im    (sum_rho_im[solve_bank]),
    .count     (sum_count[solve_bank]),
    .thr_det   (cfg.thr_det),
    .thr_res   (cfg.thr_res),
    .thr_noise (cfg.thr_noise),
    .busy      (solver_busy),
    .done      (solve_done),
    .result    (result)
  );

  // Gain banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (solve_done && solve_bank == 1'(b)) begin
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
      end else if (solve_done && solve_bank == 1'(b)) begin
        gains_ready[b] <= 1'b1;
      end
    end
  end

  // Schedule checks
  // The reset synchronizer leaves rst unknown for its first cycles, so the
  // checks stay off until rst is a known low.
  logic [1:0] pending;
  logic [5:0] solve_age;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending[b] = (solver_busy && solve_bank == 1'(b)) || (waiting && waiting_bank == 1'(b));
    end
  end

  logic [1:0][3:0] target_lanes;
  logic            antenna_shared;

  always_comb begin
    target_lanes   = '0;
    antenna_shared = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int a = 0; a < 4; a++) begin
        if ((target[i][0][a] || target[i][1][a]) && (target_lanes[0][a] || target_lanes[1][a])) begin
          antenna_shared = 1'b1;
        end
      end
      target_lanes = target_lanes | target[i];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      solve_age <= '0;
    end else if (solver_busy && solve_age != 6'd63) begin
      solve_age <= solve_age + 6'd1;
    end
  end

  solve_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(solver_busy && solve_age > 6'd62));

  no_copy_while_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(copy && pending[copy_bank]));

  one_waiting_copy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(copy && waiting && !start));

  no_beat_while_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(((|target_lanes[0]) || rho_hit[0]) && pending[0]) &&
    !(((|target_lanes[1]) || rho_hit[1]) && pending[1]));

  one_lane_per_antenna: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !antenna_shared);

endmodule
