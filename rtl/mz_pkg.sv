// ----------------------------------------------------------------------------
// mz_pkg.sv  -  sizes and shared types of the demodulator
// ----------------------------------------------------------------------------
package mz_pkg;

  // Sizing
  parameter int LANES = 1;

  // Fixed latencies, in clk cycles after the issue cycle of a read
  localparam int READ_LAT     = 2;
  localparam int LANE_LLR_LAT = 15;

  // Buffer sizes
  localparam int RE_WORDS     = 1792;
  localparam int RE_MACROS    = 7;
  localparam int LLR_WORDS    = 512;
  localparam int CAND_BASE    = 144;
  localparam int MAX_CANDS    = 36;
  localparam int MAX_CAND_CCE = 56;

  // Committed configuration set
  typedef struct packed {
    logic        valid;
    logic [5:0]  n_rb;
    logic [1:0]  n_sym;
    logic [3:0]  first_sym;
    logic [8:0]  rb_start;
    logic        interleaved;
    logic [2:0]  bundle_size;
    logic [2:0]  inter_r;
    logic        wideband;
    logic [8:0]  n_shift;
    logic [15:0] n_id;
    logic [15:0] phase0;
    logic [15:0] delay0;
    logic [15:0] doppler0;
    logic [15:0] phase1;
    logic [15:0] delay1;
    logic [15:0] doppler1;
    logic [15:0] thr_det;
    logic [15:0] thr_res;
    logic [27:0] thr_noise;
  } cfg_t;

  // Read tag, given to the selected lane in the issue cycle
  typedef struct packed {
    logic        pilot;
    logic [5:0]  rb;
    logic [1:0]  sym;
    logic [3:0]  sc;
    logic        bank;
    logic        unit_last;
    logic [8:0]  llr_addr;
    logic [3:0]  didx;
    logic [19:0] ctx;
  } re_tag_t;

  // Pilot products of one antenna, lane to estimator
  typedef struct packed {
    logic               valid;
    logic [1:0]         ant;
    logic               bank;
    logic signed [16:0] p0_re;
    logic signed [16:0] p0_im;
    logic signed [16:0] p1_re;
    logic signed [16:0] p1_im;
    logic [16:0]        energy;
    logic               rho_valid;
    logic signed [16:0] rho_re;
    logic signed [16:0] rho_im;
    logic               last;
  } prod_t;

  // Gain set of one unit, estimator to lanes
  typedef struct packed {
    logic signed [3:0][15:0] g0_re;
    logic signed [3:0][15:0] g0_im;
    logic signed [3:0][15:0] g1_re;
    logic signed [3:0][15:0] g1_im;
    logic [15:0]             llr_r;
    logic [4:0]              llr_e;
    logic                    fallback;
  } gain_set_t;

  // LLR pair of one data RE, lane to packer
  typedef struct packed {
    logic              valid;
    logic signed [5:0] llr_i;
    logic signed [5:0] llr_q;
    logic [8:0]        addr;
    logic [3:0]        didx;
    logic              unit_last;
    logic              fallback;
    logic [19:0]       ctx;
  } llr_t;

  // Event request, any unit to the event register
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [7:0] id;
    logic [8:0] addr;
    logic [3:0] flags;
  } evt_t;

  localparam logic [1:0] EVT_BUNDLE    = 2'd0;
  localparam logic [1:0] EVT_CANDIDATE = 2'd1;
  localparam logic [1:0] EVT_SLOT      = 2'd2;

  localparam int FLAG_REJECTED  = 0;
  localparam int FLAG_NO_CONFIG = 1;
  localparam int FLAG_ABORTED   = 2;
  localparam int FLAG_FALLBACK  = 3;

endpackage
