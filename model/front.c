/* -----------------------------------------------------------------------------
 * front.c
 * DMRS input, LS, covariance and tracker reference
 * -------------------------------------------------------------------------- */
#include <stdlib.h>
#include <string.h>

#include "lielupe_model.h"

/* ---------------------------------------------------------------------------
 * Formats and limits
 * ------------------------------------------------------------------------- */
#define GOLD_NC            1600
#define DESCRAMBLE_MAX     65535
#define DESCRAMBLE_MIN     (-65536)
#define RESIDUAL_SHIFT     8
#define RESIDUAL_MAX       2047
#define RESIDUAL_MIN       (-2048)
#define MANTISSA_MAX       16383
#define TRACK_VALUES       16

/* Symbol state of the input */
typedef struct {
    int         open;
    int         discard;
    unsigned    num_rb;
    unsigned    rb;
    unsigned    element;
    model_cfg_t cfg;
    int         restart;
    uint32_t    x1;
    uint32_t    x2;
    unsigned    rb_bits;
} symbol_t;

struct model_front {
    symbol_t symbol;

    /* Restart control */
    int      restart_pending;
    unsigned num_rb_in_use;

    /* RB being received, descrambled */
    int32_t  z_re[MODEL_RE_PER_RB][4];
    int32_t  z_im[MODEL_RE_PER_RB][4];
    int      rb_saturated;

    /* Tracker memory */
    int32_t  mantissa[MODEL_NUM_RB_MAX][TRACK_VALUES];
    unsigned exponent[MODEL_NUM_RB_MAX];

    model_front_status_t status;
};

/* ---------------------------------------------------------------------------
 * Integer helpers
 * ------------------------------------------------------------------------- */
static int64_t floor_shift(int64_t value, unsigned shift)
{
    if (value >= 0) {
        return value >> shift;
    }
    return -((-value + ((int64_t)1 << shift) - 1) >> shift);
}

static int64_t round_shift(int64_t value, unsigned shift)
{
    if (shift == 0) {
        return value;
    }
    return floor_shift(value + ((int64_t)1 << (shift - 1)), shift);
}

static int32_t clamp(int64_t value, int32_t low, int32_t high, int *saturated)
{
    if (value > high) {
        *saturated = 1;
        return high;
    }
    if (value < low) {
        *saturated = 1;
        return low;
    }
    return (int32_t)value;
}

static int32_t sign16(uint32_t bits)
{
    return (int32_t)(int16_t)(bits & 0xFFFFu);
}

/* ---------------------------------------------------------------------------
 * Gold sequence of TS 38.211 section 5.2.1
 * ------------------------------------------------------------------------- */
static void gold_step(uint32_t *x1, uint32_t *x2)
{
    uint32_t bit1 = ((*x1 >> 3) ^ *x1) & 1u;
    uint32_t bit2 = ((*x2 >> 3) ^ (*x2 >> 2) ^ (*x2 >> 1) ^ *x2) & 1u;

    *x1 = (*x1 >> 1) | (bit1 << 30);
    *x2 = (*x2 >> 1) | (bit2 << 30);
}

/* Twelve output bits c(n) to c(n + 11), bit i holding c(n + i) */
static unsigned gold_next_rb(uint32_t *x1, uint32_t *x2)
{
    unsigned bits = 0;

    for (unsigned i = 0; i < 12; i++) {
        bits |= ((*x1 ^ *x2) & 1u) << i;
        gold_step(x1, x2);
    }
    return bits;
}

static void gold_seed(symbol_t *symbol, uint32_t c_init)
{
    symbol->x1 = 1u;
    symbol->x2 = c_init & 0x7FFFFFFFu;
    for (unsigned n = 0; n < GOLD_NC; n++) {
        gold_step(&symbol->x1, &symbol->x2);
    }
    symbol->rb_bits = gold_next_rb(&symbol->x1, &symbol->x2);
}

/* ---------------------------------------------------------------------------
 * Life cycle
 * ------------------------------------------------------------------------- */
model_front_t *front_create(void)
{
    model_front_t *front = calloc(1, sizeof(*front));

    if (front != NULL) {
        front_core_reset(front);
    }
    return front;
}

void front_destroy(model_front_t *front)
{
    free(front);
}

void front_core_reset(model_front_t *front)
{
    memset(&front->symbol, 0, sizeof(front->symbol));
    memset(&front->status, 0, sizeof(front->status));
    front->restart_pending = 1;
    front->num_rb_in_use   = 0;
    front->rb_saturated    = 0;
}

void front_status(const model_front_t *front, model_front_status_t *status)
{
    *status = front->status;
}

/* ---------------------------------------------------------------------------
 * Start of symbol
 * ------------------------------------------------------------------------- */
void front_start_symbol(model_front_t *front, const model_cfg_t *cfg, uint32_t c_init)
{
    symbol_t *symbol = &front->symbol;

    if (symbol->open && !symbol->discard) {
        front->status.symbol_aborts++;
    }

    memset(symbol, 0, sizeof(*symbol));
    symbol->open    = 1;
    symbol->discard = !(cfg->enable & 1u);
    symbol->num_rb  = cfg->num_rb & 0x1FFu;
    symbol->cfg     = *cfg;
    front->rb_saturated = 0;

    if (symbol->discard) {
        return;
    }

    symbol->restart = (cfg->clear & 1u) || front->restart_pending ||
                      symbol->num_rb != front->num_rb_in_use;
    front->restart_pending = symbol->restart;
    front->num_rb_in_use   = symbol->num_rb;
    gold_seed(symbol, c_init);
}

/* ---------------------------------------------------------------------------
 * LS unit and covariance
 * ------------------------------------------------------------------------- */
static void descramble(model_front_t *front, const uint32_t data[4], unsigned element)
{
    unsigned pair_bits = (front->symbol.rb_bits >> (2 * (element / 2))) & 3u;
    int      sign_re   = (pair_bits & 1u) ? -1 : 1;
    int      sign_im   = (pair_bits & 2u) ? -1 : 1;

    for (unsigned antenna = 0; antenna < 4; antenna++) {
        int32_t y_re = sign16(data[antenna]);
        int32_t y_im = sign16(data[antenna] >> 16);

        front->z_re[element][antenna] =
            clamp((int64_t)sign_re * y_re + (int64_t)sign_im * y_im,
                  DESCRAMBLE_MIN, DESCRAMBLE_MAX, &front->rb_saturated);
        front->z_im[element][antenna] =
            clamp((int64_t)sign_re * y_im - (int64_t)sign_im * y_re,
                  DESCRAMBLE_MIN, DESCRAMBLE_MAX, &front->rb_saturated);
    }
}

/* OCC weight of element k for the second port of its CDM group */
static int occ_weight(unsigned element)
{
    return ((element / 2) & 1u) ? -1 : 1;
}

static void ls_sums(const model_front_t *front, int64_t sum_re[4][4], int64_t sum_im[4][4])
{
    memset(sum_re, 0, sizeof(int64_t) * 16);
    memset(sum_im, 0, sizeof(int64_t) * 16);

    for (unsigned element = 0; element < MODEL_RE_PER_RB; element++) {
        unsigned group  = element & 1u;
        int      weight = occ_weight(element);

        for (unsigned antenna = 0; antenna < 4; antenna++) {
            sum_re[antenna][2 * group]     += front->z_re[element][antenna];
            sum_im[antenna][2 * group]     += front->z_im[element][antenna];
            sum_re[antenna][2 * group + 1] += weight * front->z_re[element][antenna];
            sum_im[antenna][2 * group + 1] += weight * front->z_im[element][antenna];
        }
    }
}

static void covariance(model_front_t *front, int64_t sum_re[4][4], int64_t sum_im[4][4],
                       unsigned port_mask, int64_t value[TRACK_VALUES])
{
    static const unsigned row[6]    = {1, 2, 2, 3, 3, 3};
    static const unsigned column[6] = {0, 0, 1, 0, 1, 2};

    memset(value, 0, sizeof(int64_t) * TRACK_VALUES);

    for (unsigned element = 0; element < MODEL_RE_PER_RB; element++) {
        unsigned group  = element & 1u;
        int      weight = occ_weight(element);
        int64_t  mask0  = (port_mask >> (2 * group)) & 1u;
        int64_t  mask1  = (port_mask >> (2 * group + 1)) & 1u;
        int32_t  e_re[4];
        int32_t  e_im[4];

        for (unsigned antenna = 0; antenna < 4; antenna++) {
            int64_t six_re = 6 * (int64_t)front->z_re[element][antenna] -
                             mask0 * sum_re[antenna][2 * group] -
                             mask1 * weight * sum_re[antenna][2 * group + 1];
            int64_t six_im = 6 * (int64_t)front->z_im[element][antenna] -
                             mask0 * sum_im[antenna][2 * group] -
                             mask1 * weight * sum_im[antenna][2 * group + 1];

            e_re[antenna] = clamp(round_shift(six_re, RESIDUAL_SHIFT),
                                  RESIDUAL_MIN, RESIDUAL_MAX, &front->rb_saturated);
            e_im[antenna] = clamp(round_shift(six_im, RESIDUAL_SHIFT),
                                  RESIDUAL_MIN, RESIDUAL_MAX, &front->rb_saturated);
        }

        for (unsigned antenna = 0; antenna < 4; antenna++) {
            value[antenna] += (int64_t)e_re[antenna] * e_re[antenna] +
                              (int64_t)e_im[antenna] * e_im[antenna];
        }

        for (unsigned pair = 0; pair < 6; pair++) {
            unsigned r = row[pair];
            unsigned c = column[pair];

            value[4 + 2 * pair] += (int64_t)e_re[r] * e_re[c] + (int64_t)e_im[r] * e_im[c];
            value[5 + 2 * pair] += (int64_t)e_im[r] * e_re[c] - (int64_t)e_re[r] * e_im[c];
        }
    }
}

/* ---------------------------------------------------------------------------
 * Tracker
 * ------------------------------------------------------------------------- */
static int fits16(int64_t value)
{
    return value >= -32768 && value <= 32767;
}

static void track(model_front_t *front, const int64_t value[TRACK_VALUES], model_job_t *job)
{
    const model_cfg_t *cfg     = &front->symbol.cfg;
    unsigned           rb      = front->symbol.rb;
    unsigned           forget  = cfg->forget_shift & 0xFu;
    unsigned           shrink  = cfg->shrink_shift & 0xFu;
    int64_t            twice[TRACK_VALUES];
    unsigned           exponent = 0;
    int64_t            load;

    /* Blend */
    for (unsigned v = 0; v < TRACK_VALUES; v++) {
        if (front->symbol.restart || forget == 0) {
            twice[v] = 2 * value[v];
        } else {
            int64_t old = (int64_t)front->mantissa[rb][v] << front->exponent[rb];

            twice[v] = 2 * old + floor_shift(value[v] - old, forget - 1);
        }
    }

    /* Shared exponent */
    for (;;) {
        int fits = 1;

        for (unsigned v = 0; v < TRACK_VALUES; v++) {
            fits = fits && fits16(floor_shift(twice[v], exponent));
        }
        if (fits) {
            break;
        }
        exponent += 2;
    }

    /* Round and store */
    for (unsigned v = 0; v < TRACK_VALUES; v++) {
        int64_t mantissa = floor_shift(floor_shift(twice[v], exponent) + 1, 1);

        if (mantissa > MANTISSA_MAX) {
            mantissa = MANTISSA_MAX;
        }
        front->mantissa[rb][v] = (int32_t)mantissa;
    }
    front->exponent[rb] = exponent;

    /* Regularize for the solve engine */
    load = round_shift(cfg->diag_load & 0xFFFFu, exponent);

    job->rb        = rb;
    job->port_mask = cfg->port_mask & 0xFu;
    job->out_shift = cfg->out_shift & 0xFu;
    job->exponent  = exponent;

    for (unsigned antenna = 0; antenna < 4; antenna++) {
        job->r_diag[antenna] = (int32_t)(front->mantissa[rb][antenna] + load);
    }

    for (unsigned pair = 0; pair < 6; pair++) {
        int64_t re = front->mantissa[rb][4 + 2 * pair];
        int64_t im = front->mantissa[rb][5 + 2 * pair];

        if (shrink != 0) {
            re -= round_shift(re, shrink);
            im -= round_shift(im, shrink);
        }
        job->r_off[pair].re = (int32_t)re;
        job->r_off[pair].im = (int32_t)im;
    }
}

/* ---------------------------------------------------------------------------
 * Element beat
 * ------------------------------------------------------------------------- */
int front_element(model_front_t *front, const uint32_t data[4], model_job_t *job,
                  unsigned *saturated)
{
    symbol_t *symbol = &front->symbol;
    int       done   = 0;

    *saturated = 0;

    if (!symbol->open) {
        front->status.orphan_elements++;
        return 0;
    }

    if (!symbol->discard) {
        descramble(front, data, symbol->element);
    }

    symbol->element++;

    if (symbol->element == MODEL_RE_PER_RB) {
        if (!symbol->discard) {
            int64_t sum_re[4][4];
            int64_t sum_im[4][4];
            int64_t value[TRACK_VALUES];
            unsigned port_mask = symbol->cfg.port_mask & 0xFu;

            memset(job, 0, sizeof(*job));
            ls_sums(front, sum_re, sum_im);
            covariance(front, sum_re, sum_im, port_mask, value);
            track(front, value, job);

            for (unsigned antenna = 0; antenna < 4; antenna++) {
                for (unsigned port = 0; port < 4; port++) {
                    model_complex_t *h = &job->h[4 * antenna + port];

                    if ((port_mask >> port) & 1u) {
                        h->re = (int32_t)round_shift(sum_re[antenna][port], 2);
                        h->im = (int32_t)round_shift(sum_im[antenna][port], 2);
                    } else {
                        h->re = 0;
                        h->im = 0;
                    }
                }
            }

            *saturated = (unsigned)front->rb_saturated;
            if (front->rb_saturated) {
                front->status.front_saturations++;
            }
            done = 1;
            symbol->rb_bits = gold_next_rb(&symbol->x1, &symbol->x2);
        }

        front->rb_saturated = 0;
        symbol->element = 0;
        symbol->rb++;

        if (symbol->rb == symbol->num_rb) {
            symbol->open = 0;
            if (!symbol->discard) {
                front->status.symbols++;
                front->restart_pending = 0;
            }
        }
    }

    return done;
}
