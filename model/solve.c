/* -----------------------------------------------------------------------------
 * solve.c
 * Bit-exact model of the solve engine and record packing
 * -------------------------------------------------------------------------- */
#include "lielupe_model.h"

#include <string.h>

/* ---------------------------------------------------------------------------
 * Formats
 * ------------------------------------------------------------------------- */
#define WORD_MAX        131071
#define WORD_MIN        (-131072)
#define SHIFT_SCALE     11
#define SHIFT_PRODUCT   17
#define OUTPUT_OFFSET   5
#define G_FIELD_BITS    11
#define W_FIELD_BITS    10

typedef model_complex_t cplx_t;

/* ---------------------------------------------------------------------------
 * Rounding points
 * ------------------------------------------------------------------------- */
static int32_t saturate(int64_t value, int bits, unsigned *flag)
{
    int64_t high = ((int64_t)1 << (bits - 1)) - 1;
    int64_t low  = -((int64_t)1 << (bits - 1));

    if (value > high) {
        *flag = 1;
        return (int32_t)high;
    }
    if (value < low) {
        *flag = 1;
        return (int32_t)low;
    }
    return (int32_t)value;
}

/* Floor division by 2^shift, so that adding half first rounds half up */
static int64_t shift_down(int64_t value, int shift)
{
    if (value >= 0) {
        return value >> shift;
    }
    return -((-value + ((int64_t)1 << shift) - 1) >> shift);
}

static int32_t round_product(int64_t product, int shift, unsigned *flag)
{
    int64_t rounded = shift_down(product + ((int64_t)1 << (shift - 1)), shift);

    return saturate(rounded, 18, flag);
}

/* ---------------------------------------------------------------------------
 * Lane operations
 * ------------------------------------------------------------------------- */
/* a x b, or a x conj(b). Each real product is rounded and saturated; the two
 * products of each part are summed exactly (19 bits), and the accumulation
 * saturates once. */
static cplx_t lane_product(cplx_t a, cplx_t b, int conjugate, int shift, unsigned *flag)
{
    int32_t real_real = round_product((int64_t)a.re * b.re, shift, flag);
    int32_t imag_imag = round_product((int64_t)a.im * b.im, shift, flag);
    int32_t imag_real = round_product((int64_t)a.im * b.re, shift, flag);
    int32_t real_imag = round_product((int64_t)a.re * b.im, shift, flag);
    cplx_t  result;

    if (conjugate) {
        result.re = real_real + imag_imag;
        result.im = imag_real - real_imag;
    } else {
        result.re = real_real - imag_imag;
        result.im = imag_real + real_imag;
    }
    return result;
}

static cplx_t accumulate(cplx_t base, cplx_t product, int subtract, unsigned *flag)
{
    cplx_t result;

    if (subtract) {
        result.re = saturate((int64_t)base.re - product.re, 18, flag);
        result.im = saturate((int64_t)base.im - product.im, 18, flag);
    } else {
        result.re = saturate((int64_t)base.re + product.re, 18, flag);
        result.im = saturate((int64_t)base.im + product.im, 18, flag);
    }
    return result;
}

/* MUL: 0 +/- a x b' */
static cplx_t multiply(cplx_t a, cplx_t b, int conjugate, int shift, int subtract,
                       unsigned *flag)
{
    cplx_t zero = {0, 0};

    return accumulate(zero, lane_product(a, b, conjugate, shift, flag), subtract, flag);
}

/* MAC: acc +/- a x b' */
static cplx_t multiply_add(cplx_t acc, cplx_t a, cplx_t b, int conjugate, int shift,
                           int subtract, unsigned *flag)
{
    return accumulate(acc, lane_product(a, b, conjugate, shift, flag), subtract, flag);
}

/* ---------------------------------------------------------------------------
 * Inverse square root
 * ------------------------------------------------------------------------- */
/* Seed entry: round(2^15 / sqrt(m)) at the midpoint m of the entry's interval,
 * found with integers as the largest y with (2y - 1)^2 x M <= 2^49. */
static int32_t seed_value(unsigned index)
{
    int64_t  midpoint;
    int64_t  value = 0;

    if (index & 32) {
        midpoint = 65536 + (int64_t)(index & 31) * 2048 + 1024;
    } else {
        midpoint = 32768 + (int64_t)(index & 31) * 1024 + 512;
    }
    while ((2 * (value + 1) - 1) * (2 * (value + 1) - 1) * midpoint <= ((int64_t)1 << 49)) {
        value++;
    }
    return (int32_t)value;
}

/* Input Q0.17, output Q6.11. A value at or below zero returns the largest output
 * and sets the flag. */
static int32_t inverse_sqrt(int32_t input, unsigned *flag)
{
    int32_t  mantissa;
    int      shift = 0;
    unsigned index;
    int32_t  y;
    int      step;
    int64_t  result;

    if (input <= 0) {
        *flag = 1;
        return WORD_MAX;
    }

    /* Normalize by an even shift into [2^15, 2^17) */
    mantissa = input;
    while (mantissa < 32768) {
        mantissa <<= 2;
        shift++;
    }

    /* Seed */
    if (mantissa & 65536) {
        index = 32 | ((mantissa >> 11) & 31);
    } else {
        index = (mantissa >> 10) & 31;
    }
    y = seed_value(index);

    /* Two Newton steps y (3 - m y^2) / 2 */
    for (step = 0; step < 2; step++) {
        int32_t square = round_product((int64_t)y * y, 16, flag);
        int64_t three  = (int64_t)3 << 31;
        int32_t factor = saturate(shift_down(three - (int64_t)mantissa * square + 32768, 16),
                                  18, flag);

        y = round_product((int64_t)y * factor, 16, flag);
    }

    /* Denormalize, Q2.15 x 2^shift into Q6.11 */
    if (shift < 4) {
        int down = 4 - shift;

        result = shift_down((int64_t)y + ((int64_t)1 << (down - 1)), down);
    } else {
        result = (int64_t)y << (shift - 4);
    }
    return saturate(result, 18, flag);
}

/* ---------------------------------------------------------------------------
 * Record fields
 * ------------------------------------------------------------------------- */
/* value x 2^shift, rounded half up for a negative shift, saturated to bits */
static int32_t output_field(int32_t value, int shift, int bits, unsigned *flag)
{
    int64_t scaled;

    if (shift >= 0) {
        scaled = (int64_t)value << shift;
    } else {
        int down = -shift;

        if (down > 20) {
            down = 20;
        }
        scaled = shift_down((int64_t)value + ((int64_t)1 << (down - 1)), down);
    }
    return saturate(scaled, bits, flag);
}

static void put_bits(model_record_t *record, int position, int width, int32_t value)
{
    int bit;

    for (bit = 0; bit < width; bit++) {
        int      target = position + bit;
        uint32_t mask   = (uint32_t)1 << (target % 32);

        if ((value >> bit) & 1) {
            record->word[target / 32] |= mask;
        } else {
            record->word[target / 32] &= ~mask;
        }
    }
}

/* ---------------------------------------------------------------------------
 * Solve
 * ------------------------------------------------------------------------- */
/* Lower-triangle index of (row, column), row > column */
static int off_index(int row, int column)
{
    static const int table[4][4] = {
        {-1, -1, -1, -1},
        { 0, -1, -1, -1},
        { 1,  2, -1, -1},
        { 3,  4,  5, -1}
    };

    return table[row][column];
}

unsigned solve_job(const model_job_t *job, model_record_t *record)
{
    unsigned flag = 0;
    int32_t  inverse[4];
    cplx_t   diagonal[4];
    cplx_t   factor[6];
    cplx_t   weight[6];
    cplx_t   channel[16];
    cplx_t   whitened[16];
    int      shift;
    int      row;
    int      column;
    int      k;
    int      port;

    /* Load */
    for (row = 0; row < 4; row++) {
        diagonal[row].re = job->r_diag[row];
        diagonal[row].im = 0;
    }
    for (k = 0; k < 6; k++) {
        factor[k] = job->r_off[k];
    }
    for (k = 0; k < 16; k++) {
        if ((job->port_mask >> (k % 4)) & 1) {
            channel[k] = job->h[k];
        } else {
            channel[k].re = 0;
            channel[k].im = 0;
        }
    }

    /* Cholesky factor, one column at a time */
    for (column = 0; column < 4; column++) {
        cplx_t acc = diagonal[column];
        cplx_t scale;

        for (k = 0; k < column; k++) {
            cplx_t value = factor[off_index(column, k)];

            acc = multiply_add(acc, value, value, 1, SHIFT_PRODUCT, 1, &flag);
        }
        inverse[column] = inverse_sqrt(acc.re, &flag);
        scale.re = inverse[column];
        scale.im = 0;

        for (row = column + 1; row < 4; row++) {
            cplx_t numerator = factor[off_index(row, column)];

            for (k = 0; k < column; k++) {
                numerator = multiply_add(numerator, factor[off_index(row, k)],
                                         factor[off_index(column, k)], 1,
                                         SHIFT_PRODUCT, 1, &flag);
            }
            factor[off_index(row, column)] = multiply(numerator, scale, 0, SHIFT_SCALE, 0,
                                                      &flag);
        }
    }

    /* Inverse factor, W(i,j) = -inv(i) x sum over k = j..i-1 of L(i,k) W(k,j) */
    for (row = 1; row < 4; row++) {
        for (column = 0; column < row; column++) {
            cplx_t sum = {0, 0};
            cplx_t scale;

            for (k = column; k < row; k++) {
                cplx_t below;

                if (k == column) {
                    below.re = inverse[column];
                    below.im = 0;
                } else {
                    below = weight[off_index(k, column)];
                }
                if (k == column) {
                    sum = multiply(factor[off_index(row, k)], below, 0, SHIFT_PRODUCT, 0, &flag);
                } else {
                    sum = multiply_add(sum, factor[off_index(row, k)], below, 0, SHIFT_PRODUCT,
                                       0, &flag);
                }
            }
            scale.re = inverse[row];
            scale.im = 0;
            weight[off_index(row, column)] = multiply(sum, scale, 0, SHIFT_SCALE, 1, &flag);
        }
    }

    /* Whitened channel, G(a,p) = sum over k = 0..a of W(a,k) H(k,p) */
    for (row = 0; row < 4; row++) {
        for (port = 0; port < 4; port++) {
            cplx_t sum = {0, 0};

            for (k = 0; k <= row; k++) {
                cplx_t left;

                if (k == row) {
                    left.re = inverse[row];
                    left.im = 0;
                } else {
                    left = weight[off_index(row, k)];
                }
                if (k == 0) {
                    sum = multiply(left, channel[4 * k + port], 0, SHIFT_PRODUCT, 0, &flag);
                } else {
                    sum = multiply_add(sum, left, channel[4 * k + port], 0, SHIFT_PRODUCT, 0,
                                       &flag);
                }
            }
            whitened[4 * row + port] = sum;
        }
    }

    /* Record */
    memset(record, 0, sizeof(*record));
    shift = (int)(job->out_shift & 15) - (int)((job->exponent >> 1) & 15) - OUTPUT_OFFSET;

    for (k = 0; k < 16; k++) {
        put_bits(record, 22 * k, 11, output_field(whitened[k].re, shift, G_FIELD_BITS, &flag));
        put_bits(record, 22 * k + 11, 11,
                 output_field(whitened[k].im, shift, G_FIELD_BITS, &flag));
    }
    for (k = 0; k < 4; k++) {
        put_bits(record, 352 + 10 * k, 10, output_field(inverse[k], shift, W_FIELD_BITS, &flag));
    }
    for (k = 0; k < 6; k++) {
        put_bits(record, 392 + 20 * k, 10, output_field(weight[k].re, shift, W_FIELD_BITS, &flag));
        put_bits(record, 392 + 20 * k + 10, 10,
                 output_field(weight[k].im, shift, W_FIELD_BITS, &flag));
    }
    return flag;
}
