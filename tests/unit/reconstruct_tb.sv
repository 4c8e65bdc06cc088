// ----------------------------------------------------------------------------
// reconstruct_tb.sv  -  unit test of reconstruction and pilot products
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reconstruct_tb;

  localparam real PERIOD_NS   = 1.0;
  localparam real INPUT_DELAY = 0.1;
  localparam int  LATENCY     = 3;
  localparam int  RANDOM_RES  = 20000;
  localparam int  CORNER_RES  = 2000;
  localparam int  REPEATS     = 12;
  localparam int  SEED        = 2;

  typedef enum int { H_RE, H_IM, P0_RE, P0_IM, P1_RE, P1_IM } output_e;

  typedef struct {
    bit                 pilot;
    logic signed [15:0] cosine0;
    logic signed [15:0] sine0;
    logic signed [15:0] cosine1;
    logic signed [15:0] sine1;
    logic signed [15:0] g0_re;
    logic signed [15:0] g0_im;
    logic signed [15:0] g1_re;
    logic signed [15:0] g1_im;
    logic signed [15:0] z_re;
    logic signed [15:0] z_im;
    bit                 boundary;
    string              kind;
  } re_t;

  // ==========================================================================
  // Clock and the reconstruction stage
  // ==========================================================================
  logic               clk = 1'b0;
  logic [2:0]         pilot = '0;
  logic signed [15:0] cosine0 = '0;
  logic signed [15:0] sine0 = '0;
  logic signed [15:0] minus_sine0 = '0;
  logic signed [15:0] cosine1 = '0;
  logic signed [15:0] sine1 = '0;
  logic signed [15:0] minus_sine1 = '0;
  logic signed [15:0] g0_re = '0;
  logic signed [15:0] g0_im = '0;
  logic signed [15:0] g1_re = '0;
  logic signed [15:0] g1_im = '0;
  logic signed [15:0] z_re = '0;
  logic signed [15:0] z_im = '0;
  logic signed [18:0] h_re;
  logic signed [18:0] h_im;
  logic signed [16:0] p0_re;
  logic signed [16:0] p0_im;
  logic signed [16:0] p1_re;
  logic signed [16:0] p1_im;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  mz_reconstruct dut (
    .clk         (clk),
    .pilot       (pilot),
    .cosine0     (cosine0),
    .sine0       (sine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .sine1       (sine1),
    .minus_sine1 (minus_sine1),
    .g0_re       (g0_re),
    .g0_im       (g0_im),
    .g1_re       (g1_re),
    .g1_im       (g1_im),
    .z_re        (z_re),
    .z_im        (z_im),
    .h_re        (h_re),
    .h_im        (h_im),
    .p0_re       (p0_re),
    .p0_im       (p0_im),
    .p1_re       (p1_re),
    .p1_im       (p1_im)
  );

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  int sine_table [256];

  initial begin
    for (int i = 0; i < 256; i++)
      sine_table[i] = $rtoi(16384.0 * $sin(3.141592653589793 * (2 * i + 1) / 1024.0) + 0.5);
  end

  function automatic longint rhu(input longint x, input int n);
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  // Unrounded sums, products at full width
  function automatic longint unrounded(input re_t re, input output_e which);
    longint rc0 = re.cosine0;
    longint rs0 = re.sine0;
    longint rc1 = re.cosine1;
    longint rs1 = re.sine1;

    case (which)
      H_RE:  return re.g0_re * rc0 - re.g0_im * rs0 + re.g1_re * rc1 - re.g1_im * rs1;
      H_IM:  return re.g0_re * rs0 + re.g0_im * rc0 + re.g1_re * rs1 + re.g1_im * rc1;
      P0_RE: return rc0 * re.z_re + rs0 * re.z_im;
      P0_IM: return rc0 * re.z_im - rs0 * re.z_re;
      P1_RE: return rc1 * re.z_re + rs1 * re.z_im;
      default: return rc1 * re.z_im - rs1 * re.z_re;
    endcase
  endfunction

  function automatic int shift_of(input output_e which);
    return which <= H_IM ? 14 : 15;
  endfunction

  function automatic longint expected(input re_t re, input output_e which);
    return rhu(unrounded(re, which), shift_of(which));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic signed [15:0] random_word();
    return 16'($urandom);
  endfunction

  // Ramp of one phase, quadrant and index from its top ten bits
  function automatic void ramp(input logic [15:0] theta, output logic signed [15:0] rc,
                               output logic signed [15:0] rs);
    int sine;
    int cosine;

    sine   = sine_table[theta[13:6]];
    cosine = sine_table[255 - theta[13:6]];
    case (theta[15:14])
      2'd0: begin rc =  16'(cosine); rs =  16'(sine);   end
      2'd1: begin rc = -16'(sine);   rs =  16'(cosine); end
      2'd2: begin rc = -16'(cosine); rs = -16'(sine);   end
      2'd3: begin rc =  16'(sine);   rs = -16'(cosine); end
    endcase
  endfunction

  function automatic re_t random_re(input bit is_pilot, input string kind);
    re_t re;

    re.pilot    = is_pilot;
    re.boundary = 1'b0;
    re.kind     = kind;
    ramp(16'($urandom), re.cosine0, re.sine0);
    ramp(16'($urandom), re.cosine1, re.sine1);
    re.g0_re = random_word();
    re.g0_im = random_word();
    re.g1_re = random_word();
    re.g1_im = random_word();
    re.z_re  = random_word();
    re.z_im  = random_word();
    return re;
  endfunction

  // Edge values of every operand and phases at the quadrant edges
  function automatic re_t corner_re(input bit is_pilot);
    logic signed [15:0] values [6] = '{-16'sd32768, 16'sd32767, -16'sd1, 16'sd0, 16'sd1, -16'sd32767};
    logic [15:0]        phases [8] = '{16'h0000, 16'h3fff, 16'h4000, 16'h7fff,
                                       16'h8000, 16'hbfff, 16'hc000, 16'hffff};
    re_t re;

    re = random_re(is_pilot, "corner");
    ramp(phases[$urandom_range(7)], re.cosine0, re.sine0);
    ramp(phases[$urandom_range(7)], re.cosine1, re.sine1);
    re.g0_re = values[$urandom_range(5)];
    re.g0_im = values[$urandom_range(5)];
    re.g1_re = values[$urandom_range(5)];
    re.g1_im = values[$urandom_range(5)];
    re.z_re  = values[$urandom_range(5)];
    re.z_im  = values[$urandom_range(5)];
    return re;
  endfunction

  // Inverse of an odd number modulo 2^16, by Newton's iteration
  function automatic longint odd_inverse(input longint value);
    longint inverse = value;

    repeat (4) inverse = (inverse * (2 - value * inverse)) & 64'hffff;
    return inverse;
  endfunction

  // An RE whose unrounded sum for one output lies the given distance below
  // its rounding boundary. One operand is solved modulo 2^shift through a
  // ramp component that is drawn odd, so that it has an inverse.
  function automatic re_t boundary_re(input output_e which, input int below);
    re_t                re;
    int                 shift;
    longint             modulus;
    longint             target;
    longint             factor;
    longint             rest;
    longint             solution;
    logic signed [15:0] operand;

    shift   = shift_of(which);
    modulus = longint'(1) <<< shift;
    target  = (modulus / 2) - below;

    do
      re = random_re(which >= P0_RE, $sformatf("%s, %0d from the boundary", which.name(), -below));
    while (((which inside {P0_RE, P0_IM}) ? re.cosine0[0] : re.cosine1[0]) == 1'b0);

    factor = (which inside {P0_RE, P0_IM}) ? re.cosine0 : re.cosine1;
    case (which)
      H_RE:  re.g1_re = '0;
      H_IM:  re.g1_im = '0;
      P0_RE, P1_RE: re.z_re = '0;
      default: re.z_im = '0;
    endcase
    rest     = unrounded(re, which);
    solution = (((target - rest) % modulus + modulus) * odd_inverse(factor)) % modulus;
    if (shift == 14)
      solution += modulus * (int'($urandom_range(3)) - 2);
    else
      solution -= modulus * int'($urandom_range(1));
    operand = 16'(solution);

    case (which)
      H_RE:  re.g1_re = operand;
      H_IM:  re.g1_im = operand;
      P0_RE, P1_RE: re.z_re = operand;
      default: re.z_im = operand;
    endcase
    re.boundary = 1'b1;

    if ((((unrounded(re, which) % modulus) + modulus) % modulus) != target) begin
      $display("FAIL reconstruct: boundary vector for %s misses its residue", which.name());
      $fatal(1, "reconstruction check failed");
    end
    return re;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic fail(input string reason);
    $display("FAIL reconstruct: %s", reason);
    $fatal(1, "reconstruction check failed");
  endtask

  int data_checked     = 0;
  int pilot_checked    = 0;
  int boundary_checked = 0;

  function automatic string re_text(input re_t re);
    return $sformatf("%s RE (%s), ramps (%0d, %0d) (%0d, %0d), g0 (%0d, %0d), g1 (%0d, %0d), z (%0d, %0d)",
                     re.pilot ? "pilot" : "data", re.kind, re.cosine0, re.sine0, re.cosine1,
                     re.sine1, re.g0_re, re.g0_im, re.g1_re, re.g1_im, re.z_re, re.z_im);
  endfunction

  task automatic compare(input re_t re, input output_e which, input longint actual);
    longint reference;

    reference = expected(re, which);
    if (actual !== reference)
      fail($sformatf("%s %0d, expected %0d (unrounded %0d) for the %s", which.name(), actual,
                     reference, unrounded(re, which), re_text(re)));
  endtask

  task automatic check(input re_t re);
    if ($isunknown({h_re, h_im, p0_re, p0_im, p1_re, p1_im}))
      fail($sformatf("unknown output bits for the %s", re_text(re)));

    if (re.pilot) begin
      compare(re, P0_RE, p0_re);
      compare(re, P0_IM, p0_im);
      compare(re, P1_RE, p1_re);
      compare(re, P1_IM, p1_im);
      pilot_checked++;
    end else begin
      compare(re, H_RE, h_re);
      compare(re, H_IM, h_im);
      data_checked++;
    end
    if (re.boundary)
      boundary_checked++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // One RE enters per cycle and leaves LATENCY edges later. Bit n of pilot
  // is the mode of the RE in stage n + 1, so the modes are taken from the
  // REs applied n cycles before.
  re_t stimulus [$];

  initial begin
    re_t re;
    int  total;

    void'($urandom(SEED));
    @(posedge clk);

    for (int i = 0; i < RANDOM_RES; i++)
      stimulus.push_back(random_re($urandom_range(1), "random"));
    for (int i = 0; i < CORNER_RES; i++)
      stimulus.push_back(corner_re($urandom_range(1)));
    for (int which = H_RE; which <= P1_IM; which++)
      for (int below = -1; below <= 4; below++)
        repeat (REPEATS) stimulus.push_back(boundary_re(output_e'(which), below));
    stimulus.shuffle();

    total = stimulus.size();
    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY);

      if (cycle >= LATENCY)
        check(stimulus[cycle - LATENCY]);

      re = cycle < total ? stimulus[cycle] : random_re(1'b0, "flush");
      cosine0     = re.cosine0;
      sine0       = re.sine0;
      minus_sine0 = -re.sine0;
      cosine1     = re.cosine1;
      sine1       = re.sine1;
      minus_sine1 = -re.sine1;
      g0_re       = re.g0_re;
      g0_im       = re.g0_im;
      g1_re       = re.g1_re;
      g1_im       = re.g1_im;
      z_re        = re.z_re;
      z_im        = re.z_im;
      for (int stage = 0; stage < LATENCY; stage++)
        pilot[stage] = (cycle - stage >= 0 && cycle - stage < total) ? stimulus[cycle - stage].pilot : 1'b0;
    end

    $display("PASS reconstruct: %0d data and %0d pilot REs matched rhu(g0 r0 + g1 r1, 14) and rhu(r z, 15) after %0d cycles, %0d of them from one above to four below a rounding boundary",
             data_checked, pilot_checked, LATENCY, boundary_checked);
    $finish;
  end

  initial begin
    #(100000.0 * PERIOD_NS);
    fail("watchdog");
  end

endmodule
