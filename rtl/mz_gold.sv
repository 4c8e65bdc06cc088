// ----------------------------------------------------------------------------
// mz_gold.sv  -  DMRS Gold sequence generator for one symbol
// ----------------------------------------------------------------------------
module mz_gold #(
  parameter int SYMBOL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  slot_num,
  input  logic [3:0]  first_sym,
  input  logic [15:0] n_id,
  input  logic [8:0]  rb_start,
  output logic        ready,
  input  logic        advance,
  output logic [1:0]  bits
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    SEED,
    PRIME,
    READY
  } phase_t;

  phase_t      phase;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [13:0] factor_a;
  logic [13:0] factor_b;
  logic [13:0] product;
  logic [2:0]  multiply_count;
  logic [6:0]  bulk_count;
  logic [3:0]  pair_count;
  logic [11:0] symbol_term;
  logic [10:0] prime_pairs;

  // Sequences advanced by 32 steps
  function automatic logic [30:0] x1_run32(input logic [30:0] x);
    logic [62:0] ext;
    ext[30:0] = x;
    for (int j = 31; j < 63; j++) begin
      ext[j] = ext[j-28] ^ ext[j-31];
    end
    return ext[62:32];
  endfunction

  function automatic logic [30:0] x2_run32(input logic [30:0] x);
    logic [62:0] ext;
    ext[30:0] = x;
    for (int j = 31; j < 63; j++) begin
      ext[j] = ext[j-28] ^ ext[j-29] ^ ext[j-30] ^ ext[j-31];
    end
    return ext[62:32];
  endfunction

  // Sequences advanced by 2 steps
  function automatic logic [30:0] x1_run2(input logic [30:0] x);
    return {x[4] ^ x[1], x[3] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] x2_run2(input logic [30:0] x);
    return {x[4] ^ x[3] ^ x[2] ^ x[1], x[3] ^ x[2] ^ x[1] ^ x[0], x[30:2]};
  endfunction

  // 14 n_s + l + 1, and the priming length 1600 + 6 rb_start in pairs of steps
  assign symbol_term = {slot_num, 4'd0} - {3'd0, slot_num, 1'b0} + 12'(first_sym) + 12'(SYMBOL + 1);
  assign prime_pairs = 11'd800 + {1'b0, rb_start, 1'b0} + {2'd0, rb_start};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= MULTIPLY;
    end else begin
      case (phase)
        MULTIPLY: begin
          if (multiply_count == 3'd0) begin
            phase <= SEED;
          end
        end
        SEED: begin
          phase <= PRIME;
        end
        PRIME: begin
          if (bulk_count == 7'd0 && pair_count == 4'd0) begin
            phase <= READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // c_init product modulo 2^14, two bits of factor_b a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      factor_a       <= {2'd0, symbol_term};
      factor_b       <= {n_id[12:0], 1'b1};
      product        <= '0;
      multiply_count <= 3'd6;
    end else if (phase == MULTIPLY) begin
      product        <= product + (factor_b[0] ? factor_a : 14'd0) + (factor_b[1] ? {factor_a[12:0], 1'b0} : 14'd0);
      factor_a       <= {factor_a[11:0], 2'd0};
      factor_b       <= {2'd0, factor_b[13:2]};
      multiply_count <= multiply_count - 3'd1;
    end
  end

  // Priming and output
  always_ff @(posedge clk) begin
    if (start) begin
      x1         <= 31'd1;
      bulk_count <= prime_pairs[10:4];
      pair_count <= prime_pairs[3:0];
    end else begin
      case (phase)
        SEED: begin
          x2 <= {product, n_id, 1'b0};
        end
        PRIME: begin
          if (bulk_count != 7'd0) begin
            x1         <= x1_run32(x1);
            x2         <= x2_run32(x2);
            bulk_count <= bulk_count - 7'd1;
          end else if (pair_count != 4'd0) begin
            x1         <= x1_run2(x1);
            x2         <= x2_run2(x2);
            pair_count <= pair_count - 4'd1;
          end
        end
        READY: begin
          if (advance) begin
            x1 <= x1_run2(x1);
            x2 <= x2_run2(x2);
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = (phase == READY);
  assign bits  = x1[1:0] ^ x2[1:0];

endmodule
