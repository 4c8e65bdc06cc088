// ----------------------------------------------------------------------------
// mz_re_buffer.sv  -  CORESET RE storage in seven SRAM macros
// ----------------------------------------------------------------------------
module mz_re_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  input  logic [10:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [10:0]  rd_addr,
  output logic [127:0] rd_data
);

  localparam int MACROS = mz_pkg::RE_MACROS;

  logic [MACROS-1:0]       macro_ce;
  logic [7:0]              macro_addr;
  logic [127:0]            macro_rdata [MACROS];
  logic [MACROS-1:0]       read_macro;
  logic [127:0]            read_select;

  // Macro port, write or read
  assign macro_addr = wr_valid ? wr_addr[7:0] : rd_addr[7:0];

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      if (wr_valid) begin
        macro_ce[i] = (wr_addr[10:8] == 3'(i));
      end else begin
        macro_ce[i] = rd_valid && (rd_addr[10:8] == 3'(i));
      end
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    mz_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce[i]),
      .we    (wr_valid),
      .addr  (macro_addr),
      .wdata (wr_data),
      .rdata (macro_rdata[i])
    );
  end

  // Macro of the read in flight, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro <= '0;
    end else if (wr_valid) begin
      read_macro <= '0;
    end else begin
      read_macro <= macro_ce;
    end
  end

  // Read select and read register
  always_comb begin
    read_select = '0;
    for (int i = 0; i < MACROS; i++) begin
      read_select = read_select | ({128{read_macro[i]}} & macro_rdata[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (|read_macro) begin
      rd_data <= read_select;
    end
  end

  // Ingest finishes before processing reads
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_valid && rd_valid));

endmodule
