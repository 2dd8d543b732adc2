// kh_sched_core against the device model, step by step
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>
#include <verilated.h>
#ifndef TOP_CLASS
#define TOP_CLASS Vkh_sched_core
#define TOP_HEADER "Vkh_sched_core.h"
#endif
#include TOP_HEADER
#include "device.h"
#include "files.h"

static const uint32_t CORE_BASE = 0x100000;
static const uint32_t REG_CTRL = 0x0000, REG_STATUS = 0x0004, REG_CRC = 0x0008, REG_PARITY_INJECT = 0x000C;
static const uint32_t REG_CONFIG = 0x0010, REG_ROW = 0x2000, REG_TABLE = 0x10000;
static const uint32_t REG_W = 0x1600, REG_J = 0x1640, REG_Y = 0x1740, REG_STATE = 0x1840;
static const uint32_t REG_SWITCH = 0x1000, REG_GTERM = 0x1200, REG_SOURCE = 0x1300, REG_W_INIT = 0x1400;
static const uint32_t REG_J_INIT = 0x1440, REG_N_INIT = 0x1540, REG_TIE = 0x1580;
static const uint32_t REG_UCODE_HEADER = 0x1844, REG_UCODE = 0x4000;
static const uint32_t CTRL_RUN = 1, CTRL_HALT = 2, CTRL_CLEAR = 4, CTRL_LOAD = 8, CTRL_CRC = 16;
static const uint32_t STATUS_REFUSED = 8;
static const int UCODE_WORDS = 128, UCODE_REGS = 9, PROLOGUE_BASE = 96;
static int STEP = 90;
// L_n and L_l of the core table, plus the cycle to the stream
static const int N_PRESENTED = 8 + 1, L_PRESENTED = 9 + 1;
// A load writes 40 state-store entries, one a cycle, and presents 36 of them
static const int LOAD_ENTRIES = 40, LOAD_SHOWN = 36, LOAD_SHOWN_LIMIT = LOAD_ENTRIES + 8;

// Stream index of the n-th load value: history terms 0 to 31, then w_0 to w_3
static int load_order(int n) { return n < 32 ? 32 + n : 16 + n - 32; }

static bool in_range(uint32_t offset, uint32_t base, uint32_t size) { return offset >= base && offset < base + size; }
static bool is_source(uint32_t offset) { return in_range(offset, REG_SOURCE, 0x100); }

// The header keeps its five fields, and the last register of a word bits 256 to 260
static uint32_t defined_bits(uint32_t offset) {
    if (offset == REG_UCODE_HEADER) return 0x3F7F0F77;
    if (in_range(offset, REG_UCODE, 0x40 * UCODE_WORDS) && (offset - REG_UCODE) % 0x40 == 4 * 8) return 0x1F;
    return 0xFFFFFFFF;
}

// Microprogram word, bit fields by the layout of the scheduled core
struct Word288 {
    uint32_t reg[UCODE_REGS] = {};
    uint32_t bits(int high, int low) const {
        uint32_t value = 0;
        for (int b = high; b >= low; b--) value = (value << 1) | ((reg[b / 32] >> (b % 32)) & 1);
        return value;
    }
    bool bit(int b) const { return bits(b, b); }
};

struct Microprogram {
    Word288 word[UCODE_WORDS];
    uint32_t header = 0;
    int step_length = 0, prologue_length = 0;
    int out_word = -1, done_word = -1;
    int source_first = -1;
    std::set<int> sources_used;
    std::map<int, int> present_at;
    std::vector<std::string> problems;

    void decode(const std::map<uint32_t, uint32_t> &regs) {
        for (int w = 0; w < UCODE_WORDS; w++)
            for (int i = 0; i < UCODE_REGS; i++) {
                auto it = regs.find(REG_UCODE + 0x40 * w + 4 * i);
                word[w].reg[i] = it == regs.end() ? 0 : it->second;
            }
        auto it = regs.find(REG_UCODE_HEADER);
        header = it == regs.end() ? 0 : it->second;
        if (it == regs.end()) problems.push_back("the image writes no UCODE_HEADER, so it was not compiled for the scheduled core");
        step_length = (header >> 16) & 0x7F;
        prologue_length = (header >> 24) & 0x3F;
        if (step_length == 0 || step_length > PROLOGUE_BASE) problems.push_back("step program length out of 1 to 96");
        if (prologue_length == 0 || prologue_length > UCODE_WORDS - PROLOGUE_BASE) problems.push_back("prologue length out of 1 to 32");

        // Strobes, source operations and the cycle each y and w reaches its stream
        for (int t = 0; t < step_length && t < PROLOGUE_BASE; t++) {
            const Word288 &u = word[t];
            if (u.bit(259) && out_word < 0) out_word = t;
            if (u.bit(260) && done_word < 0) done_word = t;
            bool n_valid = u.bit(20);
            int n_kind = u.bits(105, 103);
            if (u.bit(247)) note_source(t, u.bits(250, 248));
            if (n_valid && n_kind == 7) note_source(t, u.bits(100, 98));
            if (n_valid && (u.bits(88, 87) == 2 || u.bits(91, 90) == 2)) note_source(t, u.bits(100, 98));
            if (n_valid && n_kind == 4 && u.bits(111, 106) < 16) present_at[u.bits(111, 106)] = t + N_PRESENTED;
            if (u.bit(120) && u.bit(197)) {
                bool two_beats = t > 0 && word[t - 1].bit(120) && !word[t - 1].bit(197);
                const Word288 &kinds = u.bits(202, 200) == 0 && two_beats ? word[t - 1] : u;
                if (kinds.bits(202, 200) == 2) present_at[kinds.bits(230, 225)] = t + L_PRESENTED + (two_beats ? 1 : 0);
            }
        }
        if (out_word < 0) problems.push_back("no out_done in the step program");
        if (done_word < 0) problems.push_back("no step_done in the step program");
        bool prologue_done = false;
        for (int t = PROLOGUE_BASE; t < PROLOGUE_BASE + prologue_length && t < UCODE_WORDS; t++)
            prologue_done |= word[t].bit(260);
        if (!prologue_done) problems.push_back("no step_done in the prologue");
    }

    void note_source(int t, int source) {
        if (source_first < 0 || t < source_first) source_first = t;
        sources_used.insert(source);
    }
};

struct Access {
    bool write = false;
    uint32_t offset = 0, data = 0;
    uint64_t request = 0, ack = 0;
    uint32_t rdata = 0;
    bool error = false, done = false, taken = false;
};

struct Options {
    std::string image, stim, test = "steps", variant;
    long steps = 200;
    uint64_t seed = 1;
    int out_limit = -1;
    int ack_limit = -1;
    bool long_step = false;
    long show_errors = 40;
};

class Bench {
public:
    Bench(const Options &o) : opt(o), rng(o.seed) { top = new TOP_CLASS; }
    ~Bench() { delete top; }

    Options opt;
    std::mt19937_64 rng;
    TOP_CLASS *top;
    kh::Core model;
    uint64_t cycle = 0;
    long errors = 0;

    // Gates of every step the model computes, fixed ahead so that a search can look forward
    std::vector<uint64_t> gate_plan;
    long model_steps = 0;
    uint64_t gates = 0, gates_pending = 0, edge_cycle = 0;
    bool edge_due = false;

    // Step bookkeeping
    bool stepping = false;
    uint64_t next_start = 0, step_cycle = 0, run_ack = 0;
    long step_index = -1;
    bool step_open = false, out_seen = false, overran = false, started = false;
    kh::CoreStep expected;
    kh::Core model_before;
    long abandoned = 0;
    std::map<int, uint64_t> presented;

    // Load values seen while the load's CTRL write waits for its acknowledge
    // are held until the model has taken the write
    struct Shown {
        uint64_t at;
        int index;
        uint64_t value;
    };
    bool load_in_flight = false, load_owed = false;
    std::vector<Shown> load_held;
    uint64_t load_want[LOAD_SHOWN] = {};
    int load_count = 0;
    uint64_t load_request = 0, load_last = 0;
    long loads_accepted = 0, loads_presented = 0, loads_refused = 0, loads_cut = 0, load_values_compared = 0;
    int load_delay_min = 1 << 30, load_delay_max = -1;

    // After a load and a run in one write, a step_start before hold_low is never computed, one
    // from hold_high on always is, and one in between is settled by whether the core answers it
    uint64_t hold_low = 0, hold_high = 0;
    bool undecided = false;
    long settled_run = 0, settled_idle = 0;
    uint64_t first_run_step = 0;
    uint64_t expect_j[32] = {};
    std::vector<Access> pending_model, since_held;

    // Bus master, one access at a time
    Access *bus = nullptr;
    bool bus_first = false, bus_to_model = false;
    uint64_t done_cycle = 0;

    // Figures
    uint64_t ack_slowest = 0;
    uint32_t ack_slowest_offset = 0;
    int out_min = 1 << 30, out_max = -1, done_min = 1 << 30, done_max = -1;
    long steps_compared = 0, steps_finished = 0, values_compared = 0, faulted_steps = 0, halted_steps = 0, timed_values = 0;
    long late_faults = 0, early_faults = 0;

    std::map<uint32_t, uint32_t> image_regs, original;
    std::set<int> expect_yw, expect_j_set;
    Microprogram program;

    void error(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        if (errors++ < opt.show_errors) {
            va_list args;
            va_start(args, format);
            printf("  ERROR cycle %llu step %ld: ", (unsigned long long)cycle, step_index);
            vprintf(format, args);
            printf("\n");
            va_end(args);
        }
    }

    uint64_t plan(long k) {
        if (k >= long(gate_plan.size())) {
            uint64_t last = gate_plan.empty() ? 0 : gate_plan.back();
            while (long(gate_plan.size()) <= k) {
                uint64_t toggles = 0;
                for (int i = 0; i < 36; i++)
                    if (rng() % 100 < 15) toggles |= uint64_t(1) << i;
                last ^= toggles;
                gate_plan.push_back(last);
            }
        }
        return gate_plan[k];
    }

    void load_stimulus(const std::string &path, long count) {
        kh::Stimulus stimulus = kh::Stimulus::load(path);
        for (long k = 0; k < count; k++) gate_plan.push_back(stimulus.gates_at(uint64_t(k) * 90));
    }

    // One clock cycle: inputs, outputs seen before the edge, then the edge
    void tick() {
        top->step_start = 0;
        if (stepping && cycle == next_start) {
            start_step();
            top->step_start = 1;
            next_start += STEP;
        }
        if (edge_due && cycle == edge_cycle) {
            gates = gates_pending;
            edge_due = false;
        }
        top->gate_in = gates;

        top->bus_req = 0;
        if (bus && bus_first) {
            top->bus_req = 1;
            top->bus_we = bus->write;
            top->bus_addr = CORE_BASE + bus->offset;
            top->bus_wdata = bus->data;
        }

        top->clk = 0;
        top->eval();
        Verilated::threadContextp()->timeInc(1);
        if (!top->rst_ctl) monitor();
        if (bus) {
            if (bus_first) {
                if (top->bus_ack) error("bus_ack in the request cycle");
                bus_first = false;
            } else if (top->bus_ack) {
                bus->rdata = top->bus_rdata;
                bus->error = top->bus_err;
                bus->ack = cycle;
                bus->done = true;
                if (cycle - bus->request > ack_slowest) {
                    ack_slowest = cycle - bus->request;
                    ack_slowest_offset = bus->offset;
                }
                bus = nullptr;
            }
        } else if (top->bus_ack && !top->rst_ctl) {
            error("bus_ack without a request");
        }
        top->clk = 1;
        top->eval();
        Verilated::threadContextp()->timeInc(1);
        cycle++;
    }

    // A step is computed at step_start if the model runs and the prologue has had time to end
    void start_step() {
        if (undecided) settle(false);
        overran = step_open;
        if (step_open) error("step_start before step_done of the previous step");
        step_index++;
        step_cycle = cycle;
        presented.clear();
        out_seen = false;

        for (auto &a : pending_model) apply_model(a);
        pending_model.clear();

        // The core acts on a write in the cycle before its acknowledge, so a CTRL write
        // acknowledged in the cycle of step_start reaches the model ahead of the step
        if (bus && !bus_first && bus_to_model && bus->write && bus->offset == REG_CTRL && top->bus_ack) {
            Access early = *bus;
            early.error = top->bus_err;
            apply_model(early);
            bus->taken = true;
        }

        // The prologue runs while the core is halted, so the first step_start
        // after a run's acknowledge is computed, as in the model
        bool was_running = model.running();
        model_before = model;
        bool held = was_running && cycle < hold_high, in_hold = cycle < hold_high;
        if (held && cycle < hold_low) {
            step_open = false;
            halted_steps++;
            return;
        }
        undecided = held;
        if (was_running && hold_high && !held) {
            first_run_step = cycle;
            hold_high = 0;
        }
        if (!in_hold && was_running != bool(top->running))
            error("running output is %d at step_start, the model is %s", top->running, was_running ? "running" : "halted");
        expected = model.step(gates);
        if (expected.stepped) {
            step_open = true;
            for (int k = 0; k < 4; k++)
                for (int h = 0; h < 8; h++) expect_j[8 * k + h] = model.j(k, h);
            model_steps++;
            gates_pending = plan(model_steps);
            edge_cycle = cycle + 13 + rng() % 60;
            edge_due = true;
        } else {
            step_open = false;
            if (was_running) error("model ran no step although it was running");
            halted_steps++;
        }
    }

    // The step_start in the margin was computed if the core presented anything in its step. If it
    // was not, the writes the model took since then are made again on the state before it.
    void settle(bool computed) {
        undecided = false;
        std::vector<Access> writes;
        writes.swap(since_held);
        if (computed) {
            settled_run++;
            hold_high = 0;
            first_run_step = step_cycle;
            return;
        }
        settled_idle++;
        model = model_before;
        for (const Access &a : writes) model.write(a.offset, a.data);
        model_steps--;
        step_open = false;
        halted_steps++;
    }

    void monitor() {
        bool load_value = top->res_load;
        bool step_value = (top->res_valid & 1) || ((top->res_valid & 2) && !load_value);
        if (undecided && (step_value || top->out_done || top->step_done)) settle(true);
        for (int s = 2; s < 5; s++)
            if ((top->res_valid >> s) & 1) error("stream %d carries index %d, streams 2 to 4 must stay idle", s, top->res_index[s]);

        // Load values. Any still held once the write is done belong to no load the model took.
        if (!load_in_flight) {
            for (const Shown &shown : load_held) take_load_value(shown);
            load_held.clear();
        }
        if (load_value) {
            if (!((top->res_valid >> 1) & 1)) error("res_load high while stream 1 is idle");
            else if (step_open) error("res_load high inside a step, index %d", top->res_index[1]);
            else {
                Shown shown = {cycle, int(top->res_index[1]), uint64_t(top->res_value[1])};
                if (load_in_flight) load_held.push_back(shown);
                else take_load_value(shown);
            }
            if (top->res_valid & 1) error("stream 0 carries index %d beside a load value", top->res_index[0]);
        }
        if (load_owed && cycle > load_request + LOAD_SHOWN_LIMIT) {
            error("load presented %d of %d values within %d cycles of its request", load_count, LOAD_SHOWN, LOAD_SHOWN_LIMIT);
            load_owed = false;
        }

        for (int s = 0; s < 2; s++) {
            if (!((top->res_valid >> s) & 1)) continue;
            if (s == 1 && load_value) continue;
            int index = top->res_index[s];
            uint64_t value = top->res_value[s];
            int at = int(cycle - step_cycle);
            if (!step_open) {
                error("stream %d presented index %d while no step runs", s, index);
                continue;
            }
            if (s == 0 && index >= 16) error("index %d on stream 0, which carries only y", index);
            if (s == 1 && index < 16) error("index %d on stream 1, which carries only w and j", index);
            if (presented.count(index)) error("index %d presented twice", index);
            if (index >= 32 && !out_seen) error("history term %d presented before out_done", index);
            bool known = expect_yw.count(index) || expect_j_set.count(index);
            if (!known) error("index %d is not a result of this image", index);
            auto when = program.present_at.find(index);
            if (when != program.present_at.end()) {
                timed_values++;
                if (at != when->second) error("index %d presented in cycle %d, the microprogram puts it in %d", index, at, when->second);
            }
            presented[index] = value;
        }

        if (top->out_done) {
            int at = int(cycle - step_cycle);
            if (!step_open) error("out_done while no step runs");
            else if (out_seen) error("second out_done in one step");
            else {
                out_seen = true;
                if (!overran) {
                    out_min = std::min(out_min, at);
                    out_max = std::max(out_max, at);
                }
                if (at != program.out_word) error("out_done in cycle %d, the microprogram has it in word %d", at, program.out_word);
                for (int index : expect_yw)
                    if (!presented.count(index)) error("out_done before index %d was presented", index);
                bool model_fault = expected.fault_code != 0;
                if (expected.early_fault && !top->out_fault) error("out_fault low, the model faults before the outputs");
                if (!model_fault && top->out_fault) error("out_fault high, the model does not fault");
                if (model_fault && !expected.early_fault && top->out_fault) error("out_fault high for a late fault");
            }
        }

        if (top->step_done) {
            int at = int(cycle - step_cycle);
            steps_finished++;
            if (!step_open) {
                error("step_done while no step runs");
                return;
            }
            if (!out_seen) error("step_done without out_done");
            done_cycle = cycle;
            if (at < program.done_word) error("step_done in cycle %d, before its word %d", at, program.done_word);
            if (!overran) {
                done_min = std::min(done_min, at);
                done_max = std::max(done_max, at);
            }
            bool model_fault = expected.fault_code != 0;
            if (bool(top->step_fault) != model_fault)
                error("step_fault %d, model fault code %u", top->step_fault, expected.fault_code);
            if (model_fault) {
                faulted_steps++;
                if (expected.early_fault) early_faults++;
                else late_faults++;
                if (top->fault_code != expected.fault_code)
                    error("fault_code %02x, model %02x", top->fault_code, expected.fault_code);
            } else {
                for (int index : expect_j_set)
                    if (!presented.count(index)) error("step_done before index %d was presented", index);
                compare_values();
            }
            steps_compared++;
            step_open = false;
        }
    }

    void take_load_value(const Shown &shown) {
        if (!load_owed) {
            error("load value of index %d while no load owes one", shown.index);
            return;
        }
        int n = load_count++;
        if (n == 0) {
            load_delay_min = std::min(load_delay_min, int(shown.at - load_request));
            load_delay_max = std::max(load_delay_max, int(shown.at - load_request));
        } else if (shown.at != load_last + 1) {
            error("load value %d in cycle %llu, %llu cycles after the one before", n, (unsigned long long)shown.at,
                  (unsigned long long)(shown.at - load_last));
        }
        load_last = shown.at;
        if (shown.index != load_order(n)) {
            error("load value %d has index %d, the load order gives %d", n, shown.index, load_order(n));
        } else {
            load_values_compared++;
            if (shown.value != load_want[n])
                error("load value of index %d is %011llx, model %011llx", shown.index, (unsigned long long)shown.value,
                      (unsigned long long)load_want[n]);
        }
        if (load_count == LOAD_SHOWN) {
            load_owed = false;
            loads_presented++;
        }
    }

    // The model's state just after its load is what the load must present
    void expect_load(uint64_t request) {
        if (load_owed) error("load accepted while %d values of the load before are owed", LOAD_SHOWN - load_count);
        load_owed = true;
        load_count = 0;
        load_request = request;
        loads_accepted++;
        for (int n = 0; n < LOAD_SHOWN; n++) load_want[n] = model.signal(load_order(n));
        for (const Shown &shown : load_held) take_load_value(shown);
        load_held.clear();
    }

    // A reset may cut a load short, and the load then owes nothing more
    void drop_load() {
        if (load_owed) loads_cut++;
        load_owed = false;
        load_held.clear();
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
                error("index %d is %011llx, model %011llx", index, (unsigned long long)entry.second, (unsigned long long)want);
        }
    }

    // Bus accesses run while the steps go on
    Access access(bool write, uint32_t offset, uint32_t data, int limit = 4000) {
        Access a;
        a.write = write;
        a.offset = offset;
        a.data = data;
        a.request = cycle;
        bus = &a;
        bus_first = true;
        bool load = write && offset == REG_CTRL && (data & CTRL_LOAD);
        load_in_flight = load;
        for (int wait = 0; wait < limit && !a.done; wait++) tick();
        load_in_flight = false;
        if (!a.done) {
            error("no bus_ack for %s of offset %05x", write ? "write" : "read", offset);
            bus = nullptr;
            a.error = true;
        }
        if (load && a.error) loads_refused++;
        return a;
    }

    void apply_model(const Access &a) {
        if (undecided) since_held.push_back(a);
        bool model_error = model.write(a.offset, a.data);
        if (a.error != model_error)
            error("write %05x = %08x: bus_err %d, model %d", a.offset, a.data, a.error, model_error);
        if (!model_error && a.offset == REG_CTRL && (a.data & CTRL_LOAD)) expect_load(a.request);
        if (!model_error) {
            if (a.offset == REG_PARITY_INJECT || a.offset == REG_CTRL) return;
            image_regs[a.offset] = a.data & defined_bits(a.offset);
        }
    }

    // A SOURCE write to a running core acts from the step after its acknowledge
    Access write(uint32_t offset, uint32_t data) {
        bus_to_model = true;
        Access a = access(true, offset, data);
        bus_to_model = false;
        if (!a.taken) {
            if (is_source(offset) && model.running()) pending_model.push_back(a);
            else apply_model(a);
        }
        if (offset == REG_CTRL && (data & CTRL_RUN)) run_ack = a.ack;
        return a;
    }

    uint32_t read_check(uint32_t offset, const char *name) {
        Access a = access(false, offset, 0);
        uint32_t want = model.read(offset);
        if (a.error) error("read of %s (%05x) refused", name, offset);
        if (a.rdata != want) error("%s (%05x) reads %08x, model %08x", name, offset, a.rdata, want);
        return a.rdata;
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; i++) tick();
    }

    void reset() {
        top->rst_ctl = 1;
        top->rst_cfg = 1;
        top->halt_all = 0;
        top->bus_req = 0;
        drop_load();
        idle(8);
        top->rst_ctl = 0;
        top->rst_cfg = 0;

        // Tables survive the configuration reset
        for (auto it = image_regs.begin(); it != image_regs.end();)
            it = it->first >= REG_TABLE ? std::next(it) : image_regs.erase(it);
    }

    // A control reset abandons the step in flight. The model goes back to the
    // core before that step but keeps the phases it advanced, because the
    // resumed core takes the sources of its new first step from them.
    void control_reset(int cycles) {
        if (!pending_model.empty()) error("control reset with a source write held");
        if (step_open) {
            kh::Core restored = model_before;
            for (uint32_t i = 0; i < 8; i++)
                restored.write(REG_SOURCE + 0x20 * i + 0x14, model.read(REG_SOURCE + 0x20 * i + 0x14));
            model = restored;
            step_open = false;
            abandoned++;
        }
        model.halt();
        stepping = false;
        drop_load();
        top->rst_ctl = 1;
        idle(cycles);
        top->rst_ctl = 0;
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
        program = Microprogram();
        program.decode(image_regs);
    }

    void load(const kh::Image &image) {
        for (auto &w : image.writes) write(w.first, w.second);
        decode_image();
    }

    // Step until count more steps have been computed, then let the last one finish
    void run_steps(long count) {
        if (!stepping) {
            stepping = true;
            next_start = cycle + STEP;
        }
        long target = model_steps + count;
        long limit = step_index + count + 8;
        while (model_steps < target && step_index < limit) tick();
        if (model_steps < target) error("the model computed %ld of %ld steps", model_steps - (target - count), count);
        stop_steps();
    }

    void stop_steps() {
        stepping = false;
        idle(STEP + 10);
        if (step_open) error("step did not finish");

        // No further step comes, so a source write still waiting for one is
        // in the registers of both
        for (auto &a : pending_model) apply_model(a);
        pending_model.clear();
    }

    void start_steps(int first) {
        stepping = true;
        next_start = cycle + first;
    }

    // Offset in its step of the cycle the next tick drives
    int step_offset() const { return int(((long(cycle) - long(next_start)) % STEP + STEP) % STEP); }

    void wait_step_offset(int offset) {
        while (step_offset() != offset) tick();
    }

    // Halt between steps, then run after a gap that lets the prologue end
    void halt() {
        if (stepping) stop_steps();
        write(REG_CTRL, CTRL_HALT);
        idle(8);
    }

    void run() {
        write(REG_CTRL, CTRL_RUN);
    }

    int row_word(int lane, int kind) {
        for (int q = 0; q < 32; q++) {
            auto it = image_regs.find(REG_ROW + 0x200 * lane + 0x10 * q);
            if (it != image_regs.end() && int(it->second & 3) == kind) return (it->second >> 5) & 63;
        }
        return -1;
    }

    std::vector<int> row_words(int lane, int kind) {
        std::vector<int> words;
        for (int q = 0; q < 32; q++) {
            auto it = image_regs.find(REG_ROW + 0x200 * lane + 0x10 * q);
            if (it == image_regs.end() || int(it->second & 3) != kind) continue;
            int first = (it->second >> 5) & 63, count = ((it->second >> 2) & 7) + 1;
            for (int t = 0; t < count; t++) words.push_back((first + t) % 64);
        }
        return words;
    }

    void rewrite_word(int state, int word, const char *how, int lane = 0) {
        uint32_t offset = REG_TABLE + 4 * (4096 * lane + 64 * state + word);
        uint32_t data = original.count(offset) ? original[offset] : 0;
        if (!strcmp(how, "parity")) write(REG_PARITY_INJECT, 1);
        if (!strcmp(how, "overflow")) data = 0x7F800000 | (uint32_t(rng()) & 0x7FFFFF);
        write(offset, data);
    }

    void rewrite_all_states(int word, const char *how, int lane = 0) {
        for (int s = 0; s < 64; s++) rewrite_word(s, word, how, lane);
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

    void check_configuration() {
        read_check(REG_CONFIG, "CONFIG");
        read_check(REG_PARITY_INJECT, "PARITY_INJECT");
        read_check(REG_N_INIT, "N_INIT");
        read_check(REG_UCODE_HEADER, "UCODE_HEADER");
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
        for (int w = 0; w < UCODE_WORDS; w++)
            for (int i = 0; i < UCODE_REGS; i++) {
                uint32_t offset = REG_UCODE + 0x40 * w + 4 * i;
                uint32_t got = read_check(offset, "UCODE");
                auto it = image_regs.find(offset);
                uint32_t written = it == image_regs.end() ? 0 : it->second;
                if (got != written) error("UCODE word %d register %d reads %08x, written %08x", w, i, got, written);
            }
    }

    // CRC-32 of the registers as the bench wrote them, independent of the model
    static uint32_t crc_update(uint32_t crc, uint32_t word) {
        for (int b = 0; b < 32; b++) {
            bool low = (crc ^ (word >> b)) & 1;
            crc = (crc >> 1) ^ (low ? 0xEDB88320u : 0);
        }
        return crc;
    }

    uint32_t shadow(uint32_t offset) {
        auto it = image_regs.find(offset);
        return it == image_regs.end() ? 0 : it->second;
    }

    uint32_t expected_crc() {
        uint32_t crc = 0xFFFFFFFFu;
        for (uint32_t i = 0; i < 4 * 64 * 64; i++) crc = crc_update(crc, shadow(REG_TABLE + 4 * i));
        crc = crc_update(crc, shadow(REG_CONFIG));
        for (int i = 0; i < 32; i++) crc = crc_update(crc, shadow(REG_SWITCH + 4 * i));
        for (int i = 0; i < 16; i++) crc = crc_update(crc, shadow(REG_GTERM + 4 * i));
        for (int i = 0; i < 16; i++) crc = crc_update(crc, shadow(REG_TIE + 4 * i));
        for (int k = 0; k < 4; k++)
            for (int q = 0; q < 32; q++)
                for (int field = 0; field < 3; field++) crc = crc_update(crc, shadow(REG_ROW + 0x200 * k + 0x10 * q + 4 * field));
        for (int w = 0; w < UCODE_WORDS; w++)
            for (int i = 0; i < UCODE_REGS; i++) crc = crc_update(crc, shadow(REG_UCODE + 0x40 * w + 4 * i));
        crc = crc_update(crc, shadow(REG_UCODE_HEADER));
        return ~crc;
    }

    uint32_t check_crc() {
        write(REG_CTRL, CTRL_CRC);
        uint32_t status = 0;
        for (int i = 0; i < 20000; i++) {
            status = access(false, REG_STATUS, 0).rdata;
            if (!(status & 4)) break;
        }
        if (status & 4) {
            error("CRC scan still busy");
            return 0;
        }
        uint32_t got = read_check(REG_CRC, "CRC");
        uint32_t want = expected_crc();
        if (got != want) error("CRC reads %08x, the registers as written give %08x", got, want);
        if (model.read(REG_CRC) != want) error("model CRC %08x, the registers as written give %08x", model.read(REG_CRC), want);
        return got;
    }
};

// Tests of the scheduled core's own rules

// Every image: steps, registers, CRC, both resets and a second load
static void test_steps(Bench &bench, const kh::Image &image) {
    bench.run();
    bench.run_steps(bench.opt.steps);
    if (bench.steps_compared == 0) bench.error("no step was compared");
    bench.check_registers();
    bench.halt();
    bench.check_configuration();
    bench.check_crc();

    bench.reset();
    bench.model.reset();
    bench.read_check(REG_STATUS, "STATUS after the second reset");
    bench.read_check(REG_CRC, "CRC after the second reset");
    bench.check_configuration();
    bench.check_registers();
    bench.load(image);
    bench.run();
    bench.run_steps(20);
    bench.check_registers();
    bench.halt();
}

// Prologue after a load: the first step after each load must match, here with a changed initial state
static void test_load(Bench &bench) {
    bench.run();
    long before = bench.steps_compared;
    bench.run_steps(1);
    if (bench.steps_compared != before + 1 || bench.errors) bench.error("first step after the load not matched");
    bench.run_steps(30);
    bench.halt();
    bench.check_registers();

    for (int round = 0; round < 3; round++) {
        for (int c = 0; c < (int(bench.image_regs[REG_CONFIG]) & 7); c++) {
            uint64_t value = (uint64_t(0x3F0 + round) << 32) | uint32_t(bench.rng());
            bench.write(REG_W_INIT + 8 * c, uint32_t(value));
            bench.write(REG_W_INIT + 8 * c + 4, uint32_t(value >> 32));
        }
        bench.write(REG_N_INIT, bench.model.read(REG_N_INIT) ^ (round == 1 ? 0x3F : 0));
        bench.write(REG_CTRL, CTRL_LOAD);
        bench.check_registers();
        bench.run();
        before = bench.steps_compared;
        long errors = bench.errors;
        bench.run_steps(1);
        if (bench.steps_compared != before + 1 || bench.errors != errors)
            bench.error("first step after load %d not matched", round + 1);
        bench.run_steps(20);
        bench.halt();
        bench.check_registers();
    }
}

// A value of either sign between 1/8 and 2, as a 44-bit word
static uint64_t random_value(Bench &bench) {
    uint64_t bits = bench.rng();
    return ((bits >> 2) & 1) << 43 | (124 + (bits & 3)) << 35 | ((bits >> 8) & ((uint64_t(1) << 35) - 1));
}

static void write_pair(Bench &bench, uint32_t offset, uint64_t value) {
    bench.write(offset, uint32_t(value));
    bench.write(offset + 4, uint32_t(value >> 32));
}

// Every W_INIT and J_INIT changed, then a load, whose acknowledge is returned
static Access load_random(Bench &bench) {
    for (int c = 0; c < 4; c++) write_pair(bench, REG_W_INIT + 8 * c, random_value(bench));
    for (int i = 0; i < 32; i++) write_pair(bench, REG_J_INIT + 8 * i, random_value(bench));
    return bench.write(REG_CTRL, CTRL_LOAD);
}

// Refresh after a load. Every initial value changes from load to load, and the registers are read
// back after one step and after two, so that both copies of every state-store entry are seen. A
// history term that no row writes and the unknowns from m up keep what the load gave them.
static void test_reload(Bench &bench) {
    bench.run();
    bench.run_steps(5);
    bench.halt();
    for (int round = 0; round < 4; round++) {
        load_random(bench);
        bench.check_registers();
        bench.run();
        for (int steps : {1, 1, 1 + round}) {
            bench.run_steps(steps);
            bench.check_registers();
        }
        bench.halt();
    }
}

// A control reset while the refresh after a load runs must start the refresh again. The load
// and the refresh copy one entry a cycle, history terms first, so resets from 46 to 70 cycles
// after the load's acknowledge cut the refresh among the history terms.
static void test_reset_refresh(Bench &bench) {
    bench.run();
    bench.run_steps(5);
    bench.halt();
    for (int round = 0; round < 5; round++) {
        int delay = 46 + 6 * round;
        Access load = load_random(bench);
        while (bench.cycle < load.ack + delay) bench.tick();
        bench.control_reset(4 + 3 * round);
        bench.idle(10);
        bench.check_registers();
        bench.run();
        long errors = bench.errors;
        for (int steps : {1, 1, 2}) {
            bench.run_steps(steps);
            bench.check_registers();
        }
        bench.halt();
        printf("  control reset %d cycles after the load: %s\n", delay, bench.errors == errors ? "matched" : "ERRORS");
    }
}

static bool is_program(uint32_t offset) {
    return in_range(offset, REG_ROW, 0x800) || in_range(offset, REG_GTERM, 0x40) ||
           in_range(offset, REG_UCODE, 0x40 * UCODE_WORDS) || offset == REG_UCODE_HEADER;
}

// Refresh after a program write. The other program leaves out one history term, so once the
// bank flips that term is read from its other copy, which the image's own program left
// different: one step older after a halt, or the value of a faulted step. Its read-back must
// keep the last committed value, as the model does, and the own program written back must
// then go on from it.
static void test_reprogram(Bench &bench, const kh::Image &image, const kh::Image &other) {
    std::map<uint32_t, uint32_t> own_regs, other_regs;
    for (auto &w : image.writes)
        if (is_program(w.first)) own_regs[w.first] = w.second;
    for (auto &w : other.writes)
        if (is_program(w.first)) other_regs[w.first] = w.second;
    std::set<uint32_t> offsets;
    for (auto &entry : own_regs) offsets.insert(entry.first);
    for (auto &entry : other_regs) offsets.insert(entry.first);
    if (other_regs.count(REG_UCODE_HEADER) == 0) bench.error("the other program has no UCODE_HEADER");

    auto write_program = [&](std::map<uint32_t, uint32_t> &regs) {
        for (uint32_t offset : offsets) {
            auto it = regs.find(offset);
            bench.write(offset, it == regs.end() ? 0 : it->second);
        }
        bench.decode_image();
        for (auto &problem : bench.program.problems) bench.error("microprogram: %s", problem.c_str());
    };

    int lane = 0;
    while (lane < 3 && !((bench.image_regs[REG_CONFIG] >> (8 + lane)) & 1)) lane++;
    for (int round = 0; round < 2; round++) {
        bench.run();
        bench.run_steps(4 + round);
        bench.halt();

        // A faulted step writes the other copies and does not flip the bank
        if (round == 1) {
            long faulted = bench.faulted_steps;
            bench.rewrite_all_states(0, "parity", lane);
            bench.run();
            bench.run_steps(1);
            bench.start_steps(STEP);
            bench.idle(3 * STEP);
            bench.stop_steps();
            if (bench.faulted_steps != faulted + 1 || !bench.top->faulted) bench.error("no faulted step before the program write");
            bench.rewrite_all_states(0, "restore", lane);
            bench.write(REG_CTRL, CTRL_CLEAR);
        }

        // The second round scans and reads back first, so its refresh comes with the scan's prologue
        write_program(other_regs);
        if (round == 1) {
            bench.check_crc();
            bench.check_configuration();
        }
        long errors = bench.errors;
        bench.run();
        for (int steps : {1, 1, 3}) {
            bench.run_steps(steps);
            bench.check_registers();
        }
        bench.halt();

        write_program(own_regs);
        bench.run();
        for (int steps : {1, 4}) {
            bench.run_steps(steps);
            bench.check_registers();
        }
        bench.halt();
        printf("  other program after %s, own program back: %s\n", round ? "a faulted step" : "a halt",
               bench.errors == errors ? "matched" : "ERRORS");
    }
    bench.check_configuration();
}

// A lower m without a load: the other program (m = 1) is written over the image's own (m = 2)
// with its CONFIG and no initial-state load, then the own program comes back the same way.
// w_1 keeps the value of the last step that computed it, is read back as such while m = 1,
// and is where the own program takes it up again.
static void test_lower_m(Bench &bench, const kh::Image &image, const kh::Image &other) {
    std::map<uint32_t, uint32_t> own_regs, other_regs;
    for (auto &w : image.writes)
        if (w.first != REG_CTRL) own_regs[w.first] = w.second;
    for (auto &w : other.writes)
        if (w.first != REG_CTRL) other_regs[w.first] = w.second;
    int own_m = int(own_regs[REG_CONFIG] & 7), other_m = int(other_regs[REG_CONFIG] & 7);
    if (other_m >= own_m) {
        bench.error("the other image has m = %d, not below the image's %d", other_m, own_m);
        return;
    }
    std::set<uint32_t> offsets;
    for (auto &entry : own_regs) offsets.insert(entry.first);
    for (auto &entry : other_regs) offsets.insert(entry.first);

    // Tables are left as they are where the other image does not write them
    auto write_all = [&](std::map<uint32_t, uint32_t> &regs) {
        for (uint32_t offset : offsets) {
            auto it = regs.find(offset);
            if (it != regs.end()) bench.write(offset, it->second);
            else if (offset < REG_TABLE) bench.write(offset, 0);
        }
        bench.decode_image();
        for (auto &problem : bench.program.problems) bench.error("microprogram: %s", problem.c_str());
    };

    bench.run();
    bench.run_steps(10);
    bench.halt();
    bench.check_registers();
    long errors = bench.errors;

    write_all(other_regs);
    bench.check_registers();
    bench.run();
    for (int steps : {1, 1, 3}) {
        bench.run_steps(steps);
        bench.check_registers();
    }
    bench.halt();
    uint32_t kept = bench.access(false, REG_W + 8 * (own_m - 1) + 4, 0).rdata;
    printf("  m = %d without a load: W%d HI reads %08x after 5 steps, %s\n", other_m, own_m - 1, kept,
           bench.errors == errors ? "matched" : "ERRORS");
    if (kept == 0) bench.error("W%d reads zero, so the test shows nothing about the kept value", own_m - 1);

    errors = bench.errors;
    write_all(own_regs);
    bench.run();
    for (int steps : {1, 1, 8}) {
        bench.run_steps(steps);
        bench.check_registers();
    }
    bench.halt();
    printf("  m = %d again without a load: %s\n", own_m, bench.errors == errors ? "matched" : "ERRORS");
    bench.check_configuration();
}

// Requests that meet a CRC scan, and a load and a run in one write. During the scan a
// configuration write and a load are refused with nothing written, a run is ignored and a
// configuration read is refused with nothing read. A run in the write that starts the scan
// is ignored too. A load or a scan asked of a running core is refused with the rest of its
// write. A load and a run in one write run from the first step_start after the load.
static void test_collide(Bench &bench) {
    bench.run();
    bench.run_steps(5);
    bench.halt();

    auto scan_end = [&]() {
        for (int i = 0; i < 20000; i++)
            if (!(bench.access(false, REG_STATUS, 0).rdata & 4)) return;
        bench.error("CRC scan still busy");
    };
    bench.write(REG_CTRL, CTRL_CRC | CTRL_RUN);
    scan_end();
    if (bench.top->running) bench.error("a run in the write that starts the CRC scan was accepted");
    bench.check_crc();

    // One register of each kind that the scan reads, UCODE register 8 among them
    const uint32_t config_reads[] = {REG_SWITCH, REG_SWITCH + 4 * 31, REG_GTERM, REG_TIE + 4 * 15, REG_ROW,
                                     REG_ROW + 0x200 * 3 + 0x10 * 31 + 8, REG_UCODE, REG_UCODE + 0x40 * 5 + 4 * 8};
    // A program register written again before the scan leaves the program to be formed
    // again, which a run outside a scan waits for
    uint32_t table = REG_TABLE + 4 * 8;
    bench.write(REG_UCODE, bench.shadow(REG_UCODE));
    bench.write(REG_CTRL, CTRL_CRC);
    Access write = bench.access(true, table, 0x12345678);
    Access load = bench.access(true, REG_CTRL, CTRL_LOAD);
    Access run = bench.access(true, REG_CTRL, CTRL_RUN);
    uint64_t slowest = 0;
    for (uint32_t offset : config_reads) {
        Access read = bench.access(false, offset, 0);
        if (read.done) slowest = std::max(slowest, read.ack - read.request);
        if (!read.error || read.rdata)
            bench.error("read of %05x during the CRC scan: %08x, error %d", offset, read.rdata, read.error);
    }
    Access status = bench.access(false, REG_STATUS, 0);
    if (!write.error) bench.error("table write during the CRC scan not refused");
    if (!load.error) bench.error("load during the CRC scan not refused");
    if (run.error) bench.error("run during the CRC scan refused with a bus error");
    if (!run.done || run.ack - run.request > 8) bench.error("run during the CRC scan not acknowledged at once");
    if (!(status.rdata & 4)) bench.error("STATUS %08x, the scan ended before the configuration reads", status.rdata);
    if (status.rdata & 1) bench.error("STATUS %08x, a run during the CRC scan was accepted", status.rdata);
    printf("  during the scan: table write %s, load %s, run %s, configuration reads refused within %llu cycles\n",
           write.error ? "refused" : "taken", load.error ? "refused" : "taken", bench.top->running ? "accepted" : "ignored",
           (unsigned long long)slowest);
    scan_end();
    for (uint32_t offset : config_reads) {
        Access read = bench.access(false, offset, 0);
        if (read.error || read.rdata != bench.shadow(offset))
            bench.error("read of %05x after the scan: %08x, error %d, written %08x", offset, read.rdata, read.error,
                        bench.shadow(offset));
    }
    bench.check_crc();
    bench.check_registers();

    // A load or a scan asked of a running core refuses the whole write, its halt too
    bench.run();
    bench.start_steps(STEP);
    bench.idle(2 * STEP + 20);
    Access running_load = bench.write(REG_CTRL, CTRL_LOAD);
    Access running_scan = bench.write(REG_CTRL, CTRL_CRC | CTRL_HALT);
    if (!running_load.error || !running_scan.error) bench.error("a load or a scan of a running core not refused");
    bench.idle(2 * STEP);
    if (!bench.top->running) bench.error("the halt in a refused write acted");
    bench.run_steps(3);
    bench.halt();
    bench.check_registers();

    bench.write(REG_CTRL, CTRL_LOAD | CTRL_RUN);
    bench.start_steps(3 * STEP);
    long before = bench.steps_compared;
    bench.run_steps(10);
    if (bench.steps_compared < before + 10) bench.error("%ld steps after a load and a run in one write", bench.steps_compared - before);
    bench.halt();
    bench.check_registers();
}

// A load and a run in one CTRL write, at every phase of the step in random order. The load
// writes its 40 state-store entries and the refresh copies them, one a cycle through the
// store's one write port, and the prologue runs a word a cycle, so no step_start before 80
// cycles plus the prologue after the request can be computed. Every step_start from 16 cycles
// after that, or after the acknowledge if it comes later, must be, and one in between may go
// either way.
static const int LOAD_RUN_MARGIN = 16;

static void test_load_run(Bench &bench) {
    bench.run();
    bench.run_steps(3);
    bench.halt();
    int prologue = bench.program.prologue_length;

    std::vector<int> phases;
    for (int phase = 0; phase < STEP; phase++) phases.push_back(phase);
    std::shuffle(phases.begin(), phases.end(), bench.rng);
    int earliest = 1 << 30, latest = -1, settled = 0;
    for (int phase : phases) {
        for (int c = 0; c < 4; c++) write_pair(bench, REG_W_INIT + 8 * c, random_value(bench));
        for (int i = 0; i < 32; i++) write_pair(bench, REG_J_INIT + 8 * i, random_value(bench));

        bench.start_steps(STEP);
        bench.wait_step_offset(phase);
        uint64_t request = bench.cycle;
        bench.first_run_step = 0;
        long before = bench.steps_compared, errors = bench.errors, settled_before = bench.settled_run + bench.settled_idle;
        bench.hold_low = request + 2 * LOAD_ENTRIES + prologue;
        bench.hold_high = ~uint64_t(0);
        Access load_run = bench.write(REG_CTRL, CTRL_LOAD | CTRL_RUN);
        bench.hold_high = std::max(load_run.ack, bench.hold_low) + LOAD_RUN_MARGIN;
        if (load_run.error) bench.error("load and run at phase %d refused", phase);

        bench.run_steps(3);
        int first = int(bench.first_run_step - request);
        if (!bench.first_run_step) bench.error("load and run at phase %d: no step computed", phase);
        if (bench.steps_compared < before + 3) bench.error("load and run at phase %d: %ld steps compared", phase, bench.steps_compared - before);
        earliest = std::min(earliest, first);
        latest = std::max(latest, first);
        settled += int(bench.settled_run + bench.settled_idle - settled_before);
        bench.hold_high = 0;
        bench.check_registers();
        bench.halt();
        if (bench.errors != errors) printf("  load and run at phase %d: first step %d cycles after the request, ERRORS\n", phase, first);
    }
    printf("  %zu loads and runs in one write, prologue %d words: first step %d to %d cycles after the request, "
           "%d step_starts in the margin\n", phases.size(), prologue, earliest, latest, settled);
    bench.check_configuration();
}

// Halt at every tenth cycle of a step, then run so that the prologue ends before the next
// step_start or surely does not, with a source changed while halted
static void test_restart(Bench &bench) {
    bench.run();
    bench.run_steps(5);
    int prologue = bench.program.prologue_length;
    int sine = -1;
    for (int i : bench.program.sources_used)
        if (bench.model.read(REG_SOURCE + 0x20 * i) == 1) sine = i;

    for (int offset = 0; offset < STEP; offset += 10) {
        bench.start_steps(STEP);
        bench.run_steps(2);
        bench.start_steps(STEP);
        bench.wait_step_offset(offset);
        bench.write(REG_CTRL, CTRL_HALT);
        bench.stop_steps();
        if (bench.top->running) bench.error("running after a halt at offset %d", offset);
        bench.check_registers();
        if (sine >= 0) bench.write(REG_SOURCE + 0x20 * sine + 0x14, uint32_t(bench.rng()));

        // Run at various distances before step_start; the next step is computed every time
        bench.start_steps(STEP);
        int run_at = offset % 20 == 0 ? std::max(0, STEP - prologue - 20) : STEP - 5;
        bench.wait_step_offset(run_at);
        bench.run();
        if (bench.run_ack >= bench.next_start - STEP && bench.step_offset() < run_at)
            bench.error("the run acknowledge crossed step_start, the test offset needs moving");
        long before = bench.steps_compared;
        bench.run_steps(3);
        if (bench.steps_compared < before + 3) bench.error("after the run at offset %d only %ld steps compared", run_at, bench.steps_compared - before);
    }
    bench.halt();
    bench.check_registers();
    bench.check_configuration();
}

// A halt ends the step that it meets and no other. The core must finish exactly the steps that
// the model runs, read back halted, and go on from there at the next run.
static void halt_settle(Bench &bench, long model_before, long finished_before, const char *what, int at) {
    bench.idle(2 * STEP);
    bench.stop_steps();
    long ran = bench.model_steps - model_before, finished = bench.steps_finished - finished_before;
    if (finished != ran) bench.error("halt %s %d: steps finished by the core %ld, run by the model %ld", what, at, finished, ran);
    if (bench.top->running) bench.error("running after the halt %s %d", what, at);
    bench.check_registers();

    bench.run();
    long before = bench.steps_compared;
    bench.run_steps(2);
    if (bench.steps_compared < before + 2)
        bench.error("halt %s %d: %ld steps after the next run", what, at, bench.steps_compared - before);
}

// A halt at every phase of a running step, in random order
static void test_halt_phase(Bench &bench) {
    bench.run();
    bench.run_steps(3);

    std::vector<int> phases;
    for (int phase = 0; phase < STEP; phase++) phases.push_back(phase);
    std::shuffle(phases.begin(), phases.end(), bench.rng);
    int in_step = 0, at_done = 0, between = 0;
    for (int phase : phases) {
        long errors = bench.errors, model_before = bench.model_steps, finished_before = bench.steps_finished;
        bench.start_steps(STEP);
        long index = bench.step_index;
        bench.tick();
        while (bench.step_index == index || bench.step_offset() != phase) bench.tick();
        uint64_t step_begin = bench.cycle - phase;
        Access halt = bench.write(REG_CTRL, CTRL_HALT);
        if (halt.error) bench.error("halt at phase %d refused", phase);
        uint64_t acted = halt.ack - 1;
        if (acted == bench.done_cycle) at_done++;
        else if (bench.done_cycle < step_begin || bench.done_cycle > acted) in_step++;
        else between++;
        halt_settle(bench, model_before, finished_before, "at phase", phase);
        if (bench.errors != errors)
            printf("  halt at phase %d, acted in cycle %d of the step: ERRORS\n", phase, int(acted - step_begin));
    }
    printf("  %zu halts of a running core: %d acted inside a step, %d in its step_done cycle, %d between steps\n",
           phases.size(), in_step, at_done, between);
    if (at_done == 0) bench.error("no halt was acted on in a step_done cycle");
    bench.halt();
    bench.check_configuration();
}

// A load and a run in one write, then a halt at every cycle from the request to past the end of
// the prologue. A halt during the load and the refresh waits on the bus and is acted on as the
// prologue starts. The step_start comes two cycles after the halt would act without that wait.
static const int HALT_TRAIL = 16;

static void test_halt_prologue(Bench &bench) {
    bench.run();
    bench.run_steps(3);
    bench.halt();
    int prologue = bench.program.prologue_length;

    int last = 2 * LOAD_ENTRIES + prologue + HALT_TRAIL;
    int acted_first = 1 << 30, acted_last = -1;
    for (int delay = 0; delay <= last; delay++) {
        long errors = bench.errors, model_before = bench.model_steps, finished_before = bench.steps_finished;
        bench.start_steps(STEP);
        bench.wait_step_offset(((-delay - 3) % STEP + STEP) % STEP);
        uint64_t request = bench.cycle;
        bench.hold_low = request + 2 * LOAD_ENTRIES + prologue;
        bench.hold_high = ~uint64_t(0);
        Access load_run = bench.write(REG_CTRL, CTRL_LOAD | CTRL_RUN);
        bench.hold_high = std::max(load_run.ack, bench.hold_low) + LOAD_RUN_MARGIN;
        if (load_run.error) bench.error("load and run before a halt %d cycles later refused", delay);
        while (bench.cycle < request + delay) bench.tick();
        Access halt = bench.write(REG_CTRL, CTRL_HALT);
        if (halt.error) bench.error("halt %d cycles after a load and run refused", delay);
        int acted = int(halt.ack - 1 - request);
        acted_first = std::min(acted_first, acted);
        acted_last = std::max(acted_last, acted);
        halt_settle(bench, model_before, finished_before, "after a load and run, delay", delay);
        bench.hold_high = 0;
        bench.halt();
        if (bench.errors != errors)
            printf("  halt %d cycles after a load and run, acted %d cycles after it: ERRORS\n", delay, acted);
    }
    printf("  %d halts 0 to %d cycles after a load and run, acted %d to %d cycles after it, prologue %d words\n", last + 1,
           last, acted_first, acted_last, prologue);
    bench.check_configuration();
}

// Solver control reset between steps, just after a step_done and inside a
// step, held for some tens of cycles, then a run compared step by step
static void test_control(Bench &bench) {
    bench.run();
    bench.run_steps(20);
    // step_done may trail its word while history terms drain
    int done = bench.done_max;
    const int cuts[] = {-1, done + 1, done + 2, 3, 30, bench.program.out_word + 2, done - 2, -1};
    int round = 0;
    for (int cut : cuts) {
        int hold = 20 + 7 * round;
        bool read_back = round++ % 2 == 1;
        long abandoned = bench.abandoned;
        if (cut >= 0) {
            bench.start_steps(STEP);
            long index = bench.step_index;
            for (int wait = 0; wait < 3 * STEP && !(bench.step_index > index && int(bench.cycle - bench.step_cycle) == cut); wait++)
                bench.tick();
            if (bench.step_index == index) bench.error("no step started before the control reset at cycle %d", cut);
        }
        bool in_flight = bench.step_open;
        if (in_flight != (cut >= 0 && cut <= done)) bench.error("step in flight %d at the control reset in cycle %d", in_flight, cut);
        bench.control_reset(hold);
        if (bench.abandoned != abandoned + (in_flight ? 1 : 0)) bench.error("abandoned step not dropped from the model");
        bench.idle(10);
        if (bench.top->running) bench.error("running after the control reset at cycle %d", cut);
        bench.check_registers();
        // The top level scans and reads back every core before it resumes them
        if (read_back) {
            bench.check_crc();
            bench.check_configuration();
        }

        bench.run();
        long before = bench.steps_compared, errors = bench.errors;
        bench.run_steps(12);
        printf("  control reset at %s%d for %d cycles%s: %ld steps compared, %ld errors\n", cut < 0 ? "rest " : "cycle ", cut,
               hold, read_back ? ", read back" : "", bench.steps_compared - before, bench.errors - errors);
        if (bench.steps_compared < before + 12) bench.error("after the control reset only %ld steps compared", bench.steps_compared - before);
    }

    // A halt runs no prologue, so the read-back alone meets the waiting program
    bench.halt();
    bench.check_registers();
    bench.check_configuration();
    bench.run();
    long before = bench.steps_compared, errors = bench.errors;
    bench.run_steps(12);
    printf("  halt, read back: %ld steps compared, %ld errors\n", bench.steps_compared - before, bench.errors - errors);
    if (bench.steps_compared < before + 12) bench.error("after the halt only %ld steps compared", bench.steps_compared - before);
    bench.halt();
}

// Faults: inject, step, check the halt and the registers, repair, clear, run on
static void fault_round(Bench &bench, const char *what, int state, int word, const char *how, bool all_states, bool late,
                        int lane = 0) {
    long faulted = bench.faulted_steps, lates = bench.late_faults, earlies = bench.early_faults;
    if (all_states) bench.rewrite_all_states(word, how, lane);
    else bench.rewrite_word(state, word, how, lane);
    bench.run();
    bench.run_steps(1);
    bench.start_steps(STEP);
    bench.idle(3 * STEP);
    bench.stop_steps();
    if (bench.faulted_steps != faulted + 1) bench.error("%s: %ld faulted steps, expected one", what, bench.faulted_steps - faulted);
    if (late && bench.late_faults != lates + 1) bench.error("%s: the fault was not late", what);
    if (!late && bench.early_faults != earlies + 1) bench.error("%s: the fault was not early", what);
    if (bench.top->running || !bench.top->faulted) bench.error("%s: core not halted with its fault flag", what);
    uint32_t kind = !strcmp(how, "parity") ? kh::kFaultParity : kh::kFaultOverflow;
    if (!(bench.model.fault_code() & kind)) bench.error("%s: model fault code %02x", what, bench.model.fault_code());
    bench.check_registers();
    for (int i = 0; i < 8; i++)
        for (int field = 0; field < 7; field++) bench.read_check(REG_SOURCE + 0x20 * i + 4 * field, "SOURCE after the fault");

    // A run is ignored until the fault is cleared
    bench.run();
    bench.start_steps(STEP);
    bench.idle(2 * STEP);
    bench.stop_steps();
    if (bench.top->running) bench.error("%s: run accepted while faulted", what);

    if (all_states) bench.rewrite_all_states(word, "restore", lane);
    else bench.rewrite_word(state, word, "restore", lane);
    bench.write(REG_CTRL, CTRL_CLEAR);
    long before = bench.steps_compared;
    bench.run();
    bench.run_steps(20);
    if (bench.steps_compared < before + 20) bench.error("%s: %ld steps after the clear", what, bench.steps_compared - before);
    bench.halt();
    bench.check_registers();
}

struct TableTarget {
    int lane, word;
    bool late;
    std::string what;
};

static bool zero_source(Bench &bench, int i) {
    uint32_t base = REG_SOURCE + 0x20 * i;
    if (bench.model.read(base) == 1) return bench.model.read(base + 0xC) == 0 && bench.model.read(base + 0x10) == 0;
    return bench.model.read(base + 0x4) == 0 && bench.model.read(base + 0x8) == 0;
}

// Words that N or L takes in every enabled lane: each G word and g-term word (L), and one
// word of every row (N), the late ones from HIST rows. An illegal exponent goes, where a row
// or g-term has one, on a term of a zero source, so that no result overflows behind it.
static std::vector<TableTarget> table_targets(Bench &bench, bool prefer_zero) {
    std::vector<TableTarget> targets;
    uint32_t config = bench.image_regs[REG_CONFIG];
    int m = std::max(1, std::min(4, int(config & 7)));
    char text[96];
    for (int k = 0; k < 4; k++) {
        if (!((config >> (8 + k)) & 1)) continue;
        for (int word = 0; word < m * m; word++) {
            snprintf(text, sizeof text, "lane %d G word %d (L)", k, word);
            targets.push_back({k, word, false, text});
        }
        for (int i = 0; i < 16; i++) {
            uint32_t gterm = bench.shadow(REG_GTERM + 4 * i);
            if (!(gterm & 1) || int((gterm >> 1) & 3) != k || i / 4 >= m) continue;
            int index = (gterm >> 9) & 15;
            bool zero = prefer_zero && index >= 8 && zero_source(bench, index - 8);
            snprintf(text, sizeof text, "lane %d g-term word %d%s (L)", k, (gterm >> 3) & 63, zero ? " of a zero source" : "");
            targets.push_back({k, int((gterm >> 3) & 63), false, text});
        }
        for (int q = 0; q < 32; q++) {
            uint32_t row = bench.shadow(REG_ROW + 0x200 * k + 0x10 * q);
            int kind = row & 3, count = ((row >> 2) & 7) + 1, first = (row >> 5) & 63;
            if (!kind) continue;
            uint64_t operands = bench.shadow(REG_ROW + 0x200 * k + 0x10 * q + 4) |
                                uint64_t(bench.shadow(REG_ROW + 0x200 * k + 0x10 * q + 8)) << 32;
            int term = (q + k) % count;
            bool zero = false;
            for (int t = 0; t < count && prefer_zero && !zero; t++) {
                int index = (operands >> (8 * t)) & 0xFF;
                if (index >= 8 && index < 16 && zero_source(bench, index - 8)) {
                    term = t;
                    zero = true;
                }
            }
            static const char *kinds[] = {"", "PASS", "OUT", "HIST"};
            snprintf(text, sizeof text, "lane %d %s row %d word %d%s (N)", k, kinds[kind], q, first + term,
                     zero ? " of a zero source" : "");
            targets.push_back({k, first + term, kind == 3, text});
        }
    }
    return targets;
}

static void test_table_faults(Bench &bench, const char *how) {
    bench.run();
    bench.run_steps(10);
    bench.halt();
    std::vector<TableTarget> targets = table_targets(bench, !strcmp(how, "overflow"));
    std::set<int> lanes;
    for (const TableTarget &target : targets) {
        long errors = bench.errors;
        std::string what = std::string(how) + " in " + target.what;
        fault_round(bench, what.c_str(), 0, target.word, how, true, target.late, target.lane);
        printf("  %s: %s, %s\n", what.c_str(), target.late ? "late" : "early", bench.errors == errors ? "matched" : "ERRORS");
        lanes.insert(target.lane);
    }
    printf("  %zu words in %zu lanes\n", targets.size(), lanes.size());
    if (targets.empty()) bench.error("no table word to corrupt");
    bench.check_configuration();
}

static void test_overflow_hist(Bench &bench) {
    int word = bench.row_word(0, 3);
    if (word < 0) {
        bench.error("no HIST row in lane 0 of this image");
        return;
    }
    bench.run();
    bench.run_steps(10);
    bench.halt();
    fault_round(bench, "overflow in a HIST word", 0, word, "overflow", true, true);
}

// Late parity: a PASS word of lane 0 that only the post-solve pass of a coming step reads,
// found by trying each state and word on copies of the model
static void test_late(Bench &bench) {
    std::vector<int> words = bench.row_words(0, 1);
    if (words.empty()) {
        bench.error("no PASS row in lane 0 of this image");
        return;
    }
    bench.run();
    bench.run_steps(3);
    bench.halt();

    for (int found = 0; found < 2; found++) {
        kh::Core base = bench.model;
        long ahead = -1;
        int hit_state = -1, hit_word = -1;
        for (long d = 0; d < 400 && ahead < 0; d++) {
            for (int s = 0; s < 64 && ahead < 0; s++)
                for (int word : words) {
                    kh::Core trial = base;
                    uint32_t offset = REG_TABLE + 4 * (64 * s + word);
                    trial.write(REG_PARITY_INJECT, 1);
                    trial.write(offset, bench.original.count(offset) ? bench.original[offset] : 0);
                    trial.write(REG_CTRL, CTRL_RUN);
                    kh::CoreStep result = trial.step(bench.plan(bench.model_steps + d));
                    if (result.fault_code == kh::kFaultParity && !result.early_fault) {
                        ahead = d;
                        hit_state = s;
                        hit_word = word;
                        break;
                    }
                }
            base.write(REG_CTRL, CTRL_RUN);
            base.step(bench.plan(bench.model_steps + d));
            base.write(REG_CTRL, CTRL_HALT);
        }
        if (ahead < 0) {
            bench.error("no step in 400 reads a PASS word of lane 0 in the post-solve pass alone");
            return;
        }
        printf("  late parity: state %d word %d, %ld steps ahead\n", hit_state, hit_word, ahead);
        if (ahead > 0) {
            bench.run();
            bench.run_steps(ahead);
            bench.halt();
        }
        fault_round(bench, "late parity", hit_state, hit_word, "parity", false, true);
    }
    bench.check_configuration();
}

// Steps until the model faults, at most count of them; returns the steps of the run
static long steps_to_fault(Bench &bench, long count) {
    long first = bench.model_steps;
    bench.start_steps(STEP);
    while (!bench.model.faulted() && bench.model_steps < first + count && bench.step_index < first + count + 8) bench.tick();
    bench.stop_steps();
    return bench.model_steps - first;
}

// Carried values above the RNE18 limit, on the carry image: j0 climbs past it, then source 2 at
// the crest of its sine. The step that forms such a value commits it, and the step that reads
// it faults early. A value above the limit that no row reads as an operand (a g-term's history
// term, a disabled lane, an unused source) is no fault.
static void test_carry(Bench &bench) {
    const char *what[] = {"j0", "source 2"};
    for (int round = 0; round < 2; round++) {
        long faulted = bench.faulted_steps, early = bench.early_faults;
        bench.run();
        long steps = steps_to_fault(bench, 80);
        if (!bench.model.faulted()) {
            bench.error("%s: the model did not fault in 80 steps", what[round]);
            return;
        }
        if (bench.model.fault_code() != kh::kFaultOverflow) bench.error("%s: model fault code %u", what[round], bench.model.fault_code());
        if (steps < 2) bench.error("%s: the first step of the run faulted, so no step formed the value", what[round]);
        if (bench.faulted_steps != faulted + 1 || bench.early_faults != early + 1 || !bench.top->faulted)
            bench.error("%s: the core did not end the run with one early fault", what[round]);
        printf("  %s above the limit: early overflow in step %ld of the run\n", what[round], steps);
        bench.check_registers();

        bench.run();
        bench.start_steps(STEP);
        bench.idle(2 * STEP);
        bench.stop_steps();
        if (bench.top->running) bench.error("%s: run accepted while faulted", what[round]);

        if (round == 0) {
            write_pair(bench, REG_J_INIT, 0x3F800000000ull);
            bench.write(REG_CTRL, CTRL_LOAD);
        } else {
            bench.write(REG_SOURCE + 0x40 + 0xC, 0);
        }
        bench.write(REG_CTRL, CTRL_CLEAR);
        bench.check_registers();
    }
    long before = bench.steps_compared;
    bench.run();
    bench.run_steps(20);
    if (bench.steps_compared < before + 20) bench.error("%ld steps after the last clear", bench.steps_compared - before);
    bench.halt();
    bench.check_registers();
    bench.check_configuration();
}

// The new w above the RNE18 limit, on the carry_w image: the first step forms it, and its
// operand for the post-solve pass overflows as w is written, which makes an early fault
static void test_carry_w(Bench &bench) {
    long early = bench.early_faults;
    bench.run();
    long steps = steps_to_fault(bench, 4);
    if (bench.model.fault_code() != kh::kFaultOverflow || steps != 1)
        bench.error("the model gave fault code %u after %ld steps, not an overflow in the first", bench.model.fault_code(), steps);
    if (bench.early_faults != early + 1 || !bench.top->faulted) bench.error("the core did not end the step with an early fault");
    bench.check_registers();

    write_pair(bench, REG_W_INIT, 0);
    write_pair(bench, REG_J_INIT + 8 * 2, 0x3F800000000ull);
    bench.write(REG_CTRL, CTRL_LOAD);
    bench.write(REG_CTRL, CTRL_CLEAR);
    long before = bench.steps_compared;
    bench.run();
    bench.run_steps(20);
    if (bench.steps_compared < before + 20) bench.error("%ld steps after the clear", bench.steps_compared - before);
    bench.halt();
    bench.check_registers();
}

// CONFIG against the header: each differing field refuses the run and sets STATUS bit 3
static void test_refuse(Bench &bench) {
    uint32_t config = bench.image_regs[REG_CONFIG];
    uint32_t header = bench.program.header;
    if ((config & 0xF77) != (header & 0xF77)) bench.error("image CONFIG %03x and header %08x differ", config, header);
    int m = config & 7, passes = (config >> 4) & 7;
    uint32_t other_m = uint32_t(m % 4 + 1), other_p = uint32_t(passes >= 4 ? 2 : passes + 1);
    const uint32_t changes[] = {(config & 7) ^ other_m, ((config >> 4 & 7) ^ other_p) << 4, 0x100, 0x800};
    for (uint32_t change : changes) {
        bench.write(REG_CONFIG, config ^ change);
        bench.run();
        bench.start_steps(STEP);
        bench.idle(3 * STEP);
        bench.stop_steps();
        uint32_t status = bench.read_check(REG_STATUS, "STATUS after a refused run");
        if (!(status & STATUS_REFUSED)) bench.error("CONFIG %03x with header %08x: STATUS bit 3 not set", config ^ change, header);
        if (bench.top->running) bench.error("CONFIG %03x with header %08x: the core runs", config ^ change, header);

        // Writing the header clears the bit, and the next run is refused again
        bench.write(REG_UCODE_HEADER, header);
        status = bench.read_check(REG_STATUS, "STATUS after the header write");
        if (status & STATUS_REFUSED) bench.error("STATUS bit 3 still set after the header write");
        bench.run();
        status = bench.read_check(REG_STATUS, "STATUS after a second refused run");
        if (!(status & STATUS_REFUSED)) bench.error("second run with CONFIG %03x not refused", config ^ change);

        bench.write(REG_CONFIG, config);
        status = bench.read_check(REG_STATUS, "STATUS after CONFIG is restored");
        if (status & STATUS_REFUSED) bench.error("STATUS bit 3 still set after the CONFIG write");
        bench.run();
        long before = bench.steps_compared;
        bench.run_steps(3);
        if (bench.steps_compared < before + 3) bench.error("the run after CONFIG was restored computed too few steps");
        bench.halt();
    }
    bench.check_registers();
}

// SOURCE writes at every cycle of a step while running
static void test_sources(Bench &bench) {
    int source = -1;
    for (int i : bench.program.sources_used)
        if (source < 0 || bench.model.read(REG_SOURCE + 0x20 * i) == 0) source = i;
    int first = bench.program.source_first;
    if (source < 0) bench.error("the microprogram has no source operation, so no write can be seen in a result");
    if (source < 0) source = 0;
    bool sine = bench.model.read(REG_SOURCE + 0x20 * source) == 1;
    printf("  source %d (%s), first source operation in word %d\n", source, sine ? "sine" : "constant", first);

    uint32_t base = REG_SOURCE + 0x20 * source;
    uint32_t saved[7];
    for (int field = 0; field < 7; field++) saved[field] = bench.model.read(base + 4 * field);

    bench.run();
    bench.start_steps(STEP);
    bench.run_steps(2);
    bench.start_steps(STEP);
    bench.tick();
    long held = 0, at_once = 0;
    for (int offset = 0; offset < STEP; offset++) {
        bench.wait_step_offset(offset);
        uint64_t step_start = bench.cycle - offset;
        uint32_t field, data;
        if (sine) {
            static const uint32_t fields[] = {0xC, 0x10, 0x14, 0x18};
            field = fields[offset % 4];
            data = field == 0x14 ? uint32_t(bench.rng()) : field == 0x18 ? saved[6] + (uint32_t(bench.rng()) & 0xFFFFF)
                                                             : saved[field / 4] ^ (1u << (offset % 3));
        } else {
            field = offset % 2 ? 0x8 : 0x4;
            data = saved[field / 4] ^ (field == 0x4 ? 1u << (offset % 5) : 0);
        }
        Access a = bench.write(base + field, data);
        if (a.error) bench.error("SOURCE write at offset %d refused", offset);
        int request = int(a.request - step_start);
        long ack = long(a.ack) - long(step_start);
        if (first < 0 || request + 4 <= first) {
            if (ack >= (first < 0 ? STEP : first)) bench.error("SOURCE write at offset %d acknowledged at %ld, not at once", request, ack);
            at_once++;
        } else if (request >= first) {
            if (ack < STEP + 1 || ack >= STEP + 6)
                bench.error("SOURCE write at offset %d acknowledged at %ld, not in cycle 1 of the next step", request, ack);
            held++;
        }
        // A write lands in the cycle before its acknowledge
        if (ack - 1 >= first && ack <= STEP && first >= 0)
            bench.error("SOURCE write acknowledged in cycle %ld, after the source operations", ack);
    }
    bench.stop_steps();
    bench.halt();
    printf("  %ld writes acknowledged at once, %ld held\n", at_once, held);
    if (first >= 5 && at_once == 0) bench.error("no write was acknowledged at once before the source operations");
    if (first >= 0 && held == 0) bench.error("no write was held to the next step");
    bench.check_registers();
    bench.check_configuration();
    for (int field = 0; field < 7; field++) bench.write(base + 4 * field, saved[field]);
}

// UCODE and its header: refused while running, unchanged after, and in the CRC
static void test_ucode(Bench &bench) {
    uint32_t crc_before = bench.check_crc();
    bench.run();
    bench.start_steps(STEP);
    bench.run_steps(2);
    bench.start_steps(STEP);
    const uint32_t offsets[] = {REG_UCODE, REG_UCODE + 0x40 * 5 + 4 * 8, REG_UCODE + 0x40 * 97 + 4 * 3, REG_UCODE_HEADER,
                                REG_ROW};
    for (uint32_t offset : offsets) {
        for (int offset_in_step : {7, 50}) {
            bench.wait_step_offset(offset_in_step);
            Access read = bench.access(false, offset, 0);
            if (!read.error) bench.error("read of %05x while running not refused", offset);
            if (read.rdata) bench.error("refused read of %05x returned %08x", offset, read.rdata);
            Access write = bench.write(offset, 0xA5A5A5A5);
            if (!write.error) bench.error("write of %05x while running not refused", offset);
        }
    }
    bench.stop_steps();
    bench.halt();
    bench.check_configuration();
    if (bench.check_crc() != crc_before) bench.error("CRC changed by refused writes");

    // One UCODE register changed while halted changes the CRC
    uint32_t offset = REG_UCODE + 0x40 * 3 + 4 * 2;
    uint32_t saved = bench.shadow(offset);
    bench.write(offset, saved ^ 0x00010000);
    uint32_t crc_changed = bench.check_crc();
    if (crc_changed == crc_before) bench.error("CRC did not change with a UCODE register");
    bench.write(REG_UCODE_HEADER, bench.program.header ^ 0x00010000);
    if (bench.check_crc() == crc_changed) bench.error("CRC did not change with the header");
    bench.write(REG_UCODE_HEADER, bench.program.header);
    bench.write(offset, saved);
    if (bench.check_crc() != crc_before) bench.error("CRC not restored");
    bench.run();
    bench.run_steps(5);
    bench.halt();
}

// An assertion of the core ends the run from inside the model, so its FAIL line comes from here
static std::string stop_line;
static const uint64_t *stop_cycle = nullptr;

static void assertion_stop(void *) {
    printf("%s: FAIL, an assertion of the core stopped the run at cycle %llu\n", stop_line.c_str(),
           (unsigned long long)(stop_cycle ? *stop_cycle : 0));
    fflush(stdout);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Options opt;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&](const char *key) { return arg.compare(0, strlen(key), key) == 0 ? arg.substr(strlen(key)) : std::string(); };
        if (!value("+image=").empty()) opt.image = value("+image=");
        if (!value("+stim=").empty()) opt.stim = value("+stim=");
        if (!value("+variant=").empty()) opt.variant = value("+variant=");
        if (!value("+test=").empty()) opt.test = value("+test=");
        if (!value("+steps=").empty()) opt.steps = atol(value("+steps=").c_str());
        if (!value("+seed=").empty()) opt.seed = strtoull(value("+seed=").c_str(), nullptr, 0);
        if (!value("+period=").empty()) STEP = atoi(value("+period=").c_str());
        if (!value("+out_limit=").empty()) opt.out_limit = atoi(value("+out_limit=").c_str());
        if (!value("+ack_limit=").empty()) opt.ack_limit = atoi(value("+ack_limit=").c_str());
        if (arg == "+long_step") opt.long_step = true;
        if (!value("+show_errors=").empty()) opt.show_errors = atol(value("+show_errors=").c_str());
    }
    if (opt.image.empty() || opt.out_limit < 0) {
        printf("sched_tb: FAIL, needs +image= and +out_limit=\n");
        return 1;
    }

    // The reprogram test takes its other program from the image's drop_history.py copy beside it
    if (opt.test == "reprogram" && opt.variant.empty() && opt.image.size() > 11 &&
        opt.image.compare(opt.image.size() - 11, 11, ".image.json") == 0)
        opt.variant = opt.image.substr(0, opt.image.size() - 11) + ".drop.image.json";

    // The lower_m test takes the discharge image beside it
    if (opt.test == "lower_m" && opt.variant.empty())
        opt.variant = opt.image.substr(0, opt.image.find_last_of('/') + 1) + "discharge.image.json";

    kh::Image image, variant;
    Bench bench(opt);
    try {
        image = kh::load_image(opt.image);
        if (opt.test == "reprogram" || opt.test == "lower_m") variant = kh::load_image(opt.variant);
        if (!opt.stim.empty()) bench.load_stimulus(opt.stim, 20000);
    } catch (const std::exception &e) {
        printf("sched_tb: FAIL, %s\n", e.what());
        return 1;
    }
    std::string name = opt.image.substr(opt.image.find_last_of('/') + 1);
    printf("sched_tb: %s, test %s, %zu register writes, seed %llu\n", name.c_str(), opt.test.c_str(), image.writes.size(),
           (unsigned long long)opt.seed);
    stop_line = "sched_tb " + name + " " + opt.test;
    stop_cycle = &bench.cycle;
    Verilated::addExitCb(assertion_stop, nullptr);
    bench.gates = bench.plan(0);

    bench.reset();
    bench.read_check(REG_STATUS, "STATUS after reset");
    bench.check_configuration();
    bench.load(image);
    for (auto &problem : bench.program.problems) bench.error("microprogram: %s", problem.c_str());
    printf("  image loaded by cycle %llu\n", (unsigned long long)bench.cycle);
    printf("  step program %d words (out_done %d, step_done %d), prologue %d words, first source operation %d\n",
           bench.program.step_length, bench.program.out_word, bench.program.done_word, bench.program.prologue_length,
           bench.program.source_first);
    printf("  results per step: %zu y and w (%zu timed by the microprogram), %zu j\n", bench.expect_yw.size(),
           bench.program.present_at.size(), bench.expect_j_set.size());
    bench.check_configuration();
    bench.idle(64);

    const std::string &test = opt.test;
    if (test == "steps") test_steps(bench, image);
    else if (test == "load") test_load(bench);
    else if (test == "restart") test_restart(bench);
    else if (test == "control") test_control(bench);
    else if (test == "late") test_late(bench);
    else if (test == "parity") test_table_faults(bench, "parity");
    else if (test == "overflow") test_table_faults(bench, "overflow");
    else if (test == "overflow_hist") test_overflow_hist(bench);
    else if (test == "refuse") test_refuse(bench);
    else if (test == "sources") test_sources(bench);
    else if (test == "ucode") test_ucode(bench);
    else if (test == "reload") test_reload(bench);
    else if (test == "reset_refresh") test_reset_refresh(bench);
    else if (test == "reprogram") test_reprogram(bench, image, variant);
    else if (test == "carry") test_carry(bench);
    else if (test == "carry_w") test_carry_w(bench);
    else if (test == "lower_m") test_lower_m(bench, image, variant);
    else if (test == "collide") test_collide(bench);
    else if (test == "load_run") test_load_run(bench);
    else if (test == "halt_phase") test_halt_phase(bench);
    else if (test == "halt_prologue") test_halt_prologue(bench);
    else {
        printf("sched_tb: FAIL, unknown test %s\n", test.c_str());
        return 1;
    }

    // The last load must have ended, and every load the model took must have been presented
    if (bench.load_owed) bench.idle(LOAD_SHOWN_LIMIT + 1);
    if (bench.loads_accepted == 0) bench.error("no load was accepted, so no load presentation was checked");
    if (bench.loads_presented + bench.loads_cut != bench.loads_accepted)
        bench.error("%ld loads accepted, %ld presented in full, %ld cut by a reset", bench.loads_accepted, bench.loads_presented,
                    bench.loads_cut);
    printf("  loads %ld presented of %ld accepted (%ld refused, %ld cut by a reset), %ld load values compared, "
           "first value %d to %d cycles after the request\n",
           bench.loads_presented, bench.loads_accepted, bench.loads_refused, bench.loads_cut, bench.load_values_compared,
           bench.load_delay_min, bench.load_delay_max);

    printf("  steps %ld compared, %ld faulted (%ld early, %ld late), %ld halted, %ld values compared, %ld timed, cycles %llu\n",
           bench.steps_compared, bench.faulted_steps, bench.early_faults, bench.late_faults, bench.halted_steps,
           bench.values_compared, bench.timed_values, (unsigned long long)bench.cycle);
    if (bench.out_max < 0) printf("  no step finished inside its own step, so no latency figure\n");
    else printf("  step_start to out_done %d to %d cycles (limit %d), to step_done %d to %d cycles (limit %d)\n",
                bench.out_min, bench.out_max, opt.out_limit, bench.done_min, bench.done_max, 90);
    bool timing = bench.out_max >= 0 && bench.out_max <= opt.out_limit && bench.done_max <= 90 && STEP == 90;
    if (opt.long_step) {
        printf("  steps of %d cycles: values judged, latency not judged\n", STEP);
        timing = bench.out_max >= 0;
    } else if (STEP != 90) {
        printf("  steps of %d cycles without +long_step, a run that cannot pass\n", STEP);
    }
    if (!timing) printf("  latency limit missed\n");
    printf("  slowest bus acknowledge %llu cycles after its request, offset %05x (limit %s)\n",
           (unsigned long long)bench.ack_slowest, bench.ack_slowest_offset,
           opt.ack_limit < 0 ? "not judged" : std::to_string(opt.ack_limit).c_str());
    bool ack_in_time = opt.ack_limit < 0 || bench.ack_slowest <= uint64_t(opt.ack_limit);
    if (!ack_in_time) printf("  acknowledge limit missed\n");
    bool pass = bench.errors == 0 && timing && ack_in_time && bench.steps_compared > 0;
    printf("sched_tb %s %s: %s (%ld errors)\n", name.c_str(), test.c_str(), pass ? "PASS" : "FAIL", bench.errors);
    return pass ? 0 : 1;
}
