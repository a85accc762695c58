// -----------------------------------------------------------------------------
// front_check.cpp
// Front end RTL against the reference model, cycle by cycle
// -----------------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "Vfront_harness.h"
#include "verilated.h"

extern "C" {
#include "lielupe_model.h"
}

// -----------------------------------------------------------------------------
// Stimulus
// -----------------------------------------------------------------------------
struct Item {
    enum Kind { BEAT, CONFIG, IDLE, RESET } kind;
    bool        sos;
    uint32_t    data[4];
    model_cfg_t cfg;
    unsigned    cycles;
};

enum ReadyPolicy { READY_AT_ONCE, READY_RANDOM, READY_LATEST };

struct Expected {
    model_job_t job;
    unsigned    saturated;
    uint64_t    accept_cycle;
};

static const model_cfg_t DEFAULT_CFG = {1, 0, 273, 0xF, 3, 0x40, 4, 0};

// No item waits this long on a working front end, whose longest idle item is 300 cycles
static const uint64_t STALL_LIMIT = 2000;

class Bench {
public:
    explicit Bench(uint32_t seed) : random(seed)
    {
        dut   = new Vfront_harness;
        model = front_create();
    }

    ~Bench()
    {
        dut->final();
        delete dut;
        front_destroy(model);
    }

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------
    void set_cfg(const model_cfg_t &cfg)
    {
        Item item = {};
        item.kind = Item::CONFIG;
        item.cfg  = cfg;
        items.push_back(item);
    }

    void idle(unsigned cycles)
    {
        Item item   = {};
        item.kind   = Item::IDLE;
        item.cycles = cycles;
        items.push_back(item);
    }

    void reset()
    {
        Item item = {};
        item.kind = Item::RESET;
        items.push_back(item);
    }

    void sos(uint32_t c_init)
    {
        Item item    = {};
        item.kind    = Item::BEAT;
        item.sos     = true;
        item.data[0] = c_init & 0x7FFFFFFFu;
        item.data[1] = random();
        items.push_back(item);
    }

    void element(unsigned amplitude_shift, bool extreme)
    {
        Item item = {};
        item.kind = Item::BEAT;
        for (unsigned antenna = 0; antenna < 4; antenna++) {
            int32_t re = (int16_t)(random() & 0xFFFF);
            int32_t im = (int16_t)(random() & 0xFFFF);

            re >>= amplitude_shift;
            im >>= amplitude_shift;
            if (extreme && (random() % 4) == 0) {
                re = -32768;
                im = -32768;
            }
            item.data[antenna] = ((uint32_t)(uint16_t)im << 16) | (uint16_t)re;
        }
        items.push_back(item);
    }

    void elements(unsigned count, unsigned amplitude_shift, bool extreme, unsigned gap_percent)
    {
        for (unsigned index = 0; index < count; index++) {
            element(amplitude_shift, extreme);
            if (gap_percent != 0 && (random() % 100) < gap_percent) {
                idle(1 + random() % 6);
            }
        }
    }

    void symbol(const model_cfg_t &cfg, unsigned amplitude_shift, unsigned gap_percent)
    {
        set_cfg(cfg);
        sos(random());
        elements(12 * cfg.num_rb, amplitude_shift, false, gap_percent);
    }

    // -------------------------------------------------------------------------
    // Run until the queue is empty and the pipeline has drained
    // -------------------------------------------------------------------------
    void run(ReadyPolicy policy, unsigned drain = 400)
    {
        ready_policy = policy;
        while (!items.empty()) {
            size_t   left  = items.size();
            uint64_t since = cycle;
            while (!items.empty() && items.size() == left) {
                step();
                if (cycle - since > STALL_LIMIT) {
                    check(false, "input stalled for %lu cycles", (unsigned long)STALL_LIMIT);
                    items.clear();
                    current = nullptr;
                }
            }
        }
        for (unsigned cycle = 0; cycle < drain; cycle++) {
            step();
        }
    }

    bool finish(const std::string &name)
    {
        model_front_status_t status;
        front_status(model, &status);

        check(expected.empty(), "jobs expected but not seen: %zu", expected.size());
        check(status.symbols == count_done, "symbols model %lu rtl %lu", status.symbols, count_done);
        check(status.symbol_aborts == count_abort, "aborts model %lu rtl %lu",
              status.symbol_aborts, count_abort);
        check(status.orphan_elements == count_orphan, "orphans model %lu rtl %lu",
              status.orphan_elements, count_orphan);
        check(status.front_saturations == count_saturation, "saturations model %lu rtl %lu",
              status.front_saturations, count_saturation);

        std::printf("%-28s %s jobs %6lu latency %3lu..%3lu max_interval %3lu%s\n", name.c_str(),
                    failures == 0 ? "PASS" : "FAIL", jobs_checked,
                    latency_min == UINT64_MAX ? 0 : latency_min, latency_max, interval_max,
                    failures == 0 ? "" : " (see above)");
        return failures == 0;
    }

    uint64_t rb_cycles() const
    {
        if (job_starts.size() < 2) {
            return 0;
        }
        uint64_t span = job_starts.back() - job_starts.front();
        uint64_t gaps = job_starts.size() - 1;
        return (span + gaps - 1) / gaps;
    }

    uint64_t latency_min = UINT64_MAX;
    uint64_t latency_max = 0;
    uint64_t interval_max = 0;
    unsigned long failures = 0;
    std::mt19937 random;

private:
    template <typename... Args>
    void check(bool condition, const char *format, Args... args)
    {
        if (!condition) {
            failures++;
            if (failures <= 20) {
                std::printf("  cycle %lu: ", (unsigned long)cycle);
                std::printf(format, args...);
                std::printf("\n");
            }
        }
    }

    static int32_t field(const uint32_t *words, unsigned low, unsigned width)
    {
        uint64_t value = 0;
        for (unsigned bit = 0; bit < width; bit++) {
            unsigned position = low + bit;
            value |= (uint64_t)((words[position / 32] >> (position % 32)) & 1u) << bit;
        }
        if (value & (1ull << (width - 1))) {
            value |= ~0ull << width;
        }
        return (int32_t)(int64_t)value;
    }

    void compare_job(const Expected &want)
    {
        const model_job_t &job = want.job;

        check(dut->job_rb == job.rb, "rb rtl %u model %u", dut->job_rb, job.rb);
        check(dut->job_port_mask == job.port_mask, "rb %u port_mask rtl %u model %u", job.rb,
              dut->job_port_mask, job.port_mask);
        check(dut->job_out_shift == job.out_shift, "rb %u out_shift", job.rb);
        check(dut->job_exponent == job.exponent, "rb %u exponent rtl %u model %u", job.rb,
              dut->job_exponent, job.exponent);
        for (unsigned index = 0; index < 4; index++) {
            int32_t value = field(dut->job_r_diag, 18 * index, 18);
            check(value == job.r_diag[index], "rb %u r_diag[%u] rtl %d model %d", job.rb, index,
                  value, job.r_diag[index]);
        }
        for (unsigned index = 0; index < 6; index++) {
            int32_t re = field(dut->job_r_off, 36 * index, 18);
            int32_t im = field(dut->job_r_off, 36 * index + 18, 18);
            check(re == job.r_off[index].re && im == job.r_off[index].im,
                  "rb %u r_off[%u] rtl %d,%d model %d,%d", job.rb, index, re, im,
                  job.r_off[index].re, job.r_off[index].im);
        }
        for (unsigned index = 0; index < 16; index++) {
            int32_t re = field(dut->job_h, 36 * index, 18);
            int32_t im = field(dut->job_h, 36 * index + 18, 18);
            check(re == job.h[index].re && im == job.h[index].im,
                  "rb %u h[%u] rtl %d,%d model %d,%d", job.rb, index, re, im, job.h[index].re,
                  job.h[index].im);
        }
        jobs_checked++;
    }

    void apply_cfg()
    {
        dut->cfg_enable       = cfg.enable;
        dut->cfg_clear        = cfg.clear;
        dut->cfg_num_rb       = cfg.num_rb;
        dut->cfg_port_mask    = cfg.port_mask;
        dut->cfg_forget_shift = cfg.forget_shift;
        dut->cfg_diag_load    = cfg.diag_load;
        dut->cfg_shrink_shift = cfg.shrink_shift;
        dut->cfg_out_shift    = cfg.out_shift;
    }

    // -------------------------------------------------------------------------
    // One core_clk cycle
    // -------------------------------------------------------------------------
    void step()
    {
        // Pop configuration and reset items, which take no cycle of their own
        while (!items.empty() && current == nullptr && idle_left == 0) {
            Item &item = items.front();
            if (item.kind == Item::CONFIG) {
                cfg = item.cfg;
                items.pop_front();
            } else if (item.kind == Item::IDLE) {
                idle_left = item.cycles;
                items.pop_front();
            } else if (item.kind == Item::RESET) {
                reset_count = 1;
                items.pop_front();
            } else {
                current = &item;
            }
        }

        // Reset sequence as the synchronizer gives it
        if (reset_count != 0) {
            dut->early_rst_n = reset_count >= 10 ? 1 : 0;
            dut->rst_n       = (reset_count == 1 || reset_count >= 11) ? 1 : 0;
            if (reset_count == 11) {
                reset_count = 0;
            } else {
                reset_count++;
            }
        } else {
            dut->early_rst_n = 1;
            dut->rst_n       = 1;
        }

        apply_cfg();
        dut->dmrs_valid = current != nullptr && idle_left == 0;
        dut->dmrs_sos   = current != nullptr ? current->sos : 0;
        for (unsigned word = 0; word < 4; word++) {
            dut->dmrs_data[word] = current != nullptr ? current->data[word] : 0;
        }

        // Solve engine: one job per 48 cycles, held at most 47 cycles
        bool job_new = dut->job_valid && !job_seen;
        if (job_new) {
            job_seen  = true;
            job_start = cycle;
            uint64_t earliest = last_accept == UINT64_MAX ? cycle : last_accept + 48;
            uint64_t choice   = cycle;
            if (ready_policy == READY_RANDOM) {
                choice = cycle + random() % 48;
            } else if (ready_policy == READY_LATEST) {
                choice = cycle + 47;
            }
            accept_at = std::max(choice, earliest);
            check(accept_at <= cycle + 47 || !dut->rst_n, "solve engine window missed");
        }
        dut->job_ready = dut->job_valid && job_seen && cycle >= accept_at;

        dut->clk = 0;
        dut->eval();

        bool in_reset = !dut->rst_n;

        if (in_reset && !reset_seen) {
            reset_seen = true;
            expected.clear();
            front_core_reset(model);
            count_done = count_abort = count_orphan = count_saturation = 0;
            job_seen    = false;
            last_accept = UINT64_MAX;
        }
        if (!in_reset) {
            reset_seen = false;
        }

        // Events
        if (!in_reset) {
            count_done += dut->symbol_done;
            count_abort += dut->symbol_abort;
            count_orphan += dut->orphan_element;
            count_saturation += dut->saturation;
        }

        // A job becomes visible with its saturation pulse
        if (job_new && !in_reset) {
            if (expected.empty()) {
                check(false, "job rb %u with none expected", dut->job_rb);
            } else {
                uint64_t latency = cycle - expected.front().accept_cycle;
                latency_min = std::min(latency_min, latency);
                latency_max = std::max(latency_max, latency);
                check(dut->saturation == expected.front().saturated,
                      "rb %u saturation rtl %u model %u", dut->job_rb, dut->saturation,
                      expected.front().saturated);
            }
            if (!job_starts.empty()) {
                interval_max = std::max(interval_max, cycle - job_starts.back());
            }
            job_starts.push_back(cycle);
        }

        if (dut->job_valid && dut->job_ready && !in_reset) {
            if (!expected.empty()) {
                compare_job(expected.front());
                expected.pop_front();
            }
            last_accept = cycle;
            job_seen    = false;
        }

        // Accepted beat
        if (dut->dmrs_valid && dut->dmrs_ready) {
            if (current->sos) {
                front_start_symbol(model, &cfg, current->data[0]);
            } else {
                Expected want = {};
                if (front_element(model, current->data, &want.job, &want.saturated)) {
                    want.accept_cycle = cycle;
                    expected.push_back(want);
                }
            }
            items.pop_front();
            current = nullptr;
        } else if (idle_left != 0) {
            idle_left--;
        }

        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    Vfront_harness      *dut;
    model_front_t       *model;
    std::deque<Item>     items;
    Item                *current = nullptr;
    unsigned             idle_left = 0;
    unsigned             reset_count = 0;
    bool                 reset_seen = false;
    model_cfg_t          cfg = DEFAULT_CFG;
    ReadyPolicy          ready_policy = READY_AT_ONCE;
    std::deque<Expected> expected;
    std::vector<uint64_t> job_starts;
    bool                 job_seen = false;
    uint64_t             job_start = 0;
    uint64_t             accept_at = 0;
    uint64_t             last_accept = UINT64_MAX;
    uint64_t             cycle = 0;
    unsigned long        jobs_checked = 0;
    unsigned long        count_done = 0;
    unsigned long        count_abort = 0;
    unsigned long        count_orphan = 0;
    unsigned long        count_saturation = 0;
};

// -----------------------------------------------------------------------------
// Cases
// -----------------------------------------------------------------------------
static model_cfg_t make_cfg(unsigned num_rb)
{
    model_cfg_t cfg = DEFAULT_CFG;
    cfg.num_rb      = num_rb;
    return cfg;
}

static model_cfg_t random_cfg(std::mt19937 &random, unsigned num_rb)
{
    model_cfg_t cfg  = make_cfg(num_rb);
    cfg.port_mask    = random() % 16;
    cfg.forget_shift = random() % 16;
    cfg.diag_load    = (random() % 3 == 0) ? random() % 65536 : random() % 512;
    cfg.shrink_shift = random() % 16;
    cfg.out_shift    = random() % 16;
    cfg.clear        = random() % 8 == 0;
    return cfg;
}

static void start(Bench &bench)
{
    bench.reset();
    bench.idle(4);
}

static bool case_sustained(uint32_t seed, uint64_t *rb_cycles)
{
    Bench bench(seed);
    start(bench);
    bench.symbol(make_cfg(273), 0, 0);
    bench.symbol(make_cfg(273), 3, 0);
    bench.run(READY_LATEST, 600);
    *rb_cycles = bench.rb_cycles();
    std::printf("FIGURE front_rb_cycles %lu\n", (unsigned long)*rb_cycles);
    return bench.finish("sustained 273 RB") && *rb_cycles <= 48 && bench.interval_max <= 48;
}

static bool case_latency(uint32_t seed)
{
    Bench bench(seed);
    start(bench);

    // Lone RBs, then RBs paced at 129 and 145 cycles, then a one-cycle gap
    for (unsigned index = 0; index < 4; index++) {
        bench.symbol(make_cfg(1), 2, 0);
        bench.idle(200);
    }
    for (unsigned pace : {129u, 145u}) {
        bench.set_cfg(make_cfg(6));
        bench.sos(bench.random());
        for (unsigned rb = 0; rb < 6; rb++) {
            for (unsigned element = 0; element < 12; element++) {
                bench.element(2, false);
                bench.idle(element == 11 ? pace - 12 * 10 - 1 : 9);
            }
        }
        bench.idle(200);
    }
    bench.set_cfg(make_cfg(20));
    bench.sos(bench.random());
    bench.elements(100, 2, false, 0);
    bench.idle(1);
    bench.elements(140, 2, false, 0);
    bench.run(READY_AT_ONCE);
    std::printf("FIGURE front_latency_cycles %lu\n", (unsigned long)bench.latency_max);
    return bench.finish("latency");
}

static bool case_back_to_back(uint32_t seed)
{
    Bench bench(seed);
    start(bench);
    for (unsigned index = 0; index < 60; index++) {
        model_cfg_t cfg = random_cfg(bench.random, 1);
        cfg.clear       = index == 30;
        bench.symbol(cfg, bench.random() % 8, 0);
    }
    bench.run(READY_LATEST);
    return bench.finish("back-to-back NUM_RB=1");
}

static bool case_aborts(uint32_t seed)
{
    Bench bench(seed);
    start(bench);

    // Abort just after RB 0 completes, with NUM_RB = 1 before and after
    bench.symbol(make_cfg(1), 1, 0);
    for (unsigned index = 0; index < 8; index++) {
        bench.set_cfg(make_cfg(4));
        bench.sos(bench.random());
        bench.elements(12, 1, false, 0);
        bench.symbol(make_cfg(4), 1, 0);
    }

    // Abort at every element of the first, second and last RB
    for (unsigned rb : {0u, 1u, 4u}) {
        for (unsigned position = 0; position < 12; position++) {
            bench.set_cfg(random_cfg(bench.random, 5));
            bench.sos(bench.random());
            bench.elements(12 * rb + position, 2, false, 10);
        }
    }
    bench.symbol(make_cfg(5), 2, 0);
    bench.run(READY_RANDOM);
    return bench.finish("aborts");
}

static bool case_control(uint32_t seed)
{
    Bench bench(seed);
    start(bench);

    // Orphans before any symbol and after one completes
    bench.elements(5, 0, false, 0);
    bench.symbol(make_cfg(2), 0, 0);
    bench.elements(3, 0, false, 0);

    // Discarded symbols, whole and cut short
    model_cfg_t off = make_cfg(3);
    off.enable      = 0;
    bench.symbol(off, 0, 0);
    bench.set_cfg(off);
    bench.sos(bench.random());
    bench.elements(7, 0, false, 0);
    bench.symbol(make_cfg(2), 0, 0);

    // NUM_RB change and CLEAR restart tracking
    bench.symbol(make_cfg(3), 0, 0);
    bench.symbol(make_cfg(3), 0, 0);
    model_cfg_t clear = make_cfg(3);
    clear.clear       = 1;
    bench.symbol(clear, 0, 0);
    bench.symbol(make_cfg(3), 0, 0);

    // Saturating inputs
    bench.set_cfg(make_cfg(3));
    bench.sos(bench.random());
    bench.elements(12, 0, false, 0);
    for (unsigned index = 0; index < 24; index++) {
        bench.element(0, true);
    }
    bench.run(READY_RANDOM);
    return bench.finish("control and saturation");
}

static bool case_random(uint32_t seed, unsigned symbols)
{
    Bench bench(seed);
    start(bench);
    static const unsigned sizes[] = {1, 2, 3, 5, 8, 17, 40, 128, 129, 273};

    for (unsigned index = 0; index < symbols; index++) {
        unsigned    num_rb = sizes[bench.random() % 10];
        model_cfg_t cfg    = random_cfg(bench.random, num_rb);
        unsigned    shift  = bench.random() % 13;
        unsigned    gaps   = bench.random() % 3 == 0 ? 0 : bench.random() % 30;
        unsigned    choice = bench.random() % 20;

        cfg.enable = choice != 0;
        bench.set_cfg(cfg);
        bench.sos(bench.random());
        if (choice == 1) {
            bench.elements(bench.random() % (12 * num_rb), shift, false, gaps);
        } else if (choice == 2) {
            bench.elements(12 * num_rb, shift, true, gaps);
            bench.elements(bench.random() % 5, shift, false, 0);
        } else if (choice == 3) {
            bench.elements(bench.random() % (12 * num_rb), shift, false, gaps);
            bench.idle(bench.random() % 20);
            bench.reset();
            bench.idle(bench.random() % 4);
        } else {
            bench.elements(12 * num_rb, shift, false, gaps);
        }
        if (bench.random() % 4 == 0) {
            bench.idle(bench.random() % 300);
        }
    }
    bench.run(READY_RANDOM);
    return bench.finish("random seed " + std::to_string(seed));
}

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------
int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);

    uint32_t seed    = 1;
    unsigned rounds  = 4;
    for (int index = 1; index < argc; index++) {
        if (std::strncmp(argv[index], "+seed=", 6) == 0) {
            seed = (uint32_t)std::strtoul(argv[index] + 6, nullptr, 0);
        } else if (std::strncmp(argv[index], "+rounds=", 8) == 0) {
            rounds = (unsigned)std::strtoul(argv[index] + 8, nullptr, 0);
        }
    }

    unsigned passed = 0;
    unsigned failed = 0;
    auto     tally  = [&](bool result) { result ? passed++ : failed++; };

    uint64_t rb_cycles = 0;
    tally(case_sustained(seed, &rb_cycles));
    tally(case_latency(seed + 1));
    tally(case_back_to_back(seed + 2));
    tally(case_aborts(seed + 3));
    tally(case_control(seed + 4));
    for (unsigned round = 0; round < rounds; round++) {
        tally(case_random(seed + 100 + round, 40));
    }

    std::printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
