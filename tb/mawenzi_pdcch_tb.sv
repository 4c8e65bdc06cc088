// ----------------------------------------------------------------------------
// mawenzi_pdcch_tb.sv  -  self-checking testbench of the demodulator
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mawenzi_pdcch_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================
  localparam int MAX_SLOTS       = 16;
  localparam int INFO_FIELDS     = 16;
  localparam int MAX_WRITES      = 64;
  localparam int MAX_BEATS       = 1728;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_WORDS       = 512;
  localparam int MAX_EVENTS      = 256;
  localparam int CAND_BASE       = 144;

  localparam int CYCLE_LIMIT     = 400000;
  localparam int WAIT_LIMIT      = 100000;
  localparam int LLR_LATENCY     = 3;
  localparam int ABORT_REJECT_CYCLES = 4;

  localparam logic [1:0] OP_NOP      = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] REG_NID    = 8'h02;
  localparam logic [7:0] REG_LAST   = 8'h0B;
  localparam logic [7:0] REG_COMMIT = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h11;

  localparam logic [1:0] KIND_BUNDLE    = 2'd0;
  localparam logic [1:0] KIND_CANDIDATE = 2'd1;
  localparam logic [1:0] KIND_SLOT      = 2'd2;

  localparam int FLAG_REJECTED  = 0;
  localparam int FLAG_ABORTED   = 2;

  // Info fields of a slot
  localparam int INFO_FFT_SLOT    = 0;
  localparam int INFO_N_RE        = 1;
  localparam int INFO_BEATS       = 2;
  localparam int INFO_DESCRIPTORS = 3;
  localparam int INFO_WORDS       = 4;
  localparam int INFO_EVENTS      = 5;
  localparam int INFO_WRITES      = 6;
  localparam int INFO_NO_CONFIG   = 7;
  localparam int INFO_ALTERNATIVE = 8;
  localparam int INFO_LIST_LEAD   = 9;
  localparam int INFO_LIST_SPLIT  = 10;
  localparam int INFO_SPLIT_DELAY = 11;
  localparam int INFO_TAIL_PERIOD = 12;
  localparam int INFO_OPTIONAL    = 13;

  // Ring frame modes around a ring reset
  localparam int RING_FORWARD   = 0;
  localparam int RING_DROP      = 1;
  localparam int RING_UNCERTAIN = 2;

  // Commit offsets in ring cycles from the first beat of a slot, followed by a
  // commit once the candidate window is open and a commit in the slot before
  localparam int COMMIT_AFTER_CAPTURE = 1000;
  localparam int COMMIT_NONE          = 1001;
  localparam int OFFSET_COUNT         = 12;
  localparam int COMMIT_OFFSETS [OFFSET_COUNT] = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 8,
                                                   COMMIT_AFTER_CAPTURE, COMMIT_NONE};

  // Short core resets, their start in core cycles from the first beat, and the
  // ring edges after the pulse at which the COMMIT is taken
  localparam int PULSE_CYCLES        = 6;
  localparam int REQUEST_QUIET       = 48;
  localparam int PULSE_OFFSET_COUNT  = 5;
  localparam int PULSE_OFFSETS [PULSE_OFFSET_COUNT] = '{0, 3, 10, 25, 45};
  localparam int COMMIT_EDGE_FIRST   = 2;
  localparam int COMMIT_EDGE_LAST    = 9;
  localparam real STATUS_AGE_NS      = 120.0;
  localparam int  CORE_RESET_POLLS   = 16;

  // Core resets of one and two cycles in processing, in cycles after the last
  // RE, and the cycles from each to the next slot
  localparam int PULSE_DELAYS [16] = '{158, 159, 160, 161, 194, 195, 196, 197,
                                      254, 255, 256, 257, 290, 291, 292, 293};
  localparam int RESTART_CYCLES    = 60;

  // Release pulses placed in cycles ahead of the SLOT event, and the cycles
  // after the event in which fft_ready must stay low
  localparam int EARLY_LEADS [3]     = '{1, 2, 0};
  localparam int RELEASE_HOLD_CYCLES = 20;

  // Status mirror transfers, in ring cycles
  localparam real RING_PERIOD_NS  = 10.0;
  localparam int  MIRROR_PERIOD   = 6;
  localparam int  MIRROR_NEW_EDGE = 4;
  localparam int  MIRROR_POLLS    = 24;

  // Ring reset around a slot's first beat, in ring cycles, the STATUS reads
  // after it, and the margin for the ports' view of the core state
  localparam int  RING_RESET_CYCLES      = 20;
  localparam int  RING_RESET_BEAT_CYCLES = 4;
  localparam int  RING_RESET_POLLS       = 30;
  localparam real RING_RESET_EXIT_NS     = 3.0 * RING_PERIOD_NS;
  localparam real STATE_MARGIN_NS        = 5.0;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] id;
    logic [8:0] addr;
    logic [3:0] flags;
  } event_t;

  typedef struct packed {
    int          cycle;
    event_t      value;
  } received_t;

  typedef struct packed {
    int          due;
    logic [47:0] frame;
  } ring_item_t;

  typedef struct {
    int          edge_index;
    real         edge_ns;
    logic [31:0] value;
  } status_sample_t;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  // Inputs change a tenth of a period after the clock edge. A nonblocking
  // assignment from a task at the edge itself can reach the design before it
  // samples in some simulators.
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
  logic           llr_req_valid = 1'b0;
  logic           llr_req_ready;
  logic [8:0]     llr_req_addr  = '0;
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
  logic           scan_en       = 1'b0;
  logic [7:0]     scan_in       = '0;
  logic [7:0]     scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 1.0;
    input_delay = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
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
    .llr_req_valid  (llr_req_valid),
    .llr_req_ready  (llr_req_ready),
    .llr_req_addr   (llr_req_addr),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string test_name = "workload";
  string case_dir = "tests/cases";
  int    slot_count = 0;
  int    first_repeats = 1;
  int    seed_state = 1;
  bit    stalls_on = 1'b0;

  logic [31:0]  run_info      [0:15];
  logic [31:0]  info_mem      [0:MAX_SLOTS*INFO_FIELDS-1];
  logic [31:0]  alt_info_mem  [0:MAX_SLOTS*INFO_FIELDS-1];
  logic [39:0]  cfg_mem       [0:MAX_SLOTS*MAX_WRITES-1];
  logic [127:0] re_mem        [0:MAX_SLOTS*MAX_BEATS-1];
  logic [19:0]  cand_mem      [0:MAX_SLOTS*MAX_DESCRIPTORS-1];
  logic [119:0] llr_mem       [0:MAX_SLOTS*MAX_WORDS-1];
  logic [119:0] alt_llr_mem   [0:MAX_SLOTS*MAX_WORDS-1];
  logic [23:0]  evt_mem       [0:MAX_SLOTS*MAX_EVENTS-1];
  logic [23:0]  alt_evt_mem   [0:MAX_SLOTS*MAX_EVENTS-1];
  logic [23:0]  opt_evt_mem   [0:MAX_SLOTS*MAX_EVENTS-1];

  function automatic int info(int k, int field);
    return int'(info_mem[k*INFO_FIELDS + field]);
  endfunction

  function automatic int option_info(int k, int option, int field);
    return option == 0 ? int'(info_mem[k*INFO_FIELDS + field])
                       : int'(alt_info_mem[k*INFO_FIELDS + field]);
  endfunction

  function automatic logic [119:0] expected_word(int k, int option, int i);
    return option == 0 ? llr_mem[k*MAX_WORDS + i] : alt_llr_mem[k*MAX_WORDS + i];
  endfunction

  function automatic event_t expected_event(int k, int option, int i);
    logic [23:0] line;
    line = option == 0 ? evt_mem[k*MAX_EVENTS + i] : alt_evt_mem[k*MAX_EVENTS + i];
    return event_t'(line[22:0]);
  endfunction

  function automatic bit has_alternative(int k);
    return info(k, INFO_ALTERNATIVE) != 0;
  endfunction

  // A slot takes the processing phase unless every configuration it may see is invalid
  function automatic bit processes(int k);
    return info(k, INFO_NO_CONFIG) == 0
        || (has_alternative(k) && option_info(k, 1, INFO_NO_CONFIG) == 0);
  endfunction

  function automatic bit ends_aborted(int k);
    int n;
    event_t last;
    n = info(k, INFO_EVENTS);
    if (n == 0)
      return 1'b0;
    last = expected_event(k, 0, n - 1);
    return last.kind == KIND_SLOT && last.flags[FLAG_ABORTED];
  endfunction

  function automatic bit is_wideband(int k);
    event_t e;
    for (int i = 0; i < info(k, INFO_EVENTS); i++) begin
      e = expected_event(k, 0, i);
      if (e.kind == KIND_CANDIDATE && !e.flags[FLAG_REJECTED] && e.addr >= CAND_BASE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string case_file(int k, string kind);
    return $sformatf("%s/%s/s%0d_%s.hex", case_dir, test_name, k, kind);
  endfunction

  task automatic load_list(string kind, int k, int count, int limit);
    if (count < 0 || count > limit)
      fail($sformatf("case file %s holds %0d lines, more than the %0d the testbench takes",
                     case_file(k, kind), count, limit));
  endtask

  task automatic load_case();
    string run_file;
    int    k;

    run_file = {case_dir, "/", test_name, "/run.hex"};
    foreach (run_info[i])
      run_info[i] = '1;
    $readmemh(run_file, run_info);
    if ($isunknown(run_info[0]) || run_info[0] == '1)
      fail({"cannot read ", run_file});
    slot_count = int'(run_info[0]);
    if (slot_count < 1 || slot_count > MAX_SLOTS)
      fail($sformatf("%s gives %0d slots", run_file, slot_count));
    first_repeats = int'(run_info[2]);
    if ($isunknown(run_info[2]) || first_repeats < 1 || first_repeats > 255)
      fail($sformatf("%s gives %0d repeats of slot 0", run_file, first_repeats));

    foreach (info_mem[i]) info_mem[i] = '1;
    foreach (alt_info_mem[i]) alt_info_mem[i] = '1;
    foreach (cfg_mem[i]) cfg_mem[i] = '1;
    foreach (re_mem[i]) re_mem[i] = '1;
    foreach (cand_mem[i]) cand_mem[i] = '1;
    foreach (llr_mem[i]) llr_mem[i] = '1;
    foreach (alt_llr_mem[i]) alt_llr_mem[i] = '1;
    foreach (evt_mem[i]) evt_mem[i] = '1;
    foreach (alt_evt_mem[i]) alt_evt_mem[i] = '1;
    foreach (opt_evt_mem[i]) opt_evt_mem[i] = '1;

    for (k = 0; k < slot_count; k++) begin
      $readmemh(case_file(k, "info"), info_mem, k*INFO_FIELDS);
      for (int field = 0; field <= INFO_OPTIONAL; field++)
        if ($isunknown(info_mem[k*INFO_FIELDS + field]) || info_mem[k*INFO_FIELDS + field] == '1)
          fail({"cannot read ", case_file(k, "info")});
      load_list("cfg", k, info(k, INFO_WRITES), MAX_WRITES);
      load_list("re", k, info(k, INFO_BEATS), MAX_BEATS);
      load_list("cand", k, info(k, INFO_DESCRIPTORS), MAX_DESCRIPTORS);
      load_list("llr", k, info(k, INFO_WORDS), MAX_WORDS);
      load_list("evt", k, info(k, INFO_EVENTS), MAX_EVENTS);
      load_list("opt", k, info(k, INFO_OPTIONAL), MAX_EVENTS);
      if (info(k, INFO_BEATS) > info(k, INFO_N_RE) || info(k, INFO_BEATS) < 1)
        fail($sformatf("slot %0d sends %0d of %0d beats", k, info(k, INFO_BEATS),
                       info(k, INFO_N_RE)));

      if (info(k, INFO_WRITES) > 0)
        $readmemh(case_file(k, "cfg"), cfg_mem, k*MAX_WRITES);
      $readmemh(case_file(k, "re"), re_mem, k*MAX_BEATS);
      if (info(k, INFO_DESCRIPTORS) > 0)
        $readmemh(case_file(k, "cand"), cand_mem, k*MAX_DESCRIPTORS);
      if (info(k, INFO_WORDS) > 0)
        $readmemh(case_file(k, "llr"), llr_mem, k*MAX_WORDS);
      if (info(k, INFO_EVENTS) > 0)
        $readmemh(case_file(k, "evt"), evt_mem, k*MAX_EVENTS);
      if (info(k, INFO_OPTIONAL) > 0)
        $readmemh(case_file(k, "opt"), opt_evt_mem, k*MAX_EVENTS);

      for (int i = 0; i < info(k, INFO_WRITES); i++)
        if (cfg_mem[k*MAX_WRITES + i] == '1) fail({"short file ", case_file(k, "cfg")});
      if (re_mem[k*MAX_BEATS + info(k, INFO_BEATS) - 1] == '1)
        fail({"short file ", case_file(k, "re")});
      for (int i = 0; i < info(k, INFO_DESCRIPTORS); i++)
        if (cand_mem[k*MAX_DESCRIPTORS + i] == '1) fail({"short file ", case_file(k, "cand")});
      for (int i = 0; i < info(k, INFO_WORDS); i++)
        if (llr_mem[k*MAX_WORDS + i] == '1) fail({"short file ", case_file(k, "llr")});
      for (int i = 0; i < info(k, INFO_EVENTS); i++)
        if (evt_mem[k*MAX_EVENTS + i] == '1) fail({"short file ", case_file(k, "evt")});
      for (int i = 0; i < info(k, INFO_OPTIONAL); i++)
        if (opt_evt_mem[k*MAX_EVENTS + i] == '1) fail({"short file ", case_file(k, "opt")});

      if (has_alternative(k)) begin
        $readmemh(case_file(k, "alt_info"), alt_info_mem, k*INFO_FIELDS);
        if (alt_info_mem[k*INFO_FIELDS + INFO_EVENTS] == '1)
          fail({"cannot read ", case_file(k, "alt_info")});
        load_list("alt_llr", k, option_info(k, 1, INFO_WORDS), MAX_WORDS);
        load_list("alt_evt", k, option_info(k, 1, INFO_EVENTS), MAX_EVENTS);
        if (option_info(k, 1, INFO_WORDS) > 0)
          $readmemh(case_file(k, "alt_llr"), alt_llr_mem, k*MAX_WORDS);
        if (option_info(k, 1, INFO_EVENTS) > 0)
          $readmemh(case_file(k, "alt_evt"), alt_evt_mem, k*MAX_EVENTS);
        for (int i = 0; i < option_info(k, 1, INFO_WORDS); i++)
          if (alt_llr_mem[k*MAX_WORDS + i] == '1) fail({"short file ", case_file(k, "alt_llr")});
        for (int i = 0; i < option_info(k, 1, INFO_EVENTS); i++)
          if (alt_evt_mem[k*MAX_EVENTS + i] == '1) fail({"short file ", case_file(k, "alt_evt")});
      end
    end
  endtask

  // ==========================================================================
  // Failure and stalls
  // ==========================================================================
  int cycle      = 0;
  int ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
    $fatal(1, "testbench check failed");
  endtask

  // A gap of 1 to 4 cycles before about a quarter of the transfers
  function automatic int stall_gap();
    int draw;
    if (!stalls_on)
      return 0;
    draw = $random(seed_state);
    return (draw & 3) == 0 ? 1 + ((draw >>> 2) & 3) : 0;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================
  // State written only by the monitor below
  int  reset_low_run    = 0;
  int  since_reset_low  = 0;
  bit  core_settled     = 1'b0;
  bit  released_model   = 1'b1;
  bit  release_checked  = 1'b1;
  bit  processing       = 1'b0;
  int  processing_slot  = -1;
  bit  window_allowed   = 1'b0;
  int  window_openings  = 0;
  bit  cand_ready_seen  = 1'b0;
  int  beat_slot        = -1;
  int  beat_count       = 0;
  int  bundle_events    = 0;
  int  queued_slot_ends = 0;
  int  checked_reads    = 0;
  int  refused_reads    = 0;
  int  first_beat_cycle [MAX_SLOTS];
  int  last_re_cycle    [MAX_SLOTS];
  int  slot_cycles_max  = 0;
  int  abort_beat_cycle = -1;
  int  slot_ends        = 0;
  int  slot_end_cycle   [0:255];
  bit  slot_open        = 1'b0;

  // Busy bit and slot count as the ports show them, with the time of each change
  typedef struct {
    real        ns;
    logic [8:0] value;
  } state_change_t;

  state_change_t state_history [$];

  received_t received [$];

  bit           image_known    [0:MAX_WORDS-1];
  logic [107:0] image_data     [0:MAX_WORDS-1];
  bit           capture_valid  [0:MAX_WORDS-1];
  logic [107:0] capture_data   [0:MAX_WORDS-1];

  bit           pipe_valid [1:LLR_LATENCY];
  logic [8:0]   pipe_addr  [1:LLR_LATENCY];
  bit           pipe_known [1:LLR_LATENCY];
  logic [107:0] pipe_data  [1:LLR_LATENCY];

  // Set by the stimulus before a slot's first beat
  int drive_slot   = -1;
  int reading_slot = -1;

  initial begin
    foreach (image_known[i]) image_known[i] = 1'b0;
    foreach (capture_valid[i]) capture_valid[i] = 1'b0;
    foreach (pipe_valid[i]) pipe_valid[i] = 1'b0;
    foreach (first_beat_cycle[i]) first_beat_cycle[i] = -1;
    foreach (last_re_cycle[i]) last_re_cycle[i] = -1;
    foreach (slot_end_cycle[i]) slot_end_cycle[i] = -1;
  end

  function automatic string event_text(event_t e);
    return $sformatf("kind %0d id %0d addr %0d flags %b", e.kind, e.id, e.addr, e.flags);
  endfunction

  // Words that an event announces become readable from the event's cycle on
  task automatic announce_words(int k, event_t e);
    logic [119:0] word;
    int           next_base;
    int           address;

    next_base = MAX_WORDS;
    if (e.kind == KIND_CANDIDATE)
      for (int i = 0; i < info(k, INFO_EVENTS); i++) begin
        event_t other;
        other = expected_event(k, 0, i);
        if (other.kind == KIND_CANDIDATE && !other.flags[FLAG_REJECTED]
            && other.addr > e.addr && other.addr < next_base)
          next_base = other.addr;
      end

    for (int i = 0; i < info(k, INFO_WORDS); i++) begin
      word = expected_word(k, 0, i);
      address = word[116:108];
      if ((e.kind == KIND_BUNDLE && address < CAND_BASE)
          || (e.kind == KIND_CANDIDATE && address >= e.addr && address < next_base)
          || e.kind == KIND_SLOT) begin
        image_known[address] = 1'b1;
        image_data[address]  = word[107:0];
      end
    end
  endtask

  always @(posedge clk) begin : core_monitor
    bit        reset_certain;
    bit        reset_recent;
    bit        reset_over;
    bit        accepted;
    event_t    observed;

    // A reset counts as acting from its fourth low sample, which leaves the
    // two-flop synchronizer one cycle of margin.
    reset_certain = reset_low_run >= 4;
    reset_recent  = since_reset_low <= 6;

    // A reset of any length has acted by the third sample after its last low
    // one, so the models restart there after a pulse too short to be certain.
    reset_over = since_reset_low == 2 && rst_n;

    if (cycle > CYCLE_LIMIT)
      fail("watchdog: the run did not finish");

    // Unknown control outputs
    if (core_settled) begin
      if ($isunknown({fft_ready, cand_ready, llr_req_ready, llr_rsp_valid, llr_evt_valid}))
        fail($sformatf("unknown control output: fft_ready %b cand_ready %b llr_req_ready %b llr_rsp_valid %b llr_evt_valid %b",
                       fft_ready, cand_ready, llr_req_ready, llr_rsp_valid, llr_evt_valid));
      if (llr_evt_valid && $isunknown({llr_evt_kind, llr_evt_id, llr_evt_addr, llr_evt_flags}))
        fail("unknown event fields");
    end

    // Ports closed in core reset
    if (reset_certain) begin
      if (fft_ready || cand_ready || llr_req_ready)
        fail($sformatf("ready high in core reset: fft %b cand %b llr_req %b",
                       fft_ready, cand_ready, llr_req_ready));
      if (llr_evt_valid)
        fail("event during core reset");
    end
    if (reset_certain || reset_over) begin
      released_model  = 1'b1;
      release_checked = 1'b1;
      processing      = 1'b0;
      window_allowed  = 1'b0;
      beat_slot       = -1;
      slot_ends       = 0;
      slot_open       = 1'b0;
    end

    // FFT port
    if (core_settled && !reset_certain && fft_ready && !released_model && release_checked)
      fail("fft_ready high before the LLR buffers were released");
    if (fft_valid && fft_ready) begin
      if (fft_first && drive_slot >= 0) begin
        if (beat_slot >= 0)
          abort_beat_cycle = cycle;
        beat_slot  = drive_slot;
        beat_count = 1;
        first_beat_cycle[drive_slot] = cycle;
        window_allowed = processes(drive_slot);
        slot_open = 1'b1;
      end else if (beat_slot >= 0)
        beat_count++;
      if (beat_slot >= 0 && beat_count == info(beat_slot, INFO_N_RE) && processes(beat_slot)) begin
        processing      = 1'b1;
        processing_slot = beat_slot;
        released_model  = 1'b0;
        release_checked = !has_alternative(beat_slot)
                       || option_info(beat_slot, 1, INFO_NO_CONFIG) == info(beat_slot, INFO_NO_CONFIG);
        last_re_cycle[beat_slot] = cycle;
        foreach (image_known[i]) image_known[i] = 1'b0;
        beat_slot = -1;
      end
    end

    // Candidate port
    if (core_settled && !reset_certain && cand_ready && !window_allowed)
      fail("cand_ready high outside a candidate window");
    if (cand_ready && !cand_ready_seen)
      window_openings++;
    cand_ready_seen = cand_ready;
    if (cand_valid && cand_ready && cand_last)
      window_allowed = 1'b0;

    // Events, before the reads of the same cycle
    if (core_settled && llr_evt_valid === 1'b1) begin
      observed = '{kind: llr_evt_kind, id: llr_evt_id, addr: llr_evt_addr, flags: llr_evt_flags};
      received.push_back('{cycle: cycle, value: observed});
      if (processing && !has_alternative(processing_slot))
        announce_words(processing_slot, observed);
      if (observed.kind == KIND_BUNDLE)
        bundle_events++;
      if (observed.kind == KIND_SLOT) begin
        if (processing) begin
          if (cycle - last_re_cycle[processing_slot] > slot_cycles_max)
            slot_cycles_max = cycle - last_re_cycle[processing_slot];
          processing = 1'b0;
        end
        if (!observed.flags[FLAG_ABORTED])
          window_allowed = 1'b0;
        queued_slot_ends++;
        slot_ends = (slot_ends + 1) % 256;
        slot_end_cycle[observed.id] = cycle;
        slot_open = 1'b0;
      end
    end

    // Release
    if (llr_release && !processing) begin
      released_model  = 1'b1;
      release_checked = 1'b1;
    end

    // LLR responses, exactly LLR_LATENCY cycles after acceptance
    if (pipe_valid[LLR_LATENCY]) begin
      if (llr_rsp_valid !== 1'b1) begin
        if (!reset_recent)
          fail($sformatf("no LLR response %0d cycles after the read of word %0d",
                         LLR_LATENCY, pipe_addr[LLR_LATENCY]));
      end else begin
        capture_valid[pipe_addr[LLR_LATENCY]] = 1'b1;
        capture_data[pipe_addr[LLR_LATENCY]]  = llr_rsp_data;
        if (pipe_known[LLR_LATENCY]) begin
          if (llr_rsp_data !== pipe_data[LLR_LATENCY])
            fail($sformatf("LLR word %0d of slot %0d: read %h, expected %h",
                           pipe_addr[LLR_LATENCY], reading_slot, llr_rsp_data,
                           pipe_data[LLR_LATENCY]));
          checked_reads++;
        end
      end
    end else if (core_settled && llr_rsp_valid)
      fail($sformatf("LLR response without a read accepted %0d cycles before", LLR_LATENCY));

    for (int stage = LLR_LATENCY; stage > 1; stage--) begin
      pipe_valid[stage] = pipe_valid[stage-1];
      pipe_addr[stage]  = pipe_addr[stage-1];
      pipe_known[stage] = pipe_known[stage-1];
      pipe_data[stage]  = pipe_data[stage-1];
    end
    accepted = llr_req_valid && llr_req_ready === 1'b1;
    if (core_settled && llr_req_valid && !accepted)
      refused_reads++;
    pipe_valid[1] = accepted;
    pipe_addr[1]  = llr_req_addr;
    pipe_known[1] = accepted && image_known[llr_req_addr];
    pipe_data[1]  = image_data[llr_req_addr];

    // Reset history for the next cycle
    if (rst_n) begin
      reset_low_run = 0;
      since_reset_low++;
    end else begin
      reset_low_run++;
      since_reset_low = 0;
    end
    if (reset_certain)
      core_settled = 1'b1;
    if (state_history.size() == 0 || state_history[$].value != {slot_open, 8'(slot_ends)})
      state_history.push_back('{ns: $realtime, value: {slot_open, 8'(slot_ends)}});
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================
  ring_item_t ring_queue [$];

  logic [31:0] ring_live [0:11];
  bit          committed_model = 1'b0;
  real         commit_taken_ns = 0.0;
  int          ring_low_run    = 0;
  int          ring_high_run   = 0;
  bit          ring_settled    = 1'b0;
  int          status_answers  = 0;
  logic [31:0] last_status     = '0;
  status_sample_t status_trace [$];

  int          expected_mode   = RING_UNCERTAIN;
  bit          expected_valid  = 1'b0;
  logic [47:0] expected_frame  = '0;
  bit          expected_status = 1'b0;
  bit          expected_read   = 1'b0;
  int          expected_status_edge = 0;
  real         expected_status_ns   = 0.0;

  initial
    foreach (ring_live[i]) ring_live[i] = '0;

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      8'h00:   return 32'h01FF_F33F;
      8'h01:   return 32'h01FF_017F;
      8'h0B:   return 32'h0FFF_FFFF;
      default: return address <= REG_LAST ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [47:0] frame(logic [1:0] op, logic [5:0] hop, logic [7:0] address,
                                        logic [31:0] data);
    return {op, hop, address, data};
  endfunction

  task automatic ring_send(logic [1:0] op, logic [5:0] hop, logic [7:0] address,
                           logic [31:0] data, int due = 0);
    ring_queue.push_back('{due: due, frame: frame(op, hop, address, data)});
  endtask

  task automatic ring_drain();
    wait (ring_queue.size() == 0);
    repeat (3) @(posedge ring_clk);
  endtask

  always @(posedge ring_clk) begin : ring_driver
    if (ring_queue.size() > 0 && ring_queue[0].due <= ring_cycle) begin
      #(input_delay);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_queue[0].frame;
      void'(ring_queue.pop_front());
    end else begin
      #(input_delay);
      ring_in_valid = 1'b0;
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    int          mode;
    logic [1:0]  op;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] status;

    if (ring_rst_n) begin
      ring_high_run++;
      ring_low_run = 0;
    end else begin
      ring_low_run++;
      ring_high_run = 0;
    end
    mode = ring_low_run >= 4 ? RING_DROP : ring_high_run >= 4 ? RING_FORWARD : RING_UNCERTAIN;

    // Output of the frame sampled at the previous edge
    if (ring_settled) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid && $isunknown(ring_out_data))
        fail("ring_out_data unknown");
      if (expected_mode == RING_DROP && ring_out_valid)
        fail("ring_out_valid high during the ring reset");
      if (!expected_valid && ring_out_valid)
        fail($sformatf("unexpected ring frame %h", ring_out_data));
      if (expected_valid && expected_mode == RING_FORWARD && !ring_out_valid)
        fail($sformatf("ring frame %h not forwarded", expected_frame));
      if (expected_valid && ring_out_valid && expected_mode != RING_DROP) begin
        if (expected_status) begin
          status = ring_out_data[31:0];
          if (ring_out_data[47:32] !== expected_frame[47:32] || (status & ~32'h0000_FF07) != 0)
            fail($sformatf("STATUS response %h, expected header %h and bits 31:16, 7:3 clear",
                           ring_out_data, expected_frame[47:32]));
          if (!committed_model && status[1:0] != 2'b00)
            fail($sformatf("STATUS %h shows a commit before any", status));
          if (committed_model && status[1:0] == 2'b00)
            fail($sformatf("STATUS %h shows neither committed valid nor pending after a commit",
                           status));
          last_status = status;
          status_answers++;
          status_trace.push_back('{edge_index: expected_status_edge,
                                   edge_ns: expected_status_ns, value: status});
        end else if (ring_out_data !== expected_frame
                     && !(expected_mode == RING_UNCERTAIN && expected_read
                          && ring_out_data === {expected_frame[47:32], 32'h0}))
          fail($sformatf("ring frame out %h, expected %h", ring_out_data, expected_frame));
      end
    end

    // Expected output of the frame sampled now
    expected_mode   = mode;
    expected_valid  = ring_in_valid;
    expected_status = 1'b0;
    expected_read   = 1'b0;
    if (mode == RING_DROP) begin
      foreach (ring_live[i]) ring_live[i] = '0;
      committed_model = 1'b0;
    end
    if (ring_in_valid) begin
      op      = ring_in_data[47:46];
      hop     = ring_in_data[45:40];
      address = ring_in_data[39:32];
      data    = ring_in_data[31:0];
      expected_frame = frame(op, hop - 6'd1, address, data);
      if (hop == 6'd0 && op == OP_READ) begin
        expected_read = 1'b1;
        expected_frame[47:46] = OP_RESPONSE;
        if (address == REG_STATUS) begin
          expected_status      = 1'b1;
          expected_status_edge = ring_cycle;
          expected_status_ns   = $realtime;
        end else
          expected_frame[31:0] = address <= REG_LAST ? ring_live[address] : 32'h0;
      end
      if (hop == 6'd0 && op == OP_WRITE) begin
        if (mode == RING_UNCERTAIN)
          fail("testbench wrote a register while the ring reset was uncertain");
        if (mode == RING_FORWARD) begin
          if (address <= REG_LAST)
            ring_live[address] = data & register_mask(address);
          if (address == REG_COMMIT) begin
            committed_model = 1'b1;
            commit_taken_ns = $realtime;
          end
        end
      end
    end

    if (mode == RING_DROP)
      ring_settled = 1'b1;
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  int  cand_owner = -1;
  int  list_owner = -1;
  int  beats_accepted = 0;
  bit  commit_outstanding = 1'b0;
  bit  configured  [MAX_SLOTS];
  bit  config_started [MAX_SLOTS];
  bit  beats_done  = 1'b0;
  bit  core_reset_active = 1'b0;
  bit  ring_reset_done   = 1'b1;
  int  aborted_unchecked [$];

  initial
    foreach (configured[i]) begin
      configured[i]  = 1'b0;
      config_started[i] = 1'b0;
    end

  localparam int PORT_FFT = 0;
  localparam int PORT_LLR = 1;

  function automatic logic ready_of(int port);
    return port == PORT_FFT ? fft_ready : llr_req_ready;
  endfunction

  // Waits for the clock edge at which the port's ready is high
  task automatic wait_accepted(int port, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail({what, " not accepted"});
    end while (ready_of(port) !== 1'b1);
  endtask

  task automatic read_status(output logic [31:0] status);
    int answers;
    int waited;
    answers = status_answers;
    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0);
    waited = 0;
    while (status_answers == answers) begin
      @(posedge ring_clk);
      if (++waited > 20)
        fail("no STATUS response on the ring");
    end
    status = last_status;
  endtask

  task automatic wait_commit_applied();
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (status[0] && !status[1])
        return;
    end
    fail("commit still pending after 40 STATUS reads");
  endtask

  // Ring writes of a slot, then the wait for the commit to reach the committed set
  task automatic configure_slot(int k, bit hold_commit);
    logic [39:0] line;
    int          count;

    count = info(k, INFO_WRITES);
    if (count == 0 && !commit_outstanding)
      return;
    for (int i = 0; i < count; i++) begin
      line = cfg_mem[k*MAX_WRITES + i];
      if (hold_commit && i == count - 1) begin
        if (line[39:32] != REG_COMMIT)
          fail($sformatf("slot %0d has alternative results but no COMMIT to hold back", k));
      end else begin
        ring_send(OP_WRITE, 6'd0, line[39:32], line[31:0]);
        if (line[39:32] == REG_COMMIT)
          commit_outstanding = 1'b1;
      end
    end
    ring_drain();
    if (commit_outstanding) begin
      wait_commit_applied();
      commit_outstanding = 1'b0;
    end
  endtask

  // A slot's list is dropped once its SLOT event has been seen, or when the
  // testbench takes the port back (core reset, end of the slot's checks)
  function automatic bit list_dropped(int k, int start);
    return cand_owner < 0 || slot_end_cycle[info(k, INFO_FFT_SLOT)] >= start;
  endfunction

  // Descriptors of slot k. The list may start a number of beats before the
  // slot's last beat, and its tail may wait for the BUNDLE event and follow at
  // a fixed period. A descriptor still offered when the slot ends is withdrawn
  // without a transfer.
  task automatic offer_descriptors(int k, int start);
    logic [19:0] line;
    int          gap;
    int          bundles_before;
    int          taken;
    int          last_taken;
    bit          held;

    bundles_before = bundle_events;
    taken = 0;
    last_taken = -1;
    held = 1'b0;
    @(posedge clk);
    while (list_owner >= 0) begin
      if (list_dropped(k, start))
        return;
      @(posedge clk);
    end
    list_owner = k;

    while (!list_dropped(k, start) && info(k, INFO_LIST_LEAD) > 0
           && beats_accepted < info(k, INFO_BEATS) - info(k, INFO_LIST_LEAD))
      @(posedge clk);

    for (int i = 0; i < info(k, INFO_DESCRIPTORS) && !list_dropped(k, start); i++) begin
      if (i > 0 && i == info(k, INFO_LIST_SPLIT)) begin
        #(input_delay);
        cand_valid = 1'b0;
        while (bundle_events == bundles_before && !list_dropped(k, start))
          @(posedge clk);
        repeat (info(k, INFO_SPLIT_DELAY)) @(posedge clk);
      end
      gap = stall_gap();
      if (info(k, INFO_LIST_SPLIT) > 0 && i > info(k, INFO_LIST_SPLIT))
        gap += info(k, INFO_TAIL_PERIOD) - 1;
      #(input_delay);
      if (gap > 0) begin
        cand_valid = 1'b0;
        repeat (gap) @(posedge clk);
        #(input_delay);
      end
      if (list_dropped(k, start))
        break;
      line = cand_mem[k*MAX_DESCRIPTORS + i];
      cand_valid = 1'b1;
      cand_data  = line[16:0];
      cand_last  = line[17];
      forever begin
        @(posedge clk);
        if (cand_valid && cand_ready === 1'b1) begin
          taken++;
          last_taken = cycle;
          break;
        end
        if (list_dropped(k, start)) begin
          held = 1'b1;
          break;
        end
      end
    end

    #(input_delay);
    cand_valid = 1'b0;
    cand_last  = 1'b0;
    list_owner = -1;
    if (held)
      $display("slot %0d: descriptor %0d withdrawn without a transfer", k, taken);
    if (ends_aborted(k) && taken > 0)
      $display("slot %0d: %0d descriptors taken, the last %0d cycles after the aborting beat",
               k, taken, last_taken - abort_beat_cycle);
  endtask

  // Beats of a slot. fft_slot carries a different value off the first beat
  // because it must be sampled with fft_first only.
  task automatic drive_beats(int k, int count);
    int gap;
    int start;
    drive_slot = k;
    beats_done = 1'b0;
    beats_accepted = 0;
    for (int b = 0; b < count; b++) begin
      gap = stall_gap();
      #(input_delay);
      if (gap > 0) begin
        fft_valid = 1'b0;
        repeat (gap) @(posedge clk);
        #(input_delay);
      end
      fft_valid = 1'b1;
      fft_data  = re_mem[k*MAX_BEATS + b];
      fft_first = b == 0;
      fft_slot  = b == 0 ? info(k, INFO_FFT_SLOT) : ~info(k, INFO_FFT_SLOT);
      wait_accepted(PORT_FFT, $sformatf("beat %0d of slot %0d", b, k));
      beats_accepted = b + 1;
      if (b == 0) begin
        cand_owner = k;
        start = cycle;
        fork
          offer_descriptors(k, start);
        join_none
      end
    end
    #(input_delay);
    fft_valid  = 1'b0;
    fft_first  = 1'b0;
    beats_done = 1'b1;
  endtask

  task automatic request_word(int address);
    int gap;
    gap = stall_gap();
    #(input_delay);
    if (gap > 0) begin
      llr_req_valid = 1'b0;
      repeat (gap) @(posedge clk);
      #(input_delay);
    end
    llr_req_valid = 1'b1;
    llr_req_addr  = address[8:0];
    wait_accepted(PORT_LLR, $sformatf("read of LLR word %0d", address));
    #(input_delay);
    llr_req_valid = 1'b0;
  endtask

  // Every expected word of a slot, each compared by the monitor
  task automatic read_slot_words(int k);
    int compared_before;
    logic [119:0] word;
    compared_before = checked_reads;
    reading_slot = k;
    for (int i = 0; i < info(k, INFO_WORDS); i++) begin
      word = expected_word(k, 0, i);
      request_word(word[116:108]);
    end
    repeat (LLR_LATENCY + 2) @(posedge clk);
    if (checked_reads - compared_before != info(k, INFO_WORDS))
      fail($sformatf("slot %0d: %0d of %0d LLR words compared", k, checked_reads - compared_before,
                     info(k, INFO_WORDS)));
    $display("slot %0d: %0d LLR words as expected", k, info(k, INFO_WORDS));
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
  // Event checks
  // ==========================================================================
  task automatic take_events(int k, bit until_slot, output received_t taken [$]);
    int waited;
    taken = {};
    if (until_slot) begin
      waited = 0;
      while (queued_slot_ends == 0) begin
        @(posedge clk);
        if (++waited > WAIT_LIMIT)
          fail($sformatf("slot %0d: no SLOT event within %0d cycles", k, WAIT_LIMIT));
      end
      forever begin
        taken.push_back(received.pop_front());
        if (taken[$].value.kind == KIND_SLOT)
          break;
      end
      queued_slot_ends--;
    end else
      while (received.size() > 0) begin
        taken.push_back(received.pop_front());
        if (taken[$].value.kind == KIND_SLOT)
          queued_slot_ends--;
      end
  endtask

  // REJECTED events may stand anywhere among the others, which keep their order.
  // The optional ones of a cut-short slot may each arrive once or not at all.
  function automatic bit events_match(int k, int option, bit rejected_only,
                                      received_t taken [$], output string why,
                                      input bit prefix_only = 1'b0);
    event_t ordered  [$];
    event_t rejected [$];
    event_t optional [$];
    event_t e;
    int     position;
    int     found;

    for (int i = 0; i < option_info(k, option, INFO_EVENTS); i++) begin
      e = expected_event(k, option, i);
      if (e.flags[FLAG_REJECTED])
        rejected.push_back(e);
      else if (!rejected_only)
        ordered.push_back(e);
    end
    if (option == 0)
      for (int i = 0; i < info(k, INFO_OPTIONAL); i++)
        optional.push_back(event_t'(opt_evt_mem[k*MAX_EVENTS + i][22:0]));

    position = 0;
    foreach (taken[i]) begin
      e = taken[i].value;
      if (e.flags[FLAG_REJECTED]) begin
        found = -1;
        foreach (rejected[j])
          if (found < 0 && rejected[j] == e)
            found = j;
        if (found >= 0)
          rejected.delete(found);
        else begin
          foreach (optional[j])
            if (found < 0 && optional[j] == e)
              found = j;
          if (found < 0) begin
            why = $sformatf("unexpected event %s at cycle %0d", event_text(e), taken[i].cycle);
            return 1'b0;
          end
          optional.delete(found);
        end
      end else begin
        if (position >= ordered.size()) begin
          why = $sformatf("unexpected event %s at cycle %0d", event_text(e), taken[i].cycle);
          return 1'b0;
        end
        if (ordered[position] != e) begin
          why = $sformatf("event %s at cycle %0d, expected %s", event_text(e), taken[i].cycle,
                          event_text(ordered[position]));
          return 1'b0;
        end
        position++;
      end
    end
    if (position < ordered.size() && !prefix_only) begin
      why = $sformatf("missing event %s", event_text(ordered[position]));
      return 1'b0;
    end
    if (rejected.size() > 0 && !prefix_only) begin
      why = $sformatf("missing event %s", event_text(rejected[0]));
      return 1'b0;
    end
    why = "";
    return 1'b1;
  endfunction

  task automatic check_slot_events(int k);
    received_t taken [$];
    string     why;
    int        end_cycle;
    take_events(k, 1'b1, taken);

    // A REJECTED event that arises with the ABORTED event follows it
    end_cycle = taken[$].cycle;
    while (info(k, INFO_OPTIONAL) > 0 && received.size() > 0
           && received[0].value.flags[FLAG_REJECTED]
           && received[0].cycle <= end_cycle + ABORT_REJECT_CYCLES)
      taken.push_back(received.pop_front());
    if (!events_match(k, 0, 1'b0, taken, why))
      fail($sformatf("slot %0d: %s", k, why));
    $display("slot %0d: %0d events as expected", k, taken.size());
  endtask

  // ==========================================================================
  // Slot flows
  // ==========================================================================

  // Reads while the candidate pass writes, and a release that must be ignored
  task automatic read_during_processing(int k, int bundles_before);
    int compared_before;
    int refused_before;
    logic [119:0] word;

    @(posedge clk);
    wait (bundle_events > bundles_before || !processing);
    if (!processing)
      return;
    if (is_wideband(k))
      pulse_release();
    compared_before = checked_reads;
    refused_before  = refused_reads;
    reading_slot = k;
    while (processing)
      for (int i = 0; i < info(k, INFO_WORDS) && processing; i++) begin
        word = expected_word(k, 0, i);
        request_word(word[116:108]);
      end
    repeat (LLR_LATENCY + 2) @(posedge clk);
    if (is_wideband(k) && checked_reads == compared_before)
      fail($sformatf("slot %0d: no LLR read compared during the candidate pass", k));
    $display("slot %0d: %0d LLR reads compared during processing, %0d cycles with llr_req_ready low",
             k, checked_reads - compared_before, refused_reads - refused_before);
  endtask

  // Events up to the SLOT event, then reads and release unless deferred
  task automatic finish_slot(int k, bit defer_reads);
    int bundles_before;
    bundles_before = bundle_events;

    if (test_name == "llr_port" && processes(k))
      fork
        read_during_processing(k, bundles_before);
        begin
          while (aborted_unchecked.size() > 0)
            check_slot_events(aborted_unchecked.pop_front());
          check_slot_events(k);
        end
      join
    else begin
      while (aborted_unchecked.size() > 0)
        check_slot_events(aborted_unchecked.pop_front());
      check_slot_events(k);
    end
    cand_owner = -1;

    if (processes(k) && !defer_reads) begin
      read_slot_words(k);
      pulse_release();
    end
  endtask

  // Slot k-1's words are read while slot k's first beat waits for the release,
  // and again while slot k's CORESET arrives.
  task automatic overlap_release(int k);
    logic [119:0] word;
    fork
      drive_beats(k, info(k, INFO_BEATS));
      begin
        read_slot_words(k - 1);
        pulse_release();
        while (!beats_done)
          for (int i = 0; i < info(k - 1, INFO_WORDS) && !beats_done; i++) begin
            word = expected_word(k - 1, 0, i);
            request_word(word[116:108]);
          end
      end
    join
  endtask

  // Release pulse sampled at clk edge target, driven from just after an edge,
  // with fft_ready as that edge and the next one sample it
  task automatic release_in_cycle(int target, output logic ready_before, output logic ready_after);
    if (cycle > target)
      fail($sformatf("release pulse for cycle %0d placed too late", target));
    while (cycle < target) begin
      @(posedge clk);
      #(input_delay);
    end
    llr_release  = 1'b1;
    ready_before = fft_ready;
    @(posedge clk);
    #(input_delay);
    llr_release = 1'b0;
    ready_after = fft_ready;
  endtask

  // Slot k sent again, once for each lead, with a single release pulse that
  // many cycles before its SLOT event. The event's cycle is taken from the
  // slot's previous pass. After an early pulse fft_ready must stay low until
  // a later one, and it rises in the cycle after a pulse in the event's cycle
  // or later.
  task automatic early_release(int k);
    int   span;
    int   lead;
    int   pulse_cycle;
    int   event_cycle;
    logic ready_before;
    logic ready_after;

    span = slot_end_cycle[info(k, INFO_FFT_SLOT)] - last_re_cycle[k];
    foreach (EARLY_LEADS[i]) begin
      lead = EARLY_LEADS[i];
      while (fft_ready !== 1'b1)
        @(posedge clk);
      drive_beats(k, info(k, INFO_BEATS));
      pulse_cycle = last_re_cycle[k] + span - lead;
      release_in_cycle(pulse_cycle, ready_before, ready_after);

      // Each value below is the one that the edge numbered cycle samples
      if (lead > 0) begin
        event_cycle = -1;
        while (event_cycle < 0 || cycle <= event_cycle + RELEASE_HOLD_CYCLES) begin
          if (event_cycle < 0 && llr_evt_valid === 1'b1 && llr_evt_kind == KIND_SLOT)
            event_cycle = cycle;
          if (fft_ready !== 1'b0)
            fail($sformatf("fft_ready high in cycle %0d after one release pulse in cycle %0d, SLOT event %s",
                           cycle, pulse_cycle,
                           event_cycle < 0 ? "not yet given" : $sformatf("in cycle %0d", event_cycle)));
          if (cycle > pulse_cycle + WAIT_LIMIT)
            fail($sformatf("slot %0d: no SLOT event after the early release pulse", k));
          @(posedge clk);
          #(input_delay);
        end

        // A later pulse releases the slot
        pulse_cycle = cycle;
        release_in_cycle(pulse_cycle, ready_before, ready_after);
      end

      if (slot_end_cycle[info(k, INFO_FFT_SLOT)] != last_re_cycle[k] + span)
        fail($sformatf("slot %0d: SLOT event in cycle %0d, expected %0d as in the previous pass",
                       k, slot_end_cycle[info(k, INFO_FFT_SLOT)], last_re_cycle[k] + span));
      if (ready_before !== 1'b0 || ready_after !== 1'b1)
        fail($sformatf("fft_ready %b in cycle %0d and %b in cycle %0d with a release pulse in cycle %0d, expected 0 and 1",
                       ready_before, pulse_cycle, ready_after, pulse_cycle + 1, pulse_cycle));
      check_slot_events(k);
      cand_owner = -1;
      $display("slot %0d: release pulse in cycle E-%0d of the SLOT event %s", k, lead,
               lead > 0 ? "ignored" : "taken");
    end
  endtask

  // Core reset that abandons slot k, with slot k+1 configured during the reset
  task automatic abandon_with_core_reset(int k);
    received_t taken [$];
    string     why;

    @(posedge clk);
    #(input_delay);
    rst_n = 1'b0;
    cand_owner = -1;
    core_reset_active = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        if (k + 1 < slot_count) begin
          config_started[k+1] = 1'b1;
          configure_slot(k + 1, 1'b0);
          configured[k+1] = 1'b1;
        end
        ring_send(OP_READ, 6'd0, REG_NID, 32'h0);
        ring_send(OP_READ, 6'd1, REG_NID, 32'h0);
        ring_send(OP_NOP, 6'd0, 8'h00, 32'h1234_5678);
        ring_drain();
        repeat (16) @(posedge clk);
        take_events(k, 1'b0, taken);
        if (!events_match(k, 0, 1'b1, taken, why))
          fail($sformatf("slot %0d abandoned by a core reset: %s", k, why));
        $display("slot %0d: abandoned by a core reset, %0d events as expected", k, taken.size());
        @(posedge clk);
        #(input_delay);
        rst_n = 1'b1;
        core_reset_active = 1'b0;
      end
      request_word(0);
    join_none
  endtask

  // Core resets of one and two cycles in slot k's processing, each a number
  // of cycles after the last RE and followed by slot k again 60 cycles later.
  // The events given before the reset must begin the slot's list.
  task automatic pulses_in_processing(int k);
    received_t taken [$];
    string     why;

    foreach (PULSE_DELAYS[i])
      for (int width = 1; width <= 2; width++) begin
        while (fft_ready !== 1'b1)
          @(posedge clk);
        drive_beats(k, info(k, INFO_BEATS));
        while (cycle < last_re_cycle[k] + PULSE_DELAYS[i]) begin
          @(posedge clk);
          #(input_delay);
        end
        rst_n = 1'b0;
        cand_owner = -1;
        repeat (width) @(posedge clk);
        #(input_delay);
        rst_n = 1'b1;
        repeat (RESTART_CYCLES - width) @(posedge clk);
        take_events(k, 1'b0, taken);
        if (!events_match(k, 0, 1'b0, taken, why, 1'b1))
          fail($sformatf("slot %0d cut by a core reset of %0d cycles %0d cycles after its last RE: %s",
                         k, width, PULSE_DELAYS[i], why));
      end
    $display("slot %0d: %0d core resets of one and two cycles in processing", k,
             2 * $size(PULSE_DELAYS));
  endtask

  // Ring reset in the middle of slot 0, with frames from the first ring cycle after it
  task automatic ring_reset_during(int k);
    wait (first_beat_cycle[k] >= 0);
    repeat (100) @(posedge clk);
    @(posedge ring_clk);
    #(input_delay);
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    ring_send(OP_READ, 6'd0, 8'h00, 32'h0, ring_cycle + 1);
    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
    ring_send(OP_READ, 6'd1, REG_NID, 32'h0, ring_cycle + 1);
    ring_send(OP_NOP, 6'd0, 8'h00, 32'h0, ring_cycle + 1);
    ring_send(OP_READ, 6'd0, REG_NID, 32'h0, ring_cycle + 1);
    ring_send(OP_READ, 6'd0, REG_LAST, 32'h0, ring_cycle + 1);
    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, ring_cycle + 1);
    @(posedge ring_clk);
    #(input_delay);
    ring_rst_n = 1'b1;
    ring_drain();
    ring_reset_done = 1'b1;
  endtask

  // True when the core showed the state at some time in the 120 ns up to ns.
  // The ports show a change a few cycles from the core's own register, which
  // the margin allows for.
  function automatic bit state_recent(logic [8:0] value, real ns);
    real until_ns;
    for (int i = 0; i < state_history.size(); i++) begin
      until_ns = i + 1 < state_history.size() ? state_history[i+1].ns : ns;
      if (state_history[i].value == value && state_history[i].ns - STATE_MARGIN_NS <= ns
          && until_ns + STATE_MARGIN_NS >= ns - STATUS_AGE_NS)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Ring reset with slot k's first beat accepted four ring cycles into it, so
  // that the core's status request is held through the reset and the slot
  // waits for the ring. STATUS is read at every ring edge from the third after
  // the reset ends.
  task automatic beats_in_ring_reset(int k);
    int          rise_edge;
    real         rise_ns;
    bit          transferred;
    logic [8:0]  mirror;
    logic [31:0] status;

    while (fft_ready !== 1'b1)
      @(posedge clk);
    @(posedge ring_clk);
    #(input_delay);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RING_RESET_BEAT_CYCLES) @(posedge ring_clk);
        drive_beats(k, info(k, INFO_BEATS));
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(input_delay);
        ring_rst_n = 1'b1;
        rise_ns = $realtime;
        rise_edge = ring_cycle;
        status_trace = {};
        for (int i = 0; i < RING_RESET_POLLS; i++)
          ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0, rise_edge + 1 + i);
        ring_drain();
      end
    join

    transferred = 1'b0;
    foreach (status_trace[i]) begin
      status = status_trace[i].value;
      mirror = {status[2], status[15:8]};
      if (mirror != '0)
        transferred = 1'b1;
      if (mirror == '0 && transferred)
        fail($sformatf("STATUS %h at ring edge %0d after a ring reset, after the mirror's first transfer",
                       status, status_trace[i].edge_index - rise_edge + 1));
      if (mirror == '0 && status_trace[i].edge_ns > rise_ns + RING_RESET_EXIT_NS + STATUS_AGE_NS)
        fail($sformatf("STATUS %h at ring edge %0d after a ring reset, more than %0.0f ns after the ring logic left reset",
                       status, status_trace[i].edge_index - rise_edge + 1, STATUS_AGE_NS));
      if (mirror != '0 && !state_recent(mirror, status_trace[i].edge_ns))
        fail($sformatf("STATUS %h at ring edge %0d after a ring reset (%0.1f ns) shows no core state of the last %0.0f ns",
                       status, status_trace[i].edge_index - rise_edge + 1,
                       status_trace[i].edge_ns - rise_ns, STATUS_AGE_NS));
    end
    if (!transferred)
      fail($sformatf("STATUS reads 0 at all %0d ring edges after a ring reset", status_trace.size()));
    $display("slot %0d: first beat in a ring reset, STATUS 0 after it until the mirror's first transfer",
             k);
  endtask

  // Register access through the ring, leaving the live registers as found
  task automatic ring_register_test();
    logic [31:0] saved [0:11];
    foreach (saved[i]) saved[i] = ring_live[i];

    for (int address = 0; address <= 8'h13; address++)
      ring_send(OP_READ, 6'd0, address[7:0], 32'h0);
    ring_send(OP_READ, 6'd0, 8'hFF, 32'h0);

    for (int address = 0; address <= REG_LAST; address++) begin
      ring_send(OP_WRITE, 6'd0, address[7:0], 32'hFFFF_FFFF);
      ring_send(OP_READ, 6'd0, address[7:0], 32'h0);
    end
    ring_send(OP_WRITE, 6'd0, REG_STATUS, 32'hFFFF_FFFF);
    ring_send(OP_WRITE, 6'd0, 8'h0C, 32'hFFFF_FFFF);
    ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0);
    ring_send(OP_READ, 6'd0, 8'h0C, 32'h0);

    // Frames for other nodes pass unchanged but for the hop count
    ring_send(OP_READ, 6'd1, REG_NID, 32'h0);
    ring_send(OP_WRITE, 6'd1, REG_NID, 32'h0000_5A5A);
    ring_send(OP_READ, 6'd0, REG_NID, 32'h0);
    ring_send(OP_RESPONSE, 6'd0, REG_NID, 32'h0000_0001);
    ring_send(OP_NOP, 6'd0, REG_NID, 32'h0000_0002);
    ring_send(OP_WRITE, 6'd5, REG_COMMIT, 32'h0);
    ring_send(OP_READ, 6'd0, REG_NID, 32'h0);

    foreach (saved[i])
      ring_send(OP_WRITE, 6'd0, i[7:0], saved[i]);
    for (int address = 0; address <= REG_LAST; address++)
      ring_send(OP_READ, 6'd0, address[7:0], 32'h0);
    ring_drain();
  endtask

  function automatic string offset_text(int offset);
    if (offset == COMMIT_AFTER_CAPTURE)
      return "after the capture";
    if (offset == COMMIT_NONE)
      return "in the slot before";
    return $sformatf("at ring cycle %0d from the first beat", offset);
  endfunction

  // Events and words of slot k against the new set (option 0) and the previous
  // set (option 1). Every event and word must match one allowed set.
  task automatic check_either_set(int k, bit allow_new, bit allow_previous, string label);
    received_t taken [$];
    string     why [2];
    bit        events_ok [2];
    bit        words_ok [2];
    bit        allowed [2];
    logic [119:0] word;

    take_events(k, 1'b1, taken);
    cand_owner = -1;
    for (int option = 0; option < 2; option++)
      events_ok[option] = events_match(k, option, 1'b0, taken, why[option]);

    // Read the union of both word lists, then compare the captured words
    foreach (capture_valid[i]) capture_valid[i] = 1'b0;
    reading_slot = k;
    for (int option = 0; option < 2; option++)
      for (int i = 0; i < option_info(k, option, INFO_WORDS); i++) begin
        word = expected_word(k, option, i);
        if (!capture_valid[word[116:108]])
          request_word(word[116:108]);
      end
    repeat (LLR_LATENCY + 2) @(posedge clk);
    for (int option = 0; option < 2; option++) begin
      words_ok[option] = 1'b1;
      for (int i = 0; i < option_info(k, option, INFO_WORDS); i++) begin
        word = expected_word(k, option, i);
        if (words_ok[option] && capture_data[word[116:108]] !== word[107:0]) begin
          words_ok[option] = 1'b0;
          if (events_ok[option])
            why[option] = $sformatf("LLR word %0d read %h, expected %h", word[116:108],
                                    capture_data[word[116:108]], word[107:0]);
        end
      end
    end

    allowed[0] = allow_new;
    allowed[1] = allow_previous;
    if (!((allowed[0] && events_ok[0] && words_ok[0]) || (allowed[1] && events_ok[1] && words_ok[1])))
      fail($sformatf("slot %0d, %s: new set: %s; previous set: %s", k, label,
                     allowed[0] ? why[0] : "not allowed", allowed[1] ? why[1] : "not allowed"));
    $display("slot %0d, %s: the slot took the %s set", k, label,
             events_ok[0] && words_ok[0] ? "new" : "previous");
    if (processes(k))
      pulse_release();
  endtask

  // Slot k with its COMMIT placed at an offset in ring cycles from its first beat.
  // Slot previous holds the set that was committed before, and it is committed
  // again first so that every offset starts from the same state.
  task automatic commit_at_offset(int k, int previous, int offset);
    int anchor;
    int start;

    if (offset == COMMIT_NONE) begin
      if (commit_outstanding) begin
        wait_commit_applied();
        commit_outstanding = 1'b0;
      end
    end else begin
      if (previous >= 0)
        configure_slot(previous, 1'b0);
      configure_slot(k, 1'b1);
    end
    while (fft_ready !== 1'b1)
      @(posedge clk);

    @(posedge ring_clk);
    anchor = ring_cycle + 4;
    if (offset == COMMIT_NONE || offset == COMMIT_AFTER_CAPTURE)
      anchor = ring_cycle + 1;
    else
      ring_send(OP_WRITE, 6'd0, REG_COMMIT, 32'h0, anchor + offset - 1);
    while (ring_cycle < anchor)
      @(posedge ring_clk);

    start = window_openings;
    fork
      drive_beats(k, info(k, INFO_BEATS));
      if (offset == COMMIT_AFTER_CAPTURE) begin
        wait (window_openings > start);
        ring_send(OP_WRITE, 6'd0, REG_COMMIT, 32'h0);
      end
    join
    if (offset != COMMIT_NONE)
      commit_outstanding = 1'b1;

    check_either_set(k, offset != COMMIT_AFTER_CAPTURE, offset >= 0 && offset != COMMIT_NONE,
                     {"commit ", offset_text(offset)});
  endtask

  // Core reset pulse shorter than a ring cycle, placed a number of core cycles
  // after slot k's first beat, with the COMMIT of the new set taken at a given
  // ring edge after the pulse. The slot is then sent again whole. A COMMIT
  // taken before the core may raise its next request must reach the slot.
  task automatic short_reset_at(int k, int previous, int offset, int commit_edge);
    real rise_ns;
    bit  early;

    configure_slot(previous, 1'b0);
    configure_slot(k, 1'b1);
    while (fft_ready !== 1'b1)
      @(posedge clk);

    drive_beats(k, 1);
    repeat (offset) @(posedge clk);
    #(input_delay);
    rst_n = 1'b0;
    cand_owner = -1;
    repeat (PULSE_CYCLES) @(posedge clk);
    #(input_delay);
    rst_n = 1'b1;
    rise_ns = $realtime;
    ring_send(OP_WRITE, 6'd0, REG_COMMIT, 32'h0, ring_cycle + commit_edge - COMMIT_EDGE_FIRST);
    commit_outstanding = 1'b1;

    drive_beats(k, info(k, INFO_BEATS));
    wait (ring_queue.size() == 0);
    repeat (2) @(posedge ring_clk);
    early = commit_taken_ns < rise_ns + REQUEST_QUIET * period_ns;
    check_either_set(k, 1'b1, !early,
                     $sformatf("reset %0d cycles after the first beat, commit %0.1f ns after it",
                               offset, commit_taken_ns - rise_ns));
    check_status_after_slot($sformatf("slot %0d after a short core reset", k));
  endtask

  // STATUS slot count against the SLOT events seen since the last core reset
  task automatic check_status(string where, int busy_expected, int count_expected);
    logic [31:0] status;
    read_status(status);
    if (status[15:8] != count_expected[7:0])
      fail($sformatf("STATUS %h %s: slot count %0d, expected %0d", status, where, status[15:8],
                     count_expected[7:0]));
    if (busy_expected >= 0 && status[2] != busy_expected[0])
      fail($sformatf("STATUS %h %s: busy %b, expected %0d", status, where, status[2],
                     busy_expected));
  endtask

  // The mirror may be up to 12 ring cycles old, so the read waits 20
  task automatic check_status_after_slot(string where);
    repeat (20) @(posedge ring_clk);
    check_status(where, 0, slot_ends);
  endtask

  // A long core reset between slots. STATUS keeps its value during the reset
  // and until the core's first request after it, which waits 48 core cycles,
  // and reads busy 0 and slot count 0 once the mirror has had 120 ns. STATUS
  // is read at every ring edge after the reset.
  task automatic status_across_reset();
    int          count_before;
    real         rise_ns;
    real         quiet_ns;
    logic [8:0]  mirror;
    logic [31:0] status;

    check_status_after_slot("before a long core reset");
    count_before = slot_ends;
    @(posedge clk);
    #(input_delay);
    rst_n = 1'b0;
    repeat (30) @(posedge ring_clk);
    check_status("during a long core reset", 0, count_before);
    @(posedge clk);
    #(input_delay);
    rst_n = 1'b1;
    rise_ns = $realtime;
    poll_status(CORE_RESET_POLLS);
    ring_drain();

    // The ring node captures at its third edge after the request rises
    quiet_ns = rise_ns + REQUEST_QUIET * period_ns + 2.0 * RING_PERIOD_NS;
    foreach (status_trace[i]) begin
      status = status_trace[i].value;
      mirror = {status[2], status[15:8]};
      if (status_trace[i].edge_ns < quiet_ns && mirror != {1'b0, 8'(count_before)})
        fail($sformatf("STATUS %h %0.1f ns after a long core reset, expected slot count %0d until %0.1f ns",
                       status, status_trace[i].edge_ns - rise_ns, count_before, quiet_ns - rise_ns));
      if (status_trace[i].edge_ns >= rise_ns + STATUS_AGE_NS && mirror != '0)
        fail($sformatf("STATUS %h %0.1f ns after a long core reset, expected busy 0 and slot count 0",
                       status, status_trace[i].edge_ns - rise_ns));
      if (mirror != '0 && mirror != {1'b0, 8'(count_before)})
        fail($sformatf("STATUS %h %0.1f ns after a long core reset", status,
                       status_trace[i].edge_ns - rise_ns));
    end
    $display("STATUS slot count %0d before and during a core reset, 0 after it", count_before);
  endtask

  // Status mirror of the core, read while slot k is in its processing phase
  task automatic check_busy_mirror(int k);
    logic [31:0] status;
    repeat (50) @(posedge ring_clk);
    if (!processing)
      fail($sformatf("slot %0d too short to read STATUS while it is processed", k));
    read_status(status);
    if (!status[2])
      fail($sformatf("STATUS %h shows the core idle while slot %0d is processed", status, k));
  endtask

  // STATUS read at every ring edge. Each answer goes to the trace with the
  // edge that sampled its READ.
  task automatic poll_status(int count);
    status_trace = {};
    for (int i = 0; i < count; i++)
      ring_send(OP_READ, 6'd0, REG_STATUS, 32'h0);
  endtask

  function automatic int trace_position(int edge_index);
    foreach (status_trace[i])
      if (status_trace[i].edge_index == edge_index)
        return i;
    return -1;
  endfunction

  // Ring edge at which STATUS first showed the core busy, the fourth edge of
  // that mirror transfer, and its time
  int  mirror_edge    = -1;
  real mirror_edge_ns = 0.0;

  // First beat of slot k while STATUS is read at every ring edge. The first
  // busy answer gives the phase of the mirror's transfers.
  task automatic beats_finding_mirror_phase(int k);
    int first;

    while (fft_ready !== 1'b1)
      @(posedge clk);
    poll_status(MIRROR_POLLS);
    wait (status_trace.size() >= 2);
    @(posedge clk);
    drive_beats(k, info(k, INFO_BEATS));
    ring_drain();

    if (status_trace.size() != MIRROR_POLLS)
      fail($sformatf("%0d of %0d STATUS reads answered", status_trace.size(), MIRROR_POLLS));
    first = -1;
    foreach (status_trace[i]) begin
      if (status_trace[i].edge_index != status_trace[0].edge_index + i)
        fail("STATUS reads not taken at consecutive ring edges");
      if (first < 0 && status_trace[i].value[2])
        first = i;
    end
    if (first <= 0)
      fail($sformatf("STATUS around the first beat of slot %0d never changes from busy 0 to busy 1",
                     k));
    mirror_edge    = status_trace[first].edge_index;
    mirror_edge_ns = status_trace[first].edge_ns;
    $display("slot %0d: STATUS first shows the core busy at ring edge %0d", k, mirror_edge);
  endtask

  // First beat of slot k accepted half a ring cycle before the edge after
  // which the mirror raises a request, so that this transfer carries the busy
  // bit. STATUS must still read busy 0 at the transfer's third edge and busy 1
  // from its fourth, where a capture one edge late would show busy 0.
  task automatic beats_at_mirror_edge(int k);
    int          edge_index;
    real         edge_ns;
    real         accept_ns;
    int          third;
    int          fourth;
    logic [31:0] status;

    if (mirror_edge < 0)
      fail($sformatf("no phase of the status mirror measured before slot %0d", k));
    while (fft_ready !== 1'b1)
      @(posedge clk);

    edge_index = mirror_edge - MIRROR_NEW_EDGE;
    while (mirror_edge_ns + (edge_index - mirror_edge) * RING_PERIOD_NS
           < $realtime + MIRROR_NEW_EDGE * RING_PERIOD_NS)
      edge_index += MIRROR_PERIOD;
    edge_ns = mirror_edge_ns + (edge_index - mirror_edge) * RING_PERIOD_NS;

    poll_status(MIRROR_POLLS);
    while ($realtime + period_ns < edge_ns - RING_PERIOD_NS / 2.0)
      @(posedge clk);
    fork
      drive_beats(k, info(k, INFO_BEATS));
      begin
        wait (beats_accepted > 0);
        accept_ns = $realtime;
      end
    join
    ring_drain();

    if (accept_ns >= edge_ns || accept_ns < edge_ns - RING_PERIOD_NS)
      fail($sformatf("first beat of slot %0d accepted at %0.1f ns, outside the ring cycle before %0.1f ns",
                     k, accept_ns, edge_ns));
    third  = trace_position(edge_index + MIRROR_NEW_EDGE - 1);
    fourth = trace_position(edge_index + MIRROR_NEW_EDGE);
    if (third < 0 || fourth < 0)
      fail($sformatf("no STATUS read at ring edges %0d and %0d", edge_index + MIRROR_NEW_EDGE - 1,
                     edge_index + MIRROR_NEW_EDGE));
    status = status_trace[third].value;
    if (status[2])
      fail($sformatf("STATUS %h at the third ring edge of the transfer after slot %0d's first beat shows busy 1, expected the previous state",
                     status, k));
    status = status_trace[fourth].value;
    if (!status[2])
      fail($sformatf("STATUS %h at the fourth ring edge of the transfer after slot %0d's first beat shows busy 0, expected 1",
                     status, k));
    $display("slot %0d: first beat %0.1f ns before ring edge %0d, STATUS busy from edge %0d",
             k, edge_ns - accept_ns, edge_index, edge_index + MIRROR_NEW_EDGE);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // One slot, with the stimulus and checks that its run asks for
  task automatic run_slot(int k, ref int previous_commit, input bit status_checked);
    bit defer;

    if (test_name == "ring" && k == 1)
      ring_register_test();
    if (test_name == "ring_reset" && k > 0)
      wait (ring_reset_done);

    // Commit placed around the slot start, once for every offset
    if (has_alternative(k) && test_name == "ring") begin
      for (int i = 0; i < OFFSET_COUNT; i++)
        commit_at_offset(k, i == 0 ? -1 : previous_commit, COMMIT_OFFSETS[i]);
      previous_commit = k;
      return;
    end

    // Short core resets around the request, each with a COMMIT at every edge after it
    if (has_alternative(k) && test_name == "core_reset") begin
      status_across_reset();
      for (int i = 0; i < PULSE_OFFSET_COUNT; i++)
        for (int commit_edge = COMMIT_EDGE_FIRST; commit_edge <= COMMIT_EDGE_LAST; commit_edge++)
          short_reset_at(k, previous_commit, PULSE_OFFSETS[i], commit_edge);
      previous_commit = k;
      return;
    end

    if (config_started[k])
      wait (configured[k]);
    else
      configure_slot(k, 1'b0);
    if (info(k, INFO_WRITES) > 0 && cfg_mem[k*MAX_WRITES + info(k, INFO_WRITES) - 1][39:32] == REG_COMMIT)
      previous_commit = k;

    if (test_name == "ring_reset" && k == 0) begin
      ring_reset_done = 1'b0;
      fork
        ring_reset_during(0);
      join_none
    end

    // A slot that is aborted has the next slot's configuration written after its capture
    if (ends_aborted(k) && k + 1 < slot_count && info(k + 1, INFO_WRITES) > 0) begin
      config_started[k+1] = 1'b1;
      fork
        begin
          automatic int following = k + 1;
          automatic int start = window_openings;
          wait (window_openings > start);
          configure_slot(following, 1'b0);
          configured[following] = 1'b1;
        end
      join_none
    end

    if (test_name == "core_reset" && k == 4)
      pulses_in_processing(k);

    if (test_name == "llr_port" && k > 0 && processes(k - 1))
      overlap_release(k);
    else if (test_name == "ring_reset" && k == 1)
      beats_in_ring_reset(k);
    else if (test_name == "ring" && k == 1)
      beats_finding_mirror_phase(k);
    else if (test_name == "ring" && k == 3)
      beats_at_mirror_edge(k);
    else if (test_name == "core_reset" && k == 0)
      drive_beats(k, info(k, INFO_BEATS) < info(k, INFO_N_RE) ? info(k, INFO_BEATS)
                                                               : info(k, INFO_N_RE) / 2);
    else
      drive_beats(k, info(k, INFO_BEATS));

    if (ends_aborted(k)) begin
      aborted_unchecked.push_back(k);
      return;
    end

    // Core reset in mid-CORESET (slot 0) and in mid-processing (slot 1)
    if (test_name == "core_reset" && k < 2 && k + 1 < slot_count) begin
      if (k == 1)
        repeat (20) @(posedge clk);
      abandon_with_core_reset(k);
      return;
    end

    defer = test_name == "llr_port" && k + 1 < slot_count;
    if (test_name == "workload")
      fork
        check_busy_mirror(k);
        finish_slot(k, defer);
      join
    else
      finish_slot(k, defer);
    if (test_name == "llr_port" && k == slot_count - 1)
      early_release(k);

    if (status_checked)
      check_status_after_slot($sformatf("after slot %0d", k));
  endtask

  task automatic run_slots();
    int previous_commit;
    bit status_checked;

    previous_commit = -1;
    status_checked = test_name == "workload" || test_name == "slot_end";
    if (status_checked)
      check_status("before the first slot", 0, 0);
    for (int k = 0; k < slot_count; k++)
      for (int pass = 0; pass < (k == 0 ? first_repeats : 1); pass++)
        run_slot(k, previous_commit, status_checked);
    wait (!core_reset_active);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed_state) && seed_state == 0)
      seed_state = 1;
    stalls_on = test_name == "stalls";
    load_case();
    $display("test %s: %0d slots, LANES %0d", test_name, slot_count, mz_pkg::LANES);

    // Both resets held for several cycles of each clock
    repeat (6) @(posedge ring_clk);
    #(input_delay);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(input_delay);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    run_slots();

    repeat (300) @(posedge clk);
    if (received.size() > 0)
      fail($sformatf("unexpected event %s at cycle %0d after the last slot",
                     event_text(received[0].value), received[0].cycle));
    ring_drain();
    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", slot_cycles_max);
      $display("FIGURE lanes %0d", mz_pkg::LANES);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
