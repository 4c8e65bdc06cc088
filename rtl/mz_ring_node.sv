// ----------------------------------------------------------------------------
// mz_ring_node.sv  -  register ring node and its crossings
// ----------------------------------------------------------------------------
module mz_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         cfg_req_async,
  output logic         cfg_ack,
  output mz_pkg::cfg_t cfg_data,
  input  logic         st_req_async,
  output logic         st_ack,
  input  logic [8:0]   st_data_async
);

  // Frame operations
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // Register addresses
  localparam logic [7:0] ADDR_CORESET   = 8'h00;
  localparam logic [7:0] ADDR_MAPPING   = 8'h01;
  localparam logic [7:0] ADDR_NID       = 8'h02;
  localparam logic [7:0] ADDR_PHASE0    = 8'h03;
  localparam logic [7:0] ADDR_DELAY0    = 8'h04;
  localparam logic [7:0] ADDR_DOPPLER0  = 8'h05;
  localparam logic [7:0] ADDR_PHASE1    = 8'h06;
  localparam logic [7:0] ADDR_DELAY1    = 8'h07;
  localparam logic [7:0] ADDR_DOPPLER1  = 8'h08;
  localparam logic [7:0] ADDR_THR_DET   = 8'h09;
  localparam logic [7:0] ADDR_THR_RES   = 8'h0A;
  localparam logic [7:0] ADDR_THR_NOISE = 8'h0B;
  localparam logic [7:0] ADDR_COMMIT    = 8'h10;
  localparam logic [7:0] ADDR_STATUS    = 8'h11;

  // A register set is the committed type without its valid bit
  localparam int SET_BITS = $bits(mz_pkg::cfg_t) - 1;

  logic [1:0]          frame_op;
  logic [5:0]          frame_hop;
  logic [7:0]          frame_addr;
  logic [27:0]         write_data;
  logic                frame_here;
  logic                write_hit;
  logic                read_hit;
  logic                commit_hit;
  logic [SET_BITS-1:0] live_fields;
  mz_pkg::cfg_t        live;
  mz_pkg::cfg_t        written;
  logic [SET_BITS-1:0] pending_fields;
  logic                pending;
  logic [SET_BITS-1:0] offer_fields;
  logic                offer;
  logic                cfg_req_sync;
  logic                handshake_idle;
  logic                st_req_sync;
  logic                st_stale;
  logic [8:0]          core_status;
  logic [31:0]         read_value;
  logic [47:0]         forward;

  // Frame decode
  assign frame_op   = ring_in_data[47:46];
  assign frame_hop  = ring_in_data[45:40];
  assign frame_addr = ring_in_data[39:32];
  assign write_data = ring_in_data[27:0];
  assign frame_here = ring_in_valid && (frame_hop == 6'd0);
  assign write_hit  = frame_here && (frame_op == OP_WRITE);
  assign read_hit   = frame_here && (frame_op == OP_READ);
  assign commit_hit = write_hit && (frame_addr == ADDR_COMMIT);

  // Live registers
  assign live = {1'b0, live_fields};

  always_comb begin
    written = live;
    if (write_hit) begin
      case (frame_addr)
        ADDR_CORESET: begin
          written.n_rb      = write_data[5:0];
          written.n_sym     = write_data[9:8];
          written.first_sym = write_data[15:12];
          written.rb_start  = write_data[24:16];
        end
        ADDR_MAPPING: begin
          written.interleaved = write_data[0];
          written.bundle_size = write_data[3:1];
          written.inter_r     = write_data[6:4];
          written.wideband    = write_data[8];
          written.n_shift     = write_data[24:16];
        end
        ADDR_NID:       written.n_id      = write_data[15:0];
        ADDR_PHASE0:    written.phase0    = write_data[15:0];
        ADDR_DELAY0:    written.delay0    = write_data[15:0];
        ADDR_DOPPLER0:  written.doppler0  = write_data[15:0];
        ADDR_PHASE1:    written.phase1    = write_data[15:0];
        ADDR_DELAY1:    written.delay1    = write_data[15:0];
        ADDR_DOPPLER1:  written.doppler1  = write_data[15:0];
        ADDR_THR_DET:   written.thr_det   = write_data[15:0];
        ADDR_THR_RES:   written.thr_res   = write_data[15:0];
        ADDR_THR_NOISE: written.thr_noise = write_data[27:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      live_fields <= '0;
    end else begin
      live_fields <= SET_BITS'(written);
    end
  end

  // Configuration handshake, ring side
  mz_sync #(
    .WIDTH (1)
  ) u_cfg_req_sync (
    .clk (ring_clk),
    .d   (cfg_req_async),
    .q   (cfg_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  // Commit
  // The write copies the live set into the pending set at once. The move to
  // the committed set waits until the core neither requests nor holds an
  // acknowledge, because cfg_data must stay still while the core samples it.
  assign handshake_idle = !cfg_req_sync && !cfg_ack;
  assign offer          = commit_hit || pending;
  assign offer_fields   = commit_hit ? live_fields : pending_fields;

  always_ff @(posedge ring_clk) begin
    if (commit_hit) begin
      pending_fields <= live_fields;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending  <= 1'b0;
      cfg_data <= '0;
    end else if (offer && handshake_idle) begin
      pending  <= 1'b0;
      cfg_data <= {1'b1, offer_fields};
    end else if (commit_hit) begin
      pending  <= 1'b1;
    end
  end

  // Status mirror, ring side
  mz_sync #(
    .WIDTH (1)
  ) u_st_req_sync (
    .clk (ring_clk),
    .d   (st_req_async),
    .q   (st_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      st_ack <= 1'b0;
    end else begin
      st_ack <= st_req_sync;
    end
  end

  // A request raised before or during a ring reset carries a word loaded
  // before it, so it is acknowledged without a capture and the next request
  // is taken.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      st_stale <= 1'b1;
    end else if (!st_req_sync) begin
      st_stale <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_status <= '0;
    end else if (st_req_sync && !st_ack && !st_stale) begin
      core_status <= st_data_async;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (frame_addr)
      ADDR_CORESET: begin
        read_value[5:0]   = live.n_rb;
        read_value[9:8]   = live.n_sym;
        read_value[15:12] = live.first_sym;
        read_value[24:16] = live.rb_start;
      end
      ADDR_MAPPING: begin
        read_value[0]     = live.interleaved;
        read_value[3:1]   = live.bundle_size;
        read_value[6:4]   = live.inter_r;
        read_value[8]     = live.wideband;
        read_value[24:16] = live.n_shift;
      end
      ADDR_NID:       read_value[15:0] = live.n_id;
      ADDR_PHASE0:    read_value[15:0] = live.phase0;
      ADDR_DELAY0:    read_value[15:0] = live.delay0;
      ADDR_DOPPLER0:  read_value[15:0] = live.doppler0;
      ADDR_PHASE1:    read_value[15:0] = live.phase1;
      ADDR_DELAY1:    read_value[15:0] = live.delay1;
      ADDR_DOPPLER1:  read_value[15:0] = live.doppler1;
      ADDR_THR_DET:   read_value[15:0] = live.thr_det;
      ADDR_THR_RES:   read_value[15:0] = live.thr_res;
      ADDR_THR_NOISE: read_value[27:0] = live.thr_noise;
      ADDR_STATUS: begin
        read_value[0]    = cfg_data.valid;
        read_value[1]    = pending;
        read_value[2]    = core_status[8];
        read_value[15:8] = core_status[7:0];
      end
      default: ;
    endcase
  end

  // Forwarding
  always_comb begin
    forward        = ring_in_data;
    forward[45:40] = frame_hop - 6'd1;
    if (read_hit) begin
      forward[47:46] = OP_RESPONSE;
      forward[31:0]  = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward;
  end

endmodule
