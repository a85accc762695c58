/* -----------------------------------------------------------------------------
 * main.c
 * Scenario driver writing the top-level testbench vectors
 * -------------------------------------------------------------------------- */
#include "lielupe_model.h"

#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* ---------------------------------------------------------------------------
 * Register map
 * ------------------------------------------------------------------------- */
#define REG_CTRL        0x000u
#define REG_NUM_RB      0x004u
#define REG_PORT_MASK   0x008u
#define REG_FORGET      0x00Cu
#define REG_DIAG_LOAD   0x010u
#define REG_SHRINK      0x014u
#define REG_OUT_SCALE   0x018u
#define REG_SYMBOLS     0x100u
#define REG_RECORDS     0x104u
#define REG_ABORTS      0x108u
#define REG_ORPHANS     0x10Cu
#define REG_BAD_ADDR    0x110u
#define REG_SATURATIONS 0x114u

#define RESP_OKAY       0u
#define RESP_SLVERR     2u

#define ORDER_TOGETHER  0u
#define ORDER_AW_FIRST  1u
#define ORDER_W_FIRST   2u

#define RB_LAST         272u

typedef struct {
    unsigned address;
    unsigned mask;
    unsigned reset;
} register_field_t;

static const register_field_t rw_registers[] = {
    { REG_CTRL,      0x0003u, 0x0001u },
    { REG_NUM_RB,    0x01FFu, 273u    },
    { REG_PORT_MASK, 0x000Fu, 0x000Fu },
    { REG_FORGET,    0x000Fu, 3u      },
    { REG_DIAG_LOAD, 0xFFFFu, 0x0040u },
    { REG_SHRINK,    0x000Fu, 4u      },
    { REG_OUT_SCALE, 0x000Fu, 0u      },
};

#define RW_COUNT (sizeof(rw_registers) / sizeof(rw_registers[0]))

/* ---------------------------------------------------------------------------
 * Scenario state
 * ------------------------------------------------------------------------- */
#define RUN_GENERATED 0u
#define RUN_CONSTANT  1u
#define RUN_MASKED    2u

typedef struct {
    unsigned symbols;
    unsigned records;
    unsigned aborts;
    unsigned orphans;
    unsigned bad_addr;
    unsigned saturations;
} counters_t;

typedef struct {
    FILE          *out;
    const char    *name;
    model_front_t *front;
    unsigned       registers[RW_COUNT];
    counters_t     count;

    /* open symbol as the block sees it */
    int            open;
    int            enabled;
    unsigned       elements_left;
    unsigned       symbol;

    /* element generator shared with the testbench, and the run not yet written */
    uint32_t       element_state;
    unsigned       run_kind;
    unsigned       run_count;
    unsigned       run_shift;
    unsigned       run_antenna;
    uint32_t       run_mask;
    uint32_t       run_data[4];

    /* scenario randomness, never seen by the testbench */
    uint32_t       random_state;
} scenario_t;

static const char *output_folder = "tests/cases";

/* ---------------------------------------------------------------------------
 * Generators
 * ------------------------------------------------------------------------- */
static uint32_t xorshift32(uint32_t *state)
{
    uint32_t x = *state;

    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    *state = x;
    return x;
}

static unsigned random_below(scenario_t *sc, unsigned limit)
{
    return xorshift32(&sc->random_state) % limit;
}

#define SHIFT_FULL_SCALE 16u

/* Shift 16 gives +32767 or -32768 by the sign of the generated half */
static int16_t shift_half(uint32_t half, unsigned shift)
{
    int32_t value = (int16_t)(half & 0xFFFFu);

    if (shift == SHIFT_FULL_SCALE) {
        return value < 0 ? (int16_t)-32768 : (int16_t)32767;
    }
    return (int16_t)(value >> shift);
}

/* The testbench rebuilds exactly this element from the same state */
static void generated_element(uint32_t *state, unsigned shift, uint32_t data[4])
{
    for (unsigned antenna = 0; antenna < 4; antenna++) {
        uint32_t word = xorshift32(state);
        uint16_t i    = (uint16_t)shift_half(word, shift);
        uint16_t q    = (uint16_t)shift_half(word >> 16, shift);

        data[antenna] = ((uint32_t)q << 16) | i;
    }
}

/* ---------------------------------------------------------------------------
 * Output
 * ------------------------------------------------------------------------- */
static void emit(scenario_t *sc, const char *format, ...)
{
    va_list args;

    va_start(args, format);
    vfprintf(sc->out, format, args);
    va_end(args);
    fputc('\n', sc->out);
}

static void flush_run(scenario_t *sc)
{
    if (sc->run_count == 0) {
        return;
    }
    switch (sc->run_kind) {
    case RUN_CONSTANT:
        emit(sc, "c %u %08x%08x%08x%08x", sc->run_count, sc->run_data[3], sc->run_data[2],
             sc->run_data[1], sc->run_data[0]);
        break;
    case RUN_MASKED:
        emit(sc, "P %u %u %u %08x", sc->run_count, sc->run_shift, sc->run_antenna, sc->run_mask);
        break;
    default:
        emit(sc, "p %u %u", sc->run_count, sc->run_shift);
        break;
    }
    sc->run_count = 0;
}

/* Address bits 1:0 are ignored */
static unsigned register_index(unsigned address)
{
    address &= 0xFFCu;
    for (unsigned index = 0; index < RW_COUNT; index++) {
        if (rw_registers[index].address == address) {
            return index;
        }
    }
    return RW_COUNT;
}

static unsigned reg(scenario_t *sc, unsigned address)
{
    return sc->registers[register_index(address)];
}

static model_cfg_t current_cfg(scenario_t *sc)
{
    model_cfg_t cfg;

    cfg.enable       = reg(sc, REG_CTRL) & 1u;
    cfg.clear        = (reg(sc, REG_CTRL) >> 1) & 1u;
    cfg.num_rb       = reg(sc, REG_NUM_RB);
    cfg.port_mask    = reg(sc, REG_PORT_MASK);
    cfg.forget_shift = reg(sc, REG_FORGET);
    cfg.diag_load    = reg(sc, REG_DIAG_LOAD);
    cfg.shrink_shift = reg(sc, REG_SHRINK);
    cfg.out_shift    = reg(sc, REG_OUT_SCALE);
    return cfg;
}

/* ---------------------------------------------------------------------------
 * Scenario life cycle
 * ------------------------------------------------------------------------- */
static void cfg_reset_state(scenario_t *sc)
{
    for (unsigned index = 0; index < RW_COUNT; index++) {
        sc->registers[index] = rw_registers[index].reset;
    }
}

static void core_reset_state(scenario_t *sc)
{
    front_core_reset(sc->front);
    memset(&sc->count, 0, sizeof(sc->count));
    sc->open = 0;
}

static void begin(scenario_t *sc, const char *name, const char *purpose,
                  unsigned limit_cycles, uint32_t seed)
{
    char path[256];

    memset(sc, 0, sizeof(*sc));
    snprintf(path, sizeof(path), "%s/%s.vec", output_folder, name);
    sc->out = fopen(path, "w");
    if (sc->out == NULL) {
        perror(path);
        exit(1);
    }
    sc->name  = name;
    sc->front = front_create();
    if (sc->front == NULL) {
        fprintf(stderr, "front_create failed\n");
        exit(1);
    }
    sc->random_state  = seed;
    sc->element_state = seed ^ 0x9E3779B9u;

    fprintf(sc->out, "# Generated by model/main.c; do not edit.\n");
    fprintf(sc->out, "# Scenario %s: %s\n", name, purpose);
    emit(sc, "L %u", limit_cycles);
    emit(sc, "S %08x", seed);
    emit(sc, "k %08x", sc->element_state);

    cfg_reset_state(sc);
    core_reset_state(sc);
}

static void finish(scenario_t *sc)
{
    flush_run(sc);
    emit(sc, "E");
    fclose(sc->out);
    front_destroy(sc->front);
    fprintf(stderr, "%-14s symbols %u records %u aborts %u orphans %u bad %u saturations %u\n",
            sc->name, sc->count.symbols, sc->count.records, sc->count.aborts,
            sc->count.orphans, sc->count.bad_addr, sc->count.saturations);
}

/* ---------------------------------------------------------------------------
 * AXI4-Lite accesses
 * ------------------------------------------------------------------------- */
static unsigned apply_write(scenario_t *sc, unsigned address, unsigned data, unsigned strobe)
{
    unsigned index = register_index(address);
    unsigned byte_mask = 0;
    unsigned merged;

    if (index == RW_COUNT) {
        return RESP_SLVERR;
    }
    for (unsigned byte = 0; byte < 4; byte++) {
        if ((strobe >> byte) & 1u) {
            byte_mask |= 0xFFu << (8 * byte);
        }
    }
    merged = (sc->registers[index] & ~byte_mask) | (data & byte_mask);
    merged &= rw_registers[index].mask;
    if (address == REG_NUM_RB && (merged == 0 || merged > MODEL_NUM_RB_MAX)) {
        return RESP_SLVERR;
    }
    sc->registers[index] = merged;
    return RESP_OKAY;
}

static unsigned read_value(scenario_t *sc, unsigned address, unsigned *resp)
{
    unsigned index = register_index(address);

    *resp = RESP_OKAY;
    if (index != RW_COUNT) {
        return sc->registers[index];
    }
    switch (address & 0xFFCu) {
    case REG_SYMBOLS:     return sc->count.symbols;
    case REG_RECORDS:     return sc->count.records;
    case REG_ABORTS:      return sc->count.aborts;
    case REG_ORPHANS:     return sc->count.orphans;
    case REG_BAD_ADDR:    return sc->count.bad_addr;
    case REG_SATURATIONS: return sc->count.saturations;
    default:
        *resp = RESP_SLVERR;
        return 0;
    }
}

static void write_reg_order(scenario_t *sc, unsigned address, unsigned data, unsigned strobe,
                            unsigned order)
{
    unsigned resp = apply_write(sc, address, data, strobe);

    /* A beat still queued could be accepted before the B handshake */
    flush_run(sc);
    emit(sc, "y");
    emit(sc, "w %03x %08x %x %u %u", address, data, strobe, order, resp);
}

static void write_reg(scenario_t *sc, unsigned address, unsigned data)
{
    write_reg_order(sc, address, data, 0xF, random_below(sc, 3));
}

/* A write while queued beats of the open symbol are still being accepted */
static void write_reg_during_symbol(scenario_t *sc, unsigned address, unsigned data)
{
    unsigned resp = apply_write(sc, address, data, 0xF);

    flush_run(sc);
    emit(sc, "w %03x %08x f %u %u", address, data, random_below(sc, 3), resp);
}

/* The next beat is held until the B handshake of this write */
static void write_reg_then_beat(scenario_t *sc, unsigned address, unsigned data)
{
    unsigned resp = apply_write(sc, address, data, 0xF);

    flush_run(sc);
    emit(sc, "W %03x %08x f %u %u", address, data, random_below(sc, 3), resp);
}

static void read_reg(scenario_t *sc, unsigned address)
{
    unsigned resp;
    unsigned value = read_value(sc, address, &resp);

    flush_run(sc);
    emit(sc, "r %03x %08x %u", address, value, resp);
}

static void read_write_same_cycle(scenario_t *sc, unsigned address, unsigned data, unsigned strobe)
{
    unsigned old_resp;
    unsigned old_value = read_value(sc, address, &old_resp);
    unsigned write_resp = apply_write(sc, address, data, strobe);
    unsigned new_resp;
    unsigned new_value = read_value(sc, address, &new_resp);

    flush_run(sc);
    emit(sc, "y");
    emit(sc, "b %03x %08x %x %08x %08x %u %u", address, data, strobe, old_value, new_value,
         write_resp, old_resp);
}

static void read_counters(scenario_t *sc)
{
    for (unsigned address = REG_SYMBOLS; address <= REG_SATURATIONS; address += 4) {
        read_reg(sc, address);
    }
}

/* ---------------------------------------------------------------------------
 * DMRS beats
 * ------------------------------------------------------------------------- */
static void start_symbol(scenario_t *sc, uint32_t c_init)
{
    model_cfg_t cfg = current_cfg(sc);

    flush_run(sc);
    if (sc->open && sc->enabled) {
        sc->count.aborts++;
    }
    front_start_symbol(sc->front, &cfg, c_init & 0x7FFFFFFFu);
    sc->open          = 1;
    sc->enabled       = cfg.enable;
    sc->elements_left = MODEL_RE_PER_RB * cfg.num_rb;
    sc->symbol++;
    emit(sc, "s %08x", c_init);
}

static void print_record(scenario_t *sc, unsigned rb, const model_record_t *record)
{
    fprintf(sc->out, "x %u %u ", sc->symbol, rb);
    for (int word = 15; word >= 0; word--) {
        fprintf(sc->out, "%08x", record->word[word]);
    }
    fputc('\n', sc->out);
}

/* Feeds one element to the model; the caller has already queued its beat */
static void model_element(scenario_t *sc, const uint32_t data[4])
{
    model_job_t    job;
    model_record_t record;
    unsigned       front_saturated = 0;

    if (!sc->open) {
        sc->count.orphans++;
    } else if (--sc->elements_left == 0) {
        sc->open = 0;
        if (sc->enabled) {
            sc->count.symbols++;
        }
    }

    if (front_element(sc->front, data, &job, &front_saturated)) {
        unsigned solve_saturated;

        memset(&record, 0, sizeof(record));
        solve_saturated = solve_job(&job, &record);
        sc->count.records++;
        sc->count.saturations += (front_saturated != 0) + (solve_saturated != 0);
        flush_run(sc);
        print_record(sc, job.rb, &record);
    }
}

static void generated_elements(scenario_t *sc, unsigned count, unsigned shift)
{
    for (unsigned n = 0; n < count; n++) {
        uint32_t data[4];

        if (sc->run_count != 0 && (sc->run_kind != RUN_GENERATED || sc->run_shift != shift)) {
            flush_run(sc);
        }
        generated_element(&sc->element_state, shift, data);
        sc->run_kind  = RUN_GENERATED;
        sc->run_shift = shift;
        sc->run_count++;
        model_element(sc, data);
    }
}

static void explicit_element(scenario_t *sc, const uint32_t data[4])
{
    flush_run(sc);
    emit(sc, "e %08x%08x%08x%08x", data[3], data[2], data[1], data[0]);
    model_element(sc, data);
}

static void constant_elements(scenario_t *sc, unsigned count, const uint32_t data[4])
{
    for (unsigned n = 0; n < count; n++) {
        if (sc->run_count != 0 && (sc->run_kind != RUN_CONSTANT ||
                                   memcmp(sc->run_data, data, sizeof(sc->run_data)) != 0)) {
            flush_run(sc);
        }
        sc->run_kind = RUN_CONSTANT;
        memcpy(sc->run_data, data, sizeof(sc->run_data));
        sc->run_count++;
        model_element(sc, data);
    }
}

/* Generated elements with one antenna's word masked */
static void masked_elements(scenario_t *sc, unsigned count, unsigned shift, unsigned antenna,
                            uint32_t mask)
{
    for (unsigned n = 0; n < count; n++) {
        uint32_t data[4];

        if (sc->run_count != 0 && (sc->run_kind != RUN_MASKED || sc->run_shift != shift ||
                                   sc->run_antenna != antenna || sc->run_mask != mask)) {
            flush_run(sc);
        }
        generated_element(&sc->element_state, shift, data);
        data[antenna] &= mask;
        sc->run_kind    = RUN_MASKED;
        sc->run_shift   = shift;
        sc->run_antenna = antenna;
        sc->run_mask    = mask;
        sc->run_count++;
        model_element(sc, data);
    }
}

static void gap(scenario_t *sc, unsigned cycles)
{
    flush_run(sc);
    emit(sc, "g %u", cycles);
}

static void command(scenario_t *sc, const char *format, ...)
{
    va_list args;

    flush_run(sc);
    va_start(args, format);
    vfprintf(sc->out, format, args);
    va_end(args);
    fputc('\n', sc->out);
}

static void equalizer_read(scenario_t *sc, unsigned rb, unsigned word)
{
    if (rb > RB_LAST) {
        sc->count.bad_addr++;
    }
    command(sc, "q %03x", (rb << 2) | word);
}

static uint32_t random_c_init(scenario_t *sc)
{
    return xorshift32(&sc->random_state) & 0x7FFFFFFFu;
}

/* A whole symbol of generated elements at the configured NUM_RB */
static void generated_symbol(scenario_t *sc, unsigned shift)
{
    start_symbol(sc, random_c_init(sc));
    generated_elements(sc, MODEL_RE_PER_RB * reg(sc, REG_NUM_RB), shift);
}

/* ---------------------------------------------------------------------------
 * Structured DMRS: a per-RB channel, a rank-one interferer and noise
 * ------------------------------------------------------------------------- */
typedef struct {
    double re;
    double im;
} complex_t;

static double uniform(scenario_t *sc)
{
    return (double)(xorshift32(&sc->random_state) >> 8) / 16777216.0;
}

static double gaussian(scenario_t *sc)
{
    double u1 = uniform(sc) + 1e-9;
    double u2 = uniform(sc);

    return sqrt(-2.0 * log(u1)) * cos(6.283185307179586 * u2);
}

/* Twelve sequence bits c(12 rb) to c(12 rb + 11) of one RB, bit i holding c(12 rb + i) */
static unsigned gold_rb_bits(uint32_t *x1, uint32_t *x2)
{
    unsigned bits = 0;

    for (unsigned i = 0; i < 12; i++) {
        uint32_t bit1 = ((*x1 >> 3) ^ *x1) & 1u;
        uint32_t bit2 = ((*x2 >> 3) ^ (*x2 >> 2) ^ (*x2 >> 1) ^ *x2) & 1u;

        bits |= ((*x1 ^ *x2) & 1u) << i;
        *x1 = (*x1 >> 1) | (bit1 << 30);
        *x2 = (*x2 >> 1) | (bit2 << 30);
    }
    return bits;
}

static void gold_start(uint32_t c_init, uint32_t *x1, uint32_t *x2)
{
    *x1 = 1u;
    *x2 = c_init & 0x7FFFFFFFu;
    for (unsigned n = 0; n < 1600; n++) {
        uint32_t bit1 = ((*x1 >> 3) ^ *x1) & 1u;
        uint32_t bit2 = ((*x2 >> 3) ^ (*x2 >> 2) ^ (*x2 >> 1) ^ *x2) & 1u;

        *x1 = (*x1 >> 1) | (bit1 << 30);
        *x2 = (*x2 >> 1) | (bit2 << 30);
    }
}

static int16_t to_q15(double value)
{
    double scaled = floor(value * 32768.0 + 0.5);

    if (scaled > 32767.0) {
        scaled = 32767.0;
    }
    if (scaled < -32768.0) {
        scaled = -32768.0;
    }
    return (int16_t)scaled;
}

/* tx_mask names the ports that carry DMRS; amplitude and noise are in full scale */
static void structured_symbol(scenario_t *sc, unsigned tx_mask, double amplitude, double noise,
                              double interference)
{
    uint32_t  c_init   = random_c_init(sc);
    unsigned  num_rb   = reg(sc, REG_NUM_RB);
    uint32_t  x1;
    uint32_t  x2;
    complex_t channel[4][4];
    complex_t spatial[4];

    start_symbol(sc, c_init);
    gold_start(c_init, &x1, &x2);

    for (unsigned antenna = 0; antenna < 4; antenna++) {
        spatial[antenna].re = gaussian(sc) * interference;
        spatial[antenna].im = gaussian(sc) * interference;
    }

    for (unsigned rb = 0; rb < num_rb; rb++) {
        unsigned rb_bits = gold_rb_bits(&x1, &x2);

        if (rb % 8 == 0) {
            for (unsigned antenna = 0; antenna < 4; antenna++) {
                for (unsigned port = 0; port < 4; port++) {
                    channel[antenna][port].re = gaussian(sc) * amplitude;
                    channel[antenna][port].im = gaussian(sc) * amplitude;
                }
            }
        }
        for (unsigned k = 0; k < MODEL_RE_PER_RB; k++) {
            unsigned  group  = k % 2;
            unsigned  kprime = (k / 2) % 2;
            unsigned  m      = 6 * rb + k / 2;
            unsigned  pair   = (rb_bits >> (2 * (m - 6 * rb))) & 3u;
            double    r_re   = ((pair & 1u) ? -1.0 : 1.0) / sqrt(2.0);
            double    r_im   = ((pair & 2u) ? -1.0 : 1.0) / sqrt(2.0);
            double    s_re   = (random_below(sc, 2) ? 1.0 : -1.0) / sqrt(2.0);
            double    s_im   = (random_below(sc, 2) ? 1.0 : -1.0) / sqrt(2.0);
            uint32_t  data[4];

            for (unsigned antenna = 0; antenna < 4; antenna++) {
                double y_re = gaussian(sc) * noise;
                double y_im = gaussian(sc) * noise;

                for (unsigned port = 2 * group; port < 2 * group + 2; port++) {
                    double occ = (port % 2 == 1 && kprime == 1) ? -1.0 : 1.0;

                    if (!((tx_mask >> port) & 1u)) {
                        continue;
                    }
                    y_re += occ * (channel[antenna][port].re * r_re -
                                   channel[antenna][port].im * r_im);
                    y_im += occ * (channel[antenna][port].re * r_im +
                                   channel[antenna][port].im * r_re);
                }
                y_re += spatial[antenna].re * s_re - spatial[antenna].im * s_im;
                y_im += spatial[antenna].re * s_im + spatial[antenna].im * s_re;
                data[antenna] = ((uint32_t)(uint16_t)to_q15(y_im) << 16) |
                                (uint16_t)to_q15(y_re);
            }
            explicit_element(sc, data);
        }
    }
}

static int16_t clamp_half(int32_t value)
{
    if (value > 32767) {
        return 32767;
    }
    if (value < -32768) {
        return -32768;
    }
    return (int16_t)value;
}

/* Antenna 1 carries gain times antenna 0 plus weaker noise of its own, so that
 * the weight W(1,0) is the largest field of the record */
static void scaled_copy_symbol(scenario_t *sc, unsigned shift, int gain, unsigned noise_shift)
{
    start_symbol(sc, random_c_init(sc));
    for (unsigned n = 0; n < MODEL_RE_PER_RB * reg(sc, REG_NUM_RB); n++) {
        uint32_t data[4];
        uint32_t noise[4];
        int32_t  real;
        int32_t  imag;

        generated_element(&sc->random_state, shift, data);
        generated_element(&sc->random_state, noise_shift, noise);
        real    = gain * (int16_t)(data[0] & 0xFFFFu) + (int16_t)(noise[1] & 0xFFFFu);
        imag    = gain * (int16_t)(data[0] >> 16) + (int16_t)(noise[1] >> 16);
        data[1] = ((uint32_t)(uint16_t)clamp_half(imag) << 16) | (uint16_t)clamp_half(real);
        explicit_element(sc, data);
    }
}

/* Random elements with antenna 1 a copy of antenna 0, so that the covariance
 * is singular and its second pivot rounds to either side of zero */
static void copied_antenna_symbol(scenario_t *sc, unsigned shift)
{
    start_symbol(sc, random_c_init(sc));
    for (unsigned n = 0; n < MODEL_RE_PER_RB * reg(sc, REG_NUM_RB); n++) {
        uint32_t data[4];

        generated_element(&sc->random_state, shift, data);
        data[1] = data[0];
        explicit_element(sc, data);
    }
}

/* One RB in which every antenna carries the same real sample on each
 * subcarrier. With PORT_MASK 0 the residual is 6 z, so both parts of every
 * antenna's residual are level[k] or -level[k] whatever the pilot, and every
 * diagonal and real off-diagonal sum is 2 x (sum of level[k]^2). */
static void equal_antenna_rb(scenario_t *sc, const unsigned level[MODEL_RE_PER_RB])
{
    for (unsigned k = 0; k < MODEL_RE_PER_RB; k++) {
        uint32_t sample = (256u * level[k] + 3u) / 6u;
        uint32_t data[4];

        for (unsigned antenna = 0; antenna < 4; antenna++) {
            data[antenna] = sample;
        }
        explicit_element(sc, data);
    }
}

/* ---------------------------------------------------------------------------
 * Scenarios
 * ------------------------------------------------------------------------- */
static void scenario_workload(void)
{
    scenario_t sc;

    begin(&sc, "workload", "sustained 273-RB symbols, each record read after its strobe",
          120000, 0x1A2B3C4Du);
    command(&sc, "m 1");
    generated_symbol(&sc, 2);
    command(&sc, "f %u", sc.symbol + 1);
    generated_symbol(&sc, 1);

    /* Counter reads while the counter moves */
    command(&sc, "t 4000");
    command(&sc, "n 104");
    command(&sc, "t 6000");
    command(&sc, "n 104");
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void sustained_rbs(scenario_t *sc, unsigned count, unsigned shift)
{
    generated_elements(sc, MODEL_RE_PER_RB * count, shift);
}

static void spaced_rbs(scenario_t *sc, unsigned count, unsigned period, unsigned shift)
{
    for (unsigned n = 0; n < count; n++) {
        generated_elements(sc, MODEL_RE_PER_RB, shift);
        gap(sc, period - MODEL_RE_PER_RB);
    }
}

static void scenario_latency(void)
{
    scenario_t sc;

    begin(&sc, "latency", "RB latency over sustained, gapped and spaced arrivals",
          120000, 0x2B3C4D5Eu);
    command(&sc, "m 0");

    start_symbol(&sc, random_c_init(&sc));
    sustained_rbs(&sc, 60, 2);

    /* One idle cycle before element j of RB 60 + j */
    for (unsigned j = 0; j < MODEL_RE_PER_RB; j++) {
        generated_elements(&sc, j, 2);
        gap(&sc, 1);
        generated_elements(&sc, MODEL_RE_PER_RB - j, 2);
    }
    sustained_rbs(&sc, 28, 2);
    gap(&sc, 16);
    sustained_rbs(&sc, 60, 2);
    spaced_rbs(&sc, 40, 129, 2);
    spaced_rbs(&sc, 40, 145, 2);
    sustained_rbs(&sc, 33, 2);
    command(&sc, "i");
    command(&sc, "Q");

    /* A second symbol from idle at the spaced rates. RBs every 49 cycles keep
       one in flight, so the input walks through every phase of the solve grid */
    write_reg(&sc, REG_NUM_RB, 230);
    start_symbol(&sc, random_c_init(&sc));
    spaced_rbs(&sc, 20, 145, 1);
    spaced_rbs(&sc, 20, 129, 1);
    gap(&sc, 16);
    sustained_rbs(&sc, 40, 1);
    spaced_rbs(&sc, 48, 49, 1);
    const unsigned spacing[] = { 50, 52, 56, 60, 64, 72, 96 };
    for (unsigned n = 0; n < sizeof(spacing) / sizeof(spacing[0]); n++) {
        spaced_rbs(&sc, 6, spacing[n], 1);
    }
    for (unsigned n = 0; n < 32; n++) {
        for (unsigned element = 0; element < MODEL_RE_PER_RB; element++) {
            generated_elements(&sc, 1, 1);
            if (random_below(&sc, 4) == 0) {
                gap(&sc, 1 + random_below(&sc, 40));
            }
        }
    }
    sustained_rbs(&sc, 10, 1);
    generated_elements(&sc, MODEL_RE_PER_RB - 1, 1);
    gap(&sc, 11);
    generated_elements(&sc, 1, 1);
    sustained_rbs(&sc, 10, 1);
    gap(&sc, 44);
    sustained_rbs(&sc, 7, 1);
    command(&sc, "i");
    command(&sc, "Q");

    /* The worst single gap found: 11 idle cycles before element 11 of an RB in
       a sustained stream that started from idle */
    write_reg(&sc, REG_NUM_RB, 24);
    start_symbol(&sc, random_c_init(&sc));
    sustained_rbs(&sc, 10, 2);
    generated_elements(&sc, MODEL_RE_PER_RB - 1, 2);
    gap(&sc, 11);
    generated_elements(&sc, 1, 2);
    sustained_rbs(&sc, 13, 2);
    command(&sc, "i");
    command(&sc, "Q");
    read_counters(&sc);
    finish(&sc);
}

/* Hammer on the AXI port reads DIAG_LOAD and writes FORGET with its reset value */
static void hammer_on(scenario_t *sc, unsigned diag_after)
{
    if (reg(sc, REG_FORGET) != 3u) {
        fprintf(stderr, "%s: hammer writes FORGET while it is not 3\n", sc->name);
        exit(1);
    }
    command(sc, "a %03x %08x %08x %03x %08x", REG_DIAG_LOAD, reg(sc, REG_DIAG_LOAD), diag_after,
            REG_FORGET, 3u);
}

static void reset(scenario_t *sc, unsigned core_length, unsigned cfg_length, unsigned delay,
                  int cfg_offset)
{
    command(sc, "h %u %u %u %d", core_length, cfg_length, delay, cfg_offset);
    if (core_length != 0) {
        core_reset_state(sc);
    }
    if (cfg_length != 0) {
        cfg_reset_state(sc);
    }
}

static void scenario_resets_core(void)
{
    scenario_t sc;

    begin(&sc, "resets_core", "core_clk reset alone and with cfg_clk reset, in mid-traffic",
          120000, 0x3C4D5E6Fu);
    write_reg(&sc, REG_DIAG_LOAD, 0x0123);
    write_reg(&sc, REG_NUM_RB, 60);
    command(&sc, "m 1");
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "m 2");
    hammer_on(&sc, 0x0123);

    /* Core reset alone in mid-symbol, the next symbol offered during the reset */
    generated_symbol(&sc, 2);
    reset(&sc, 8, 0, 400 + random_below(&sc, 2000), 0);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "A");
    command(&sc, "i");
    read_counters(&sc);
    read_reg(&sc, REG_DIAG_LOAD);

    /* Core reset at each cycle after the last element of a one-RB symbol, with
       orphan elements, equalizer reads and AXI accesses offered in every cycle */
    write_reg(&sc, REG_NUM_RB, 1);
    for (unsigned delay = 0; delay < 10; delay++) {
        command(&sc, "m 1");
        generated_symbol(&sc, 1);
        command(&sc, "y");
        command(&sc, "m 2");
        hammer_on(&sc, 0x0123);
        generated_elements(&sc, 40, 2);
        reset(&sc, 8, 0, delay, 0);
        command(&sc, "t 12");
        command(&sc, "A");
        command(&sc, "m 1");
        read_reg(&sc, REG_SYMBOLS);
        read_reg(&sc, REG_ORPHANS);
        generated_symbol(&sc, 1);
        command(&sc, "i");
        read_counters(&sc);
    }

    /* Both resets together and with offsets, minimum lengths */
    write_reg(&sc, REG_NUM_RB, 273);
    write_reg(&sc, REG_DIAG_LOAD, 0x0456);
    for (int offset = -3; offset <= 3; offset += 3) {
        command(&sc, "m 2");
        hammer_on(&sc, 0x0040);
        start_symbol(&sc, random_c_init(&sc));
        generated_elements(&sc, MODEL_RE_PER_RB * 40, 2);
        reset(&sc, 8, 4, 200 + random_below(&sc, 200), offset);
        command(&sc, "t 20");
        command(&sc, "A");
        command(&sc, "m 1");
        read_reg(&sc, REG_DIAG_LOAD);
        read_reg(&sc, REG_NUM_RB);
        write_reg(&sc, REG_NUM_RB, 6);
        write_reg(&sc, REG_DIAG_LOAD, 0x0456);
        generated_symbol(&sc, 2);
        command(&sc, "i");
        read_counters(&sc);
        write_reg(&sc, REG_NUM_RB, 273);
    }

    /* Longer core reset while records are being read */
    write_reg(&sc, REG_NUM_RB, 8);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "m 2");
    reset(&sc, 40, 0, 100 + random_below(&sc, 100), 0);
    command(&sc, "t 60");
    command(&sc, "m 1");
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_resets_cfg(void)
{
    scenario_t sc;

    begin(&sc, "resets_cfg", "cfg_clk reset alone in mid-traffic and after NUM_RB changes",
          120000, 0x4D5E6F70u);
    write_reg(&sc, REG_DIAG_LOAD, 0x0123);
    write_reg(&sc, REG_FORGET, 3);
    command(&sc, "m 2");
    hammer_on(&sc, 0x0040);

    /* cfg_clk reset alone in mid-symbol; tracking goes on since NUM_RB stays 273 */
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB * 273, 2);
    reset(&sc, 0, 4, 2000 + random_below(&sc, 6000), 0);
    command(&sc, "y");
    command(&sc, "A");
    command(&sc, "m 1");
    read_reg(&sc, REG_DIAG_LOAD);
    read_reg(&sc, REG_PORT_MASK);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB * 20, 2);
    command(&sc, "i");
    read_counters(&sc);

    /* NUM_RB changed, then cfg_clk reset alone: the next symbol restarts */
    write_reg(&sc, REG_NUM_RB, 20);
    write_reg(&sc, REG_FORGET, 1);
    generated_symbol(&sc, 2);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    reset(&sc, 0, 4, 10, 0);
    command(&sc, "t 12");
    read_reg(&sc, REG_NUM_RB);
    write_reg(&sc, REG_FORGET, 1);

    /* The restarted 273-RB symbol is aborted, so the next one restarts too */
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB * 10 + 5, 2);
    command(&sc, "y");
    write_reg_then_beat(&sc, REG_NUM_RB, 20);
    generated_symbol(&sc, 2);
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_counters(&sc);
    write_reg(&sc, REG_FORGET, 3);

    /* cfg_clk reset at each cycle after a write's B handshake, with orphan
       elements, equalizer reads and AXI accesses offered in every cycle */
    for (unsigned delay = 0; delay < 8; delay++) {
        write_reg(&sc, REG_NUM_RB, 2);
        write_reg(&sc, REG_OUT_SCALE, 5);
        write_reg(&sc, REG_PORT_MASK, 3);
        command(&sc, "m 2");
        hammer_on(&sc, 0x0040);
        generated_elements(&sc, 30, 2);
        reset(&sc, 0, 4, delay, 0);
        command(&sc, "t 12");
        command(&sc, "A");
        command(&sc, "m 1");
        read_reg(&sc, REG_OUT_SCALE);
        read_reg(&sc, REG_ORPHANS);
        write_reg(&sc, REG_NUM_RB, 2);
        generated_symbol(&sc, 2);
        command(&sc, "i");
    }

    /* A long cfg_clk reset in mid-symbol */
    write_reg(&sc, REG_NUM_RB, 20);
    command(&sc, "m 2");
    hammer_on(&sc, 0x0040);
    generated_symbol(&sc, 2);
    reset(&sc, 0, 20, 150, 0);
    command(&sc, "y");
    command(&sc, "A");
    command(&sc, "m 1");

    /* Back to the same NUM_RB, so the symbol after the reset blends */
    write_reg(&sc, REG_NUM_RB, 20);
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_errors(void)
{
    scenario_t sc;

    begin(&sc, "errors", "aborts at every element position, orphans and bad equalizer reads",
          120000, 0x5E6F7081u);
    command(&sc, "m 1");

    /* Elements before any symbol */
    generated_elements(&sc, 3, 2);
    command(&sc, "y");
    read_reg(&sc, REG_ORPHANS);

    /* A full symbol, then reads around the last RB */
    generated_symbol(&sc, 2);
    command(&sc, "i");
    for (unsigned word = 0; word < 4; word++) {
        equalizer_read(&sc, 272, word);
        equalizer_read(&sc, 273, word);
        equalizer_read(&sc, 319, word);
        equalizer_read(&sc, 320, word);
        equalizer_read(&sc, 511, word);
    }
    command(&sc, "i");
    read_reg(&sc, REG_BAD_ADDR);

    /* Abort at the last element of RB 272, then at element 0 of RB 2 */
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB * 273 - 1, 2);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB * 2, 2);
    command(&sc, "y");
    write_reg_then_beat(&sc, REG_NUM_RB, 3);
    start_symbol(&sc, random_c_init(&sc));

    /* Aborts at every element position of the first and the last RB */
    for (unsigned position = 0; position < MODEL_RE_PER_RB; position++) {
        generated_elements(&sc, position, 2);
        start_symbol(&sc, random_c_init(&sc));
    }
    for (unsigned position = 0; position < MODEL_RE_PER_RB; position++) {
        generated_elements(&sc, 2 * MODEL_RE_PER_RB + position, 2);
        start_symbol(&sc, random_c_init(&sc));
    }
    generated_elements(&sc, 3 * MODEL_RE_PER_RB, 2);

    /* Elements after a completed symbol */
    generated_elements(&sc, 5, 2);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_contention(void)
{
    scenario_t sc;

    begin(&sc, "contention", "equalizer reads in every cycle against record writes",
          120000, 0x6F708192u);
    command(&sc, "m 2");
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "m 3");
    write_reg_then_beat(&sc, REG_NUM_RB, 80);
    generated_symbol(&sc, 1);
    generated_symbol(&sc, 0);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_saturation(void)
{
    scenario_t     sc;
    const uint32_t negative[4]    = { 0x80008000u, 0x80008000u, 0x80008000u, 0x80008000u };
    const uint32_t positive[4]    = { 0x7FFF7FFFu, 0x7FFF7FFFu, 0x7FFF7FFFu, 0x7FFF7FFFu };
    const uint32_t alternating[4] = { 0x7FFF8000u, 0x80007FFFu, 0x7FFF7FFFu, 0x80008000u };
    const uint32_t zero[4]        = { 0, 0, 0, 0 };

    begin(&sc, "saturation", "full-scale, constant and singular inputs", 120000, 0x708192A3u);
    command(&sc, "m 1");
    write_reg(&sc, REG_NUM_RB, 8);

    for (unsigned pass = 0; pass < 2; pass++) {
        write_reg(&sc, REG_DIAG_LOAD, pass == 0 ? 0x0040 : 0x0000);
        write_reg(&sc, REG_SHRINK, pass == 0 ? 4 : 0);
        write_reg(&sc, REG_OUT_SCALE, pass == 0 ? 0 : 15);
        write_reg(&sc, REG_FORGET, pass == 0 ? 3 : 0);

        start_symbol(&sc, random_c_init(&sc));
        constant_elements(&sc, 96, negative);
        start_symbol(&sc, random_c_init(&sc));
        constant_elements(&sc, 96, positive);
        start_symbol(&sc, random_c_init(&sc));
        constant_elements(&sc, 96, alternating);
        generated_symbol(&sc, 0);
        generated_symbol(&sc, 0);
        start_symbol(&sc, random_c_init(&sc));
        constant_elements(&sc, 96, zero);
        command(&sc, "i");
    }

    /* Saturating and clean RBs mixed within sustained symbols */
    const unsigned mixed_shift[] = { 0, 0, 1, 2, 3, 4, 6, 8 };
    const unsigned mixed_load[]  = { 0x0040, 0x0000, 0x0001, 0x0400 };
    const unsigned mixed_scale[] = { 0, 15, 4, 9 };
    write_reg(&sc, REG_NUM_RB, 48);
    for (unsigned pass = 0; pass < 4; pass++) {
        write_reg(&sc, REG_DIAG_LOAD, mixed_load[pass]);
        write_reg(&sc, REG_OUT_SCALE, mixed_scale[pass]);
        write_reg(&sc, REG_SHRINK, pass);
        write_reg(&sc, REG_FORGET, 1 + pass);
        start_symbol(&sc, random_c_init(&sc));
        for (unsigned rb = 0; rb < 48; rb++) {
            if (random_below(&sc, 8) == 0) {
                constant_elements(&sc, MODEL_RE_PER_RB, negative);
            } else {
                generated_elements(&sc, MODEL_RE_PER_RB, mixed_shift[random_below(&sc, 8)]);
            }
        }
        command(&sc, "i");
        read_reg(&sc, REG_SATURATIONS);
    }
    write_reg(&sc, REG_NUM_RB, 8);
    write_reg(&sc, REG_SHRINK, 4);
    write_reg(&sc, REG_FORGET, 0);

    /* One antenna silent or nearly so: a tiny diagonal beside strong ones */
    write_reg(&sc, REG_DIAG_LOAD, 1);
    write_reg(&sc, REG_OUT_SCALE, 0);
    for (unsigned silent = 0; silent < 4; silent++) {
        start_symbol(&sc, random_c_init(&sc));
        masked_elements(&sc, 8 * MODEL_RE_PER_RB, 1, silent,
                        (silent % 2 == 0) ? 0u : 0x00010001u);
    }
    command(&sc, "i");
    read_reg(&sc, REG_SATURATIONS);

    /* Loads that put the silent antenna's diagonal across the point where the
       inverse square root's output saturates */
    const unsigned silent_load[] = { 128, 256, 512, 1024, 2048, 3072, 4096 };
    write_reg(&sc, REG_NUM_RB, 2);
    write_reg(&sc, REG_CTRL, 3);
    for (unsigned n = 0; n < 14; n++) {
        write_reg(&sc, REG_DIAG_LOAD, silent_load[n % 7]);
        start_symbol(&sc, random_c_init(&sc));
        masked_elements(&sc, 2 * MODEL_RE_PER_RB, 1 + n / 7, n % 4, 0u);
        command(&sc, "i");
        read_reg(&sc, REG_SATURATIONS);
    }
    write_reg(&sc, REG_CTRL, 1);
    write_reg(&sc, REG_NUM_RB, 8);

    /* Full-scale values of random sign with one port of each group masked, so
       that one element can sit far from the LS estimate of its group */
    const unsigned extreme_mask[] = { 0x5, 0xA, 0xF };
    for (unsigned n = 0; n < 3; n++) {
        write_reg(&sc, REG_PORT_MASK, extreme_mask[n]);
        start_symbol(&sc, random_c_init(&sc));
        generated_elements(&sc, 8 * MODEL_RE_PER_RB, SHIFT_FULL_SCALE);
        command(&sc, "i");
        read_reg(&sc, REG_SATURATIONS);
    }
    write_reg(&sc, REG_PORT_MASK, 0xF);

    /* Clean channel with no noise: tiny covariance, large whitened channel */
    write_reg(&sc, REG_DIAG_LOAD, 1);
    write_reg(&sc, REG_OUT_SCALE, 0);
    write_reg(&sc, REG_CTRL, 3);
    structured_symbol(&sc, 0xF, 0.2, 0.0, 0.0);
    structured_symbol(&sc, 0xF, 0.45, 0.0, 0.0);
    write_reg(&sc, REG_DIAG_LOAD, 0xFFFF);
    structured_symbol(&sc, 0xF, 0.45, 0.3, 0.3);
    write_reg(&sc, REG_CTRL, 1);
    write_reg(&sc, REG_FORGET, 15);
    write_reg(&sc, REG_DIAG_LOAD, 0);
    generated_symbol(&sc, 0);
    generated_symbol(&sc, 0);
    command(&sc, "i");
    read_reg(&sc, REG_SATURATIONS);

    /* RBs whose solve saturates in one source alone, in each of the three
       contexts: a pivot that rounds below zero, then one weight field */
    write_reg(&sc, REG_NUM_RB, 6);
    write_reg(&sc, REG_CTRL, 3);
    write_reg(&sc, REG_SHRINK, 0);
    write_reg(&sc, REG_OUT_SCALE, 0);
    for (unsigned shift = 0; shift < 3; shift++) {
        copied_antenna_symbol(&sc, shift);
        command(&sc, "i");
        read_reg(&sc, REG_SATURATIONS);
    }
    write_reg(&sc, REG_DIAG_LOAD, 0x40);
    write_reg(&sc, REG_SHRINK, 4);
    write_reg(&sc, REG_OUT_SCALE, 2);
    scaled_copy_symbol(&sc, 3, 3, 5);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

/* Every real sum of a restart at 2 x 32767 gives floor(U / 4) = 32767 at
 * E = 2, whose rounded mantissa 16384 is held at 16383 in all four rounding
 * lanes. Sums of 2 x 32769 blended at FORGET 1 onto the held value reach the
 * hold again. The covariance has rank one, and DIAG_LOAD 0x800 keeps its solve
 * from saturating while every W field still moves with a held mantissa that
 * is one unit off. */
static void scenario_rounding(void)
{
    scenario_t     sc;
    const unsigned restart_level[MODEL_RE_PER_RB] = { 51, 51, 51, 51, 51, 51,
                                                      51, 51, 51, 51, 49, 66 };
    const unsigned blend_level[MODEL_RE_PER_RB]   = { 52, 52, 52, 52, 52, 52,
                                                      52, 52, 52, 52, 52, 55 };

    begin(&sc, "rounding", "covariance sums at the tracker's mantissa hold", 20000, 0x5E6F7081u);
    command(&sc, "m 1");
    write_reg(&sc, REG_NUM_RB, 1);
    write_reg(&sc, REG_PORT_MASK, 0x0);
    write_reg(&sc, REG_FORGET, 1);
    write_reg(&sc, REG_DIAG_LOAD, 0x0800);
    write_reg(&sc, REG_SHRINK, 0);

    start_symbol(&sc, random_c_init(&sc));
    equal_antenna_rb(&sc, restart_level);
    start_symbol(&sc, random_c_init(&sc));
    equal_antenna_rb(&sc, blend_level);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_config(void)
{
    scenario_t     sc;
    const unsigned forget[]  = { 0, 1, 3, 7, 15 };
    const unsigned load[]    = { 0x0000, 0x0001, 0x0040, 0x1234, 0xFFFF };
    const unsigned shrink[]  = { 0, 1, 4, 15 };
    const unsigned scale[]   = { 0, 3, 15 };

    begin(&sc, "config", "every configuration field on structured symbols", 120000, 0x8192A3B4u);
    command(&sc, "m 1");
    write_reg(&sc, REG_NUM_RB, 3);

    for (unsigned n = 0; n < sizeof(forget) / sizeof(forget[0]); n++) {
        write_reg(&sc, REG_FORGET, forget[n]);
        structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
        structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    }
    write_reg(&sc, REG_FORGET, 2);
    for (unsigned n = 0; n < sizeof(load) / sizeof(load[0]); n++) {
        write_reg(&sc, REG_DIAG_LOAD, load[n]);
        structured_symbol(&sc, 0xF, 0.15, 0.01, 0.05);
    }
    write_reg(&sc, REG_DIAG_LOAD, 0x0040);
    for (unsigned n = 0; n < sizeof(shrink) / sizeof(shrink[0]); n++) {
        write_reg(&sc, REG_SHRINK, shrink[n]);
        structured_symbol(&sc, 0xF, 0.15, 0.02, 0.1);
    }
    for (unsigned n = 0; n < sizeof(scale) / sizeof(scale[0]); n++) {
        write_reg(&sc, REG_OUT_SCALE, scale[n]);
        structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    }
    write_reg(&sc, REG_OUT_SCALE, 0);

    /* Every port mask, with DMRS sent on the masked ports only */
    for (unsigned mask = 0; mask < 16; mask++) {
        write_reg(&sc, REG_PORT_MASK, mask);
        structured_symbol(&sc, mask, 0.2, 0.02, 0.05);
    }
    write_reg(&sc, REG_PORT_MASK, 0xF);

    /* CLEAR held for two symbols, then released */
    write_reg(&sc, REG_CTRL, 3);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    write_reg(&sc, REG_CTRL, 1);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);

    /* A restarted symbol that is aborted leaves the next one restarted */
    write_reg(&sc, REG_CTRL, 3);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB + 6, 2);
    command(&sc, "y");
    write_reg_then_beat(&sc, REG_CTRL, 1);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);

    /* A disabled symbol writes nothing and is not counted */
    write_reg(&sc, REG_CTRL, 0);
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_reg(&sc, REG_SYMBOLS);
    write_reg(&sc, REG_CTRL, 1);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);

    /* A disabled symbol of another size, cut short by an enabled one, is no
       abort and leaves the NUM_RB in use, so the next symbol blends */
    write_reg(&sc, REG_CTRL, 0);
    write_reg(&sc, REG_NUM_RB, 5);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 20, 2);
    command(&sc, "y");
    write_reg_then_beat(&sc, REG_CTRL, 1);
    write_reg_then_beat(&sc, REG_NUM_RB, 3);
    structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    command(&sc, "i");
    read_reg(&sc, REG_ABORTS);
    read_reg(&sc, REG_ORPHANS);

    /* NUM_RB changes restart tracking */
    const unsigned sizes[] = { 1, 2, 7, 7, 3 };
    for (unsigned n = 0; n < sizeof(sizes) / sizeof(sizes[0]); n++) {
        write_reg(&sc, REG_NUM_RB, sizes[n]);
        structured_symbol(&sc, 0xF, 0.15, 0.02, 0.05);
    }
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_inflight(void)
{
    scenario_t sc;

    begin(&sc, "inflight", "symbol changes while RBs of the previous symbol are in flight",
          120000, 0x92A3B4C5u);
    command(&sc, "m 1");

    /* Back-to-back one-RB symbols */
    write_reg(&sc, REG_NUM_RB, 1);
    for (unsigned n = 0; n < 24; n++) {
        generated_symbol(&sc, 2);
    }
    command(&sc, "i");
    read_reg(&sc, REG_SYMBOLS);

    /* Abort just after RB 0 */
    write_reg(&sc, REG_NUM_RB, 5);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, MODEL_RE_PER_RB, 2);
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_reg(&sc, REG_ABORTS);

    /* New settings written just before the next start-of-symbol beat */
    write_reg(&sc, REG_NUM_RB, 16);
    generated_symbol(&sc, 2);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "z 2");
    write_reg_then_beat(&sc, REG_PORT_MASK, 0x5);
    write_reg_then_beat(&sc, REG_FORGET, 1);
    write_reg_then_beat(&sc, REG_DIAG_LOAD, 0x0200);
    write_reg_then_beat(&sc, REG_SHRINK, 2);
    write_reg_then_beat(&sc, REG_OUT_SCALE, 2);
    write_reg_then_beat(&sc, REG_CTRL, 3);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "z 2");
    write_reg_then_beat(&sc, REG_CTRL, 1);
    write_reg_then_beat(&sc, REG_PORT_MASK, 0xA);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "z 2");
    write_reg_then_beat(&sc, REG_NUM_RB, 12);
    write_reg_then_beat(&sc, REG_PORT_MASK, 0xF);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    command(&sc, "z 2");
    write_reg_then_beat(&sc, REG_CTRL, 0);
    generated_symbol(&sc, 2);
    command(&sc, "y");
    write_reg_then_beat(&sc, REG_CTRL, 1);
    generated_symbol(&sc, 2);

    /* Writes while a symbol's elements stream in change only the next symbol.
       The first RBs are accepted before the writes, so the symbol is open, and
       the symbols written into blend, so that every field shows. */
    write_reg(&sc, REG_NUM_RB, 40);
    generated_symbol(&sc, 2);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 2 * MODEL_RE_PER_RB, 2);
    command(&sc, "y");
    generated_elements(&sc, 38 * MODEL_RE_PER_RB, 2);
    write_reg_during_symbol(&sc, REG_FORGET, 5);
    write_reg_during_symbol(&sc, REG_DIAG_LOAD, 0x0300);
    write_reg_during_symbol(&sc, REG_SHRINK, 1);
    write_reg_during_symbol(&sc, REG_OUT_SCALE, 3);
    write_reg_during_symbol(&sc, REG_PORT_MASK, 0x9);
    write_reg_during_symbol(&sc, REG_CTRL, 3);
    write_reg_during_symbol(&sc, REG_NUM_RB, 30);
    command(&sc, "v");
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 2 * MODEL_RE_PER_RB, 2);
    command(&sc, "y");
    generated_elements(&sc, 28 * MODEL_RE_PER_RB, 2);
    write_reg_during_symbol(&sc, REG_CTRL, 1);
    write_reg_during_symbol(&sc, REG_FORGET, 2);
    write_reg_during_symbol(&sc, REG_PORT_MASK, 0xF);
    command(&sc, "v");
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 2 * MODEL_RE_PER_RB, 2);
    command(&sc, "y");
    generated_elements(&sc, 27 * MODEL_RE_PER_RB, 2);
    gap(&sc, 150);
    generated_elements(&sc, MODEL_RE_PER_RB, 2);
    write_reg_during_symbol(&sc, REG_FORGET, 7);
    write_reg_during_symbol(&sc, REG_DIAG_LOAD, 0x0020);
    write_reg_during_symbol(&sc, REG_SHRINK, 6);
    write_reg_during_symbol(&sc, REG_OUT_SCALE, 1);
    write_reg_during_symbol(&sc, REG_PORT_MASK, 0x6);
    write_reg_during_symbol(&sc, REG_CTRL, 0);
    command(&sc, "v");

    /* A disabled symbol straight after the last element of a blending one,
       whose last RB came after an idle gap so that nothing throttles them */
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 2 * MODEL_RE_PER_RB, 2);
    command(&sc, "y");
    generated_elements(&sc, 28 * MODEL_RE_PER_RB, 2);
    write_reg_during_symbol(&sc, REG_CTRL, 1);
    write_reg_during_symbol(&sc, REG_FORGET, 4);
    command(&sc, "v");
    generated_symbol(&sc, 2);
    command(&sc, "y");
    write_reg(&sc, REG_CTRL, 3);
    generated_symbol(&sc, 2);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

static void scenario_axi(void)
{
    scenario_t     sc;
    const unsigned unmapped[] = { 0x01C, 0x020, 0x0FC, 0x118, 0x11C, 0x200, 0x7FC, 0x804, 0xFFC };

    begin(&sc, "axi", "AXI4-Lite ordering, strobes, collisions and status counters",
          60000, 0xA3B4C5D6u);
    command(&sc, "m 1");

    /* Reset values */
    for (unsigned index = 0; index < RW_COUNT; index++) {
        read_reg(&sc, rw_registers[index].address);
    }
    read_counters(&sc);

    /* Each write order on every read-write register */
    for (unsigned order = 0; order < 3; order++) {
        for (unsigned index = 0; index < RW_COUNT; index++) {
            unsigned address = rw_registers[index].address;
            unsigned value   = xorshift32(&sc.random_state);

            if (address == REG_NUM_RB) {
                value = (value & 0xFFFFFE00u) | (1 + random_below(&sc, 273));
            }
            if (address == REG_CTRL) {
                value |= 1u;
            }
            write_reg_order(&sc, address, value, 0xF, order);
            read_reg(&sc, address);
        }
    }

    /* Byte strobes */
    for (unsigned strobe = 0; strobe < 16; strobe++) {
        write_reg_order(&sc, REG_DIAG_LOAD, 0xA5C3E187u ^ (strobe * 0x11111111u), strobe,
                        strobe % 3);
        read_reg(&sc, REG_DIAG_LOAD);
        write_reg_order(&sc, REG_FORGET, 0xFFFFFFF0u | strobe, strobe, strobe % 3);
        read_reg(&sc, REG_FORGET);
    }
    write_reg(&sc, REG_NUM_RB, 273);
    write_reg_order(&sc, REG_NUM_RB, 0x00000200u, 0x2, ORDER_TOGETHER);
    read_reg(&sc, REG_NUM_RB);
    write_reg_order(&sc, REG_NUM_RB, 0x00000100u, 0x2, ORDER_AW_FIRST);
    read_reg(&sc, REG_NUM_RB);
    write_reg_order(&sc, REG_NUM_RB, 0x00000000u, 0x1, ORDER_W_FIRST);
    read_reg(&sc, REG_NUM_RB);
    write_reg_order(&sc, REG_NUM_RB, 0x00000000u, 0x2, ORDER_AW_FIRST);
    read_reg(&sc, REG_NUM_RB);

    /* Values refused by NUM_RB */
    const unsigned refused[] = { 0, 274, 0x1FF, 0x200 };
    for (unsigned n = 0; n < sizeof(refused) / sizeof(refused[0]); n++) {
        write_reg(&sc, REG_NUM_RB, refused[n]);
        read_reg(&sc, REG_NUM_RB);
    }
    write_reg(&sc, REG_NUM_RB, 273);
    write_reg(&sc, REG_NUM_RB, 1);
    read_reg(&sc, REG_NUM_RB);

    /* Unmapped addresses and read-only registers */
    for (unsigned n = 0; n < sizeof(unmapped) / sizeof(unmapped[0]); n++) {
        write_reg_order(&sc, unmapped[n], 0xFFFFFFFFu, 0xF, n % 3);
        read_reg(&sc, unmapped[n]);
    }
    for (unsigned address = REG_SYMBOLS; address <= REG_SATURATIONS; address += 4) {
        write_reg(&sc, address, 0x12345678u);
        read_reg(&sc, address);
    }

    /* Byte addresses within a register select the register */
    write_reg_order(&sc, REG_FORGET | 1u, 0x0000000Bu, 0xF, ORDER_TOGETHER);
    read_reg(&sc, REG_FORGET | 2u);
    read_reg(&sc, REG_FORGET | 3u);
    write_reg_order(&sc, REG_RECORDS | 2u, 0x0000000Bu, 0xF, ORDER_W_FIRST);
    read_reg(&sc, REG_SYMBOLS | 1u);
    read_reg(&sc, 0x01Du);

    /* Read and write of one register in one cycle */
    for (unsigned index = 0; index < RW_COUNT; index++) {
        unsigned address = rw_registers[index].address;
        unsigned value   = xorshift32(&sc.random_state);

        if (address == REG_NUM_RB) {
            value = 1 + random_below(&sc, 273);
        }
        if (address == REG_CTRL) {
            value = 1;
        }
        read_write_same_cycle(&sc, address, value, 0xF);
        read_reg(&sc, address);
    }
    read_write_same_cycle(&sc, REG_NUM_RB, 0, 0xF);
    read_write_same_cycle(&sc, REG_SYMBOLS, 7, 0xF);
    read_write_same_cycle(&sc, 0x0FC, 7, 0xF);

    /* Status counters after a little traffic of each kind */
    for (unsigned index = 0; index < RW_COUNT; index++) {
        write_reg(&sc, rw_registers[index].address, rw_registers[index].reset);
    }
    write_reg_then_beat(&sc, REG_NUM_RB, 2);
    generated_symbol(&sc, 2);
    generated_elements(&sc, 2, 2);
    start_symbol(&sc, random_c_init(&sc));
    generated_elements(&sc, 5, 2);
    generated_symbol(&sc, 0);
    equalizer_read(&sc, 300, 1);
    command(&sc, "i");
    read_counters(&sc);
    finish(&sc);
}

int main(int argc, char **argv)
{
    if (argc > 1) {
        output_folder = argv[1];
    }
    scenario_workload();
    scenario_latency();
    scenario_resets_core();
    scenario_resets_cfg();
    scenario_errors();
    scenario_contention();
    scenario_saturation();
    scenario_rounding();
    scenario_config();
    scenario_inflight();
    scenario_axi();
    return 0;
}
