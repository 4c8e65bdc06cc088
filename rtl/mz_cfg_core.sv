// ----------------------------------------------------------------------------
// mz_cfg_core.sv  -  configuration fetch and status mirror, core side
// ----------------------------------------------------------------------------
module mz_cfg_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         fetch,
  output logic         done,
  output mz_pkg::cfg_t cfg,
  input  logic [8:0]   core_status,
  output logic         cfg_req,
  input  logic         cfg_ack_async,
  input  mz_pkg::cfg_t cfg_data_async,
  output logic         st_req,
  input  logic         st_ack_async,
  output logic [8:0]   st_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    REQUEST,
    RELEASE
  } fetch_state_t;

  fetch_state_t state;
  logic         cfg_ack_sync;
  logic         capture;
  logic         st_ack_sync;
  logic         st_load;
  logic [5:0]   holdoff;

  // Configuration handshake, core side
  mz_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack_async),
    .q   (cfg_ack_sync)
  );

  // A request cut short by a core reset can still sit in the ring node's
  // synchronizer, so neither handshake raises a request until more than four
  // ring cycles after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= 6'd48;
    end else if (holdoff != 6'd0) begin
      holdoff <= holdoff - 6'd1;
    end
  end

  // SETTLE waits for an acknowledge left high by a transfer that a core
  // reset cut short, so that a new request never meets a stale acknowledge.
  // A fetch held high until done is not taken a second time.
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      cfg_req <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (fetch && !done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!cfg_ack_sync && holdoff == 6'd0) begin
            cfg_req <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (cfg_ack_sync) begin
            cfg_req <= 1'b0;
            state   <= RELEASE;
          end
        end
        RELEASE: begin
          if (!cfg_ack_sync) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Committed set capture
  assign capture = (state == REQUEST) && cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (capture) begin
      cfg <= cfg_data_async;
    end
  end

  // Status mirror, core side
  mz_sync #(
    .WIDTH (1)
  ) u_st_ack_sync (
    .clk (clk),
    .d   (st_ack_async),
    .q   (st_ack_sync)
  );

  // After a core reset the word waits out the same hold-off as the
  // configuration request, because the ring node can still be sampling the
  // word of a request that the reset cut short.
  assign st_load = !rst && !st_req && !st_ack_sync && holdoff == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_req <= 1'b0;
    end else if (st_load) begin
      st_req <= 1'b1;
    end else if (st_ack_sync) begin
      st_req <= 1'b0;
    end
  end

  // The word has no reset and loads only with the request, so a core reset
  // in mid-transfer leaves it still while the ring side may sample it.
  always_ff @(posedge clk) begin
    if (st_load) begin
      st_data <= core_status;
    end
  end

endmodule
