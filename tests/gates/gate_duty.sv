// ----------------------------------------------------------------------------
// gate_duty.sv  -  open cycles of every clock gate
// ----------------------------------------------------------------------------
module gate_duty (
  input logic clk,
  input logic gate_enable
);

  longint unsigned cycles  = 0;
  longint unsigned opened  = 0;
  longint unsigned unknown = 0;

  // Sampled at the free clock's rising edge, as the cell's latch passes it
  always @(posedge clk) begin
    cycles++;
    if (gate_enable === 1'b1) begin
      opened++;
    end else if (gate_enable !== 1'b0) begin
      unknown++;
    end
  end

  // Every gate appends its line, so the caller removes the file first
  final begin
    string path;
    int    file;
    if ($value$plusargs("gate_duty=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "GATE %m %0d %0d %0d", opened, unknown, cycles);
      $fclose(file);
    end
  end

endmodule

bind mz_clock_gate gate_duty u_gate_duty (
  .clk         (clk),
  .gate_enable (gate_enable)
);
