Release 1.1: symmetric LLR saturation, unit test

A unit test of mz_llr_scale alone. It drives sums, scale and exponent that
round to -33, -32, -31, +31 and +32, the largest sums of both signs and random
values, and compares both LLRs with the specification's rounding and the
range -31 to +31 three cycles later. It fails on the release 1.0 stage.

diff --git a/tests/unit/llr_scale_tb.sv b/tests/unit/llr_scale_tb.sv
new file mode 100644
index 0000000..b9e6453
--- /dev/null
+++ b/tests/unit/llr_scale_tb.sv
@@ -0,0 +1,225 @@
+// ----------------------------------------------------------------------------
+// llr_scale_tb.sv  -  unit test of LLR scaling, rounding and saturation
+// ----------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module llr_scale_tb;
+
+  localparam real    PERIOD_NS    = 1.0;
+  localparam real    INPUT_DELAY  = 0.1;
+  localparam int     LATENCY      = 3;
+  localparam int     RANDOM_PAIRS = 20000;
+  localparam int     EDGE_PAIRS   = 4000;
+  localparam int     LARGE_PAIRS  = 400;
+  localparam int     SEED         = 3;
+  localparam longint SUM_MAX      = (longint'(1) <<< 26) - 1;
+  localparam longint SUM_MIN      = -(longint'(1) <<< 26);
+
+  typedef struct {
+    logic signed [26:0] sum_re;
+    logic signed [26:0] sum_im;
+    logic [15:0]        scale;
+    logic [4:0]         exponent;
+    string              kind;
+  } pair_t;
+
+  // ==========================================================================
+  // Clock and the scaling stage
+  // ==========================================================================
+  logic               clk = 1'b0;
+  logic signed [26:0] sum_re = '0;
+  logic signed [26:0] sum_im = '0;
+  logic [15:0]        scale = '0;
+  logic [4:0]         exponent = '0;
+  logic signed [5:0]  llr_re;
+  logic signed [5:0]  llr_im;
+
+  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
+
+  mz_llr_scale dut (
+    .clk      (clk),
+    .sum_re   (sum_re),
+    .sum_im   (sum_im),
+    .scale    (scale),
+    .exponent (exponent),
+    .llr_re   (llr_re),
+    .llr_im   (llr_im)
+  );
+
+  // ==========================================================================
+  // Reference arithmetic
+  // ==========================================================================
+  function automatic longint rhu(input longint x, input int n);
+    return (x + (longint'(1) <<< (n - 1))) >>> n;
+  endfunction
+
+  function automatic longint rounded(input pair_t pair, input longint sum);
+    return rhu(sum * longint'(pair.scale), int'(pair.exponent) + 10);
+  endfunction
+
+  function automatic longint saturated(input longint value);
+    return value > 31 ? 31 : (value < -31 ? -31 : value);
+  endfunction
+
+  // Division rounded up, for a positive divisor
+  function automatic longint ceil_div(input longint dividend, input longint divisor);
+    longint quotient = dividend / divisor;
+
+    if (dividend % divisor != 0 && dividend > 0)
+      quotient++;
+    return quotient;
+  endfunction
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+  function automatic longint random_sum(input int bits);
+    longint value = longint'({$urandom, $urandom});
+
+    return bits == 0 ? 0 : value >>> (64 - bits);
+  endfunction
+
+  function automatic pair_t random_pair();
+    pair_t pair;
+
+    pair.kind     = "random";
+    pair.sum_re   = 27'(random_sum($urandom_range(27)));
+    pair.sum_im   = 27'(random_sum($urandom_range(27)));
+    pair.scale    = 16'($urandom);
+    pair.exponent = 5'($urandom);
+    return pair;
+  endfunction
+
+  // Sums at the ends of the bins of -33, -32, -31, +31 and +32. The lowest sum
+  // of a bin lies on a rounding tie whenever the scale is a power of two.
+  function automatic longint edge_sum(input pair_t pair, input int target, input bit high);
+    longint half = longint'(1) <<< (int'(pair.exponent) + 9);
+
+    if (high)
+      return ceil_div((2 * target + 1) * half, longint'(pair.scale)) - 1;
+    return ceil_div((2 * target - 1) * half, longint'(pair.scale));
+  endfunction
+
+  function automatic pair_t edge_pair();
+    int     targets [5] = '{-33, -32, -31, 31, 32};
+    int     target_re;
+    int     target_im;
+    longint value_re;
+    longint value_im;
+    pair_t  pair;
+
+    do begin
+      target_re     = targets[$urandom_range(4)];
+      target_im     = targets[$urandom_range(4)];
+      pair.exponent = 5'($urandom_range(24));
+      pair.scale    = ($urandom_range(3) == 0) ? 16'd32768 : 16'($urandom_range(65535, 1));
+      value_re      = edge_sum(pair, target_re, $urandom_range(1));
+      value_im      = edge_sum(pair, target_im, $urandom_range(1));
+    end while (value_re < SUM_MIN || value_re > SUM_MAX || value_im < SUM_MIN || value_im > SUM_MAX
+               || rounded(pair, value_re) != target_re || rounded(pair, value_im) != target_im);
+
+    pair.sum_re = 27'(value_re);
+    pair.sum_im = 27'(value_im);
+    pair.kind   = $sformatf("edge %0d, %0d", target_re, target_im);
+    return pair;
+  endfunction
+
+  function automatic pair_t large_pair();
+    longint extremes [4] = '{SUM_MIN, SUM_MIN + 1, SUM_MAX, SUM_MAX - 1};
+    pair_t  pair;
+
+    pair.kind     = "large";
+    pair.sum_re   = 27'(extremes[$urandom_range(3)]);
+    pair.sum_im   = 27'(extremes[$urandom_range(3)]);
+    pair.scale    = ($urandom_range(1) == 0) ? 16'hffff : 16'($urandom_range(65535, 32768));
+    pair.exponent = 5'($urandom_range(3));
+    return pair;
+  endfunction
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+  task automatic fail(input string reason);
+    $display("FAIL llr_scale: %s", reason);
+    $fatal(1, "LLR scaling check failed");
+  endtask
+
+  int checked        = 0;
+  int negative_edges = 0;
+  int positive_edges = 0;
+
+  function automatic string pair_text(input pair_t pair);
+    return $sformatf("sums (%0d, %0d), scale %0d, exponent %0d (%s)", pair.sum_re,
+                     pair.sum_im, pair.scale, pair.exponent, pair.kind);
+  endfunction
+
+  task automatic compare(input pair_t pair, input string name, input longint sum,
+                         input logic signed [5:0] actual);
+    longint unsaturated;
+    longint reference;
+
+    unsaturated = rounded(pair, sum);
+    reference   = saturated(unsaturated);
+    if (longint'(actual) != reference)
+      fail($sformatf("%s %0d, expected %0d (rounded %0d) for %s", name, actual, reference,
+                     unsaturated, pair_text(pair)));
+    if (unsaturated inside {[-33:-31]})
+      negative_edges++;
+    if (unsaturated inside {[31:32]})
+      positive_edges++;
+  endtask
+
+  task automatic check(input pair_t pair);
+    if ($isunknown({llr_re, llr_im}))
+      fail($sformatf("unknown output bits for %s", pair_text(pair)));
+    compare(pair, "llr_re", pair.sum_re, llr_re);
+    compare(pair, "llr_im", pair.sum_im, llr_im);
+    checked++;
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+  pair_t stimulus [$];
+
+  initial begin
+    pair_t pair;
+    int    total;
+
+    void'($urandom(SEED));
+    @(posedge clk);
+
+    for (int i = 0; i < RANDOM_PAIRS; i++)
+      stimulus.push_back(random_pair());
+    for (int i = 0; i < EDGE_PAIRS; i++)
+      stimulus.push_back(edge_pair());
+    for (int i = 0; i < LARGE_PAIRS; i++)
+      stimulus.push_back(large_pair());
+    stimulus.shuffle();
+
+    total = stimulus.size();
+    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
+      @(posedge clk);
+      #(INPUT_DELAY);
+
+      if (cycle >= LATENCY)
+        check(stimulus[cycle - LATENCY]);
+
+      pair     = cycle < total ? stimulus[cycle] : random_pair();
+      sum_re   = pair.sum_re;
+      sum_im   = pair.sum_im;
+      scale    = pair.scale;
+      exponent = pair.exponent;
+    end
+
+    $display("PASS llr_scale: %0d pairs matched rhu(sum scale, exponent + 10) clamped to -31..+31 after %0d cycles, %0d LLRs rounded to -33..-31 and %0d to +31..+32",
+             checked, LATENCY, negative_edges, positive_edges);
+    $finish;
+  end
+
+  initial begin
+    #(100000.0 * PERIOD_NS);
+    fail("watchdog");
+  end
+
+endmodule
