// ----------------------------------------------------------------------------
// port_trace.sv  -  output ports at every core and ring edge
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module port_trace (
  input logic         clk,
  input logic         ring_clk,
  input logic         fft_ready,
  input logic         cand_ready,
  input logic         llr_req_ready,
  input logic         llr_rsp_valid,
  input logic [107:0] llr_rsp_data,
  input logic         llr_evt_valid,
  input logic [1:0]   llr_evt_kind,
  input logic [7:0]   llr_evt_id,
  input logic [8:0]   llr_evt_addr,
  input logic [3:0]   llr_evt_flags,
  input logic         ring_out_valid,
  input logic [47:0]  ring_out_data,
  input logic [7:0]   scan_out
);

  // ==========================================================================
  // Output ports, first port in the top bits
  // ==========================================================================
  localparam int    PORTS = 13;
  localparam string NAMES  [PORTS] = '{"fft_ready", "cand_ready", "llr_req_ready",
                                       "llr_rsp_valid", "llr_rsp_data", "llr_evt_valid",
                                       "llr_evt_kind", "llr_evt_id", "llr_evt_addr",
                                       "llr_evt_flags", "ring_out_valid", "ring_out_data",
                                       "scan_out"};
  localparam int    WIDTHS [PORTS] = '{1, 1, 1, 1, 108, 1, 2, 8, 9, 4, 1, 48, 8};
  localparam int    WIDTH = 193;

  logic [WIDTH-1:0] outputs;

  assign outputs = {fft_ready, cand_ready, llr_req_ready, llr_rsp_valid, llr_rsp_data,
                    llr_evt_valid, llr_evt_kind, llr_evt_id, llr_evt_addr, llr_evt_flags,
                    ring_out_valid, ring_out_data, scan_out};

  // ==========================================================================
  // Samples
  // ==========================================================================
  // Each edge takes the values of the step before it, as a register of the
  // receiving block would, so the order of processes at the edge does not
  // matter.
  clocking core_edge @(posedge clk);
    default input #1step;
    input outputs;
  endclocking

  clocking ring_edge @(posedge ring_clk);
    default input #1step;
    input outputs;
  endclocking

  // ==========================================================================
  // Trace file
  // ==========================================================================
  int               trace_file;
  int               core_edges = 0;
  int               ring_edges = 0;
  logic [WIDTH-1:0] core_last;
  logic [WIDTH-1:0] ring_last;

  function automatic string fields(logic [WIDTH-1:0] value);
    string text = "";
    int    position = WIDTH;
    for (int port = 0; port < PORTS; port++) begin
      text = {text, " "};
      for (int i = 0; i < WIDTHS[port]; i++) begin
        position--;
        text = {text, $sformatf("%b", value[position])};
      end
    end
    return text;
  endfunction

  initial begin
    string path;
    int    total;

    total = 0;
    foreach (WIDTHS[port])
      total += WIDTHS[port];
    if (total != WIDTH)
      $fatal(1, "port_trace: port widths add up to %0d bits, not %0d", total, WIDTH);
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace=FILE given");
    trace_file = $fopen(path, "w");
    if (trace_file == 0)
      $fatal(1, "port_trace: cannot write %s", path);

    $fwrite(trace_file, "port_trace 1\n");
    foreach (NAMES[port])
      $fwrite(trace_file, "port %s %0d\n", NAMES[port], WIDTHS[port]);
  end

  // Only the first edge and the edges at which a value changes are written
  always @(core_edge) begin
    if (core_edges == 0 || core_edge.outputs !== core_last)
      $fwrite(trace_file, "clk %0d %0.3f%s\n", core_edges, $realtime, fields(core_edge.outputs));
    core_last = core_edge.outputs;
    core_edges++;
  end

  always @(ring_edge) begin
    if (ring_edges == 0 || ring_edge.outputs !== ring_last)
      $fwrite(trace_file, "ring_clk %0d %0.3f%s\n", ring_edges, $realtime, fields(ring_edge.outputs));
    ring_last = ring_edge.outputs;
    ring_edges++;
  end

  // A trace without this line was cut short
  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "end clk %0d ring_clk %0d\n", core_edges, ring_edges);
      $fclose(trace_file);
    end
  end

endmodule

bind mawenzi_pdcch port_trace port_tracer (.*);
