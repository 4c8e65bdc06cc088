// ----------------------------------------------------------------------------
// test_model.c  -  unit tests of the reference model
// ----------------------------------------------------------------------------
#include "mz_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static int passed;
static int failed;

static void report(const char *name, int ok)
{
    printf("%-40s %s\n", name, ok ? "ok" : "FAILED");
    if (ok)
        passed++;
    else
        failed++;
}

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

static uint64_t rng_state;

static uint64_t rng_next(void)
{
    uint64_t z = (rng_state += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
}

// Approximately normal, standard deviation sigma (sum of twelve uniforms)
static int64_t rng_normal(int64_t sigma)
{
    int64_t sum = 0;
    for (int i = 0; i < 12; i++)
        sum += (int64_t)(rng_next() >> 48);
    return mz_rhu((sum - 6 * 65536) * sigma, 16);
}

// ----------------------------------------------------------------------------
// Synthetic pilots of one unit, already descrambled
// ----------------------------------------------------------------------------

typedef struct {
    int g0[MZ_ANTENNAS][2];
    int g1[MZ_ANTENNAS][2];
} channel_t;

static void synthetic_sums(const mz_cfg_t *cfg, const int *regs, int n_regs,
                           const channel_t *ch, int64_t sigma, mz_sums_t *sums)
{
    mz_sums_clear(sums);
    for (int j = 0; j < n_regs; j++) {
        for (int p = 0; p < 3; p++) {
            int k = 12 * (regs[j] / cfg->n_sym) + 4 * p + 1;
            int l = regs[j] % cfg->n_sym;
            int rc[2], rs[2];
            mz_ramp(cfg, 0, k, l, &rc[0], &rs[0]);
            mz_ramp(cfg, 1, k, l, &rc[1], &rs[1]);

            mz_cplx_t rho = mz_pilot_rho(rc[0], rs[0], rc[1], rs[1]);
            sums->rho.re += rho.re;
            sums->rho.im += rho.im;
            sums->n++;
            for (int a = 0; a < MZ_ANTENNAS; a++) {
                int64_t zr = (int64_t)ch->g0[a][0] * rc[0] - (int64_t)ch->g0[a][1] * rs[0]
                           + (int64_t)ch->g1[a][0] * rc[1] - (int64_t)ch->g1[a][1] * rs[1];
                int64_t zi = (int64_t)ch->g0[a][0] * rs[0] + (int64_t)ch->g0[a][1] * rc[0]
                           + (int64_t)ch->g1[a][0] * rs[1] + (int64_t)ch->g1[a][1] * rc[1];
                int zq_i = (int)(mz_rhu(zr, 14) + rng_normal(sigma));
                int zq_q = (int)(mz_rhu(zi, 14) + rng_normal(sigma));
                for (int s = 0; s < 2; s++) {
                    mz_cplx_t prod = mz_pilot_product(rc[s], rs[s], zq_i, zq_q);
                    sums->c[a][s].re += prod.re;
                    sums->c[a][s].im += prod.im;
                }
                sums->energy[a] += mz_pilot_energy(zq_i, zq_q);
            }
        }
    }
}

static void random_channel(channel_t *ch, int amplitude, int second)
{
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        for (int i = 0; i < 2; i++) {
            ch->g0[a][i] = (int)(rng_next() % (2 * amplitude + 1)) - amplitude;
            ch->g1[a][i] = second ? (int)(rng_next() % (2 * amplitude + 1)) - amplitude : 0;
        }
    }
}

static mz_cfg_t base_cfg(void)
{
    mz_cfg_t cfg;
    memset(&cfg, 0, sizeof cfg);
    cfg.valid = 1;
    cfg.n_rb = 24;
    cfg.n_sym = 2;
    cfg.interleaved = 1;
    cfg.bundle_size = 6;
    cfg.inter_r = 2;
    cfg.wideband = 1;
    cfg.phase[0] = 1000;
    cfg.delay[0] = 300;
    cfg.doppler[0] = 700;
    cfg.phase[1] = 40000;
    cfg.delay[1] = 2100;
    cfg.doppler[1] = 14000;
    cfg.thr_det = 6554;
    cfg.thr_res = 58982;
    cfg.thr_noise = 16;
    return cfg;
}

// ----------------------------------------------------------------------------
// Rounding and saturation
// ----------------------------------------------------------------------------

static void test_rhu_sat(void)
{
    static const struct { int64_t x; int n; int64_t expect; } rhu_cases[] = {
        { 1, 1, 1 },   { -1, 1, 0 },  { 3, 1, 2 },    { -3, 1, -1 },
        { -2, 1, -1 }, { 5, 0, 5 },   { -5, 0, -5 },  { 0x7fff, 15, 1 },
        { 0x3fff, 15, 0 }, { -0x4000, 15, 0 }, { -0x4001, 15, -1 },
        { -((int64_t)1 << 40) - 1, 20, -((int64_t)1 << 20) },
        { ((int64_t)1 << 61) - 1, 61, 1 },
    };
    static const struct { int64_t x; int bits; int64_t expect; } sat_cases[] = {
        { 31, 6, 31 },         { 32, 6, 31 },         { -32, 6, -32 },
        { -33, 6, -32 },       { 32767, 16, 32767 },  { 32768, 16, 32767 },
        { -32768, 16, -32768 }, { -32769, 16, -32768 }, { 0, 6, 0 },
    };
    int ok = 1;
    for (size_t i = 0; i < sizeof rhu_cases / sizeof rhu_cases[0]; i++)
        ok &= mz_rhu(rhu_cases[i].x, rhu_cases[i].n) == rhu_cases[i].expect;
    report("rhu at its edges", ok);

    ok = 1;
    for (size_t i = 0; i < sizeof sat_cases / sizeof sat_cases[0]; i++)
        ok &= mz_sat(sat_cases[i].x, sat_cases[i].bits) == sat_cases[i].expect;
    report("sat6 and sat16 at their edges", ok);
}

// ----------------------------------------------------------------------------
// Tables and reciprocal
// ----------------------------------------------------------------------------

static void test_tables(void)
{
    int ok = mz_recip_table(0) == 65408 && mz_recip_table(255) == 32800;
    for (int m = 1; m < 256; m++)
        ok &= mz_recip_table(m) < mz_recip_table(m - 1);
    report("RT range and monotonicity", ok);

    ok = mz_sin_table(0) == 50 && mz_sin_table(255) == 16384;
    for (int i = 1; i < 256; i++)
        ok &= mz_sin_table(i) > mz_sin_table(i - 1);
    report("ST end values and monotonicity", ok);

    // Relative error of recip over the range used by the solve
    double worst = 0;
    for (int64_t x = 1; x < ((int64_t)1 << 29); x = x * 3 / 2 + 1) {
        mz_recip_t r = mz_recip(x);
        double err = (double)r.r * x / (double)((int64_t)1 << (r.e + 16)) - 1.0;
        if (err < 0)
            err = -err;
        if (err > worst)
            worst = err;
    }
    mz_recip_t zero = mz_recip(0);
    mz_recip_t one = mz_recip(1);
    report("recip error below 0.2 %", worst < 0.002 && zero.r == one.r && zero.e == one.e);
}

// ----------------------------------------------------------------------------
// Gold sequence
// ----------------------------------------------------------------------------

static void test_gold(void)
{
    // Values from an independent computation, bit n of each word is c(n)
    static const struct { int slot, l; uint32_t n_id, c_init; uint64_t bits; } cases[] = {
        { 0,   0,  0,     0x00020000, 0x7e741c5b9f899a62ULL },
        { 7,   2,  1000,  0x2aea07d0, 0xe65b31108666154dULL },
        { 255, 13, 65535, 0x6401fffe, 0xff58ced936625156ULL },
    };
    int ok = 1;
    for (size_t i = 0; i < sizeof cases / sizeof cases[0]; i++) {
        uint8_t c[64];
        uint32_t c_init = mz_c_init(cases[i].slot, cases[i].l, cases[i].n_id);
        mz_gold(c_init, 64, c);
        uint64_t bits = 0;
        for (int n = 0; n < 64; n++)
            bits |= (uint64_t)c[n] << n;
        ok &= c_init == cases[i].c_init && bits == cases[i].bits;
    }
    report("Gold sequence and c_init", ok);
}

// ----------------------------------------------------------------------------
// Solve
// ----------------------------------------------------------------------------

static void test_solver_separable(void)
{
    mz_cfg_t cfg = base_cfg();
    int regs[6] = { 0, 1, 2, 3, 4, 5 };
    int ok = 1;

    rng_state = 1;
    for (int trial = 0; trial < 50; trial++) {
        channel_t ch;
        mz_sums_t sums;
        mz_gains_t gains;
        random_channel(&ch, 2000, 1);
        synthetic_sums(&cfg, regs, 6, &ch, 0, &sums);
        mz_solve(&sums, &cfg, &gains);
        ok &= !gains.fallback;
        for (int a = 0; a < MZ_ANTENNAS; a++) {
            ok &= llabs(gains.g0[a].re - ch.g0[a][0]) <= 24 && llabs(gains.g0[a].im - ch.g0[a][1]) <= 24;
            ok &= llabs(gains.g1[a].re - ch.g1[a][0]) <= 24 && llabs(gains.g1[a].im - ch.g1[a][1]) <= 24;
        }
    }
    report("solve recovers two separable gains", ok);
}

static void test_solver_identical_ramps(void)
{
    mz_cfg_t cfg = base_cfg();
    int regs[6] = { 0, 1, 2, 3, 4, 5 };
    cfg.phase[1] = cfg.phase[0];
    cfg.delay[1] = cfg.delay[0];
    cfg.doppler[1] = cfg.doppler[0];

    channel_t ch;
    mz_sums_t sums;
    mz_gains_t gains;
    rng_state = 2;
    random_channel(&ch, 2000, 1);
    synthetic_sums(&cfg, regs, 6, &ch, 0, &sums);
    mz_solve(&sums, &cfg, &gains);

    int ok = gains.fb_det && gains.fallback;
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        ok &= gains.g1[a].re == 0 && gains.g1[a].im == 0;
        ok &= llabs(gains.g0[a].re - (ch.g0[a][0] + ch.g1[a][0])) <= 24;
        ok &= llabs(gains.g0[a].im - (ch.g0[a][1] + ch.g1[a][1])) <= 24;
    }
    report("fallback on identical ramps", ok);
}

// Mean ratio of the noise estimate to the true noise, sigma per component
static double noise_ratio(int n_regs, int second, int identical, int64_t sigma)
{
    mz_cfg_t cfg = base_cfg();
    int regs[6] = { 0, 1, 2, 3, 4, 5 };

    // Thresholds that keep the two-source fit unless the ramps coincide
    cfg.thr_det = 1;
    cfg.thr_res = 65535;
    if (identical) {
        cfg.delay[1] = cfg.delay[0];
        cfg.doppler[1] = cfg.doppler[0];
        cfg.phase[1] = cfg.phase[0];
    }

    double total = 0;
    int trials = 4000;
    rng_state = 3;
    for (int trial = 0; trial < trials; trial++) {
        channel_t ch;
        mz_sums_t sums;
        mz_gains_t gains;
        random_channel(&ch, 1500, second);
        synthetic_sums(&cfg, regs, n_regs, &ch, sigma, &sums);
        mz_solve(&sums, &cfg, &gains);
        if (gains.fallback != identical)
            return 0;
        total += (double)gains.noise;
    }
    return total / trials / (2.0 * sigma * sigma / 32.0);
}

static void test_noise_unbiased(void)
{
    int64_t sigma = 1024;
    double two = noise_ratio(2, 1, 0, sigma);
    double six = noise_ratio(6, 1, 0, sigma);
    double fallback = noise_ratio(2, 0, 1, sigma);
    int ok = two > 0.96 && two < 1.04 && six > 0.96 && six < 1.04
          && fallback > 0.96 && fallback < 1.04;
    if (!ok)
        printf("  noise ratio: N=6 K=2 %.3f, N=18 K=2 %.3f, N=6 K=1 %.3f\n", two, six, fallback);
    report("noise estimate unbiased", ok);
}

// ----------------------------------------------------------------------------
// Mapping
// ----------------------------------------------------------------------------

static void test_interleaver(void)
{
    static const int sizes[3] = { 2, 3, 6 };
    int ok = 1;
    int configs = 0;

    for (int n_rb = 6; n_rb <= 48; n_rb += 6) {
        for (int n_sym = 1; n_sym <= 3; n_sym++) {
            for (int inter = 0; inter < 2; inter++) {
                for (int li = 0; li < 3; li++) {
                    for (int ri = 0; ri < 3; ri++) {
                        for (int shift = 0; shift <= 274; shift++) {
                            mz_cfg_t cfg = base_cfg();
                            cfg.n_rb = n_rb;
                            cfg.n_sym = n_sym;
                            cfg.interleaved = inter;
                            cfg.bundle_size = sizes[li];
                            cfg.inter_r = sizes[ri];
                            cfg.n_shift = shift;
                            if (!mz_cfg_usable(&cfg))
                                continue;
                            configs++;

                            int seen[144] = { 0 };
                            for (int cce = 0; cce < mz_n_cce(&cfg); cce++) {
                                for (int t = 0; t < 6; t++) {
                                    int reg = mz_reg_of(&cfg, cce, t);
                                    if (reg < 0 || reg >= mz_n_reg(&cfg) || seen[reg]++)
                                        ok = 0;
                                }
                            }
                        }
                    }
                }
            }
        }
    }
    report("interleaver is a permutation", ok && configs > 10000);
}

static void test_config_check(void)
{
    mz_cfg_t cfg = base_cfg();
    int ok = mz_cfg_usable(&cfg);

    mz_cfg_t bad = cfg;
    bad.valid = 0;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.n_rb = 31;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.first_sym = 13;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.bundle_size = 3;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.interleaved = 0;
    bad.bundle_size = 2;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.inter_r = 4;
    ok &= !mz_cfg_usable(&bad);
    bad = cfg;
    bad.n_rb = 6;
    bad.n_sym = 1;
    ok &= !mz_cfg_usable(&bad);
    report("configuration check", ok);
}

// ----------------------------------------------------------------------------
// Descriptors
// ----------------------------------------------------------------------------

static void test_descriptors(void)
{
    mz_cfg_t cfg = base_cfg();
    mz_desc_t d = { 2, 6, 0, 0 };
    int ok = mz_desc_check(&cfg, &d, 0, 0) == 0;

    d.al = 3;
    ok &= mz_desc_check(&cfg, &d, 0, 0) == 1;
    d.al = 31;
    ok &= mz_desc_check(&cfg, &d, 0, 0) == 1;
    d.al = 4;
    d.first_cce = 5;
    ok &= mz_desc_check(&cfg, &d, 0, 0) == 2;
    d.first_cce = 4;
    ok &= mz_desc_check(&cfg, &d, 0, 0) == 0;
    ok &= mz_desc_check(&cfg, &d, 35, 0) == 0;
    ok &= mz_desc_check(&cfg, &d, 36, 0) == 3;
    ok &= mz_desc_check(&cfg, &d, 10, 52) == 0;
    ok &= mz_desc_check(&cfg, &d, 10, 53) == 4;
    report("descriptor checks", ok);

    // Event list of a narrowband slot with every kind of descriptor
    static mz_beat_t re[MZ_MAX_RE];
    static mz_result_t result;
    mz_desc_t list[5] = {
        { 1, 0, 11, 0 }, { 3, 0, 12, 0 }, { 0, 0, 13, 0 }, { 4, 6, 14, 0 }, { 0, 0, 15, 1 },
    };
    cfg.wideband = 0;
    mz_slot(&cfg, 9, (const mz_beat_t *)re, mz_n_re(&cfg), list, 5, &result);
    static const mz_event_t expect[5] = {
        { MZ_EVT_CANDIDATE, 12, 0, MZ_FLAG_REJECTED },
        { MZ_EVT_CANDIDATE, 14, 0, MZ_FLAG_REJECTED },
        { MZ_EVT_BUNDLE, 9, 0, MZ_FLAG_FALLBACK },
        { MZ_EVT_CANDIDATE, 11, 0, 0 },
        { MZ_EVT_SLOT, 9, 0, 0 },
    };
    ok = result.n_events == 5 && result.n_words == 48;
    for (int i = 0; ok && i < 5; i++)
        ok &= memcmp(&result.events[i], &expect[i], sizeof expect[i]) == 0;
    report("slot events for a descriptor list", ok);

    // No valid configuration and an early fft_first
    mz_cfg_t none = cfg;
    none.valid = 0;
    mz_slot(&none, 21, (const mz_beat_t *)re, 0, list, 5, &result);
    ok = result.n_events == 1 && result.events[0].kind == MZ_EVT_SLOT
      && result.events[0].id == 21 && result.events[0].flags == MZ_FLAG_NO_CONFIG;
    mz_slot(&cfg, 22, (const mz_beat_t *)re, 500, list, 0, &result);
    ok &= result.n_events == 1 && result.events[0].kind == MZ_EVT_SLOT
       && result.events[0].id == 22 && result.events[0].flags == MZ_FLAG_ABORTED
       && result.n_words == 0;
    report("NO_CONFIG and ABORTED slots", ok);
}

int main(void)
{
    test_rhu_sat();
    test_tables();
    test_gold();
    test_solver_separable();
    test_solver_identical_ramps();
    test_noise_unbiased();
    test_interleaver();
    test_config_check();
    test_descriptors();

    printf("%d passed, %d failed\n", passed, failed);
    return failed != 0;
}
