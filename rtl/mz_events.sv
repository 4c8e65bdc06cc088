// ----------------------------------------------------------------------------
// mz_events.sv  -  event queue and LLR event port
// ----------------------------------------------------------------------------
module mz_events
  import mz_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  evt_t       ingest_evt,
  input  evt_t       sched_evt,
  input  evt_t       pack_evt,
  output logic       llr_evt_valid,
  output logic [1:0] llr_evt_kind,
  output logic [7:0] llr_evt_id,
  output logic [8:0] llr_evt_addr,
  output logic [3:0] llr_evt_flags
);

  // Processing events enter ahead of check events of the same cycle. Ingest events
  // come only outside processing and packer events at least 54 cycles apart, while
  // the scheduler gives at most one per cycle, so no more than three entries are
  // ever held.
  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 23;

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             arrivals;
  logic                   pop;
  logic [1:0]             sched_slot;
  logic [1:0]             ingest_slot;

  assign pop = count != 3'd0;
  assign arrivals = 3'(pack_evt.valid) + 3'(sched_evt.valid) + 3'(ingest_evt.valid);
  assign sched_slot = write_pointer + 2'(pack_evt.valid);
  assign ingest_slot = sched_slot + 2'(sched_evt.valid);

  always_ff @(posedge clk) begin
    if (pack_evt.valid) begin
      entries[write_pointer] <= pack_evt[ENTRY_WIDTH-1:0];
    end
    if (sched_evt.valid) begin
      entries[sched_slot] <= sched_evt[ENTRY_WIDTH-1:0];
    end
    if (ingest_evt.valid) begin
      entries[ingest_slot] <= ingest_evt[ENTRY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      llr_evt_valid <= 1'b0;
      llr_evt_kind <= 2'd0;
      llr_evt_id <= 8'd0;
      llr_evt_addr <= 9'd0;
      llr_evt_flags <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 2'(arrivals);
      count <= count + arrivals - 3'(pop);
      llr_evt_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        {llr_evt_kind, llr_evt_id, llr_evt_addr, llr_evt_flags} <= entries[read_pointer];
      end else begin
        {llr_evt_kind, llr_evt_id, llr_evt_addr, llr_evt_flags} <= '0;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    count + arrivals - 3'(pop) <= 3'(DEPTH));

endmodule
