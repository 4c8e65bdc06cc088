// ----------------------------------------------------------------------------
// lane_latency_tb.sv  -  RE read to LLR word write latency
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_latency_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================
  localparam int MAX_SLOTS       = 16;
  localparam int INFO_FIELDS     = 16;
  localparam int MAX_WRITES      = 64;
  localparam int MAX_BEATS       = 1728;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int WORDS           = 512;
  localparam int DATA_RES        = 9;

  localparam int LATENCY_BOUND   = 18;
  localparam int CYCLE_LIMIT     = 400000;
  localparam int WAIT_LIMIT      = 100000;

  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [7:0] REG_STATUS  = 8'h11;
  localparam logic [1:0] KIND_SLOT   = 2'd2;

  localparam int INFO_N_RE        = 1;
  localparam int INFO_BEATS       = 2;
  localparam int INFO_DESCRIPTORS = 3;
  localparam int INFO_WORDS       = 4;
  localparam int INFO_WRITES      = 6;
  localparam int INFO_NO_CONFIG   = 7;
  localparam int INFO_ALTERNATIVE = 8;
  localparam int INFO_LIST_LEAD   = 9;
  localparam int INFO_LIST_SPLIT  = 10;
  localparam int INFO_FFT_SLOT    = 0;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real period_ns   = 1.0;
  real input_delay = 0.1;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic           fft_valid     = 1'b0;
  logic           fft_ready;
  logic [127:0]   fft_data      = '0;
  logic           fft_first     = 1'b0;
  logic [7:0]     fft_slot      = '0;
  logic           cand_valid    = 1'b0;
  logic           cand_ready;
  logic [16:0]    cand_data     = '0;
  logic           cand_last     = 1'b0;
  logic           llr_req_ready;
  logic           llr_rsp_valid;
  logic [107:0]   llr_rsp_data;
  logic           llr_release   = 1'b0;
  logic           llr_evt_valid;
  logic [1:0]     llr_evt_kind;
  logic [7:0]     llr_evt_id;
  logic [8:0]     llr_evt_addr;
  logic [3:0]     llr_evt_flags;
  logic           ring_in_valid = 1'b0;
  logic [47:0]    ring_in_data  = '0;
  logic           ring_out_valid;
  logic [47:0]    ring_out_data;
  logic [7:0]     scan_out;

  initial forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  mawenzi_pdcch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_first      (fft_first),
    .fft_slot       (fft_slot),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .cand_last      (cand_last),
    .llr_req_valid  (1'b0),
    .llr_req_ready  (llr_req_ready),
    .llr_req_addr   (9'd0),
    .llr_rsp_valid  (llr_rsp_valid),
    .llr_rsp_data   (llr_rsp_data),
    .llr_release    (llr_release),
    .llr_evt_valid  (llr_evt_valid),
    .llr_evt_kind   (llr_evt_kind),
    .llr_evt_id     (llr_evt_id),
    .llr_evt_addr   (llr_evt_addr),
    .llr_evt_flags  (llr_evt_flags),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string test_name = "workload";
  string case_dir  = "tests/cases";
  int    slot_count;

  logic [31:0]  run_info  [0:15];
  logic [31:0]  info_mem  [0:MAX_SLOTS*INFO_FIELDS-1];
  logic [39:0]  cfg_mem   [0:MAX_SLOTS*MAX_WRITES-1];
  logic [127:0] re_mem    [0:MAX_SLOTS*MAX_BEATS-1];
  logic [19:0]  cand_mem  [0:MAX_SLOTS*MAX_DESCRIPTORS-1];

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string reason);
    $display("FAIL lane_latency: %s (cycle %0d)", reason, cycle);
    $fatal(1, "latency check failed");
  endtask

  function automatic int info(int k, int field);
    return int'(info_mem[k*INFO_FIELDS + field]);
  endfunction

  function automatic string case_file(int k, string kind);
    return $sformatf("%s/%s/s%0d_%s.hex", case_dir, test_name, k, kind);
  endfunction

  // Only runs of plain slots are taken: every slot committed, sent whole,
  // with its list offered from the first beat.
  task automatic load_case();
    string run_file;
    run_file = {case_dir, "/", test_name, "/run.hex"};
    foreach (run_info[i]) run_info[i] = '1;
    $readmemh(run_file, run_info);
    if ($isunknown(run_info[0]) || run_info[0] == '1)
      fail({"cannot read ", run_file});
    slot_count = int'(run_info[0]);
    if (slot_count < 1 || slot_count > MAX_SLOTS || run_info[2] != 32'd1)
      fail({"run not supported: ", run_file});

    foreach (info_mem[i]) info_mem[i] = '1;
    foreach (cfg_mem[i]) cfg_mem[i] = '1;
    foreach (re_mem[i]) re_mem[i] = '1;
    foreach (cand_mem[i]) cand_mem[i] = '1;
    for (int k = 0; k < slot_count; k++) begin
      $readmemh(case_file(k, "info"), info_mem, k*INFO_FIELDS);
      for (int field = 0; field <= INFO_LIST_SPLIT; field++)
        if ($isunknown(info_mem[k*INFO_FIELDS + field]) || info_mem[k*INFO_FIELDS + field] == '1)
          fail({"cannot read ", case_file(k, "info")});
      if (info(k, INFO_BEATS) != info(k, INFO_N_RE) || info(k, INFO_N_RE) > MAX_BEATS
          || info(k, INFO_NO_CONFIG) != 0 || info(k, INFO_ALTERNATIVE) != 0
          || info(k, INFO_LIST_LEAD) != 0 || info(k, INFO_LIST_SPLIT) != 0
          || info(k, INFO_WRITES) < 1 || info(k, INFO_WRITES) > MAX_WRITES
          || info(k, INFO_DESCRIPTORS) > MAX_DESCRIPTORS || info(k, INFO_WORDS) < 1)
        fail({"slot not supported: ", case_file(k, "info")});
      $readmemh(case_file(k, "cfg"), cfg_mem, k*MAX_WRITES);
      $readmemh(case_file(k, "re"), re_mem, k*MAX_BEATS);
      if (info(k, INFO_DESCRIPTORS) > 0)
        $readmemh(case_file(k, "cand"), cand_mem, k*MAX_DESCRIPTORS);
      if (cfg_mem[k*MAX_WRITES + info(k, INFO_WRITES) - 1] == '1)
        fail({"short file ", case_file(k, "cfg")});
      if (re_mem[k*MAX_BEATS + info(k, INFO_BEATS) - 1] == '1)
        fail({"short file ", case_file(k, "re")});
      if (info(k, INFO_DESCRIPTORS) > 0 && cand_mem[k*MAX_DESCRIPTORS + info(k, INFO_DESCRIPTORS) - 1] == '1)
        fail({"short file ", case_file(k, "cand")});
    end
  endtask

  // ==========================================================================
  // Latency monitor
  // ==========================================================================
  // A read is sampled where its enable and address reach the RE macros, and
  // the word write where they reach the LLR macros. The scheduler's tag of
  // the same cycle names the word and the data RE.
  logic [DATA_RES-1:0] read_mask  [WORDS];
  int                  first_read [WORDS];
  int                  last_read  [WORDS];

  int words_written  = 0;
  int latency_max    = 0;
  int first_wait_max = 0;
  int slot_writes    = 0;
  int worst_word     = -1;

  initial
    foreach (read_mask[i]) read_mask[i] = '0;

  task automatic word_written(int word);
    int latency;
    int first_wait;
    if (read_mask[word] != '1)
      fail($sformatf("word %0d written after data REs %b were read", word, read_mask[word]));
    latency    = cycle - last_read[word];
    first_wait = cycle - first_read[word];
    if (latency > latency_max) begin
      latency_max = latency;
      worst_word  = word;
    end
    if (first_wait > first_wait_max)
      first_wait_max = first_wait;
    if (latency > LATENCY_BOUND)
      fail($sformatf("word %0d written %0d cycles after the read of its last data RE, bound %0d",
                     word, latency, LATENCY_BOUND));
    read_mask[word] = '0;
    words_written++;
    slot_writes++;
  endtask

  always @(posedge clk) begin : monitor
    int word;
    int re;
    if (rst_n === 1'b1 && |dut.u_re_buffer.macro_ce && !dut.u_re_buffer.wr_valid) begin
      if (!$onehot(dut.u_scheduler.tag_valid))
        fail("RE buffer read without exactly one lane tag");
      if (!dut.u_scheduler.tag.pilot) begin
        word = int'(dut.u_scheduler.tag.llr_addr);
        re   = int'(dut.u_scheduler.tag.didx);
        if (re >= DATA_RES)
          fail($sformatf("data RE index %0d of word %0d", re, word));
        if (read_mask[word][re])
          fail($sformatf("data RE %0d of word %0d read again before the word was written", re, word));
        if (read_mask[word] == '0)
          first_read[word] = cycle;
        read_mask[word][re] = 1'b1;
        last_read[word] = cycle;
      end
    end
    if (rst_n === 1'b1 && dut.u_packer.g_macro[0].macro_write === 1'b1)
      word_written({1'b0, dut.u_packer.g_macro[0].macro_addr});
    if (rst_n === 1'b1 && dut.u_packer.g_macro[1].macro_write === 1'b1)
      word_written({1'b1, dut.u_packer.g_macro[1].macro_addr});
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: the run did not finish");
  end

  // ==========================================================================
  // Ring
  // ==========================================================================
  task automatic ring_frame(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    @(posedge ring_clk);
    #(input_delay);
    ring_in_valid = 1'b1;
    ring_in_data  = {op, 6'd0, address, data};
    @(posedge ring_clk);
    #(input_delay);
    ring_in_valid = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_frame(OP_READ, REG_STATUS, 32'h0);
    for (int waited = 0; waited < 20; waited++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[47:46] == OP_RESPONSE
          && ring_out_data[39:32] == REG_STATUS) begin
        status = ring_out_data[31:0];
        return;
      end
      @(posedge ring_clk);
    end
    fail("no STATUS response on the ring");
  endtask

  task automatic configure_slot(int k);
    logic [39:0] line;
    logic [31:0] status;
    for (int i = 0; i < info(k, INFO_WRITES); i++) begin
      line = cfg_mem[k*MAX_WRITES + i];
      ring_frame(OP_WRITE, line[39:32], line[31:0]);
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (status[0] && !status[1])
        return;
    end
    fail($sformatf("slot %0d: commit still pending after 40 STATUS reads", k));
  endtask

  // ==========================================================================
  // Core ports
  // ==========================================================================
  bit slot_ended;

  task automatic offer_descriptors(int k);
    logic [19:0] line;
    @(posedge clk);
    for (int i = 0; i < info(k, INFO_DESCRIPTORS) && !slot_ended; i++) begin
      line = cand_mem[k*MAX_DESCRIPTORS + i];
      #(input_delay);
      cand_valid = 1'b1;
      cand_data  = line[16:0];
      cand_last  = line[17];
      do
        @(posedge clk);
      while (!(cand_ready === 1'b1) && !slot_ended);
    end
    #(input_delay);
    cand_valid = 1'b0;
    cand_last  = 1'b0;
  endtask

  task automatic drive_beats(int k);
    int waited;
    @(posedge clk);
    for (int b = 0; b < info(k, INFO_BEATS); b++) begin
      #(input_delay);
      fft_valid = 1'b1;
      fft_data  = re_mem[k*MAX_BEATS + b];
      fft_first = b == 0;
      fft_slot  = b == 0 ? info(k, INFO_FFT_SLOT) : ~info(k, INFO_FFT_SLOT);
      waited = 0;
      do begin
        @(posedge clk);
        if (++waited > WAIT_LIMIT)
          fail($sformatf("beat %0d of slot %0d not accepted", b, k));
      end while (fft_ready !== 1'b1);
      if (b == 0)
        fork
          offer_descriptors(k);
        join_none
    end
    #(input_delay);
    fft_valid = 1'b0;
    fft_first = 1'b0;
  endtask

  task automatic wait_slot_event(int k);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT)
        fail($sformatf("slot %0d: no SLOT event", k));
    end while (!(llr_evt_valid === 1'b1 && llr_evt_kind == KIND_SLOT));
    slot_ended = 1'b1;
  endtask

  task automatic pulse_release();
    @(posedge clk);
    #(input_delay);
    llr_release = 1'b1;
    @(posedge clk);
    #(input_delay);
    llr_release = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    load_case();

    repeat (6) @(posedge ring_clk);
    #(input_delay);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(input_delay);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    for (int k = 0; k < slot_count; k++) begin
      configure_slot(k);
      slot_ended  = 1'b0;
      slot_writes = 0;
      fork
        drive_beats(k);
        wait_slot_event(k);
      join
      if (slot_writes != info(k, INFO_WORDS))
        fail($sformatf("slot %0d wrote %0d LLR words, %0d expected", k, slot_writes,
                       info(k, INFO_WORDS)));
      pulse_release();
    end

    repeat (50) @(posedge clk);
    foreach (read_mask[i])
      if (read_mask[i] != '0)
        fail($sformatf("word %0d never written after data REs %b were read", i, read_mask[i]));
    $display("PASS lane_latency: %s, %0d words, at most %0d cycles (word %0d) from the last data RE read to the word write, bound %0d; first RE wait at most %0d cycles; cases from %s",
             test_name, words_written, latency_max, worst_word, LATENCY_BOUND, first_wait_max, case_dir);
    $finish;
  end

endmodule
