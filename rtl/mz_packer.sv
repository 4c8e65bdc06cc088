// ----------------------------------------------------------------------------
// mz_packer.sv  -  LLR word assembly, LLR buffers and read port
// ----------------------------------------------------------------------------
module mz_packer
  import mz_pkg::*;
(
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  input  llr_t [LANES-1:0]    llr,
  input  logic                llr_req_valid,
  output logic                llr_req_ready,
  input  logic [8:0]          llr_req_addr,
  output logic                llr_rsp_valid,
  output logic [107:0]        llr_rsp_data,
  output evt_t                pack_evt
);

  // ==========================================================================
  // Word assembly, gated clock
  // ==========================================================================

  llr_t           beat;
  llr_t           selected;
  logic [LANES-1:0] beat_valids;
  logic [LANES-1:0] word_ends;
  logic           word_end;
  logic [95:0]    assembly;
  logic [107:0]   word_next;
  logic           fallback_seen;
  logic           beat_bundle;

  logic           write_valid;
  logic [8:0]     write_addr;
  logic [107:0]   write_data;

  // Lanes deliver at most one beat per cycle, so the lanes' beats are ORed
  always_comb begin
    selected = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_valids[i] = llr[i].valid;
      word_ends[i] = llr[i].valid && llr[i].didx == 4'd8;
      if (llr[i].valid) begin
        selected = selected | llr[i];
      end
    end
  end

  assign word_end = |word_ends;

  always_ff @(posedge gclk) begin
    if (rst) begin
      beat <= '0;
    end else begin
      beat <= selected;
    end
  end

  // Data RE d holds LLR 2d (I) at bits 12d+5:12d and LLR 2d+1 (Q) above it.
  // RE 8 ends the word and goes straight to the write register, so only REs
  // 0 to 7 are held in assembly.
  always_comb begin
    word_next = {12'd0, assembly};
    for (int d = 0; d < 9; d++) begin
      if (beat.didx == 4'(d)) begin
        word_next[12*d +: 12] = {beat.llr_q, beat.llr_i};
      end
    end
  end

  assign beat_bundle = beat.ctx[19:18] == EVT_BUNDLE;

  always_ff @(posedge gclk) begin
    if (beat.valid) begin
      assembly <= word_next[95:0];
    end
    if (beat.valid && beat.didx == 4'd8) begin
      write_addr <= beat.addr;
      write_data <= word_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
      fallback_seen <= 1'b0;
      pack_evt <= '0;
    end else begin
      write_valid <= beat.valid && beat.didx == 4'd8;

      // BUNDLE reports a fallback in any bundle of the pass, CANDIDATE its own
      if (beat.valid && beat_bundle) begin
        fallback_seen <= fallback_seen || beat.fallback;
      end

      pack_evt <= '0;
      if (beat.valid && beat.didx == 4'd8 && beat.ctx[17]) begin
        pack_evt.valid <= 1'b1;
        pack_evt.kind <= beat.ctx[19:18];
        pack_evt.id <= beat.ctx[7:0];
        pack_evt.addr <= beat.ctx[16:8];
        pack_evt.flags[FLAG_FALLBACK] <= beat.fallback || (beat_bundle && fallback_seen);
        if (beat_bundle) begin
          fallback_seen <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read port, free clock
  // ==========================================================================

  logic           request;
  logic           read_valid;
  logic [8:0]     read_addr;
  logic           data_valid;
  logic           data_select;
  logic [127:0]   macro_rdata [2];

  assign request = llr_req_valid && llr_req_ready;

  // Ready drops one cycle ahead of every word write, whichever macro it goes to,
  // because the request address is not known when ready is registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_req_ready <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      llr_rsp_valid <= 1'b0;
    end else begin
      llr_req_ready <= !word_end;
      read_valid <= request;
      data_valid <= read_valid;
      llr_rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_addr <= llr_req_addr;
    end
    if (read_valid) begin
      data_select <= read_addr[8];
    end
    if (data_valid) begin
      llr_rsp_data <= macro_rdata[data_select][107:0];
    end
  end

  // LLR0 holds words 0..255, LLR1 words 256..511
  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic       macro_write;
    logic       macro_read;
    logic [7:0] macro_addr;

    assign macro_write = write_valid && write_addr[8] == k[0];
    assign macro_read = read_valid && read_addr[8] == k[0];
    assign macro_addr = macro_write ? write_addr[7:0] : read_addr[7:0];

    mz_sram_256x128 u_llr (
      .clk   (clk),
      .ce    (macro_write || macro_read),
      .we    (macro_write),
      .addr  (macro_addr),
      .wdata ({20'd0, write_data}),
      .rdata (macro_rdata[k])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [8:0] end_addr;

  always_comb begin
    end_addr = '0;
    for (int i = 0; i < LANES; i++) begin
      if (word_ends[i]) begin
        end_addr = llr[i].addr;
      end
    end
  end

  one_beat_per_cycle: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    $onehot0(beat_valids));

  // The gate closes one edge after a reset, so the history of the gated
  // clock can reach back past a short reset to a word that it cancelled.
  word_written_in_time: assert property (@(posedge gclk) disable iff (rst !== 1'b0)
    !$past(rst, 1) && !$past(rst, 2) && $past(word_end, 2) |-> write_valid && write_addr == $past(end_addr, 2));

  no_read_on_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_valid && read_valid && write_addr[8] == read_addr[8]));

endmodule
