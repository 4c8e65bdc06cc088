// ----------------------------------------------------------------------------
// mz_model.h  -  bit-exact reference model of the demodulator
// ----------------------------------------------------------------------------
#ifndef MZ_MODEL_H
#define MZ_MODEL_H

#include <stdint.h>

// Sizes
#define MZ_ANTENNAS      4
#define MZ_LLR_WORDS     512
#define MZ_CAND_BASE     144
#define MZ_MAX_CANDS     36
#define MZ_MAX_CAND_CCE  56
#define MZ_MAX_RE        (12 * 48 * 3)
#define MZ_MAX_EVENTS    256

// Event kinds and flags
#define MZ_EVT_BUNDLE     0
#define MZ_EVT_CANDIDATE  1
#define MZ_EVT_SLOT       2

#define MZ_FLAG_REJECTED   1
#define MZ_FLAG_NO_CONFIG  2
#define MZ_FLAG_ABORTED    4
#define MZ_FLAG_FALLBACK   8

// Ring register addresses
#define MZ_REG_CORESET    0x00
#define MZ_REG_MAPPING    0x01
#define MZ_REG_NID        0x02
#define MZ_REG_PHASE0     0x03
#define MZ_REG_DELAY0     0x04
#define MZ_REG_DOPPLER0   0x05
#define MZ_REG_PHASE1     0x06
#define MZ_REG_DELAY1     0x07
#define MZ_REG_DOPPLER1   0x08
#define MZ_REG_THR_DET    0x09
#define MZ_REG_THR_RES    0x0A
#define MZ_REG_THR_NOISE  0x0B
#define MZ_REG_COMMIT     0x10

// Committed configuration set
typedef struct {
    int      valid;
    int      n_rb;
    int      n_sym;
    int      first_sym;
    int      rb_start;
    int      interleaved;
    int      bundle_size;
    int      inter_r;
    int      wideband;
    int      n_shift;
    uint32_t n_id;
    uint32_t phase[2];
    uint32_t delay[2];
    uint32_t doppler[2];
    uint32_t thr_det;
    uint32_t thr_res;
    uint32_t thr_noise;
} mz_cfg_t;

// Complex integer
typedef struct {
    int64_t re;
    int64_t im;
} mz_cplx_t;

// Reciprocal, 1/x ~= r * 2^-(e + 16)
typedef struct {
    int64_t r;
    int     e;
} mz_recip_t;

// Estimator sums of one unit
typedef struct {
    int64_t   n;
    mz_cplx_t c[MZ_ANTENNAS][2];
    int64_t   energy[MZ_ANTENNAS];
    mz_cplx_t rho;
} mz_sums_t;

// Gain set of one unit
typedef struct {
    mz_cplx_t g0[MZ_ANTENNAS];
    mz_cplx_t g1[MZ_ANTENNAS];
    int64_t   llr_r;
    int       llr_e;
    int       fallback;
    int       fb_det;
    int       fb_res;
    int64_t   noise;
} mz_gains_t;

// Descriptor as given on cand_data, with cand_last
typedef struct {
    int al;
    int first_cce;
    int id;
    int last;
} mz_desc_t;

// One event on llr_evt_*
typedef struct {
    int kind;
    int id;
    int addr;
    int flags;
} mz_event_t;

// Results of one slot
typedef struct {
    int               written[MZ_LLR_WORDS];
    unsigned __int128 word[MZ_LLR_WORDS];
    int               n_words;
    int               n_events;
    mz_event_t        events[MZ_MAX_EVENTS];
    int               bundle_fallbacks;
    int               candidate_fallbacks;
} mz_result_t;

// One received RE, antenna a at [a][0] (I) and [a][1] (Q)
typedef int16_t mz_beat_t[MZ_ANTENNAS][2];

// Rounding and saturation
int64_t mz_rhu(int64_t x, int n);
int64_t mz_rhu128(__int128 x, int n);
int64_t mz_sat(int64_t x, int bits);
void    mz_check_width(__int128 x, int bits, int is_signed, const char *what);

// Tables and reciprocal
int        mz_sin_table(int i);
int        mz_recip_table(int m);
mz_recip_t mz_recip(int64_t x);

// Gold sequence and pilot descrambling
uint32_t mz_c_init(int slot, int l, uint32_t n_id);
void     mz_gold(uint32_t c_init, int length, uint8_t *c);
void     mz_descramble(int a, int b, int yi, int yq, int *zi, int *zq);

// Phase ramps and lane arithmetic
void      mz_ramp(const mz_cfg_t *cfg, int source, int k, int l, int *rc, int *rs);
mz_cplx_t mz_pilot_product(int rc, int rs, int zi, int zq);
int64_t   mz_pilot_energy(int zi, int zq);
mz_cplx_t mz_pilot_rho(int rc0, int rs0, int rc1, int rs1);
void      mz_data_llr(const mz_gains_t *gains, const int rc[2], const int rs[2],
                      const int yi[MZ_ANTENNAS], const int yq[MZ_ANTENNAS],
                      int *llr_i, int *llr_q);

// Estimator
void mz_sums_clear(mz_sums_t *sums);
void mz_solve(const mz_sums_t *sums, const mz_cfg_t *cfg, mz_gains_t *gains);

// Configuration registers and the core-side check
#define MZ_CFG_REGS 12
int  mz_cfg_usable(const mz_cfg_t *cfg);
void mz_cfg_to_regs(const mz_cfg_t *cfg, uint32_t regs[MZ_CFG_REGS]);
void mz_cfg_from_regs(const uint32_t regs[MZ_CFG_REGS], int valid, mz_cfg_t *cfg);

// Geometry, mapping and interleaver
int mz_n_reg(const mz_cfg_t *cfg);
int mz_n_cce(const mz_cfg_t *cfg);
int mz_n_re(const mz_cfg_t *cfg);
int mz_bundle_map(const mz_cfg_t *cfg, int x);
int mz_reg_of(const mz_cfg_t *cfg, int cce, int t);

// Descriptor check, 0 when accepted
int mz_desc_check(const mz_cfg_t *cfg, const mz_desc_t *desc, int accepted, int cce_total);

// Whole slot
void mz_slot(const mz_cfg_t *cfg, int fft_slot, const mz_beat_t *re, int n_beats,
             const mz_desc_t *desc, int n_desc, mz_result_t *result);

#endif
