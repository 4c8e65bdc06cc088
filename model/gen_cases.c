// ----------------------------------------------------------------------------
// gen_cases.c  -  channel, stimulus and expected results for the testbench
// ----------------------------------------------------------------------------
#define _POSIX_C_SOURCE 200809L

#include "mz_model.h"

#include <assert.h>
#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#define MAX_SLOTS 8
#define MAX_DESC  256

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

static int rng_range(int low, int high)
{
    return low + (int)(rng_next() % (uint64_t)(high - low + 1));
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
// Slot description
// ----------------------------------------------------------------------------

typedef struct {
    mz_cfg_t  cfg;              // written to the ring, and geometry of the stream
    int       fft_slot;
    int       write_cfg;        // ring writes of every register
    int       commit;           // COMMIT after the writes
    int       ring_reset;       // the bench resets the ring before this slot
    int       beats;            // beats to send, 0 for the whole CORESET
    int       amplitude[2];     // gain amplitude of each transmission point, 0 when absent
    int       sigma;            // noise, per component
    int       alt;              // results with the previous committed set as well
    int       list_lead;        // beats left to send when the list starts, 0 from the first
    int       list_split;       // descriptors sent before the BUNDLE event, 0 for all
    int       split_delay;      // cycles from the BUNDLE event to the rest of the list
    int       tail_period;      // cycles between descriptors of the rest of the list
    int       boundary;         // data REs placed just below a rounding boundary of h
    int       n_desc;
    mz_desc_t desc[MAX_DESC];
} slot_spec_t;

typedef struct {
    const char *name;
    int         first_repeats;
    int         n_slots;
    slot_spec_t slots[MAX_SLOTS];
} run_t;

static mz_cfg_t coreset(int n_rb, int n_sym, int interleaved, int l, int r, int wideband)
{
    mz_cfg_t cfg;
    memset(&cfg, 0, sizeof cfg);
    cfg.valid = 1;
    cfg.n_rb = n_rb;
    cfg.n_sym = n_sym;
    cfg.first_sym = 0;
    cfg.rb_start = 10;
    cfg.interleaved = interleaved;
    cfg.bundle_size = l;
    cfg.inter_r = r;
    cfg.wideband = wideband;
    cfg.n_id = 501;
    cfg.phase[0] = 1200;
    cfg.delay[0] = 310;
    cfg.doppler[0] = 900;
    cfg.phase[1] = 33000;
    cfg.delay[1] = 2450;
    cfg.doppler[1] = 15000;
    cfg.thr_det = 6554;
    cfg.thr_res = 58982;
    cfg.thr_noise = 16;
    return cfg;
}

static slot_spec_t *add_slot(run_t *run, mz_cfg_t cfg, int fft_slot)
{
    assert(run->n_slots < MAX_SLOTS);
    slot_spec_t *s = &run->slots[run->n_slots++];
    memset(s, 0, sizeof *s);
    s->cfg = cfg;
    s->fft_slot = fft_slot & 255;
    s->write_cfg = 1;
    s->commit = 1;
    s->amplitude[0] = 1100;
    s->amplitude[1] = 900;
    s->sigma = 700;
    return s;
}

static void add_desc(slot_spec_t *s, int al, int first_cce, int id)
{
    assert(s->n_desc < MAX_DESC);
    mz_desc_t *d = &s->desc[s->n_desc++];
    d->al = al;
    d->first_cce = first_cce;
    d->id = id;
    d->last = 0;
}

// Close the list with cand_last, on a null descriptor when the list is empty
static void close_list(slot_spec_t *s)
{
    if (s->n_desc == 0)
        add_desc(s, 0, 0, 0);
    s->desc[s->n_desc - 1].last = 1;
}

// ----------------------------------------------------------------------------
// Runs
// ----------------------------------------------------------------------------

static void build_workload(run_t *run)
{
    static const int al[11] = { 16, 8, 8, 4, 4, 4, 4, 2, 2, 2, 2 };
    static const int first[11] = { 8, 0, 16, 4, 12, 20, 0, 2, 10, 18, 22 };
    static const int l[3] = { 6, 3, 6 };
    static const int r[3] = { 2, 6, 3 };
    static const int shift[3] = { 0, 17, 100 };

    for (int k = 0; k < 3; k++) {
        slot_spec_t *s = add_slot(run, coreset(48, 3, 1, l[k], r[k], 1), 40 + k);
        s->cfg.n_shift = shift[k];
        s->cfg.first_sym = k;
        s->cfg.rb_start = 3 + 50 * k;
        s->cfg.n_id = 1000 + 77 * k;
        for (int i = 0; i < 11; i++)
            add_desc(s, al[i], first[i], i + 1);
        close_list(s);
    }
}

static void build_bundles(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(12, 1, 1, 2, 2, 0), 60);
    add_desc(s, 1, 1, 1);
    add_desc(s, 2, 0, 2);
    close_list(s);

    s = add_slot(run, coreset(18, 2, 1, 2, 3, 0), 61);
    add_desc(s, 4, 2, 3);
    add_desc(s, 2, 4, 4);
    close_list(s);

    s = add_slot(run, coreset(6, 3, 1, 3, 2, 0), 62);
    s->cfg.first_sym = 2;
    add_desc(s, 2, 1, 5);
    close_list(s);

    s = add_slot(run, coreset(24, 2, 0, 6, 2, 0), 63);
    add_desc(s, 8, 0, 6);
    add_desc(s, 1, 7, 7);
    close_list(s);

    s = add_slot(run, coreset(24, 3, 1, 6, 6, 0), 64);
    s->cfg.n_shift = 5;
    add_desc(s, 4, 8, 8);
    add_desc(s, 2, 6, 9);
    add_desc(s, 1, 11, 10);
    close_list(s);

    // Reconstruction sums of some data REs just below a rounding boundary
    s = add_slot(run, coreset(24, 3, 0, 6, 2, 0), 65);
    s->boundary = 1;
    add_desc(s, 2, 3, 11);
    close_list(s);
}

static void build_two_reg(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(24, 1, 1, 2, 6, 0), 80);
    s->cfg.n_shift = 3;
    add_desc(s, 2, 2, 1);
    close_list(s);

    s = add_slot(run, coreset(12, 2, 1, 2, 3, 0), 81);
    add_desc(s, 4, 0, 2);
    add_desc(s, 1, 3, 3);
    close_list(s);
}

static void fallback_candidates(slot_spec_t *s)
{
    add_desc(s, 2, 0, 1);
    add_desc(s, 4, 2, 2);
    add_desc(s, 1, 5, 3);
    close_list(s);
}

static void build_fallback(run_t *run)
{
    slot_spec_t *s;

    // Identical ramps, the determinant test falls back
    s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 100);
    s->cfg.phase[1] = s->cfg.phase[0];
    s->cfg.delay[1] = s->cfg.delay[0];
    s->cfg.doppler[1] = s->cfg.doppler[0];
    fallback_candidates(s);

    // Second point absent, the residual test falls back
    s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 101);
    s->amplitude[1] = 0;
    s->cfg.thr_res = 62259;
    fallback_candidates(s);

    // Separable points at high SNR, no fallback
    s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 102);
    s->sigma = 60;
    fallback_candidates(s);

    // Noise floor far above every estimate, with bits 16 to 24 set. The
    // reciprocal keeps eight bits below the leading one, so a floor covers
    // nine bits at most. Gains ten times the usual keep the LLRs from
    // rounding to zero under that floor.
    s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 103);
    s->amplitude[0] = 11000;
    s->amplitude[1] = 9000;
    s->cfg.thr_noise = 0x1ff0000;
    fallback_candidates(s);
}

static void build_candidates(run_t *run)
{
    slot_spec_t *s;

    // 37 descriptors of AL 1, the last rejected by the count
    s = add_slot(run, coreset(12, 3, 1, 6, 2, 1), 120);
    for (int i = 0; i < 37; i++)
        add_desc(s, 1, i % 6, i);
    close_list(s);

    // Invalid AL, out of range, over 56 CCEs, null descriptor with cand_last
    s = add_slot(run, coreset(24, 3, 1, 3, 3, 1), 121);
    add_desc(s, 3, 0, 1);
    add_desc(s, 4, 10, 2);
    for (int i = 0; i < 7; i++)
        add_desc(s, 8, i % 5, 3 + i);
    add_desc(s, 8, 0, 10);
    add_desc(s, 1, 0, 11);
    add_desc(s, 0, 0, 12);
    close_list(s);

    // Narrowband with one rejected descriptor
    s = add_slot(run, coreset(12, 2, 1, 2, 2, 0), 122);
    add_desc(s, 2, 0, 20);
    add_desc(s, 16, 0, 21);
    add_desc(s, 1, 3, 22);
    close_list(s);

    // Empty list, a single null descriptor
    s = add_slot(run, coreset(12, 2, 1, 2, 2, 1), 123);
    close_list(s);
}

static void build_llr_port(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 140);
    add_desc(s, 2, 2, 1);
    add_desc(s, 4, 0, 2);
    close_list(s);

    s = add_slot(run, coreset(18, 1, 1, 2, 3, 0), 141);
    add_desc(s, 1, 2, 3);
    close_list(s);
}

static void build_ring(run_t *run)
{
    slot_spec_t *s;

    // Written but never committed
    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 160);
    s->commit = 0;

    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 161);
    add_desc(s, 2, 0, 1);
    close_list(s);

    // Commit near the slot start, either set may be taken
    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 162);
    s->cfg.n_id = 777;
    s->cfg.phase[0] = 9000;
    s->cfg.delay[1] = 2300;
    s->alt = 1;
    add_desc(s, 1, 3, 2);
    add_desc(s, 2, 2, 3);
    close_list(s);

    s = add_slot(run, coreset(18, 2, 1, 2, 3, 1), 163);
    add_desc(s, 4, 1, 4);
    close_list(s);
}

static void build_abort(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(24, 2, 1, 6, 2, 1), 180);
    s->beats = 500;

    // Follows at once, on the same commit
    s = add_slot(run, coreset(24, 2, 1, 6, 2, 1), 181);
    s->write_cfg = 0;
    s->commit = 0;
    add_desc(s, 2, 4, 1);
    close_list(s);
}

static void build_core_reset(run_t *run)
{
    for (int k = 0; k < 3; k++) {
        slot_spec_t *s = add_slot(run, coreset(12, 2, 1, 6, 2, k != 1), 200 + k);
        add_desc(s, 1, k, 1);
        add_desc(s, 2, 2, 2);
        close_list(s);
    }

    // Short core resets around the request, either set may be taken
    slot_spec_t *s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 203);
    s->cfg.n_id = 612;
    s->cfg.phase[0] = 20000;
    s->cfg.delay[1] = 2200;
    s->alt = 1;
    add_desc(s, 2, 0, 3);
    add_desc(s, 1, 3, 4);
    close_list(s);

    // Core resets of one and two cycles in processing, each followed by the
    // slot again
    s = add_slot(run, coreset(6, 1, 1, 2, 3, 1), 204);
    add_desc(s, 1, 0, 5);
    close_list(s);
}

static void build_ring_reset(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 220);
    add_desc(s, 2, 0, 1);
    close_list(s);

    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 221);
    s->write_cfg = 0;
    s->commit = 0;
    s->ring_reset = 1;

    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 222);
    add_desc(s, 1, 1, 2);
    close_list(s);
}

static void build_slot_end(run_t *run)
{
    slot_spec_t *s;

    // Before any commit, with one descriptor that is never taken
    s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 250);
    s->write_cfg = 0;
    s->commit = 0;
    s->beats = 1;
    add_desc(s, 1, 0, 1);
    close_list(s);
    run->first_repeats = 40;

    // Cut short while the list is sent, the list starting 1, 3 and 5 beats
    // before the end. The descriptor with an invalid AL is taken close to the
    // aborting beat.
    for (int k = 0; k < 3; k++) {
        s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 251 + k);
        s->write_cfg = k == 0;
        s->commit = k == 0;
        s->beats = 100;
        s->list_lead = 1 + 2 * k;
        for (int i = 0; i < 8; i++)
            add_desc(s, i == k ? 3 : 1, i % 4, 10 * (k + 1) + i);
        close_list(s);
    }

    // One candidate early, then from the BUNDLE event on a rejected descriptor
    // every third cycle past that candidate's event, and a last candidate. The
    // three slots shift the rejections by one cycle each.
    for (int k = 0; k < 3; k++) {
        s = add_slot(run, coreset(12, 2, 1, 6, 2, 1), 254 + k);
        s->write_cfg = 0;
        s->commit = 0;
        s->list_split = 1;
        s->split_delay = k;
        s->tail_period = 3;
        add_desc(s, 2, 0, 1);
        for (int i = 0; i < 200; i++)
            add_desc(s, 3, 0, 2 + i % 60);
        add_desc(s, 1, 3, 63);
        close_list(s);
    }
}

static void build_stalls(run_t *run)
{
    slot_spec_t *s;

    s = add_slot(run, coreset(18, 2, 1, 6, 3, 1), 240);
    add_desc(s, 2, 0, 1);
    add_desc(s, 2, 2, 2);
    add_desc(s, 1, 5, 3);
    close_list(s);

    s = add_slot(run, coreset(12, 1, 1, 2, 2, 0), 241);
    add_desc(s, 1, 0, 4);
    close_list(s);
}

// ----------------------------------------------------------------------------
// Channel and received stream
// ----------------------------------------------------------------------------

// QPSK component, 1/sqrt(2) in Q15
#define QPSK_LEVEL 23170

static void phasor(uint32_t theta, int *c, int *s)
{
    mz_cfg_t cfg;
    memset(&cfg, 0, sizeof cfg);
    cfg.phase[0] = theta;
    mz_ramp(&cfg, 0, 0, 0, c, s);
}

static void make_stream(const slot_spec_t *spec, mz_beat_t *re)
{
    const mz_cfg_t *cfg = &spec->cfg;
    int64_t gain[2][MZ_ANTENNAS][2];

    // Gain of each point at each antenna, amplitude 0.7 to 1.3 of nominal
    for (int s = 0; s < 2; s++) {
        for (int a = 0; a < MZ_ANTENNAS; a++) {
            int c, q;
            phasor((uint32_t)rng_range(0, 65535), &c, &q);
            int64_t amplitude = spec->amplitude[s] * (int64_t)rng_range(70, 130) / 100;
            gain[s][a][0] = mz_rhu(amplitude * c, 14);
            gain[s][a][1] = mz_rhu(amplitude * q, 14);
        }
    }

    int n_bits = 6 * (cfg->rb_start + cfg->n_rb);
    uint8_t *c = malloc(n_bits);
    assert(c);

    for (int sym = 0; sym < cfg->n_sym; sym++) {
        mz_gold(mz_c_init(spec->fft_slot, cfg->first_sym + sym, cfg->n_id), n_bits, c);
        for (int rb = 0; rb < cfg->n_rb; rb++) {
            for (int sc = 0; sc < 12; sc++) {
                int beat = (sym * cfg->n_rb + rb) * 12 + sc;
                int k = 12 * rb + sc;

                // Transmitted symbol, pilot or data
                int bit0, bit1;
                if (sc % 4 == 1) {
                    int m = 3 * (cfg->rb_start + rb) + sc / 4;
                    bit0 = c[2 * m];
                    bit1 = c[2 * m + 1];
                } else {
                    bit0 = (int)(rng_next() & 1);
                    bit1 = (int)(rng_next() & 1);
                }
                int64_t xi = (1 - 2 * bit0) * QPSK_LEVEL;
                int64_t xq = (1 - 2 * bit1) * QPSK_LEVEL;

                int rc[2], rs[2];
                mz_ramp(cfg, 0, k, sym, &rc[0], &rs[0]);
                mz_ramp(cfg, 1, k, sym, &rc[1], &rs[1]);

                for (int a = 0; a < MZ_ANTENNAS; a++) {
                    int64_t hr = 0, hi = 0;
                    for (int s = 0; s < 2; s++) {
                        hr += gain[s][a][0] * rc[s] - gain[s][a][1] * rs[s];
                        hi += gain[s][a][0] * rs[s] + gain[s][a][1] * rc[s];
                    }
                    int64_t yi = mz_rhu(hr * xi - hi * xq, 29) + rng_normal(spec->sigma);
                    int64_t yq = mz_rhu(hr * xq + hi * xi, 29) + rng_normal(spec->sigma);
                    mz_check_width(yi, 16, 1, "received I");
                    mz_check_width(yq, 16, 1, "received Q");
                    re[beat][a][0] = (int16_t)yi;
                    re[beat][a][1] = (int16_t)yq;
                }
            }
        }
    }
    free(c);
}

// ----------------------------------------------------------------------------
// Data REs on a rounding boundary
// ----------------------------------------------------------------------------

#define BOUNDARY_TRIALS 4096

static const int data_subcarrier[9] = { 0, 2, 3, 4, 6, 7, 8, 10, 11 };

static int beat_of(const mz_cfg_t *cfg, int reg, int sc)
{
    return ((reg % cfg->n_sym) * cfg->n_rb + reg / cfg->n_sym) * 12 + sc;
}

// Gain set of one bundle of a non-interleaved CORESET, from its pilots
static void bundle_gains(const slot_spec_t *spec, const mz_beat_t *re, int bundle,
                         mz_gains_t *gains)
{
    const mz_cfg_t *cfg = &spec->cfg;
    int n_bits = 6 * (cfg->rb_start + cfg->n_rb);
    uint8_t *c = malloc(n_bits);
    assert(c);
    mz_sums_t sums;
    mz_sums_clear(&sums);

    for (int reg = 6 * bundle; reg < 6 * bundle + 6; reg++) {
        int rb = reg / cfg->n_sym;
        int sym = reg % cfg->n_sym;
        mz_gold(mz_c_init(spec->fft_slot, cfg->first_sym + sym, cfg->n_id), n_bits, c);
        for (int p = 0; p < 3; p++) {
            int sc = 4 * p + 1;
            int m = 3 * (cfg->rb_start + rb) + p;
            int rc[2], rs[2];
            mz_ramp(cfg, 0, 12 * rb + sc, sym, &rc[0], &rs[0]);
            mz_ramp(cfg, 1, 12 * rb + sc, sym, &rc[1], &rs[1]);

            mz_cplx_t rho = mz_pilot_rho(rc[0], rs[0], rc[1], rs[1]);
            sums.rho.re += rho.re;
            sums.rho.im += rho.im;
            sums.n++;
            for (int a = 0; a < MZ_ANTENNAS; a++) {
                const int16_t *y = re[beat_of(cfg, reg, sc)][a];
                int zi, zq;
                mz_descramble(c[2 * m], c[2 * m + 1], y[0], y[1], &zi, &zq);
                for (int s = 0; s < 2; s++) {
                    mz_cplx_t prod = mz_pilot_product(rc[s], rs[s], zi, zq);
                    sums.c[a][s].re += prod.re;
                    sums.c[a][s].im += prod.im;
                }
                sums.energy[a] += mz_pilot_energy(zi, zq);
            }
        }
    }
    free(c);
    mz_solve(&sums, cfg, gains);
}

// Unrounded sums g0 r0 + g1 r1 of one antenna
static void reconstruction_sum(const mz_gains_t *g, const int rc[2], const int rs[2], int a,
                               int64_t *sum_re, int64_t *sum_im)
{
    *sum_re = g->g0[a].re * rc[0] - g->g0[a].im * rs[0] + g->g1[a].re * rc[1] - g->g1[a].im * rs[1];
    *sum_im = g->g0[a].re * rs[0] + g->g0[a].im * rc[0] + g->g1[a].re * rs[1] + g->g1[a].im * rc[1];
}

// Steps from a sum up to the next rounding boundary of rhu(x, 14), 1 to 16384
static int steps_below(int64_t sum)
{
    int64_t phase = ((sum + 8192) % 16384 + 16384) % 16384;
    return (int)(16384 - phase);
}

// LLRs of a data RE for a given channel, combined and scaled as in section 6.7
static void llr_for_channel(const mz_gains_t *g, int64_t h[MZ_ANTENNAS][2],
                            int16_t y[MZ_ANTENNAS][2], int llr[2])
{
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int a = 0; a < MZ_ANTENNAS; a++) {
        sum_i += h[a][0] * y[a][0] + h[a][1] * y[a][1];
        sum_q += h[a][0] * y[a][1] - h[a][1] * y[a][0];
    }
    llr[0] = (int)mz_sat(mz_rhu(mz_rhu(sum_i, 10) * g->llr_r, g->llr_e + 10), 6);
    llr[1] = (int)mz_sat(mz_rhu(mz_rhu(sum_q, 10) * g->llr_r, g->llr_e + 10), 6);
}

// Moves the I sample of the next antenna until an LLR of the RE changes when
// part p of h at antenna a is rounded one step higher, and returns the LLRs.
// Returns 0 when no value does.
static int make_llr_depend(const mz_gains_t *g, const int rc[2], const int rs[2],
                           int16_t y[MZ_ANTENNAS][2], int a, int p, int llr[2])
{
    int64_t h[MZ_ANTENNAS][2];
    int64_t raised[MZ_ANTENNAS][2];
    for (int b = 0; b < MZ_ANTENNAS; b++) {
        int64_t sum_re, sum_im;
        reconstruction_sum(g, rc, rs, b, &sum_re, &sum_im);
        h[b][0] = raised[b][0] = mz_rhu(sum_re, 14);
        h[b][1] = raised[b][1] = mz_rhu(sum_im, 14);
    }
    raised[a][p] += 1;

    int other = (a + 1) % MZ_ANTENNAS;
    int original = y[other][0];
    for (int step = 0; step < 8192; step++) {
        int value = original + (step % 2 ? -(step + 1) / 2 : step / 2);
        if (value < -32768 || value > 32767)
            continue;
        y[other][0] = (int16_t)value;
        int llr_raised[2];
        llr_for_channel(g, h, y, llr);
        llr_for_channel(g, raised, y, llr_raised);
        if (llr[0] != llr_raised[0] || llr[1] != llr_raised[1])
            return 1;
    }
    y[other][0] = (int16_t)original;
    return 0;
}

// Every bundle gets data REs whose sum for h_re (even bundles) or h_im (odd
// bundles) lies 1 to 4 below a rounding boundary, with an LLR that depends on
// that rounding. Data REs do not enter the estimate, so the search nudges one
// pilot sample of the bundle until its gain set puts some data RE there, then
// shifts one sample of that RE.
static void place_on_boundary(const char *run, const slot_spec_t *spec, mz_beat_t *re)
{
    const mz_cfg_t *cfg = &spec->cfg;
    assert(!cfg->interleaved && !cfg->wideband);
    int placed_reg[MZ_MAX_RE / 12];
    int placed_re[MZ_MAX_RE / 12];
    int placed_llr[MZ_MAX_RE / 12][2];
    int n_placed = 0;

    for (int bundle = 0; bundle < mz_n_reg(cfg) / 6; bundle++) {
        int part = bundle % 2;
        int placed = 0;
        for (int trial = 0; !placed; trial++) {
            assert(trial < BOUNDARY_TRIALS);

            // One pilot sample moved per trial, each from its original value
            int16_t *sample = NULL;
            int16_t original = 0;
            if (trial > 0) {
                int u = trial - 1;
                int pilot = u % 18;
                int reg = 6 * bundle + pilot / 3;
                int a = (u / 18) % MZ_ANTENNAS;
                sample = &re[beat_of(cfg, reg, 4 * (pilot % 3) + 1)][a][(u / 72) % 2];
                original = *sample;
                *sample = (int16_t)(original + 48 * (1 + u / 144));
            }

            mz_gains_t gains;
            bundle_gains(spec, re, bundle, &gains);
            for (int reg = 6 * bundle; reg < 6 * bundle + 6; reg++) {
                for (int d = 0; d < 9; d++) {
                    int sc = data_subcarrier[d];
                    int rc[2], rs[2];
                    mz_ramp(cfg, 0, 12 * (reg / cfg->n_sym) + sc, reg % cfg->n_sym, &rc[0], &rs[0]);
                    mz_ramp(cfg, 1, 12 * (reg / cfg->n_sym) + sc, reg % cfg->n_sym, &rc[1], &rs[1]);
                    for (int a = 0; a < MZ_ANTENNAS; a++) {
                        int64_t sum_re, sum_im;
                        reconstruction_sum(&gains, rc, rs, a, &sum_re, &sum_im);
                        int64_t sum = part ? sum_im : sum_re;
                        int below = steps_below(sum);
                        if (below > 4 || !make_llr_depend(&gains, rc, rs, re[beat_of(cfg, reg, sc)],
                                                          a, part, placed_llr[n_placed]))
                            continue;
                        placed_reg[n_placed] = reg;
                        placed_re[n_placed] = d;
                        n_placed++;
                        printf("%-12s     bundle %2d: REG %2d data RE %d antenna %d, %s sum %lld "
                               "%d below a boundary, %d trials\n", run, bundle, reg, d, a,
                               part ? "h_im" : "h_re", (long long)sum, below, trial + 1);
                        placed++;
                        break;
                    }
                }
            }
            if (!placed && sample)
                *sample = original;
        }
    }

    // The model's words must hold the LLRs that the search saw
    static mz_result_t result;
    mz_desc_t empty_list = { 0, 0, 0, 1 };
    mz_slot(cfg, spec->fft_slot, (const mz_beat_t *)re, mz_n_re(cfg), &empty_list, 1, &result);
    for (int i = 0; i < n_placed; i++) {
        unsigned __int128 word = result.word[placed_reg[i]];
        for (int part = 0; part < 2; part++) {
            int field = (int)(word >> (12 * placed_re[i] + 6 * part)) & 63;
            assert((field ^ 32) - 32 == placed_llr[i][part]);
        }
    }
}

// ----------------------------------------------------------------------------
// Files
// ----------------------------------------------------------------------------

static FILE *open_case(const char *dir, const char *run, const char *name)
{
    char path[512];
    snprintf(path, sizeof path, "%s/%s/%s", dir, run, name);
    FILE *f = fopen(path, "w");
    if (!f) {
        perror(path);
        exit(1);
    }
    fprintf(f, "// generated by model/gen_cases.c, do not edit\n");
    return f;
}

static void close_case(FILE *f)
{
    if (fclose(f) != 0) {
        perror("gen_cases");
        exit(1);
    }
}

static void write_event(FILE *f, const mz_event_t *e)
{
    fprintf(f, "%06x\n", e->kind << 21 | e->id << 13 | e->addr << 4 | e->flags);
}

static void write_results(const char *dir, const char *run, const char *prefix,
                          const slot_spec_t *spec, int n_re, int n_writes,
                          int no_config, int alt, int n_optional,
                          const mz_result_t *result)
{
    char name[64];

    snprintf(name, sizeof name, "%s_info.hex", prefix);
    FILE *f = open_case(dir, run, name);
    int beats = spec->beats ? spec->beats : n_re;
    int info[14] = { spec->fft_slot, n_re, beats, spec->n_desc, result->n_words,
                     result->n_events, n_writes, no_config, alt, spec->list_lead,
                     spec->list_split, spec->split_delay, spec->tail_period, n_optional };
    for (int i = 0; i < 14; i++)
        fprintf(f, "%08x\n", info[i]);
    close_case(f);

    snprintf(name, sizeof name, "%s_llr.hex", prefix);
    f = open_case(dir, run, name);
    for (int addr = 0; addr < MZ_LLR_WORDS; addr++) {
        if (!result->written[addr])
            continue;
        unsigned __int128 v = (unsigned __int128)addr << 108 | result->word[addr];
        fprintf(f, "%014llx%016llx\n", (unsigned long long)(v >> 64),
                (unsigned long long)(v & 0xffffffffffffffffULL));
    }
    close_case(f);

    snprintf(name, sizeof name, "%s_evt.hex", prefix);
    f = open_case(dir, run, name);
    for (int i = 0; i < result->n_events; i++)
        write_event(f, &result->events[i]);
    close_case(f);
}

// REJECTED events that the list of a cut-short slot would give in a complete
// slot. An abort may drop them, so each one may or may not arrive.
static int write_optional(const char *dir, const char *run, const char *prefix,
                          const mz_cfg_t *committed, const slot_spec_t *spec,
                          const mz_beat_t *re, int n_re)
{
    static mz_result_t full;
    char name[64];
    int count = 0;

    if (!spec->beats || !mz_cfg_usable(committed) || spec->n_desc == 0)
        return 0;
    mz_slot(committed, spec->fft_slot, re, n_re, spec->desc, spec->n_desc, &full);
    snprintf(name, sizeof name, "%s_opt.hex", prefix);
    FILE *f = open_case(dir, run, name);
    for (int i = 0; i < full.n_events; i++) {
        if (full.events[i].flags & MZ_FLAG_REJECTED) {
            write_event(f, &full.events[i]);
            count++;
        }
    }
    close_case(f);
    return count;
}

static void write_run(const char *dir, run_t *run, uint64_t seed)
{
    char path[512];
    snprintf(path, sizeof path, "%s/%s", dir, run->name);
    if (mkdir(path, 0777) != 0 && errno != EEXIST) {
        perror(path);
        exit(1);
    }

    // run.hex holds the slot count, a 0 and the number of times the testbench
    // sends slot 0 before the others
    FILE *f = open_case(dir, run->name, "run.hex");
    fprintf(f, "%08x\n%08x\n%08x\n", run->n_slots, 0,
            run->first_repeats ? run->first_repeats : 1);
    close_case(f);

    static mz_beat_t re[MZ_MAX_RE];
    static mz_result_t result;
    mz_cfg_t committed;
    mz_cfg_t previous;
    memset(&committed, 0, sizeof committed);
    rng_state = seed;

    for (int k = 0; k < run->n_slots; k++) {
        slot_spec_t *spec = &run->slots[k];
        char prefix[16];
        snprintf(prefix, sizeof prefix, "s%d", k);

        // Ring writes and the committed set that the slot takes
        previous = committed;
        if (spec->ring_reset)
            memset(&committed, 0, sizeof committed);
        uint32_t regs[MZ_CFG_REGS];
        mz_cfg_to_regs(&spec->cfg, regs);
        int n_writes = 0;
        snprintf(path, sizeof path, "%s_cfg.hex", prefix);
        f = open_case(dir, run->name, path);
        if (spec->write_cfg) {
            for (int addr = 0; addr < MZ_CFG_REGS; addr++, n_writes++)
                fprintf(f, "%02x%08x\n", addr, regs[addr]);
        }
        if (spec->commit) {
            fprintf(f, "%02x%08x\n", MZ_REG_COMMIT, 0);
            n_writes++;
            mz_cfg_from_regs(regs, 1, &committed);
        }
        close_case(f);

        // Stream and descriptors
        int n_re = mz_n_re(&spec->cfg);
        int beats = spec->beats ? spec->beats : n_re;
        make_stream(spec, re);
        if (spec->boundary)
            place_on_boundary(run->name, spec, re);
        snprintf(path, sizeof path, "%s_re.hex", prefix);
        f = open_case(dir, run->name, path);
        for (int b = 0; b < beats; b++) {
            for (int a = MZ_ANTENNAS - 1; a >= 0; a--)
                fprintf(f, "%04x%04x", (uint16_t)re[b][a][1], (uint16_t)re[b][a][0]);
            fprintf(f, "\n");
        }
        close_case(f);

        // The model takes no descriptors for a slot that ends before processing,
        // but the testbench still offers them
        int no_config = !mz_cfg_usable(&committed);
        int model_desc = no_config || spec->beats ? 0 : spec->n_desc;
        snprintf(path, sizeof path, "%s_cand.hex", prefix);
        f = open_case(dir, run->name, path);
        for (int i = 0; i < spec->n_desc; i++) {
            const mz_desc_t *d = &spec->desc[i];
            fprintf(f, "%05x\n", d->last << 17 | (d->al & 31) << 12 | (d->first_cce & 63) << 6
                    | (d->id & 63));
        }
        close_case(f);

        // Expected results
        int n_optional = write_optional(dir, run->name, prefix, &committed, spec,
                                        (const mz_beat_t *)re, n_re);
        mz_slot(&committed, spec->fft_slot, (const mz_beat_t *)re, beats, spec->desc,
                model_desc, &result);
        write_results(dir, run->name, prefix, spec, n_re, n_writes, no_config, spec->alt,
                      n_optional, &result);
        printf("%-12s s%d: %3d RB x %d sym, %4d beats, %2d descriptors, %3d words, "
               "%2d events, fallback %d bundles %d candidates\n",
               run->name, k, spec->cfg.n_rb, spec->cfg.n_sym, beats, spec->n_desc,
               result.n_words, result.n_events, result.bundle_fallbacks,
               result.candidate_fallbacks);

        if (spec->alt) {
            assert(mz_n_re(&previous) == n_re);
            snprintf(prefix, sizeof prefix, "s%d_alt", k);
            mz_slot(&previous, spec->fft_slot, (const mz_beat_t *)re, beats, spec->desc,
                    spec->beats ? 0 : spec->n_desc, &result);
            write_results(dir, run->name, prefix, spec, n_re, n_writes,
                          !mz_cfg_usable(&previous), 1, 0, &result);
        }
    }
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: gen_cases CASES_DIR\n");
        return 2;
    }

    static const struct { const char *name; void (*build)(run_t *); } runs[] = {
        { "workload",   build_workload },
        { "bundles",    build_bundles },
        { "two_reg",    build_two_reg },
        { "fallback",   build_fallback },
        { "candidates", build_candidates },
        { "llr_port",   build_llr_port },
        { "ring",       build_ring },
        { "abort",      build_abort },
        { "core_reset", build_core_reset },
        { "ring_reset", build_ring_reset },
        { "stalls",     build_stalls },
        { "slot_end",   build_slot_end },
    };

    if (mkdir(argv[1], 0777) != 0 && errno != EEXIST) {
        perror(argv[1]);
        return 1;
    }
    for (size_t i = 0; i < sizeof runs / sizeof runs[0]; i++) {
        static run_t run;
        memset(&run, 0, sizeof run);
        run.name = runs[i].name;
        runs[i].build(&run);
        write_run(argv[1], &run, 1000 + i);
    }
    return 0;
}
