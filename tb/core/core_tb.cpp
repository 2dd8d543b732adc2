// kh_core against the device model, step by step
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>
#include <verilated.h>
#include "Vkh_core.h"
#include "device.h"
#include "files.h"

static const uint32_t CORE_BASE = 0x100000;
static const uint32_t REG_CTRL = 0x0000, REG_STATUS = 0x0004, REG_CRC = 0x0008, REG_PARITY_INJECT = 0x000C;
static const uint32_t REG_CONFIG = 0x0010, REG_ROW = 0x2000, REG_TABLE = 0x10000;
static const uint32_t REG_W = 0x1600, REG_J = 0x1640, REG_Y = 0x1740, REG_STATE = 0x1840;
static const uint32_t REG_SWITCH = 0x1000, REG_GTERM = 0x1200, REG_SOURCE = 0x1300, REG_W_INIT = 0x1400;
static const uint32_t REG_J_INIT = 0x1440, REG_N_INIT = 0x1540, REG_TIE = 0x1580;
static int STEP = 90;

struct Options {
    std::string image;
    long steps = 400;
    uint64_t seed = 1;
    std::string inject = "none";
    long inject_step = 40;
    long after_clear = 100;
    int out_limit = -1;
    int first_step = STEP;
};

class Bench {
public:
    Bench(const Options &o) : opt(o), rng(o.seed) { top = new Vkh_core; }
    ~Bench() { delete top; }

    Options opt;
    std::mt19937_64 rng;
    Vkh_core *top;
    kh::Core model;
    uint64_t cycle = 0;
    long errors = 0;

    // Step bookkeeping
    bool stepping = false;
    uint64_t next_start = 0, step_cycle = 0;
    long step_index = -1;
    bool step_open = false, out_seen = false, overran = false;
    kh::CoreStep expected;
    std::map<int, uint64_t> presented;
    uint64_t expect_j[32] = {};
    uint64_t gates = 0, gates_pending = 0;
    uint64_t edge_cycle = 0;
    bool edge_due = false;

    // Figures
    int out_min = 1 << 30, out_max = -1, done_min = 1 << 30, done_max = -1;
    long steps_compared = 0, values_compared = 0, faulted_steps = 0, late_faults_early_in_rtl = 0;
    long halted_steps = 0;

    // Image decoding for the expected result indices
    std::map<uint32_t, uint32_t> image_regs, original;
    std::set<int> expect_yw, expect_j_set;

    void error(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        if (errors++ < 30) {
            va_list args;
            va_start(args, format);
            printf("  ERROR cycle %llu step %ld: ", (unsigned long long)cycle, step_index);
            vprintf(format, args);
            printf("\n");
            va_end(args);
        }
    }

    void tick() {
        // Step strobe and gate edges
        top->step_start = 0;
        if (stepping && cycle == next_start) {
            start_step();
            top->step_start = 1;
            next_start += STEP;
            edge_cycle = step_cycle + 13 + rng() % 60;
            gates_pending = gates ^ random_toggles();
            edge_due = true;
        }
        if (edge_due && cycle == edge_cycle) {
            gates = gates_pending;
            edge_due = false;
        }
        top->gate_in = gates;

        // Outputs in reset are not results, and with a random initial state they are noise
        top->clk = 0;
        top->eval();
        if (!top->rst_ctl) monitor();
        top->clk = 1;
        top->eval();
        cycle++;
    }

    uint64_t random_toggles() {
        uint64_t toggles = 0;
        for (int i = 0; i < 36; i++)
            if (rng() % 100 < 15) toggles |= uint64_t(1) << i;
        return toggles;
    }

    void start_step() {
        overran = step_open;
        if (step_open) error("step_start before step_done of the previous step");
        step_index++;
        step_cycle = cycle;
        presented.clear();
        out_seen = false;
        bool was_running = model.running();
        if (was_running != bool(top->running))
            error("running output is %d at step_start, the model is %s", top->running, was_running ? "running" : "halted");
        expected = model.step(gates);
        if (expected.stepped) {
            step_open = true;
            for (int k = 0; k < 4; k++)
                for (int h = 0; h < 8; h++) expect_j[8 * k + h] = model.j(k, h);
        } else {
            step_open = false;
            if (was_running) error("model ran no step although it was running");
            halted_steps++;
        }
    }

    void monitor() {
        for (int s = 0; s < 5; s++) {
            if (!((top->res_valid >> s) & 1)) continue;
            int index = top->res_index[s];
            uint64_t value = top->res_value[s];
            if (!step_open) {
                error("stream %d presented index %d while no step runs", s, index);
                continue;
            }
            if (presented.count(index)) error("index %d presented twice", index);
            if (index >= 32 && !out_seen) error("history term %d presented before out_done", index);
            bool known = expect_yw.count(index) || expect_j_set.count(index);
            if (!known) error("index %d is not a result of this image", index);
            presented[index] = value;
        }

        if (top->out_done) {
            int at = int(cycle - step_cycle);
            if (!step_open) error("out_done while no step runs");
            else if (out_seen) error("second out_done in one step");
            else {
                out_seen = true;

                // Strobes after an overrun belong to the step before, so they give no figure
                if (!overran) {
                    out_min = std::min(out_min, at);
                    out_max = std::max(out_max, at);
                }
                for (int index : expect_yw)
                    if (!presented.count(index)) error("out_done before index %d was presented", index);
                bool model_fault = expected.fault_code != 0;
                if (expected.early_fault && !top->out_fault) error("out_fault low, the model faults before the outputs");
                if (!model_fault && top->out_fault) error("out_fault high, the model does not fault");
                if (model_fault && !expected.early_fault && top->out_fault) late_faults_early_in_rtl++;
            }
        }

        if (top->step_done) {
            int at = int(cycle - step_cycle);
            if (!step_open) {
                error("step_done while no step runs");
                return;
            }
            if (!out_seen) error("step_done without out_done");
            if (!overran) {
                done_min = std::min(done_min, at);
                done_max = std::max(done_max, at);
            }
            bool model_fault = expected.fault_code != 0;
            if (bool(top->step_fault) != model_fault)
                error("step_fault %d, model fault code %u", top->step_fault, expected.fault_code);
            if (model_fault) {
                faulted_steps++;
            } else {
                for (int index : expect_j_set)
                    if (!presented.count(index)) error("step_done before index %d was presented", index);
                compare_values();
            }
            steps_compared++;
            step_open = false;
        }
    }

    void compare_values() {
        for (auto &entry : presented) {
            int index = entry.first;
            uint64_t want;
            if (index < 16) want = expected.y[index];
            else if (index < 20) want = expected.w[index - 16];
            else if (index >= 32) want = expect_j[index - 32];
            else continue;
            values_compared++;
            if (entry.second != want)
                error("index %d is %011llx, model %011llx", index, (unsigned long long)entry.second,
                      (unsigned long long)want);
        }
    }

    // Register bus master: one access at a time, ack at least one cycle after the request
    uint32_t access(bool write, uint32_t offset, uint32_t data, bool *bus_error) {
        top->bus_req = 1;
        top->bus_we = write;
        top->bus_addr = CORE_BASE + offset;
        top->bus_wdata = data;
        top->clk = 0;
        top->eval();
        if (top->bus_ack) error("bus_ack in the request cycle");
        tick();
        top->bus_req = 0;
        for (int wait = 0; wait < 200; wait++) {
            top->clk = 0;
            top->eval();
            if (top->bus_ack) {
                uint32_t rdata = top->bus_rdata;
                *bus_error = top->bus_err;
                tick();
                return rdata;
            }
            tick();
        }
        error("no bus_ack for %s of offset %05x", write ? "write" : "read", offset);
        *bus_error = true;
        return 0;
    }

    void write(uint32_t offset, uint32_t data) {
        bool rtl_error = false;
        access(true, offset, data, &rtl_error);
        bool model_error = model.write(offset, data);
        if (rtl_error != model_error)
            error("write %05x = %08x: bus_err %d, model %d", offset, data, rtl_error, model_error);
        image_regs[offset] = data;
    }

    uint32_t read_check(uint32_t offset, const char *name) {
        bool rtl_error = false;
        uint32_t got = access(false, offset, 0, &rtl_error);
        uint32_t want = model.read(offset);
        if (rtl_error) error("read of %s refused", name);
        if (got != want) error("%s (%05x) reads %08x, model %08x", name, offset, got, want);
        return got;
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; i++) tick();
    }

    void reset() {
        top->rst_ctl = 1;
        top->rst_cfg = 1;
        top->halt_all = 0;
        top->bus_req = 0;
        idle(8);
        top->rst_ctl = 0;
        top->rst_cfg = 0;
    }

    void decode_image() {
        original = image_regs;
        expect_yw.clear();
        expect_j_set.clear();
        uint32_t config = image_regs[REG_CONFIG];
        int m = config & 7;
        for (int c = 0; c < m && c < 4; c++) expect_yw.insert(16 + c);
        for (int k = 0; k < 4; k++) {
            if (!((config >> (8 + k)) & 1)) continue;
            for (int q = 0; q < 32; q++) {
                auto it = image_regs.find(REG_ROW + 0x200 * k + 0x10 * q);
                if (it == image_regs.end()) continue;
                int kind = it->second & 3, destination = (it->second >> 11) & 31;
                if (kind == 2 && destination < 16) expect_yw.insert(destination);
                if (kind == 3 && destination < 8) expect_j_set.insert(32 + 8 * k + destination);
            }
        }
    }

    // Run whole steps, then let the last one finish
    void run_steps(long count) {
        stepping = true;
        next_start = cycle + opt.first_step;
        long target = step_index + count;
        while (step_index < target) tick();
        stepping = false;
        idle(STEP + 10);
        if (step_open) error("step did not finish");
    }

    // Word of a row of lane 0, from the loaded image
    int row_word(int kind) {
        for (int q = 0; q < 32; q++) {
            auto it = image_regs.find(REG_ROW + 0x10 * q);
            if (it != image_regs.end() && int(it->second & 3) == kind) return (it->second >> 5) & 63;
        }
        return -1;
    }

    // Rewrite one word of lane 0 in every state: restored, with bad parity, or with another coefficient
    void rewrite_word(int word, const char *how) {
        for (int s = 0; s < 64; s++) {
            uint32_t offset = REG_TABLE + 4 * (64 * s + word);
            uint32_t data = original[offset];
            if (!strcmp(how, "parity")) write(REG_PARITY_INJECT, 1);
            if (!strcmp(how, "overflow")) data = 0x7F800000 | (uint32_t(rng()) & 0x7FFFFF);
            write(offset, data);
        }
    }

    void check_registers() {
        read_check(REG_STATUS, "STATUS");
        read_check(REG_STATE, "STATE");
        for (int c = 0; c < 4; c++) {
            read_check(REG_W + 8 * c, "W LO");
            read_check(REG_W + 8 * c + 4, "W HI");
        }
        for (int i = 0; i < 32; i++) {
            read_check(REG_J + 8 * i, "J LO");
            read_check(REG_J + 8 * i + 4, "J HI");
        }
        for (int o = 0; o < 16; o++) {
            read_check(REG_Y + 8 * o, "Y LO");
            read_check(REG_Y + 8 * o + 4, "Y HI");
        }
    }

    // Every configuration register, initial value, source field and row word
    void check_configuration() {
        read_check(REG_CONFIG, "CONFIG");
        read_check(REG_PARITY_INJECT, "PARITY_INJECT");
        read_check(REG_N_INIT, "N_INIT");
        for (int i = 0; i < 32; i++) read_check(REG_SWITCH + 4 * i, "SWITCH");
        for (int i = 0; i < 16; i++) read_check(REG_GTERM + 4 * i, "GTERM");
        for (int i = 0; i < 16; i++) read_check(REG_TIE + 4 * i, "TIE");
        for (int i = 0; i < 8; i++) read_check(REG_W_INIT + 4 * i, "W_INIT");
        for (int i = 0; i < 64; i++) read_check(REG_J_INIT + 4 * i, "J_INIT");
        for (int i = 0; i < 8; i++)
            for (int field = 0; field < 7; field++) read_check(REG_SOURCE + 0x20 * i + 4 * field, "SOURCE");
        for (int k = 0; k < 4; k++)
            for (int q = 0; q < 32; q++)
                for (int field = 0; field < 3; field++) read_check(REG_ROW + 0x200 * k + 0x10 * q + 4 * field, "ROW");
    }

    void check_crc() {
        write(REG_CTRL, 16);
        bool rtl_error = false;
        uint32_t status = 0;
        for (int i = 0; i < 20000; i++) {
            status = access(false, REG_STATUS, 0, &rtl_error);
            if (!(status & 4)) break;
        }
        if (status & 4) {
            error("CRC scan still busy");
            return;
        }
        read_check(REG_CRC, "CRC");
    }
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Options opt;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&](const char *key) { return arg.compare(0, strlen(key), key) == 0 ? arg.substr(strlen(key)) : std::string(); };
        if (!value("+image=").empty()) opt.image = value("+image=");
        if (!value("+steps=").empty()) opt.steps = atol(value("+steps=").c_str());
        if (!value("+seed=").empty()) opt.seed = strtoull(value("+seed=").c_str(), nullptr, 0);
        if (!value("+inject=").empty()) opt.inject = value("+inject=");
        if (!value("+period=").empty()) STEP = atoi(value("+period=").c_str());
        if (!value("+first_step=").empty()) opt.first_step = atoi(value("+first_step=").c_str());
        if (!value("+out_limit=").empty()) opt.out_limit = atoi(value("+out_limit=").c_str());
    }
    if (opt.image.empty() || opt.out_limit < 0) {
        printf("core_tb: FAIL, needs +image= and +out_limit=\n");
        return 1;
    }

    kh::Image image;
    try {
        image = kh::load_image(opt.image);
    } catch (const std::exception &e) {
        printf("core_tb: FAIL, %s\n", e.what());
        return 1;
    }
    std::string name = opt.image.substr(opt.image.find_last_of('/') + 1);
    printf("core_tb: %s, %zu register writes, inject %s, seed %llu\n", name.c_str(), image.writes.size(),
           opt.inject.c_str(), (unsigned long long)opt.seed);

    Bench bench(opt);
    bench.reset();

    // An access in the first cycle after the reset, then the cleared configuration
    bench.read_check(REG_STATUS, "STATUS after reset");
    bench.check_configuration();

    for (auto &w : image.writes) bench.write(w.first, w.second);
    bench.decode_image();
    bench.check_configuration();
    printf("  results per step: %zu y and w, %zu j\n", bench.expect_yw.size(), bench.expect_j_set.size());

    // The core refuses run while it loads the initial state, which a host over UDP never meets
    bench.idle(64);
    bench.write(REG_CTRL, 1);

    const std::string &inject = opt.inject;
    if (inject == "none") {
        bench.run_steps(opt.steps);
    } else {
        int word = -1;
        bool parity = inject.compare(0, 6, "parity") == 0;
        if (inject == "parity_pass") word = bench.row_word(1);
        else if (inject == "parity_g" || inject == "overflow_g") word = 0;
        else if (inject == "parity_hist" || inject == "overflow_hist") word = bench.row_word(3);
        else if (inject == "halt") word = 0;
        if (word < 0) {
            printf("core_tb: FAIL, no word for injection %s in this image\n", inject.c_str());
            return 1;
        }
        bench.run_steps(opt.inject_step);
        bench.write(REG_CTRL, 2);
        bool fault = inject != "halt";
        bench.rewrite_word(word, parity ? "parity" : fault ? "overflow" : "restore");
        bench.write(REG_CTRL, 1);
        bench.run_steps(4);
        if (fault && !bench.faulted_steps) bench.error("injection %s at word %d raised no fault", inject.c_str(), word);
        if (fault && bench.halted_steps < 3) bench.error("core did not halt after the fault");
        bench.check_registers();

        // Repair, clear and resume
        bench.rewrite_word(word, "restore");
        bench.write(REG_CTRL, 4);
        bench.write(REG_CTRL, 1);
        bench.run_steps(opt.after_clear);
    }

    bench.check_registers();
    bench.write(REG_CTRL, 2);
    bench.idle(STEP + 10);
    bench.check_configuration();
    bench.check_crc();

    // Both resets after use: everything reads zero again, and the image runs again
    bench.reset();
    bench.model.reset();
    bench.read_check(REG_STATUS, "STATUS after the second reset");
    bench.read_check(REG_CRC, "CRC after the second reset");
    bench.check_configuration();
    bench.check_registers();
    for (auto &w : image.writes) bench.write(w.first, w.second);
    bench.idle(64);
    bench.write(REG_CTRL, 1);
    bench.run_steps(20);
    bench.check_registers();
    bench.write(REG_CTRL, 2);

    printf("  steps %ld compared, %ld faulted, %ld halted, %ld values compared, cycles %llu\n", bench.steps_compared,
           bench.faulted_steps, bench.halted_steps, bench.values_compared, (unsigned long long)bench.cycle);
    if (bench.out_max < 0) printf("  no step finished inside its own step, so no latency figure\n");
    else printf("  sample to out_done %d to %d cycles (limit %d), sample to step_done %d to %d cycles (limit %d)\n",
                bench.out_min, bench.out_max, opt.out_limit, bench.done_min, bench.done_max, STEP);
    if (bench.late_faults_early_in_rtl) printf("  %ld late faults were already flagged at out_done\n", bench.late_faults_early_in_rtl);
    bool timing = bench.out_max >= 0 && bench.out_max <= opt.out_limit && bench.done_max <= 90 && STEP == 90;
    if (STEP != 90) printf("  steps of %d cycles, a diagnostic run that cannot pass\n", STEP);
    if (!timing) printf("  latency limit missed\n");
    bool pass = bench.errors == 0 && timing && bench.steps_compared > 0;
    printf("core_tb %s: %s (%ld errors)\n", name.c_str(), pass ? "PASS" : "FAIL", bench.errors);
    return pass ? 0 : 1;
}
