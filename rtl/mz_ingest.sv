// ----------------------------------------------------------------------------
// mz_ingest.sv  -  CORESET capture, descrambling and RE writes
// ----------------------------------------------------------------------------
module mz_ingest (
  input  logic          clk,
  input  logic          gclk,
  input  logic          rst,
  input  logic          fft_valid,
  output logic          fft_ready,
  input  logic [127:0]  fft_data,
  input  logic          fft_first,
  input  logic [7:0]    fft_slot,
  output logic          cfg_fetch,
  input  logic          cfg_done,
  input  mz_pkg::cfg_t  cfg_in,
  output logic          wr_valid,
  output logic [10:0]   wr_addr,
  output logic [127:0]  wr_data,
  input  logic          llr_release,
  output mz_pkg::cfg_t  slot_cfg,
  output logic [7:0]    slot_num,
  output logic          window_open,
  output logic          slot_abort,
  output logic          proc_start,
  input  logic          proc_done,
  input  logic          slot_given,
  output mz_pkg::evt_t  ingest_evt,
  output logic          slot_busy,
  output logic [8:0]    core_status
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    CHECK,
    DECIDE,
    PRIME,
    INGEST,
    DRAIN,
    PROCESS
  } state_t;

  state_t         state;
  logic           released;
  logic           event_due;
  logic           release_open;
  logic [7:0]     slot_count;
  logic           accept;
  logic           last_position;
  logic           config_ok;
  logic           config_valid;

  // Stream position of the next beat
  logic [3:0]     position_sc;
  logic [5:0]     position_rb;
  logic [1:0]     position_sym;
  logic [10:0]    position_base;
  logic [5:0]     last_rb;
  logic [1:0]     last_sym;
  logic [5:0]     rb_stride;

  // Beat register
  logic [127:0]   beat_data;
  logic [7:0]     beat_slot;
  logic           beat_write;
  logic [10:0]    beat_addr;
  logic           beat_pilot;
  logic [1:0]     beat_sym;
  logic [1:0]     beat_bits;

  // Gold generators
  logic           gold_start;
  logic [2:0]     gold_ready;
  logic [2:0]     gold_advance;
  logic [1:0]     gold_bits [3];
  logic [1:0]     next_bits;
  logic [127:0]   descrambled;

  // Configuration check
  // The divisibility of n_rb * n_sym by L * R is tested on k = n_rb / 6 * n_sym,
  // because n_rb * n_sym = 6 k and every allowed L * R divides 36.
  function automatic logic check_config(input mz_pkg::cfg_t cfg);
    logic [2:0] rb_units;
    logic [4:0] units;
    logic       rb_ok;
    logic       sym_ok;
    logic       bundle_ok;
    logic       r_ok;
    logic       divides;
    rb_ok = 1'b1;
    case (cfg.n_rb)
      6'd6:    rb_units = 3'd1;
      6'd12:   rb_units = 3'd2;
      6'd18:   rb_units = 3'd3;
      6'd24:   rb_units = 3'd4;
      6'd30:   rb_units = 3'd5;
      6'd36:   rb_units = 3'd6;
      6'd42:   rb_units = 3'd7;
      6'd48:   rb_units = 3'd0;
      default: begin
        rb_units = 3'd0;
        rb_ok    = 1'b0;
      end
    endcase
    units  = (rb_units == 3'd0 ? 5'd8 : 5'(rb_units)) * 5'(cfg.n_sym);
    sym_ok = (cfg.n_sym != 2'd0) && (5'(cfg.first_sym) + 5'(cfg.n_sym) <= 5'd14);
    if (!cfg.interleaved) begin
      bundle_ok = (cfg.bundle_size == 3'd6);
    end else if (cfg.n_sym == 2'd3) begin
      bundle_ok = (cfg.bundle_size == 3'd6) || (cfg.bundle_size == 3'd3);
    end else begin
      bundle_ok = (cfg.bundle_size == 3'd6) || (cfg.bundle_size == 3'd2);
    end
    r_ok = (cfg.inter_r == 3'd2) || (cfg.inter_r == 3'd3) || (cfg.inter_r == 3'd6);
    case ({cfg.bundle_size, cfg.inter_r})
      {3'd2, 3'd2}: divides = !units[0];
      {3'd2, 3'd3}: divides = 1'b1;
      {3'd2, 3'd6}: divides = !units[0];
      {3'd3, 3'd2}: divides = 1'b1;
      {3'd3, 3'd3}: divides = (units % 5'd3 == 5'd0);
      {3'd3, 3'd6}: divides = (units % 5'd3 == 5'd0);
      {3'd6, 3'd2}: divides = !units[0];
      {3'd6, 3'd3}: divides = (units % 5'd3 == 5'd0);
      {3'd6, 3'd6}: divides = (units % 5'd6 == 5'd0);
      default:      divides = 1'b0;
    endcase
    return cfg.valid && rb_ok && sym_ok && bundle_ok && (!cfg.interleaved || (r_ok && divides));
  endfunction

  // Pilot descrambling of one word
  // A sign flip is written as an inversion plus a carry, so that each sum is a
  // single three-row addition behind the beat register.
  function automatic logic [127:0] descramble(input logic [127:0] word, input logic [1:0] bits);
    logic [127:0] result;
    logic [17:0]  y_i;
    logic [17:0]  y_q;
    logic [17:0]  flip_0;
    logic [17:0]  flip_1;
    logic [17:0]  sum_i;
    logic [17:0]  sum_q;
    flip_0 = {18{bits[0]}};
    flip_1 = {18{bits[1]}};
    for (int a = 0; a < 4; a++) begin
      y_i   = {{2{word[32*a+15]}}, word[32*a +: 16]};
      y_q   = {{2{word[32*a+31]}}, word[32*a+16 +: 16]};
      sum_i = (y_i ^ flip_0) + (y_q ^ flip_1) + 18'(bits[0]) + 18'(bits[1]) + 18'd1;
      sum_q = (y_q ^ flip_0) + (y_i ^ ~flip_1) + 18'(bits[0]) + 18'(!bits[1]) + 18'd1;
      result[32*a +: 16]    = (sum_i[17:16] == 2'b01) ? 16'h7fff : sum_i[16:1];
      result[32*a+16 +: 16] = (sum_q[17:16] == 2'b01) ? 16'h7fff : sum_q[16:1];
    end
    return result;
  endfunction

  assign accept    = fft_valid && fft_ready;
  assign release_open = !event_due || slot_given;
  assign config_ok = check_config(slot_cfg);
  assign last_position = (position_sc == 4'd11) && (position_rb == last_rb) && (position_sym == last_sym);

  // ==========================================================================
  // Slot state, free clock
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      fft_ready   <= 1'b0;
      released    <= 1'b1;
      cfg_fetch   <= 1'b0;
      slot_busy   <= 1'b0;
      slot_count  <= 8'd0;
      window_open <= 1'b0;
      slot_abort  <= 1'b0;
      proc_start  <= 1'b0;
      gold_start  <= 1'b0;
      ingest_evt  <= '0;
    end else begin
      window_open <= 1'b0;
      slot_abort  <= 1'b0;
      proc_start  <= 1'b0;
      gold_start  <= 1'b0;
      ingest_evt  <= '0;
      case (state)
        IDLE: begin
          if (accept && fft_first) begin
            state     <= FETCH;
            fft_ready <= 1'b0;
            cfg_fetch <= 1'b1;
            slot_busy <= 1'b1;
          end else begin
            fft_ready <= released || (llr_release && release_open);
          end
        end
        FETCH: begin
          if (cfg_done) begin
            state     <= CHECK;
            cfg_fetch <= 1'b0;
          end
        end
        CHECK: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (config_valid) begin
            state       <= PRIME;
            window_open <= 1'b1;
            gold_start  <= 1'b1;
          end else begin
            state            <= IDLE;
            fft_ready        <= released;
            slot_busy        <= 1'b0;
            slot_count       <= slot_count + 8'd1;
            ingest_evt.valid <= 1'b1;
            ingest_evt.kind  <= mz_pkg::EVT_SLOT;
            ingest_evt.id    <= slot_num;
            ingest_evt.flags <= 4'(1 << mz_pkg::FLAG_NO_CONFIG);
          end
        end
        PRIME: begin
          if (!gold_start && (&gold_ready)) begin
            state     <= INGEST;
            fft_ready <= 1'b1;
          end
        end
        INGEST: begin
          if (accept && fft_first) begin
            state            <= FETCH;
            fft_ready        <= 1'b0;
            cfg_fetch        <= 1'b1;
            slot_abort       <= 1'b1;
            slot_count       <= slot_count + 8'd1;
            ingest_evt.valid <= 1'b1;
            ingest_evt.kind  <= mz_pkg::EVT_SLOT;
            ingest_evt.id    <= slot_num;
            ingest_evt.flags <= 4'(1 << mz_pkg::FLAG_ABORTED);
          end else if (accept && last_position) begin
            state     <= DRAIN;
            fft_ready <= 1'b0;
            released  <= 1'b0;
          end
        end
        // Processing starts once the last RE is at the buffer, so that the
        // first read of the scheduler cannot meet a write.
        DRAIN: begin
          if (!beat_write) begin
            state      <= PROCESS;
            proc_start <= 1'b1;
          end
        end
        PROCESS: begin
          if (proc_done) begin
            state      <= IDLE;
            slot_busy  <= 1'b0;
            slot_count <= slot_count + 8'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // Outside idle the flag is already set or must stay clear, so a release
      // there is ignored, also in the cycle that takes the last RE.
      if (llr_release && state == IDLE && release_open) begin
        released <= 1'b1;
      end
    end
  end

  // Processing ends for the decoder when the slot's SLOT event is at the
  // port, which the event queue gives one or more cycles after proc_done.
  // Until then a release is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_due <= 1'b0;
    end else if (state == PROCESS && proc_done) begin
      event_due <= 1'b1;
    end else if (slot_given) begin
      event_due <= 1'b0;
    end
  end

  // Captured configuration, slot number and check result
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cfg <= '0;
      slot_num <= 8'd0;
    end else if (state == FETCH && cfg_done) begin
      slot_cfg <= cfg_in;
      slot_num <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    config_valid <= config_ok;
  end

  assign core_status = {slot_busy, slot_count};

  // ==========================================================================
  // Beat register and stream position, free clock
  // ==========================================================================

  // The beat is taken whenever the port is ready, so the first beat of a slot
  // stays in the register while the port is closed for the capture.
  always_ff @(posedge clk) begin
    if (fft_ready) begin
      beat_data <= fft_data;
      beat_slot <= fft_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= 1'b0;
    end else begin
      beat_write <= (state == INGEST && accept && !fft_first) || (state == DECIDE && config_valid);
    end
  end

  // Position counters
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      beat_addr     <= 11'd0;
      beat_pilot    <= 1'b0;
      beat_sym      <= 2'd0;
      position_sc   <= 4'd1;
      position_rb   <= 6'd0;
      position_sym  <= 2'd0;
      position_base <= 11'd0;
      last_rb       <= slot_cfg.n_rb - 6'd1;
      last_sym      <= slot_cfg.n_sym - 2'd1;
      rb_stride     <= {1'b0, slot_cfg.n_sym, 3'd0} + {2'd0, slot_cfg.n_sym, 2'd0};
    end else if (state == INGEST && accept) begin
      beat_addr  <= position_base + 11'(position_sc);
      beat_pilot <= (position_sc == 4'd1) || (position_sc == 4'd5) || (position_sc == 4'd9);
      beat_sym   <= position_sym;
      beat_bits  <= next_bits;
      if (position_sc != 4'd11) begin
        position_sc <= position_sc + 4'd1;
      end else if (position_rb != last_rb) begin
        position_sc   <= 4'd0;
        position_rb   <= position_rb + 6'd1;
        position_base <= position_base + 11'(rb_stride);
      end else begin
        position_sc   <= 4'd0;
        position_rb   <= 6'd0;
        position_sym  <= position_sym + 2'd1;
        position_base <= {6'd0, position_sym + 2'd1, 3'd0} + {7'd0, position_sym + 2'd1, 2'd0};
      end
    end
  end

  // ==========================================================================
  // Descrambling and write register, gated clock
  // ==========================================================================

  for (genvar s = 0; s < 3; s++) begin : g_gold
    mz_gold #(
      .SYMBOL (s)
    ) u_gold (
      .clk       (gclk),
      .rst       (rst),
      .start     (gold_start),
      .slot_num  (slot_num),
      .first_sym (slot_cfg.first_sym),
      .n_id      (slot_cfg.n_id),
      .rb_start  (slot_cfg.rb_start),
      .ready     (gold_ready[s]),
      .advance   (gold_advance[s]),
      .bits      (gold_bits[s])
    );
    assign gold_advance[s] = beat_write && beat_pilot && (beat_sym == 2'(s));
  end

  // Pilots are at least four beats apart, so the generator has moved on from
  // the previous pilot by the time the next one is taken into the beat register.
  always_comb begin
    case (position_sym)
      2'd1:    next_bits = gold_bits[1];
      2'd2:    next_bits = gold_bits[2];
      default: next_bits = gold_bits[0];
    endcase
  end

  assign descrambled = descramble(beat_data, beat_bits);

  always_ff @(posedge gclk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_write) begin
      wr_addr <= beat_addr;
      wr_data <= beat_pilot ? descrambled : beat_data;
    end
  end

endmodule
