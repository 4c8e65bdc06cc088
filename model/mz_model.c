// ----------------------------------------------------------------------------
// mz_model.c  -  bit-exact reference model of the demodulator
// ----------------------------------------------------------------------------
#include "mz_model.h"

#include <assert.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// ----------------------------------------------------------------------------
// Rounding, saturation and width checks
// ----------------------------------------------------------------------------

// Arithmetic shift of a negative value is implementation-defined in C99, so the
// floor division is written out.
static __int128 floor_shift(__int128 x, int n)
{
    __int128 d = (__int128)1 << n;
    __int128 q = x / d;
    if (x % d != 0 && x < 0)
        q -= 1;
    return q;
}

int64_t mz_rhu128(__int128 x, int n)
{
    assert(n >= 0 && n < 120);
    if (n == 0)
        return (int64_t)x;
    __int128 r = floor_shift(x + ((__int128)1 << (n - 1)), n);
    assert(r >= INT64_MIN && r <= INT64_MAX);
    return (int64_t)r;
}

int64_t mz_rhu(int64_t x, int n)
{
    return mz_rhu128((__int128)x, n);
}

int64_t mz_sat(int64_t x, int bits)
{
    int64_t hi = ((int64_t)1 << (bits - 1)) - 1;
    int64_t lo = -hi - 1;
    return x > hi ? hi : (x < lo ? lo : x);
}

void mz_check_width(__int128 x, int bits, int is_signed, const char *what)
{
    __int128 hi, lo;
    if (is_signed) {
        hi = ((__int128)1 << (bits - 1)) - 1;
        lo = -hi - 1;
    } else {
        hi = ((__int128)1 << bits) - 1;
        lo = 0;
    }
    if (x < lo || x > hi) {
        fprintf(stderr, "mz_model: %s = %lld does not fit %c%d\n", what,
                (long long)x, is_signed ? 's' : 'u', bits);
        abort();
    }
}

// ----------------------------------------------------------------------------
// Sine and reciprocal tables
// ----------------------------------------------------------------------------

int mz_sin_table(int i)
{
    assert(i >= 0 && i < 256);
    double pi = acos(-1.0);
    return (int)floor(16384.0 * sin(pi * (2 * i + 1) / 1024.0) + 0.5);
}

int mz_recip_table(int m)
{
    assert(m >= 0 && m < 256);
    int64_t d = 2 * m + 513;
    return (int)((((int64_t)1 << 26) + d) / (2 * d));
}

mz_recip_t mz_recip(int64_t x)
{
    assert(x >= 0);
    if (x == 0)
        x = 1;
    int e = 0;
    while ((x >> (e + 1)) != 0)
        e++;
    int m = e >= 8 ? (int)((x >> (e - 8)) & 255) : (int)((x << (8 - e)) & 255);
    mz_recip_t result = { mz_recip_table(m), e };
    return result;
}

// ----------------------------------------------------------------------------
// Gold sequence and pilot descrambling
// ----------------------------------------------------------------------------

uint32_t mz_c_init(int slot, int l, uint32_t n_id)
{
    uint64_t v = ((uint64_t)1 << 17) * (uint64_t)(14 * slot + l + 1) * (2 * (uint64_t)n_id + 1)
               + 2 * (uint64_t)n_id;
    return (uint32_t)(v & 0x7fffffff);
}

void mz_gold(uint32_t c_init, int length, uint8_t *c)
{
    int total = 1600 + length + 31;
    uint8_t *x1 = calloc(total, 1);
    uint8_t *x2 = calloc(total, 1);
    assert(x1 && x2);

    x1[0] = 1;
    for (int n = 0; n < 31; n++)
        x2[n] = (c_init >> n) & 1;
    for (int n = 0; n + 31 < total; n++) {
        x1[n + 31] = x1[n + 3] ^ x1[n];
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    }
    for (int n = 0; n < length; n++)
        c[n] = x1[n + 1600] ^ x2[n + 1600];

    free(x1);
    free(x2);
}

void mz_descramble(int bit0, int bit1, int yi, int yq, int *zi, int *zq)
{
    int a = 1 - 2 * bit0;
    int b = 1 - 2 * bit1;
    int64_t i = mz_rhu(a * yi + b * yq, 1);
    int64_t q = mz_rhu(a * yq - b * yi, 1);
    *zi = (int)(i > 32767 ? 32767 : i);
    *zq = (int)(q > 32767 ? 32767 : q);
    mz_check_width(*zi, 16, 1, "pilot zI");
    mz_check_width(*zq, 16, 1, "pilot zQ");
}

// ----------------------------------------------------------------------------
// Lane arithmetic
// ----------------------------------------------------------------------------

void mz_ramp(const mz_cfg_t *cfg, int source, int k, int l, int *rc, int *rs)
{
    uint32_t theta = (cfg->phase[source] + (uint32_t)k * cfg->delay[source]
                      + (uint32_t)l * cfg->doppler[source]) & 0xffff;
    int idx = theta >> 6;
    int q = idx >> 8;
    int f = idx & 255;
    int s = mz_sin_table(f);
    int c = mz_sin_table(255 - f);

    switch (q) {
    case 0:  *rc =  c; *rs =  s; break;
    case 1:  *rc = -s; *rs =  c; break;
    case 2:  *rc = -c; *rs = -s; break;
    default: *rc =  s; *rs = -c; break;
    }
}

mz_cplx_t mz_pilot_product(int rc, int rs, int zi, int zq)
{
    mz_cplx_t p;
    p.re = mz_rhu((int64_t)rc * zi + (int64_t)rs * zq, 15);
    p.im = mz_rhu((int64_t)rc * zq - (int64_t)rs * zi, 15);
    mz_check_width(p.re, 17, 1, "pilot product re");
    mz_check_width(p.im, 17, 1, "pilot product im");
    return p;
}

int64_t mz_pilot_energy(int zi, int zq)
{
    int64_t e = mz_rhu((int64_t)zi * zi + (int64_t)zq * zq, 15);
    mz_check_width(e, 17, 0, "pilot energy");
    return e;
}

mz_cplx_t mz_pilot_rho(int rc0, int rs0, int rc1, int rs1)
{
    mz_cplx_t r;
    r.re = mz_rhu((int64_t)rc0 * rc1 + (int64_t)rs0 * rs1, 14);
    r.im = mz_rhu((int64_t)rc0 * rs1 - (int64_t)rs0 * rc1, 14);
    mz_check_width(r.re, 17, 1, "rho re");
    mz_check_width(r.im, 17, 1, "rho im");
    return r;
}

void mz_data_llr(const mz_gains_t *gains, const int rc[2], const int rs[2],
                 const int yi[MZ_ANTENNAS], const int yq[MZ_ANTENNAS],
                 int *llr_i, int *llr_q)
{
    int64_t sum_i = 0;
    int64_t sum_q = 0;

    for (int a = 0; a < MZ_ANTENNAS; a++) {
        const mz_cplx_t *g0 = &gains->g0[a];
        const mz_cplx_t *g1 = &gains->g1[a];

        // Channel reconstruction
        int64_t hr = mz_rhu(g0->re * rc[0] - g0->im * rs[0] + g1->re * rc[1] - g1->im * rs[1], 14);
        int64_t hi = mz_rhu(g0->re * rs[0] + g0->im * rc[0] + g1->re * rs[1] + g1->im * rc[1], 14);
        mz_check_width(hr, 19, 1, "channel hr");
        mz_check_width(hi, 19, 1, "channel hi");

        // Maximum-ratio combining
        sum_i += hr * yi[a] + hi * yq[a];
        sum_q += hr * yq[a] - hi * yi[a];
    }

    int64_t mi = mz_rhu(sum_i, 10);
    int64_t mq = mz_rhu(sum_q, 10);
    mz_check_width(mi, 27, 1, "combined MI");
    mz_check_width(mq, 27, 1, "combined MQ");

    // Scaling by the noise reciprocal
    *llr_i = (int)mz_sat(mz_rhu(mi * gains->llr_r, gains->llr_e + 10), 6);
    *llr_q = (int)mz_sat(mz_rhu(mq * gains->llr_r, gains->llr_e + 10), 6);
}

// ----------------------------------------------------------------------------
// Estimator sums and solve
// ----------------------------------------------------------------------------

void mz_sums_clear(mz_sums_t *sums)
{
    memset(sums, 0, sizeof *sums);
}

static void check_sums(const mz_sums_t *s)
{
    assert(s->n >= 6 && s->n <= 288);
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        for (int k = 0; k < 2; k++) {
            mz_check_width(s->c[a][k].re, 26, 1, "sum c re");
            mz_check_width(s->c[a][k].im, 26, 1, "sum c im");
        }
        mz_check_width(s->energy[a], 26, 0, "sum E");
    }
    mz_check_width(s->rho.re, 26, 1, "sum rho re");
    mz_check_width(s->rho.im, 26, 1, "sum rho im");
}

static int64_t mul_rhu(int64_t x, int64_t r, int n)
{
    return mz_rhu128((__int128)x * r, n);
}

void mz_solve(const mz_sums_t *sums, const mz_cfg_t *cfg, mz_gains_t *gains)
{
    check_sums(sums);
    int64_t n = sums->n;
    int64_t rr = sums->rho.re;
    int64_t ri = sums->rho.im;

    // Determinant and its test
    int64_t d = n * n * 4096 - mz_rhu(rr * rr + ri * ri, 16);
    if (d < 0)
        d = 0;
    int fb_det = 16 * d < (int64_t)cfg->thr_det * n * n;

    // Two-source solve
    mz_recip_t rd = mz_recip(d);
    mz_cplx_t g0[MZ_ANTENNAS], g1[MZ_ANTENNAS], gc[MZ_ANTENNAS];
    int64_t res2 = 0;
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        mz_cplx_t c0 = sums->c[a][0];
        mz_cplx_t c1 = sums->c[a][1];
        int64_t n0r = n * c0.re - mz_rhu(rr * c1.re - ri * c1.im, 14);
        int64_t n0i = n * c0.im - mz_rhu(rr * c1.im + ri * c1.re, 14);
        int64_t n1r = n * c1.re - mz_rhu(rr * c0.re + ri * c0.im, 14);
        int64_t n1i = n * c1.im - mz_rhu(rr * c0.im - ri * c0.re, 14);
        g0[a].re = mz_sat(mul_rhu(n0r, rd.r, rd.e + 3), 16);
        g0[a].im = mz_sat(mul_rhu(n0i, rd.r, rd.e + 3), 16);
        g1[a].re = mz_sat(mul_rhu(n1r, rd.r, rd.e + 3), 16);
        g1[a].im = mz_sat(mul_rhu(n1i, rd.r, rd.e + 3), 16);
        res2 += sums->energy[a] - mz_rhu(g0[a].re * c0.re + g0[a].im * c0.im
                                         + g1[a].re * c1.re + g1[a].im * c1.im, 14);
    }
    if (res2 < 0)
        res2 = 0;

    // Composite fit on source 0
    mz_recip_t rn = mz_recip(n);
    int64_t res1 = 0;
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        mz_cplx_t c0 = sums->c[a][0];
        gc[a].re = mz_sat(mul_rhu(c0.re, rn.r, rn.e + 15), 16);
        gc[a].im = mz_sat(mul_rhu(c0.im, rn.r, rn.e + 15), 16);
        res1 += sums->energy[a] - mz_rhu(gc[a].re * c0.re + gc[a].im * c0.im, 14);
    }
    if (res1 < 0)
        res1 = 0;

    // Fallback decision
    int fb_res = res2 * 65536 >= (int64_t)cfg->thr_res * res1;
    int fallback = fb_det || fb_res;
    int sources = fallback ? 1 : 2;
    int64_t res = fallback ? res1 : res2;
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        gains->g0[a] = fallback ? gc[a] : g0[a];
        gains->g1[a] = fallback ? (mz_cplx_t){ 0, 0 } : g1[a];
    }

    // Noise estimate and its reciprocal
    mz_recip_t rq = mz_recip(4 * (n - sources));
    int64_t noise = mul_rhu(res, rq.r, rq.e + 6);
    if (noise < (int64_t)cfg->thr_noise)
        noise = cfg->thr_noise;
    mz_check_width(noise, 28, 0, "noise");
    mz_recip_t rs = mz_recip(noise);
    mz_check_width(rs.r, 16, 0, "noise reciprocal R_s");
    mz_check_width(rs.e, 5, 0, "noise reciprocal e_s");

    gains->llr_r = rs.r;
    gains->llr_e = rs.e;
    gains->fallback = fallback;
    gains->fb_det = fb_det;
    gains->fb_res = fb_res;
    gains->noise = noise;
}

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

int mz_cfg_usable(const mz_cfg_t *cfg)
{
    int l = cfg->bundle_size;
    int r = cfg->inter_r;

    if (!cfg->valid)
        return 0;
    if (cfg->n_rb < 6 || cfg->n_rb > 48 || cfg->n_rb % 6 != 0)
        return 0;
    if (cfg->n_sym == 0 || cfg->first_sym + cfg->n_sym > 14)
        return 0;
    if (!cfg->interleaved)
        return l == 6;
    if (l != 6 && l != (cfg->n_sym < 3 ? 2 : 3))
        return 0;
    if (r != 2 && r != 3 && r != 6)
        return 0;
    return (cfg->n_rb * cfg->n_sym) % (l * r) == 0;
}

void mz_cfg_to_regs(const mz_cfg_t *cfg, uint32_t regs[MZ_CFG_REGS])
{
    regs[MZ_REG_CORESET] = (cfg->n_rb & 0x3f) | (cfg->n_sym & 3) << 8
                         | (cfg->first_sym & 15) << 12 | (uint32_t)(cfg->rb_start & 0x1ff) << 16;
    regs[MZ_REG_MAPPING] = (cfg->interleaved & 1) | (cfg->bundle_size & 7) << 1
                         | (cfg->inter_r & 7) << 4 | (cfg->wideband & 1) << 8
                         | (uint32_t)(cfg->n_shift & 0x1ff) << 16;
    regs[MZ_REG_NID]       = cfg->n_id & 0xffff;
    regs[MZ_REG_PHASE0]    = cfg->phase[0] & 0xffff;
    regs[MZ_REG_DELAY0]    = cfg->delay[0] & 0xffff;
    regs[MZ_REG_DOPPLER0]  = cfg->doppler[0] & 0xffff;
    regs[MZ_REG_PHASE1]    = cfg->phase[1] & 0xffff;
    regs[MZ_REG_DELAY1]    = cfg->delay[1] & 0xffff;
    regs[MZ_REG_DOPPLER1]  = cfg->doppler[1] & 0xffff;
    regs[MZ_REG_THR_DET]   = cfg->thr_det & 0xffff;
    regs[MZ_REG_THR_RES]   = cfg->thr_res & 0xffff;
    regs[MZ_REG_THR_NOISE] = cfg->thr_noise & 0xfffffff;
}

void mz_cfg_from_regs(const uint32_t regs[MZ_CFG_REGS], int valid, mz_cfg_t *cfg)
{
    uint32_t coreset = regs[MZ_REG_CORESET];
    uint32_t mapping = regs[MZ_REG_MAPPING];

    cfg->valid       = valid;
    cfg->n_rb        = coreset & 0x3f;
    cfg->n_sym       = (coreset >> 8) & 3;
    cfg->first_sym   = (coreset >> 12) & 15;
    cfg->rb_start    = (coreset >> 16) & 0x1ff;
    cfg->interleaved = mapping & 1;
    cfg->bundle_size = (mapping >> 1) & 7;
    cfg->inter_r     = (mapping >> 4) & 7;
    cfg->wideband    = (mapping >> 8) & 1;
    cfg->n_shift     = (mapping >> 16) & 0x1ff;
    cfg->n_id        = regs[MZ_REG_NID] & 0xffff;
    cfg->phase[0]    = regs[MZ_REG_PHASE0] & 0xffff;
    cfg->delay[0]    = regs[MZ_REG_DELAY0] & 0xffff;
    cfg->doppler[0]  = regs[MZ_REG_DOPPLER0] & 0xffff;
    cfg->phase[1]    = regs[MZ_REG_PHASE1] & 0xffff;
    cfg->delay[1]    = regs[MZ_REG_DELAY1] & 0xffff;
    cfg->doppler[1]  = regs[MZ_REG_DOPPLER1] & 0xffff;
    cfg->thr_det     = regs[MZ_REG_THR_DET] & 0xffff;
    cfg->thr_res     = regs[MZ_REG_THR_RES] & 0xffff;
    cfg->thr_noise   = regs[MZ_REG_THR_NOISE] & 0xfffffff;
}

// ----------------------------------------------------------------------------
// Geometry and mapping
// ----------------------------------------------------------------------------

int mz_n_reg(const mz_cfg_t *cfg)
{
    return cfg->n_rb * cfg->n_sym;
}

int mz_n_cce(const mz_cfg_t *cfg)
{
    return mz_n_reg(cfg) / 6;
}

int mz_n_re(const mz_cfg_t *cfg)
{
    return 12 * mz_n_reg(cfg);
}

int mz_bundle_map(const mz_cfg_t *cfg, int x)
{
    if (!cfg->interleaved)
        return x;
    int bundles = mz_n_reg(cfg) / cfg->bundle_size;
    int columns = bundles / cfg->inter_r;
    int r = x % cfg->inter_r;
    int c = x / cfg->inter_r;
    return (r * columns + c + cfg->n_shift) % bundles;
}

int mz_reg_of(const mz_cfg_t *cfg, int cce, int t)
{
    int l = cfg->interleaved ? cfg->bundle_size : 6;
    int bundle = mz_bundle_map(cfg, 6 * cce / l + t / l);
    return bundle * l + t % l;
}

int mz_desc_check(const mz_cfg_t *cfg, const mz_desc_t *desc, int accepted, int cce_total)
{
    int al = desc->al;
    if (al != 1 && al != 2 && al != 4 && al != 8 && al != 16)
        return 1;
    if (desc->first_cce + al > mz_n_cce(cfg))
        return 2;
    if (accepted >= MZ_MAX_CANDS)
        return 3;
    if (cce_total + al > MZ_MAX_CAND_CCE)
        return 4;
    return 0;
}

// ----------------------------------------------------------------------------
// Whole slot
// ----------------------------------------------------------------------------

static const int pilot_sc[3] = { 1, 5, 9 };
static const int data_sc[9] = { 0, 2, 3, 4, 6, 7, 8, 10, 11 };

// RE buffer of one slot, pilots descrambled
typedef struct {
    const mz_cfg_t *cfg;
    int             values[MZ_MAX_RE][MZ_ANTENNAS][2];
} re_store_t;

static void add_event(mz_result_t *result, int kind, int id, int addr, int flags)
{
    assert(result->n_events < MZ_MAX_EVENTS);
    mz_event_t *e = &result->events[result->n_events++];
    e->kind = kind;
    e->id = id & 0xff;
    e->addr = addr;
    e->flags = flags;
}

static void ingest(re_store_t *store, int fft_slot, const mz_beat_t *re)
{
    const mz_cfg_t *cfg = store->cfg;
    int n_pilot_bits = 6 * (cfg->rb_start + cfg->n_rb);
    uint8_t *c = malloc(n_pilot_bits);
    assert(c);

    for (int sym = 0; sym < cfg->n_sym; sym++) {
        mz_gold(mz_c_init(fft_slot, cfg->first_sym + sym, cfg->n_id), n_pilot_bits, c);
        for (int rb = 0; rb < cfg->n_rb; rb++) {
            for (int sc = 0; sc < 12; sc++) {
                int beat = (sym * cfg->n_rb + rb) * 12 + sc;
                int addr = 12 * (rb * cfg->n_sym + sym) + sc;
                for (int a = 0; a < MZ_ANTENNAS; a++) {
                    int yi = re[beat][a][0];
                    int yq = re[beat][a][1];
                    if (sc % 4 == 1) {
                        int m = 3 * (cfg->rb_start + rb) + sc / 4;
                        mz_descramble(c[2 * m], c[2 * m + 1], yi, yq, &yi, &yq);
                    }
                    store->values[addr][a][0] = yi;
                    store->values[addr][a][1] = yq;
                }
            }
        }
    }
    free(c);
}

static void both_ramps(const mz_cfg_t *cfg, int reg, int sc, int rc[2], int rs[2])
{
    int k = 12 * (reg / cfg->n_sym) + sc;
    int l = reg % cfg->n_sym;
    mz_ramp(cfg, 0, k, l, &rc[0], &rs[0]);
    mz_ramp(cfg, 1, k, l, &rc[1], &rs[1]);
}

static void accumulate_reg(const re_store_t *store, int reg, mz_sums_t *sums)
{
    for (int p = 0; p < 3; p++) {
        int rc[2], rs[2];
        both_ramps(store->cfg, reg, pilot_sc[p], rc, rs);
        const int (*z)[2] = store->values[12 * reg + pilot_sc[p]];

        mz_cplx_t rho = mz_pilot_rho(rc[0], rs[0], rc[1], rs[1]);
        sums->rho.re += rho.re;
        sums->rho.im += rho.im;
        sums->n++;
        for (int a = 0; a < MZ_ANTENNAS; a++) {
            for (int s = 0; s < 2; s++) {
                mz_cplx_t prod = mz_pilot_product(rc[s], rs[s], z[a][0], z[a][1]);
                sums->c[a][s].re += prod.re;
                sums->c[a][s].im += prod.im;
            }
            sums->energy[a] += mz_pilot_energy(z[a][0], z[a][1]);
        }
    }
}

static void write_reg_word(const re_store_t *store, int reg, const mz_gains_t *gains,
                           int addr, mz_result_t *result)
{
    unsigned __int128 word = 0;

    for (int d = 0; d < 9; d++) {
        int rc[2], rs[2], yi[MZ_ANTENNAS], yq[MZ_ANTENNAS], llr_i, llr_q;
        both_ramps(store->cfg, reg, data_sc[d], rc, rs);
        for (int a = 0; a < MZ_ANTENNAS; a++) {
            yi[a] = store->values[12 * reg + data_sc[d]][a][0];
            yq[a] = store->values[12 * reg + data_sc[d]][a][1];
        }
        mz_data_llr(gains, rc, rs, yi, yq, &llr_i, &llr_q);
        word |= (unsigned __int128)(llr_i & 63) << (12 * d);
        word |= (unsigned __int128)(llr_q & 63) << (12 * d + 6);
    }

    assert(addr >= 0 && addr < MZ_LLR_WORDS && !result->written[addr]);
    result->written[addr] = 1;
    result->word[addr] = word;
    result->n_words++;
}

void mz_slot(const mz_cfg_t *cfg, int fft_slot, const mz_beat_t *re, int n_beats,
             const mz_desc_t *desc, int n_desc, mz_result_t *result)
{
    memset(result, 0, sizeof *result);

    // Capture check
    if (!mz_cfg_usable(cfg)) {
        add_event(result, MZ_EVT_SLOT, fft_slot, 0, MZ_FLAG_NO_CONFIG);
        return;
    }

    // Early fft_first. Descriptors of an aborted slot are not modelled.
    if (n_beats < mz_n_re(cfg)) {
        assert(n_desc == 0);
        add_event(result, MZ_EVT_SLOT, fft_slot, 0, MZ_FLAG_ABORTED);
        return;
    }

    // Descriptor checks
    mz_desc_t queue[MZ_MAX_CANDS];
    int queued = 0;
    int cce_total = 0;
    int last_seen = 0;
    for (int i = 0; i < n_desc; i++) {
        assert(!last_seen);
        last_seen = desc[i].last;
        if (desc[i].al == 0)
            continue;
        if (mz_desc_check(cfg, &desc[i], queued, cce_total)) {
            add_event(result, MZ_EVT_CANDIDATE, desc[i].id, 0, MZ_FLAG_REJECTED);
            continue;
        }
        queue[queued++] = desc[i];
        cce_total += desc[i].al;
    }
    assert(last_seen);

    re_store_t *store = malloc(sizeof *store);
    assert(store);
    store->cfg = cfg;
    ingest(store, fft_slot, re);

    // Bundle pass
    int l = cfg->interleaved ? cfg->bundle_size : 6;
    int any_fallback = 0;
    for (int cce = 0; cce < mz_n_cce(cfg); cce++) {
        for (int i = 0; i < 6 / l; i++) {
            int bundle = mz_bundle_map(cfg, 6 * cce / l + i);
            mz_sums_t sums;
            mz_gains_t gains;
            mz_sums_clear(&sums);
            for (int j = 0; j < l; j++)
                accumulate_reg(store, bundle * l + j, &sums);
            mz_solve(&sums, cfg, &gains);
            any_fallback |= gains.fallback;
            result->bundle_fallbacks += gains.fallback;
            for (int j = 0; j < l; j++)
                write_reg_word(store, bundle * l + j, &gains, 6 * cce + i * l + j, result);
        }
    }
    add_event(result, MZ_EVT_BUNDLE, fft_slot, 0, any_fallback ? MZ_FLAG_FALLBACK : 0);

    // Candidate pass or narrowband candidate events
    int base = MZ_CAND_BASE;
    for (int k = 0; k < queued; k++) {
        const mz_desc_t *cand = &queue[k];
        if (!cfg->wideband) {
            add_event(result, MZ_EVT_CANDIDATE, cand->id, 6 * cand->first_cce, 0);
            continue;
        }

        mz_sums_t sums;
        mz_gains_t gains;
        mz_sums_clear(&sums);
        for (int cce = cand->first_cce; cce < cand->first_cce + cand->al; cce++)
            for (int t = 0; t < 6; t++)
                accumulate_reg(store, mz_reg_of(cfg, cce, t), &sums);
        mz_solve(&sums, cfg, &gains);
        result->candidate_fallbacks += gains.fallback;
        for (int cce = cand->first_cce; cce < cand->first_cce + cand->al; cce++)
            for (int t = 0; t < 6; t++)
                write_reg_word(store, mz_reg_of(cfg, cce, t), &gains,
                               base + 6 * (cce - cand->first_cce) + t, result);
        add_event(result, MZ_EVT_CANDIDATE, cand->id, base,
                  gains.fallback ? MZ_FLAG_FALLBACK : 0);
        base += 6 * cand->al;
    }

    add_event(result, MZ_EVT_SLOT, fft_slot, 0, 0);
    free(store);
}
