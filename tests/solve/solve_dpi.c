/* -----------------------------------------------------------------------------
 * solve_dpi.c
 * Job generator and model calls for the solve engine testbench
 * -------------------------------------------------------------------------- */
#include "lielupe_model.h"

#include <stdint.h>
#include <string.h>

#include "svdpi.h"

#ifdef __cplusplus
extern "C" {
#endif
int solve_make_job(int seed, int kind, int rb, svBitVecVal *bits);
int solve_expect(const svBitVecVal *bits, svBitVecVal *record);
#ifdef __cplusplus
}
#endif

/* ---------------------------------------------------------------------------
 * Job bits, as lielupe_pkg::solve_job_t packs them (886 bits, rb on top)
 * ------------------------------------------------------------------------- */
#define JOB_BITS 886

static void put_field(svBitVecVal *bits, int position, int width, int64_t value)
{
    int bit;

    for (int index = 0; index < width; index++) {
        bit = position + index;
        if ((value >> index) & 1) {
            bits[bit / 32] |= (svBitVecVal)1 << (bit % 32);
        } else {
            bits[bit / 32] &= ~((svBitVecVal)1 << (bit % 32));
        }
    }
}

static int64_t get_field(const svBitVecVal *bits, int position, int width, int is_signed)
{
    int64_t value = 0;

    for (int index = 0; index < width; index++) {
        int bit = position + index;

        if ((bits[bit / 32] >> (bit % 32)) & 1) {
            value |= (int64_t)1 << index;
        }
    }
    if (is_signed && ((value >> (width - 1)) & 1)) {
        value -= (int64_t)1 << width;
    }
    return value;
}

static void pack_job(const model_job_t *job, svBitVecVal *bits)
{
    memset(bits, 0, sizeof(svBitVecVal) * ((JOB_BITS + 31) / 32));
    for (int index = 0; index < 16; index++) {
        put_field(bits, 36 * index, 18, job->h[index].re);
        put_field(bits, 36 * index + 18, 18, job->h[index].im);
    }
    for (int index = 0; index < 6; index++) {
        put_field(bits, 576 + 36 * index, 18, job->r_off[index].re);
        put_field(bits, 576 + 36 * index + 18, 18, job->r_off[index].im);
    }
    for (int index = 0; index < 4; index++) {
        put_field(bits, 792 + 18 * index, 18, job->r_diag[index]);
    }
    put_field(bits, 864, 5, job->exponent);
    put_field(bits, 869, 4, job->out_shift);
    put_field(bits, 873, 4, job->port_mask);
    put_field(bits, 877, 9, job->rb);
}

static void unpack_job(const svBitVecVal *bits, model_job_t *job)
{
    for (int index = 0; index < 16; index++) {
        job->h[index].re = (int32_t)get_field(bits, 36 * index, 18, 1);
        job->h[index].im = (int32_t)get_field(bits, 36 * index + 18, 18, 1);
    }
    for (int index = 0; index < 6; index++) {
        job->r_off[index].re = (int32_t)get_field(bits, 576 + 36 * index, 18, 1);
        job->r_off[index].im = (int32_t)get_field(bits, 576 + 36 * index + 18, 18, 1);
    }
    for (int index = 0; index < 4; index++) {
        job->r_diag[index] = (int32_t)get_field(bits, 792 + 18 * index, 18, 1);
    }
    job->exponent  = (unsigned)get_field(bits, 864, 5, 0);
    job->out_shift = (unsigned)get_field(bits, 869, 4, 0);
    job->port_mask = (unsigned)get_field(bits, 873, 4, 0);
    job->rb        = (unsigned)get_field(bits, 877, 9, 0);
}

/* ---------------------------------------------------------------------------
 * Random numbers
 * ------------------------------------------------------------------------- */
static uint64_t random_state = 1;

static uint32_t random_next(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static int32_t random_range(int32_t low, int32_t high)
{
    return low + (int32_t)(random_next() % (uint32_t)(high - low + 1));
}

static int32_t clamp18(int64_t value)
{
    if (value > 131071) {
        return 131071;
    }
    if (value < -131072) {
        return -131072;
    }
    return (int32_t)value;
}

/* ---------------------------------------------------------------------------
 * Job kinds
 * ------------------------------------------------------------------------- */
enum {
    KIND_COVARIANCE,     /* R = A A^H + load, diagonal near full scale */
    KIND_SMALL,          /* the same at a low level, large inverse */
    KIND_ILL,            /* nearly rank one */
    KIND_RANDOM,         /* any 18-bit values, mostly not positive definite */
    KIND_ZERO,           /* all zero */
    KIND_EXTREME,        /* largest and smallest values */
    KIND_DIAGONAL,       /* diagonal only */
    KIND_NEGATIVE,       /* negative diagonal */
    KIND_COUNT
};

static const int off_row[6]    = {1, 2, 2, 3, 3, 3};
static const int off_column[6] = {0, 0, 1, 0, 1, 2};

static void make_covariance(model_job_t *job, int level, int rank_one)
{
    int64_t a_re[4][4];
    int64_t a_im[4][4];
    int64_t r_re[4][4];
    int64_t r_im[4][4];
    int64_t largest = 1;

    for (int row = 0; row < 4; row++) {
        for (int k = 0; k < 4; k++) {
            if (rank_one && k > 0) {
                a_re[row][k] = random_range(-8, 8);
                a_im[row][k] = random_range(-8, 8);
            } else {
                a_re[row][k] = random_range(-1000, 1000);
                a_im[row][k] = random_range(-1000, 1000);
            }
        }
    }
    for (int row = 0; row < 4; row++) {
        for (int column = 0; column < 4; column++) {
            r_re[row][column] = 0;
            r_im[row][column] = 0;
            for (int k = 0; k < 4; k++) {
                r_re[row][column] += a_re[row][k] * a_re[column][k] + a_im[row][k] * a_im[column][k];
                r_im[row][column] += a_im[row][k] * a_re[column][k] - a_re[row][k] * a_im[column][k];
            }
        }
        if (r_re[row][row] > largest) {
            largest = r_re[row][row];
        }
    }

    /* Scale the largest diagonal to 'level', then add a small load */
    for (int row = 0; row < 4; row++) {
        job->r_diag[row] = clamp18(r_re[row][row] * level / largest + random_range(0, 64));
    }
    for (int index = 0; index < 6; index++) {
        int row    = off_row[index];
        int column = off_column[index];

        job->r_off[index].re = clamp18(r_re[row][column] * level / largest);
        job->r_off[index].im = clamp18(r_im[row][column] * level / largest);
    }
}

/* Fills a packed job of the given kind; returns the kind used */
int solve_make_job(int seed, int kind, int rb, svBitVecVal *bits)
{
    model_job_t job;

    random_state = 0x9e3779b97f4a7c15ull ^ ((uint64_t)(uint32_t)seed * 0x100000001b3ull);
    for (int warm = 0; warm < 4; warm++) {
        random_next();
    }
    if (kind < 0 || kind >= KIND_COUNT) {
        kind = (int)(random_next() % KIND_COUNT);
    }

    memset(&job, 0, sizeof(job));
    job.rb        = (unsigned)rb;
    job.port_mask = (random_next() % 4 == 0) ? (random_next() & 15) : 15;
    job.exponent  = 2 * (random_next() % 16);
    job.out_shift = random_next() % 16;
    if (random_next() % 4 != 0) {
        /* Output scaling that keeps most fields in range */
        job.out_shift = (job.exponent / 2 + random_range(-2, 1)) & 15;
    }

    for (int index = 0; index < 16; index++) {
        job.h[index].re = random_range(-131072, 131071) >> (random_next() % 4);
        job.h[index].im = random_range(-131072, 131071) >> (random_next() % 4);
    }

    switch (kind) {
    case KIND_COVARIANCE:
        make_covariance(&job, random_range(60000, 131071), 0);
        break;
    case KIND_SMALL:
        make_covariance(&job, random_range(2000, 40000), 0);
        break;
    case KIND_ILL:
        make_covariance(&job, random_range(60000, 131071), 1);
        break;
    case KIND_RANDOM:
        for (int row = 0; row < 4; row++) {
            job.r_diag[row] = random_range(-131072, 131071);
        }
        for (int index = 0; index < 6; index++) {
            job.r_off[index].re = random_range(-131072, 131071);
            job.r_off[index].im = random_range(-131072, 131071);
        }
        break;
    case KIND_ZERO:
        for (int index = 0; index < 16; index++) {
            job.h[index].re = 0;
            job.h[index].im = 0;
        }
        break;
    case KIND_EXTREME:
        for (int row = 0; row < 4; row++) {
            job.r_diag[row] = (random_next() & 1) ? 131071 : -131072;
        }
        for (int index = 0; index < 6; index++) {
            job.r_off[index].re = (random_next() & 1) ? 131071 : -131072;
            job.r_off[index].im = (random_next() & 1) ? 131071 : -131072;
        }
        for (int index = 0; index < 16; index++) {
            job.h[index].re = (random_next() & 1) ? 131071 : -131072;
            job.h[index].im = (random_next() & 1) ? 131071 : -131072;
        }
        break;
    case KIND_DIAGONAL:
        for (int row = 0; row < 4; row++) {
            job.r_diag[row] = random_range(1, 131071) >> (random_next() % 17);
            if (job.r_diag[row] == 0) {
                job.r_diag[row] = 1;
            }
        }
        break;
    default:
        make_covariance(&job, random_range(60000, 131071), 0);
        job.r_diag[random_next() % 4] = -random_range(0, 131072);
        break;
    }

    pack_job(&job, bits);
    return kind;
}

/* Expected record and saturation flag of a packed job */
int solve_expect(const svBitVecVal *bits, svBitVecVal *record)
{
    model_job_t    job;
    model_record_t expected;
    unsigned       saturated;

    unpack_job(bits, &job);
    saturated = solve_job(&job, &expected);
    for (int word = 0; word < 16; word++) {
        record[word] = expected.word[word];
    }
    return (int)saturated;
}
