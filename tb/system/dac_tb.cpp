// DAC block: codes against the model, write cycles by the bus rule, pad strobes, trips
#include <algorithm>
#include <cmath>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vdac_wrap.h"
#include "kh_arith_c.h"
#include "sim_clocks.h"
#include "verilated.h"

static const uint32_t NO_CODE = 0xFFFFFFFF;
#ifndef DAC_STREAMS
#define DAC_STREAMS 5
#endif

static const int CORES = 3, STREAMS = DAC_STREAMS, CHANNELS = 12, TRIPS = 8, STEP = 90;
static const uint32_t CHANNEL_BASE = 0x020000, TRIP_BASE = 0x020400;
static const uint32_t SELECT = 0x0, GAIN = 0x4, OFFSET = 0x8, SAFE = 0xC, CODE = 0x10;

// Bus-slot order: the first channel of every bus, then the second, then the third
static const int SLOT_ORDER[CHANNELS] = {0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11};

static uint64_t operand_word(uint32_t operand) {
    return (uint64_t(operand >> 25 & 1) << 43) | (uint64_t(operand >> 17 & 0xFF) << 35) | (uint64_t(operand & 0x1FFFF) << 18);
}

static double operand_value(uint32_t operand) {
    int exponent = int(operand >> 17 & 0xFF);
    if (exponent == 0) return 0;
    double magnitude = std::ldexp(double((1u << 17) | (operand & 0x1FFFF)), exponent - 127 - 17);
    return (operand >> 25 & 1) ? -magnitude : magnitude;
}

// RNE18 of a value, keeping a carry into exponent 255 as a number
static double rne18_value(uint64_t value) {
    int exponent = int(value >> 35 & 0xFF);
    if (exponent == 0) return 0;
    uint64_t mantissa = (1ull << 35) | (value & ((1ull << 35) - 1));
    uint64_t q = mantissa >> 18, rest = mantissa & 0x3FFFF;
    if (rest > 0x20000 || (rest == 0x20000 && (q & 1))) q++;
    double magnitude = std::ldexp(double(q), exponent - 127 - 17);
    return (value >> 43 & 1) ? -magnitude : magnitude;
}

struct Channel {
    uint32_t select = 0, gain = 0, offset = 0, safe = 0;
};

struct Trip {
    uint32_t enable = 0, select = 0, upper = 0, lower = 0;
};

// A result write and a safe write at out_done are placed by the bus rule. A safe write
// forced by a fault at step_done has its own bound, and the safe state's writes only
// their order.
enum Kind { RESULT, SAFE_AT_DONE, FORCED, UNTIMED };

struct Expected {
    Kind kind;
    int channel;
    uint32_t code, alternative;
    bool optional;  // forced write of a channel whose last write was already its safe code
    long origin;    // out_done cycle, or step_done cycle of a forced write
    long done;      // out_done cycle of the step that a forced write follows
    long ready;     // first cycle that the rule allows
    long rule;      // cycle the bus rule gives, -1 until placed
    int slack;      // cycles a settings write may add
    long written;
    const char *why;
};
using Item = std::shared_ptr<Expected>;

class Bench {
public:
    Checker check;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vdac_wrap> dut;
    std::unique_ptr<SimClocks> clocks;
    SimClock *clock = nullptr;
    std::mt19937_64 random{5};

    long cycle = 0;
    bool running = false;
    Channel channels[CHANNELS];
    Trip trips[TRIPS];
    uint64_t kept[CORES][64];
    bool safe_state = false;
    uint8_t core_fault = 0;

    // Each channel's operand: the last value of its signal, kept over a SELECT write and
    // dropped by the control reset
    uint64_t operand[CHANNELS] = {};
    long operand_at[CHANNELS];
    bool operand_valid[CHANNELS] = {};

    // A value belongs to its core's step until that step's step_done (open). It is marked when
    // the step faults at out_done, or at step_done for a value presented up to out_done. The
    // values that a core presents after its out_done, up to its step_done, are held until that
    // step_done and dropped if the step faults there, and after an out_done with out_fault they
    // are not taken. A channel holds one value, the last one it took aside.
    int operand_core[CHANNELS] = {};
    bool operand_open[CHANNELS] = {}, operand_marked[CHANNELS] = {};
    struct Held {
        bool valid;
        uint64_t value;
        int core;
        bool waiting;  // for the step_done of its core
        long release;  // first cycle at whose end it may enter the operand
    };
    Held held[CHANNELS] = {};
    bool in_tail[CORES] = {}, out_faulted[CORES] = {};
    long tail_held = 0, tail_entered = 0, tail_dropped = 0, tail_refused = 0, stale_marks = 0, marked_writes = 0,
         skipped_signals = 0;

    // Rule figures: a value presented in cycle x has its code final for the I/O register in
    // cycle x + tcode - 2, and a write goes no earlier than out_done + 2
    int tcode = 7, tdac = 8, depth = 5, late_slack = 2;
    int extra_slack[CHANNELS] = {};

    std::deque<Item> expected[CHANNELS];
    std::vector<Item> waiting[4];
    std::map<long, std::vector<Item>> step_items;  // result and out_done safe writes by out_done cycle
    std::vector<Item> forced_items;
    long last_done[CORES] = {-1, -1, -1};
    bool last_safe[CHANNELS] = {};
    uint32_t last_code[CHANNELS] = {};

    // Stimulus by cycle: beats, out_done and step_done with their fault flags
    struct Beat {
        int core, stream, index;
        uint64_t value;
        bool load = false;  // presented by a load, with res_load
    };
    std::map<long, std::vector<Beat>> beats;
    std::map<long, std::pair<uint8_t, uint8_t>> out_events, step_events;
    double fault_rate = 0.02;
    std::set<long> same_cycle;  // out_done cycles of a core that presented a signal in that cycle
    double worst_edge = 0, worst_edge_same = 0;
    long late_steps = 0, gain_writes = 0, on_rule = 0, before_rule = 0, same_cycle_marked = 0;

    // Bus master
    bool bus_pending = false, bus_issued = false, bus_done = false, bus_we = false;
    uint32_t bus_address = 0, bus_wdata = 0, bus_rdata = 0;
    long bus_request = -1;

    // Hooks of a directed stage: sample at the end of before(), drive once the cycle has advanced
    std::function<void()> sample, drive;

    // Channels whose writes a directed stage predicts itself, and a look at every block write
    bool exact[CHANNELS] = {};
    std::function<void(int, uint32_t)> on_write;

    // Pads
    uint16_t data_at_rise[4] = {0, 0, 0, 0};
    struct PadWrite {
        int slot;
        uint32_t code;
        long cycle;
    };
    std::deque<PadWrite> pad_expected[4];

    long code_kinds[CHANNELS][3] = {};
    long block_writes = 0, codes_checked = 0, pad_strobes = 0, trip_checks = 0, ties = 0;
    std::string first_code_error;
    const char *stage = "random steps";

    Bench() {
        context.reset(new VerilatedContext);
        dut.reset(new Vdac_wrap(context.get()));
        clocks.reset(new SimClocks([this] { dut->eval(); }));
        clock = &clocks->add("solver", &dut->clk, 10667);
        check.name = "dac_tb";
        for (auto &core : kept)
            for (auto &v : core) v = 0;
        for (long &at : operand_at) at = -1000;
        dut->rst_ctl = dut->rst_cfg = 0;
        dut->eval();
        dut->rst_ctl = dut->rst_cfg = 1;
        dut->eval();
        clock->before = [this] { before(); };
        clock->after = [this] { after(); };
        clock->fall = [this] { fall(); };
    }

    void run(long cycles) { clocks->run_until(clocks->now() + uint64_t(cycles) * 10667); }
    void run_to(long target) {
        if (target > cycle) run(target - cycle);
    }

    uint32_t access(bool write, uint32_t address, uint32_t data) {
        bus_pending = true;
        bus_we = write;
        bus_address = address;
        bus_wdata = data;
        bus_done = false;
        for (int i = 0; i < 100 && !bus_done; i++) run(1);
        check.check(bus_done, "no acknowledge for 0x%06x", address);
        return bus_rdata;
    }

    static uint32_t code_of(uint64_t y, const Channel &ch) {
        uint32_t code = 0;
        kh_dac_code_ref(y, operand_word(ch.gain), operand_word(ch.offset), &code);
        return code;
    }

    uint32_t result_code(int ch) const { return code_of(operand_valid[ch] ? operand[ch] : 0, channels[ch]); }

    void drop_operands() {
        for (int ch = 0; ch < CHANNELS; ch++) {
            operand_valid[ch] = operand_open[ch] = operand_marked[ch] = false;
            held[ch].valid = false;
        }
        for (int c = 0; c < CORES; c++) in_tail[c] = out_faulted[c] = false;
    }

    void take(int ch, uint64_t value, long at, int core, bool open) {
        operand[ch] = value;
        operand_at[ch] = at;
        operand_valid[ch] = true;
        operand_core[ch] = core;
        operand_open[ch] = open;
        operand_marked[ch] = false;
    }

    // A write of the channel's out_done that has not gone by the end of this cycle
    bool write_owed(int ch) const {
        for (const Item &e : expected[ch])
            if ((e->kind == RESULT || e->kind == SAFE_AT_DONE) && e->origin <= cycle - 2 && (e->rule < 0 || e->rule > cycle))
                return true;
        return false;
    }

    // The held value enters at the end of this cycle once its step_done has passed, unless a
    // write is owed. The write of an out_done in the cycle before would carry it, which the
    // reference does not follow, so the stimulus must avoid that.
    void release(int ch) {
        Held &h = held[ch];
        if (!h.valid || h.waiting || h.release > cycle || write_owed(ch)) return;
        int core = int(channels[ch].select >> 6);
        check.check(core >= CORES || last_done[core] != cycle - 1,
                    "%s: bench: channel %d: a held value enters in the tap cycle of an out_done (cycle %ld)", stage, ch, cycle);
        take(ch, h.value, cycle - 1, h.core, false);
        h.valid = false;
        tail_entered++;
    }

    static uint32_t field(uint64_t packed, int b, int width) { return uint32_t(packed >> (width * b)) & ((1u << width) - 1); }

    // Latest cycle of a forced safe write: two cycles after the first cycle that is past both
    // step_done + 1 and the last result write of its step on its bus
    long forced_bound(const Item &e) const {
        long last = -1;
        auto it = step_items.find(e->done);
        if (it != step_items.end())
            for (const Item &r : it->second) {
                if (r->channel / 3 != e->channel / 3) continue;
                long at = r->written >= 0 ? r->written : r->rule >= 0 ? r->rule : 1L << 40;
                last = std::max(last, at);
            }
        return std::max(e->origin + 2, last + 1) + late_slack;
    }

    void before() {
        if (bus_issued && dut->bus_ack) {
            bus_issued = false;
            bus_done = true;
            bus_rdata = dut->bus_rdata;
            check.check(!dut->bus_err, "bus error from the DAC block");
        }

        // Block writes: one channel per bus and cycle, each the next expected for it
        for (int b = 0; b < 4; b++) {
            uint32_t write = field(dut->block_write, b, 3);
            if (!write) continue;
            if (!check.check(write == 1 || write == 2 || write == 4, "bus %d writes channels %x at once", b, write))
                continue;
            int slot = write == 1 ? 0 : write == 2 ? 1 : 2;
            int ch = 3 * b + slot;
            uint32_t data = field(dut->block_data, b, 14);
            if (on_write) on_write(ch, data);
            if (!exact[ch]) written_on_bus(ch, data);
            pad_expected[b].push_back({slot, data, cycle + 1});
            last_code[ch] = data;
            block_writes++;
        }

        // Pads in the second half of the cycle
        for (int b = 0; b < 4; b++) check.check(field(dut->dac_data, b, 14) == data_at_rise[b], "bus %d data moved mid-cycle", b);

        check_trips();
        if (sample) sample();
    }

    void written_on_bus(int ch, uint32_t data) {
        // A forced write that is allowed but not owed may be left out
        auto &queue = expected[ch];
        while (!queue.empty() && queue.front()->optional &&
               !(data == queue.front()->code && cycle <= forced_bound(queue.front())))
            queue.pop_front();
        if (!check.check(!queue.empty(), "%s: channel %d written (0x%04x) with no write due, cycle %ld", stage, ch, data, cycle))
            return;
        Item e = queue.front();
        queue.pop_front();
        e->written = cycle;

        bool good = data == e->code || data == e->alternative;
        check.check(good, "%s: channel %d: code %u, expected %u (%s, cycle %ld)", stage, ch, data, e->code, e->why,
                    cycle);
        if (!good && first_code_error.empty()) {
            char text[200];
            snprintf(text, sizeof text, "%s: channel %d: code %u, expected %u (%s, cycle %ld)", stage, ch, data, e->code,
                     e->why, cycle);
            first_code_error = text;
        }
        codes_checked++;
        if (e->kind == RESULT) code_kinds[ch][data == 0 ? 0 : data == 16383 ? 2 : 1]++;

        if (e->kind == RESULT || e->kind == SAFE_AT_DONE) {
            check.check(cycle >= e->origin + 2, "%s: channel %d: %s write in cycle %ld, before out_done (cycle %ld) + 2",
                        stage, ch, e->why, cycle, e->origin);
            if (e->rule >= 0) {
                check.check(cycle <= e->rule + e->slack,
                            "%s: channel %d: %s write in cycle %ld, %ld after out_done, the rule gives %ld%s", stage, ch,
                            e->why, cycle, cycle - e->origin, e->rule - e->origin, e->slack ? " and the settings write more" : "");
                on_rule += cycle == e->rule;
            } else {
                before_rule++;
            }
        } else if (e->kind == FORCED) {
            long bound = forced_bound(e);
            check.check(cycle > e->origin && cycle <= bound,
                        "%s: channel %d: late-fault safe write in cycle %ld, %ld after step_done, bound %ld", stage, ch,
                        cycle, cycle - e->origin, bound - e->origin);
        }
    }

    // Trips, each as soon as its last value has had time to reach the line: trip_latency
    // cycles from the stream port, one more for every other trip with a value in the
    // cycles around it, and two cycles after a change of the safe state or a core fault
    int trip_latency = 8;
    long trip_arrival[TRIPS] = {-1, -1, -1, -1, -1, -1, -1, -1};
    std::pair<long, uint8_t> trip_hits[32] = {};
    uint8_t seen_fault = 0;
    bool seen_safe = false;
    long inputs_changed = 0;

    void check_trips() {
        if (core_fault != seen_fault || safe_state != seen_safe) {
            inputs_changed = cycle;
            seen_fault = core_fault;
            seen_safe = safe_state;
        }
        if (!running || cycle - inputs_changed < 2) return;
        for (int t = 0; t < TRIPS; t++) {
            long arrival = trip_arrival[t];
            if (arrival < 0) continue;
            uint8_t others = 0;
            for (long c = arrival - 8; c <= arrival + 7; c++)
                if (trip_hits[c & 31].first == c) others |= trip_hits[c & 31].second;
            others &= uint8_t(~(1u << t));
            if (cycle < arrival + trip_latency + __builtin_popcount(others)) continue;
            const Trip &trip = trips[t];
            double signal = rne18_value(kept[trip.select >> 6 & 3][trip.select & 63]);
            bool outside = signal > operand_value(trip.upper) || signal < operand_value(trip.lower);
            bool want = safe_state || ((trip.enable >> 1) & core_fault & 7) || ((trip.enable >> 4 & 1) && outside);
            check.check(bool(dut->trip >> t & 1) == want, "trip %d is %d, expected %d (cycle %ld)", t,
                        int(dut->trip >> t & 1), int(want), cycle);
            trip_checks++;
        }
    }

    void fall() {
        for (int b = 0; b < 4; b++) {
            uint32_t strobe = field(dut->dac_wrt, b, 3);
            if (!strobe) continue;
            pad_strobes++;
            if (!check.check(!pad_expected[b].empty(), "bus %d strobe %x with no write", b, strobe)) continue;
            PadWrite e = pad_expected[b].front();
            pad_expected[b].pop_front();
            check.check(strobe == (1u << e.slot) && cycle == e.cycle, "bus %d strobe %x in cycle %ld, expected channel %d in %ld",
                        b, strobe, cycle, 3 * b + e.slot, e.cycle);
            check.check(field(dut->dac_data, b, 14) == e.code && data_at_rise[b] == e.code,
                        "bus %d data 0x%04x at the strobe, expected 0x%04x", b, field(dut->dac_data, b, 14), e.code);
        }
    }

    void after() {
        cycle++;
        for (int b = 0; b < 4; b++) {
            data_at_rise[b] = field(dut->dac_data, b, 14);
            check.check(field(dut->dac_wrt, b, 3) == 0, "bus %d write clock high in the first half of a cycle", b);
        }

        if (drive) drive();
        dut->bus_req = 0;
        if (bus_pending && !bus_issued) {
            bus_request = cycle;
            dut->bus_req = 1;
            dut->bus_we = bus_we;
            dut->bus_addr = bus_address;
            dut->bus_wdata = bus_wdata;
            bus_pending = false;
            bus_issued = true;
        }

        if (running && cycle % STEP == 0) plan_step(cycle);

        // Streams, done strobes and the model at the same cycle
        uint32_t valid = 0;
        uint8_t load = 0, plain = 0;
        auto it = beats.find(cycle);
        if (it != beats.end()) {
            for (const Beat &b : it->second) {
                int slot = b.core * STREAMS + b.stream;
                check.check(!(valid >> slot & 1), "bench: two beats on stream %d of core %d in cycle %ld", b.stream, b.core,
                            cycle);
                valid |= 1u << slot;
                (b.load ? load : plain) |= uint8_t(1u << b.core);
                if (b.load)
                    check.check(b.stream == 1 && !in_tail[b.core],
                                "bench: load value of core %d on stream %d or in the tail of a step (cycle %ld)", b.core,
                                b.stream, cycle);
                set_bits(dut->res_index, 6 * slot, 6, uint64_t(b.index));
                set_bits(dut->res_value, 44 * slot, 44, b.value);
                kept[b.core][b.index] = b.value;
                for (int t = 0; t < TRIPS; t++)
                    if (trips[t].select == uint32_t(b.core << 6 | b.index)) {
                        trip_arrival[t] = cycle;
                        if (trip_hits[cycle & 31].first != cycle) trip_hits[cycle & 31] = {cycle, 0};
                        trip_hits[cycle & 31].second |= uint8_t(1u << t);
                    }
                for (int ch = 0; ch < CHANNELS; ch++)
                    if (channels[ch].select == uint32_t(b.core << 6 | b.index)) {
                        if (in_tail[b.core] && out_faulted[b.core]) {
                            tail_refused++;
                            continue;
                        }
                        if (in_tail[b.core]) {
                            held[ch] = {true, b.value, b.core, true, 0};
                            tail_held++;
                            continue;
                        }
                        held[ch].valid = false;
                        take(ch, b.value, cycle, b.core, !b.load);
                    }
            }
            beats.erase(it);
        }
        check.check(!(load & plain), "bench: a load and a step value of one core in cycle %ld", cycle);
        dut->res_valid = valid;
        dut->res_load = load;

        uint8_t done = 0, fault = 0, late = 0, late_fault = 0;
        auto o = out_events.find(cycle);
        if (o != out_events.end()) {
            done = o->second.first;
            fault = o->second.second;
            out_events.erase(o);
        }
        auto s = step_events.find(cycle);
        if (s != step_events.end()) {
            late = s->second.first;
            late_fault = s->second.second;
            step_events.erase(s);
        }
        dut->out_done = done;
        dut->out_fault = fault;
        dut->step_done = late;
        dut->step_fault = late_fault;

        // Marks and tails. A value presented in the out_done or step_done cycle belongs to that step.
        for (int c = 0; c < CORES; c++) {
            if (done >> c & 1) {
                in_tail[c] = true;
                out_faulted[c] = fault >> c & 1;
            }
            if (done >> c & fault >> c & 1)
                for (int ch = 0; ch < CHANNELS; ch++)
                    if (operand_valid[ch] && operand_open[ch] && operand_core[ch] == c) operand_marked[ch] = true;
        }

        // Writes owed from this out_done, the safe code in place of the result on a fault
        for (int c = 0; c < CORES; c++) {
            if (!(done >> c & 1)) continue;
            last_done[c] = cycle;
            for (int ch = 0; ch < CHANNELS; ch++) {
                if (int(channels[ch].select >> 6) != c || exact[ch]) continue;
                bool use_safe = (fault >> c & 1) || safe_state || operand_marked[ch];
                if (operand_marked[ch] && !(fault >> c & 1) && !safe_state) marked_writes++;
                Item e = std::make_shared<Expected>();
                e->kind = use_safe ? SAFE_AT_DONE : RESULT;
                e->channel = ch;
                e->code = use_safe ? channels[ch].safe : result_code(ch);
                e->alternative = NO_CODE;
                e->optional = false;
                e->origin = e->done = cycle;
                e->ready = use_safe ? cycle + 2 : std::max(cycle + 2, operand_at[ch] + tcode - 2);
                e->rule = -1;
                e->slack = extra_slack[ch];
                e->written = -1;
                e->why = use_safe ? operand_marked[ch] ? "marked value at out_done" : "safe code at out_done" : "out_done";
                push(e);
                waiting[ch / 3].push_back(e);
                step_items[cycle].push_back(e);
            }
        }

        // A held value of a step waits for its step_done and is dropped if the step faults there. A
        // fault there marks the step's values that are presented up to out_done for the writes asked
        // for later, so the writes of an out_done in the same cycle have taken their codes already.
        for (int c = 0; c < CORES; c++) {
            if (late >> c & 1) {
                bool stale = late_fault >> c & 1;
                for (int ch = 0; ch < CHANNELS; ch++) {
                    Held &h = held[ch];
                    if (h.valid && h.core == c && h.waiting) {
                        if (stale) {
                            h.valid = false;
                            tail_dropped++;
                        } else {
                            h.waiting = false;
                            h.release = cycle + 2;
                        }
                    }
                    if (stale && operand_valid[ch] && operand_open[ch] && operand_core[ch] == c && !operand_marked[ch]) {
                        operand_marked[ch] = true;
                        stale_marks++;
                    }
                    if (operand_core[ch] == c) operand_open[ch] = false;
                }
                in_tail[c] = out_faulted[c] = false;
            }
        }

        // A fault at step_done forces a safe write on the core's channels, and the core halts
        for (int c = 0; c < CORES; c++)
            if ((late >> c & 1) && (late_fault >> c & 1)) {
                for (int ch = 0; ch < CHANNELS; ch++) {
                    if (int(channels[ch].select >> 6) != c || exact[ch]) continue;
                    Item e = std::make_shared<Expected>();
                    e->kind = FORCED;
                    e->channel = ch;
                    e->code = channels[ch].safe;
                    e->alternative = NO_CODE;
                    e->optional = last_safe[ch];
                    e->origin = cycle;
                    e->done = last_done[c];
                    e->ready = e->rule = -1;
                    e->slack = 0;
                    e->written = -1;
                    e->why = "late fault";
                    push(e);
                    forced_items.push_back(e);
                }
                core_fault |= uint8_t(1 << c);
                dut->core_fault = core_fault;
            }

        // Bus rule: each bus takes its lowest channel whose write is ready
        for (int b = 0; b < 4; b++) {
            auto &list = waiting[b];
            auto pick = list.end();
            for (auto k = list.begin(); k != list.end(); ++k)
                if ((*k)->ready <= cycle && (pick == list.end() || (*k)->channel < (*pick)->channel)) pick = k;
            if (pick == list.end()) continue;
            (*pick)->rule = cycle;
            list.erase(pick);
        }

        for (int ch = 0; ch < CHANNELS; ch++) release(ch);
    }

    void push(const Item &e) {
        expected[e->channel].push_back(e);
        last_safe[e->channel] = e->kind != RESULT;
    }

    void expect_untimed(int ch, uint32_t code, const char *why) {
        Item e = std::make_shared<Expected>();
        *e = {UNTIMED, ch, code, NO_CODE, false, -1, -1, -1, -1, 0, -1, why};
        push(e);
    }

    // Writes still owed, leaving out forced writes that are allowed but not owed
    bool owed(int ch) const {
        for (const Item &e : expected[ch])
            if (!e->optional) return true;
        return false;
    }

    void check_drained(const char *when) {
        for (int ch = 0; ch < CHANNELS; ch++) {
            check.check(!owed(ch), "%s: channel %d, %zu writes never came", when, ch, expected[ch].size());
            expected[ch].clear();
        }
        for (auto &list : waiting) list.clear();
    }

    // Pad edge of each channel's write for the out_done in cycle origin, counted from it, or -1
    std::vector<double> edges(long origin) {
        std::vector<double> at(CHANNELS, -1);
        for (const Item &e : step_items[origin])
            if (e->written >= 0) at[e->channel] = double(e->written - origin) + 1.5;
        return at;
    }

    // Edges of the random steps, apart for a signal presented in the out_done cycle
    void note_edges(long origin) {
        for (const Item &e : step_items[origin])
            if (e->kind == RESULT && e->written >= 0) {
                double edge = double(e->written - origin) + 1.5;
                double &worst = same_cycle.count(origin) ? worst_edge_same : worst_edge;
                worst = std::max(worst, edge);
            }
    }

    // Verilator gives a port of up to 64 bits as one integer and a wider one as words
    static void set_bits(uint64_t &port, int at, int width, uint64_t value) {
        uint64_t mask = (width == 64 ? ~0ull : (1ull << width) - 1) << at;
        port = (port & ~mask) | ((value << at) & mask);
    }

    template <typename Wide>
    static void set_bits(Wide &port, int at, int width, uint64_t value) { set_bits(port.data(), at, width, value); }

    static void set_bits(uint32_t *words, int at, int width, uint64_t value) {
        for (int i = 0; i < width; i++) {
            int bit = at + i;
            uint32_t mask = 1u << (bit % 32);
            if ((value >> i) & 1)
                words[bit / 32] |= mask;
            else
                words[bit / 32] &= ~mask;
        }
    }

    // Values around the codes' range, ties of the code rounding and the overflow corners
    uint64_t value_for(const Channel &ch) {
        int kind = int(random() % 12);
        uint64_t sign = (random() % 8 == 0) ? 1 : 0;
        if (kind == 0) return 0;
        if (kind == 10) {
            // A tie of the rounding to an operand, with an even or odd last kept bit
            uint64_t exponent = 118 + random() % 20;
            return (sign << 43) | (exponent << 35) | ((random() & 0x1FFFF) << 18) | 0x20000;
        }
        if (kind == 11) {
            // Exactly a trip limit, or half an operand step above it, which is a tie
            const Trip &t = trips[random() % TRIPS];
            uint64_t limit = operand_word(random() % 2 ? t.upper : t.lower);
            return random() % 2 ? limit : limit + (1ull << 17);
        }
        if (kind == 1) return (sign << 43) | (254ull << 35) | ((1ull << 35) - 1 - (random() % 1024));
        if (kind == 2 && ch.gain == 0x0FE0000) {
            // gain 1 and offset 0: y = n + 1/2 exactly is a tie of the integer rounding
            uint64_t n = random() % 16384;
            double y = double(n) + 0.5;
            ties++;
            return kh_double_to_word(y);
        }
        if (kind == 3) return (sign << 43) | (uint64_t(110 + random() % 40) << 35) | (random() & ((1ull << 35) - 1));
        double scale = std::ldexp(1.0, int(random() % 16));
        double y = (double(random() % 1000000) / 1e6) * scale * (sign ? -1 : 1);
        if (kind == 4) y = std::floor(y) + 0.5;
        return kh_double_to_word(y);
    }

    // In one step in four a core presents its y and w signals as late as its streams allow, the
    // last ones in the cycle before out_done, and in one of twenty-five such steps one of them in
    // the out_done cycle itself
    void plan_step(long base) {
        std::set<std::pair<long, int>> busy;
        for (int c = 0; c < CORES; c++) {
            if (core_fault >> c & 1 || safe_state) continue;
            long done_at = base + 20 + 12 * c;
            bool late_step = random() % 4 == 0;
            bool same_step = late_step && random() % 25 == 0;
            if (late_step) late_steps++;
            bool early = (random() % 1000) < uint64_t(fault_rate * 1000);
            bool late = !early && (random() % 1000) < uint64_t(fault_rate * 1000);
            out_events[done_at].first |= uint8_t(1 << c);
            if (early) out_events[done_at].second |= uint8_t(1 << c);
            step_events[base + 80].first |= uint8_t(1 << c);
            if (early || late) step_events[base + 80].second |= uint8_t(1 << c);

            // y and w of the selected signals before out_done, j after it, and some others
            std::set<int> indices;
            for (auto &ch : channels)
                if (int(ch.select >> 6) == c) indices.insert(int(ch.select & 63));
            for (auto &t : trips)
                if (int(t.select >> 6) == c) indices.insert(int(t.select & 63));
            indices.insert(int(random() % 64));
            for (int index : indices) {
                // One signal in sixteen is left out of the step, so that its channels write the value
                // they kept, or their safe code when that value is marked
                if (random() % 16 == 0) {
                    skipped_signals++;
                    continue;
                }
                const Channel *owner = &channels[0];
                for (auto &ch : channels)
                    if (int(ch.select >> 6) == c && int(ch.select & 63) == index) owner = &ch;
                long at = -1;
                int stream = 0;
                if (late_step && index < 32) {
                    // A value in the out_done cycle that replaces a marked one
                    bool over_marked = false;
                    for (int ch = 0; ch < CHANNELS; ch++)
                        over_marked |= channels[ch].select == uint32_t(c << 6 | index) && operand_valid[ch] && operand_marked[ch];
                    if (same_step && over_marked) same_cycle_marked++;
                    for (long t = same_step ? done_at : done_at - 1; at < 0 && t > base; t--)
                        for (int s = 0; s < STREAMS; s++)
                            if (!busy.count({t, c * STREAMS + s})) {
                                at = t;
                                stream = s;
                                break;
                            }
                    if (at == done_at) {
                        same_cycle.insert(done_at);
                        same_step = false;
                    }
                } else {
                    do {
                        at = index < 32 ? base + 1 + long(random() % uint64_t(done_at - base - 1))
                                        : done_at + 1 + long(random() % 30);
                        stream = int(random() % STREAMS);
                    } while (busy.count({at, c * STREAMS + stream}));
                }
                busy.insert({at, c * STREAMS + stream});
                beats[at].push_back({c, stream, index, value_for(*owner)});
            }
        }
    }
};

// One step of a core: out_done, step_done, and a fault at out_done (with one at step_done) or at
// step_done alone (late)
struct CoreStep {
    int core;
    long done, end;
    bool fault, late;
};

// A channel's signal at its core's stream port, and what the channel makes of it
struct Shown {
    long x;
    int core;
    uint32_t code;
    bool load = false;  // presented by a load between steps, so of no step
    bool taken = false, tail = false, dropped = false, stale = false;
    long bad_from = 0;   // first write cycle for which the mark of a fault at out_done counts
    long release = 0;    // first cycle at whose end a held value may enter
    long enter = -1;
    const CoreStep *step = nullptr;
    int signal = -1;  // index at the stream port, where the plan tells signals of one core apart
};

struct MoveWrite {
    long cycle;
    uint32_t code;
    bool safe, joined, forced;
    bool replaces_marked;  // result write whose value enters the operand in its tap cycle over a marked one
};

// A channel that selects core `from` until its SELECT write at the bus port in cycle r moves it
// to core `to`, or that keeps `from` throughout. With from_signal set, the SELECT write takes it
// from that signal to to_signal, of the same core or another. The lower channels of its bus
// write in the cycles of `lower`.
struct MovePlan {
    std::string name;
    int from = 0, to = 0;
    int from_signal = -1, to_signal = -1;
    bool moves = true;
    bool select_delays = true;  // the SELECT write counts as a settings change, cleared only for a count
    long r = 0, anchor = 0;
    uint32_t safe = 0;
    int settle = 5;  // cycles from an operand or settings change to the first write of its code
    std::vector<CoreStep> steps;
    std::vector<Shown> shown;
    std::vector<long> lower;
    std::string open;  // an event that the pages leave open, which the stimulus must avoid
    bool collided = false;       // a value taken aside in the cycle at whose end the kept one would enter
    bool order_decides = false;  // other writes had the kept one entered first
    bool kept_first = false;     // that other order, worked out for the count alone
    bool load_aside = false;     // a load value taken aside for an owed write
};

static const long NEVER = 1L << 40;
static const std::string FORCED_OPEN = "an out_done while a forced safe write is owed";

// Writes of the channel by the timing and fault rules of the system page and the SELECT rows of
// the interface page, cycle by cycle. Cycle c is the I/O register cycle of a write and the tap
// cycle of what the cores present in c - 1.
static std::vector<MoveWrite> channel_rule(MovePlan &m) {
    long r = m.moves ? m.r : NEVER;
    auto core_at = [&](long t) { return t <= r ? m.from : m.to; };
    auto step_of = [&](int core, long x) {
        const CoreStep *found = nullptr;
        for (const CoreStep &s : m.steps)
            if (s.core == core && s.end >= x && (!found || s.end < found->end)) found = &s;
        return found;
    };

    // A value counts for the old signal up to r + 1 and for the new one from r + 2. One presented
    // after its step's out_done waits for the step_done and is dropped if the step faults there,
    // and after an out_done with out_fault it is not taken at all. One presented up to out_done is
    // marked for the writes from that out_done + 2 on a fault there, and on a fault at step_done
    // alone for the writes asked for after the step_done. A value of a load belongs to no step.
    long first = NEVER, last = -NEVER;
    for (Shown &v : m.shown) {
        const CoreStep *s = v.load ? nullptr : step_of(v.core, v.x);
        v.step = s;
        v.tail = s && v.x > s->done;
        bool old_side = v.x <= r + 1;
        v.taken = v.core == (old_side ? m.from : m.to) && !(v.tail && s->fault) &&
                  (m.from_signal < 0 || v.signal == (old_side ? m.from_signal : m.to_signal));
        v.dropped = v.tail && s->late;
        v.bad_from = s && s->fault && !v.tail ? s->done + 2 : NEVER;
        v.stale = s && s->late && !v.tail;
        v.release = v.tail ? s->end + 2 : v.x + 2;
        v.enter = -1;
        first = std::min(first, v.x);
        last = std::max(last, v.x);
    }
    for (const CoreStep &s : m.steps) {
        first = std::min(first, s.done);
        last = std::max(last, s.end);
    }
    if (m.moves) last = std::max(last, r + 1);

    struct Owed {
        bool active;
        long origin;
        bool safe, joined, replaces_marked;
    } owed{false, 0, false, false, false};
    bool forced = false, last_safe = false;
    long forced_from = 0;
    const Shown *operand = nullptr;
    std::vector<long> changes;
    Shown *held = nullptr;
    std::vector<MoveWrite> writes;

    auto busy = [&](long c) { return std::count(m.lower.begin(), m.lower.end(), c) > 0; };
    auto changed = [&](long from, long to) {
        for (long c : changes)
            if (c >= from && c <= to) return true;
        return false;
    };
    auto marked = [&](const Shown *v, long c, long asked) {
        return v && (v->bad_from <= c || (v->stale && asked > v->step->end));
    };

    for (long c = first - 2; c <= last + 60; c++) {
        // The owed write goes in the first free cycle from out_done + 2 on, a safe write at once and
        // a result write once its code is final. A value marked by then makes it a safe write. The
        // mark of a fault at step_done counts only if the write was asked for after that step_done,
        // and a later event joining the write does not change that.
        if (owed.active && c >= owed.origin + 2 && !busy(c)) {
            bool safe = owed.safe || marked(operand, c, owed.origin);
            if (safe || !changed(c - m.settle + 1, c - 1)) {
                writes.push_back({c, safe ? m.safe : operand ? operand->code : NO_CODE, safe, owed.joined, false,
                                  owed.replaces_marked && !safe});
                owed.active = false;
                last_safe = safe;
            }
        } else if (forced && !owed.active && c >= forced_from && !busy(c)) {
            writes.push_back({c, m.safe, true, false, true, false});
            forced = false;
            last_safe = true;
        }

        // Values at the tap. One in the tail of its step, or one that comes while a write is owed,
        // is taken aside.
        bool owing = owed.active && owed.origin <= c - 2;
        std::vector<Shown *> entering;
        Shown *aside = nullptr;
        for (Shown &v : m.shown)
            if (v.x == c - 1 && v.taken) {
                if (v.tail || owing) {
                    aside = &v;
                    m.load_aside |= v.load;
                } else
                    entering.push_back(&v);
            }

        // out_done: a write of its own, or joined to the one still owed, which drops a forced write
        for (const CoreStep &s : m.steps) {
            if (s.done != c - 1 || s.core != core_at(c - 1)) continue;
            if (owed.active) {
                owed.joined = true;
                owed.safe = owed.safe || s.fault;
                forced = false;
            } else {
                if (forced) m.open = FORCED_OPEN;
                owed = {true, c - 1, s.fault, false, false};
            }
        }

        // step_done with a fault forces a safe write, unless the write owed or the last one is safe
        for (const CoreStep &s : m.steps)
            if (s.end == c - 1 && (s.fault || s.late) && s.core == core_at(c - 1) && !(owed.active ? owed.safe : last_safe)) {
                forced = true;
                forced_from = c + 1;
            }

        // One value is kept aside, so a new one replaces it, also in the cycle at whose end the kept
        // one would enter the operand
        bool kept_enters = held && !owing && !held->dropped && held->release <= c;
        if (aside) {
            if (kept_enters) {
                m.collided = true;
                if (m.kept_first) entering.push_back(held);
            }
            held = aside;
        } else if (kept_enters) {
            entering.push_back(held);
            held = nullptr;
        }

        // The newest value free to enter does so at the end of the cycle, unless an older one is in
        // the operand already
        Shown *newest = nullptr;
        for (Shown *v : entering)
            if (!newest || v->x > newest->x) newest = v;
        if (newest && (!operand || newest->x > operand->x)) {
            if (owed.active && owed.origin == c - 1 && marked(operand, c + 1, c - 1)) owed.replaces_marked = true;
            operand = newest;
            newest->enter = c;
            changes.push_back(c);
        }
        if (held && ((held->dropped && held->step->end < c) || (operand && held->x <= operand->x))) held = nullptr;
        if (c == r + 1 && m.select_delays) changes.push_back(c);
    }
    if (owed.active || forced) m.open = "a write still owed at the end of the plan";
    return writes;
}

// The writes of a plan. Where a value is taken aside as the kept one would enter, the plan is
// also worked out with the kept one entering first, only to count the sub-cases that the order
// decides.
static std::vector<MoveWrite> planned_writes(MovePlan &m) {
    MovePlan other = m;
    std::vector<MoveWrite> writes = channel_rule(m);
    if (!m.collided) return writes;
    other.kept_first = true;
    std::vector<MoveWrite> alternative = channel_rule(other);
    m.order_decides = writes.size() != alternative.size() ||
                      !std::equal(writes.begin(), writes.end(), alternative.begin(),
                                  [](const MoveWrite &a, const MoveWrite &b) { return a.cycle == b.cycle && a.code == b.code; });
    return writes;
}

// Write cycle of a channel that keeps its core, for lower channels of the moved channel's bus
static long kept_write(std::vector<long> &lower, long origin, long x, bool safe, int settle) {
    long cycle = safe ? origin + 2 : std::max(origin + 2, x + 1 + settle);
    while (std::count(lower.begin(), lower.end(), cycle)) cycle++;
    lower.push_back(cycle);
    return cycle;
}

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Bench bench;
    bench.random.seed(uint64_t(plusarg(argc, argv, "seed", 5)));
    long steps = plusarg(argc, argv, "steps", 3000);
    bench.tcode = int(plusarg(argc, argv, "tcode", 7));
    bench.tdac = int(plusarg(argc, argv, "tdac", 8));
    bench.depth = int(plusarg(argc, argv, "depth", 5));
    bench.late_slack = int(plusarg(argc, argv, "late_slack", 2));
    bench.trip_latency = int(plusarg(argc, argv, "trip_latency", 8));
    Checker &check = bench.check;
    bench.clocks->at(30000, [&] {
        bench.dut->rst_ctl = 0;
        bench.dut->rst_cfg = 0;
    });
    bench.run(20);

    auto channel_write = [&](int ch, uint32_t reg, uint32_t value) {
        bench.access(true, CHANNEL_BASE + 0x20 * uint32_t(ch) + reg, value);
    };
    auto channel_read = [&](int ch, uint32_t reg) { return bench.access(false, CHANNEL_BASE + 0x20 * uint32_t(ch) + reg, 0); };

    // Random configuration of every channel and trip, written and read back
    auto operand = [&](int low, int high) {
        return uint32_t((bench.random() % 2) << 25) | uint32_t((low + bench.random() % uint64_t(high - low + 1)) << 17) |
               uint32_t(bench.random() & 0x1FFFF);
    };
    auto configure = [&](int round) {
        const int signals[] = {0, 1, 5, 15, 16, 19, 32, 40, 63};
        for (int ch = 0; ch < CHANNELS; ch++) {
            Channel &c = bench.channels[ch];
            c.select = uint32_t(bench.random() % 3) << 6 | uint32_t(signals[bench.random() % 9]);
            int kind = int((ch + round) % 4);
            c.gain = kind == 0 ? 0x0FE0000 : operand(120, 140);
            c.offset = kind == 0 ? 0 : kind == 1 ? 0x0FE0000 | uint32_t(bench.random() % 2) << 25 : operand(100, 140);
            if (kind == 2) c.gain &= ~(1u << 25);
            c.safe = uint32_t(bench.random() % 16384);
            channel_write(ch, SELECT, c.select);
            channel_write(ch, GAIN, c.gain);
            channel_write(ch, OFFSET, c.offset);
            channel_write(ch, SAFE, c.safe);
            check.check(channel_read(ch, SELECT) == c.select && channel_read(ch, GAIN) == c.gain &&
                            channel_read(ch, OFFSET) == c.offset && channel_read(ch, SAFE) == c.safe,
                        "channel %d registers read back", ch);
        }
        for (int t = 0; t < TRIPS; t++) {
            Trip &trip = bench.trips[t];
            trip.enable = uint32_t(bench.random() % 32) | 0x10;
            trip.select = uint32_t(bench.random() % 3) << 6 | uint32_t(signals[bench.random() % 9]);
            trip.upper = operand(126, 134) & ~(1u << 25);
            trip.lower = operand(120, 134) | (1u << 25);
            if (t == 7) trip.lower = trip.upper = 0x0FE0000;

            // Limits with a zero exponent are zero whatever their other bits. Their bits come
            // from the round, so the random stream of the other stimulus stays as it was.
            uint32_t bits = (0x1D3A5u * uint32_t(round + 1)) & 0x1FFFF;
            if (t == 6) trip.lower = uint32_t(round % 2) << 25 | bits;
            if (t == 5 && round % 2 == 1) trip.upper = 1u << 25 | bits;
            uint32_t base = TRIP_BASE + 0x10 * uint32_t(t);
            bench.trip_arrival[t] = -1;
            bench.access(true, base + 0x0, trip.enable);
            bench.access(true, base + 0x4, trip.select);
            bench.access(true, base + 0x8, trip.upper);
            bench.access(true, base + 0xC, trip.lower);
            check.check(bench.access(false, base + 0x0, 0) == trip.enable && bench.access(false, base + 0x4, 0) == trip.select &&
                            bench.access(false, base + 0x8, 0) == trip.upper && bench.access(false, base + 0xC, 0) == trip.lower,
                        "trip %d registers read back", t);
        }
    };

    // Registers never written since the configuration reset read as zero
    auto registers_zero = [&](const char *when) {
        for (uint32_t offset = 0; offset < 0x200; offset += 4)
            if (offset % 0x20 != CODE)
                check.check(bench.access(false, CHANNEL_BASE + offset, 0) == 0, "register 0x%06x reads nonzero %s",
                            CHANNEL_BASE + offset, when);
        for (uint32_t offset = 0; offset < 0x80; offset += 4)
            check.check(bench.access(false, TRIP_BASE + offset, 0) == 0, "register 0x%06x reads nonzero %s",
                        TRIP_BASE + offset, when);
    };
    registers_zero("after the reset");

    // Random steps
    configure(0);
    while (bench.cycle % STEP != STEP - 1) bench.run(1);
    bench.running = true;
    long random_done_from = bench.cycle;

    for (long step = 0; step < steps; step++) {
        // New settings every 500 steps, written between two steps
        if (step % 500 == 499) {
            bench.running = false;
            bench.run(STEP * 2);
            bench.check_drained("random steps");
            bench.core_fault = 0;
            bench.dut->core_fault = 0;
            configure(int(step / 500));
            while (bench.cycle % STEP != STEP - 1) bench.run(1);
            bench.running = true;
        }
        if (step % 500 == 200) {
            bench.safe_state = true;
            bench.dut->safe_state = 1;
            for (int ch = 0; ch < CHANNELS; ch++) bench.expect_untimed(ch, bench.channels[ch].safe, "safe state");
        }
        if (step % 500 == 205) {
            // A safe code written in the safe state goes out at once
            bench.channels[4].safe ^= 0x1555;
            channel_write(4, SAFE, bench.channels[4].safe);
            bench.expect_untimed(4, bench.channels[4].safe, "safe code change");
        }
        if (step % 500 == 210) {
            bench.safe_state = false;
            bench.dut->safe_state = 0;
        }
        if (step % 100 == 50) {
            // A gain written early in a running step applies at its out_done
            long start = bench.cycle;
            bench.run(5);
            int ch = int(bench.random() % CHANNELS);
            bench.channels[ch].gain = operand(120, 140);
            channel_write(ch, GAIN, bench.channels[ch].gain);
            bench.gain_writes++;
            bench.run(STEP - (bench.cycle - start));
        } else {
            bench.run(STEP);
        }

        // Halted cores resume every seventh step
        if (step % 7 == 0) {
            bench.core_fault = 0;
            bench.dut->core_fault = 0;
        }
    }
    bench.running = false;
    bench.run(STEP * 2);
    bench.check_drained("random steps");
    for (auto &entry : bench.step_items)
        if (entry.first >= random_done_from) bench.note_edges(entry.first);
    long random_rule = bench.on_rule, random_early = bench.before_rule;
    long random_held = bench.tail_held, random_entered = bench.tail_entered, random_dropped = bench.tail_dropped,
         random_refused = bench.tail_refused, random_stale = bench.stale_marks, random_marked = bench.marked_writes;

    // A run of the directed cases alone (+steps=0) leaves out the checks of the random stimulus
    bool random_run = steps > 0;
    for (int ch = 0; ch < CHANNELS && random_run; ch++)
        check.check(bench.code_kinds[ch][0] > 20 && bench.code_kinds[ch][1] > 100 && bench.code_kinds[ch][2] > 20,
                    "channel %d codes do not cover zero (%ld), the inside (%ld) and full scale (%ld)", ch,
                    bench.code_kinds[ch][0], bench.code_kinds[ch][1], bench.code_kinds[ch][2]);
    check.check(bench.worst_edge <= double(bench.tdac) - 0.5, "random steps: write edge %.1f cycles after out_done, T_dac %d",
                bench.worst_edge, bench.tdac);

    // Directed cases from a quiet block. The values of a core are spread over the cycles up to
    // last, STREAMS a cycle, in the order given, and the last ones in cycle last.
    bench.safe_state = false;
    bench.dut->safe_state = 0;
    bench.core_fault = 0;
    bench.dut->core_fault = 0;
    bench.run(STEP);

    // A step of the directed cases: out_done, and step_done 12 cycles later so that the values of
    // the next case belong to a new step
    auto step_at = [&](long done, uint8_t cores) {
        bench.out_events[done].first |= cores;
        bench.step_events[done + 12].first |= cores;
    };
    auto point = [&](int ch, int core, int index) {
        Channel &c = bench.channels[ch];
        c.select = uint32_t(core << 6 | index);
        c.gain = operand(120, 140);
        c.offset = operand(100, 140);
        channel_write(ch, SELECT, c.select);
        channel_write(ch, GAIN, c.gain);
        channel_write(ch, OFFSET, c.offset);
    };
    auto present = [&](long last, int core, const std::vector<int> &order) {
        std::vector<int> indices;
        std::vector<const Channel *> owners;
        for (int ch : order) {
            const Channel &c = bench.channels[ch];
            int index = int(c.select & 63);
            if (int(c.select >> 6) != core || std::count(indices.begin(), indices.end(), index)) continue;
            indices.push_back(index);
            owners.push_back(&c);
        }
        int n = int(indices.size());
        for (int k = 0; k < n; k++) {
            int from_end = n - 1 - k;
            bench.beats[last - from_end / STREAMS].push_back(
                {core, from_end % STREAMS, indices[size_t(k)], bench.value_for(*owners[size_t(k)])});
        }
    };
    auto channel_order = [] {
        std::vector<int> order;
        for (int ch = 0; ch < CHANNELS; ch++) order.push_back(ch);
        return order;
    };
    const std::vector<int> slot_order(SLOT_ORDER, SLOT_ORDER + CHANNELS);
    auto last_edge = [](const std::vector<double> &at) { return *std::max_element(at.begin(), at.end()); };
    auto all_written = [&](const char *name, long origin, const std::vector<int> &which) {
        std::vector<double> at = bench.edges(origin);
        for (int ch : which) check.check(at[size_t(ch)] >= 0, "%s: channel %d not written", name, ch);
        return at;
    };
    auto print_edges = [](const char *name, const std::vector<double> &at) {
        printf("dac_tb: %s, write edges after out_done", name);
        for (double edge : at)
            if (edge >= 0) printf(" %.1f", edge);
        printf("\n");
    };
    std::vector<int> every = channel_order();

    // Twelve channels on one core. Channels on one stream share a signal, so all twelve values
    // are presented in the cycle before out_done and every code is final in the same cycle. The
    // buses then write their first, second and third channels in three cycles after it.
    bench.stage = "worst case";
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0, 4 + 5 * (ch % STREAMS));
    bench.run(12);
    long worst_done = bench.cycle + 10;
    present(worst_done - 1, 0, every);
    step_at(worst_done, 1);
    bench.run(40);
    std::vector<double> worst = all_written("worst case", worst_done, every);
    for (int ch = 0; ch < CHANNELS; ch++) {
        double want = double(bench.tcode - 3 + ch % 3) + 1.5;
        check.check(worst[size_t(ch)] == want, "worst case: channel %d write edge %.1f cycles after out_done, expected %.1f",
                    ch, worst[size_t(ch)], want);
    }
    check.check(last_edge(worst) == double(bench.tdac) - 0.5, "worst case: last write edge %.1f cycles after out_done, expected %.1f",
                last_edge(worst), double(bench.tdac) - 0.5);
    std::vector<long> worst_rule(CHANNELS, -1);
    for (const Item &e : bench.step_items[worst_done]) worst_rule[size_t(e->channel)] = e->rule - worst_done;

    // Twelve different signals, presented over the last cycles before out_done in bus-slot
    // order, then in the reverse order, then with channel 11's signal in the out_done cycle
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0, ch);
    std::vector<std::vector<double>> spread;
    const char *spread_names[] = {"bus-slot order", "reverse bus-slot order", "channel 11 in the out_done cycle"};
    for (int variant = 0; variant < 3; variant++) {
        bench.stage = spread_names[variant];
        bench.run(12);
        long done = bench.cycle + 10;
        std::vector<int> order = slot_order;
        if (variant == 1) std::reverse(order.begin(), order.end());
        if (variant == 2) {
            order.pop_back();
            bench.beats[done].push_back({0, 0, 11, bench.value_for(bench.channels[11])});
        }
        present(done - 1, 0, order);
        step_at(done, 1);
        bench.run(40);
        spread.push_back(all_written(spread_names[variant], done, every));
        if (variant < 2)
            check.check(last_edge(spread.back()) <= double(bench.tdac) - 0.5, "%s: last write edge %.1f cycles after out_done",
                        spread_names[variant], last_edge(spread.back()));
    }
    bench.check_drained("twelve channels on one core");

    // Cores whose out_done come a cycle apart or together. Each pattern gives every channel a
    // core and every core an out_done offset, and the values come in the cycle before it.
    struct Split {
        const char *name;
        int core[CHANNELS];
        int offset[CORES];
    };
    const Split splits[] = {
        {"slot 2, 1, 0 on cores 0, 1, 2, out_done 0 1 2", {2, 1, 0, 2, 1, 0, 2, 1, 0, 2, 1, 0}, {0, 1, 2}},
        {"slot i on core i, out_done 0 1 2", {0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2}, {0, 1, 2}},
        {"slot i on core i, out_done 2 1 0", {0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2}, {2, 1, 0}},
        {"slot i on core i, out_done together", {0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2}, {0, 0, 0}},
        {"buses 0 and 1 on core 0, 2 and 3 on core 1, out_done together", {0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1}, {0, 0, 0}},
        {"two cores on each bus, out_done 1 0", {0, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0, 1}, {1, 0, 0}},
        {"mixed cores, out_done 0 0 1", {2, 0, 1, 1, 2, 0, 0, 1, 2, 2, 1, 0}, {0, 0, 1}},
    };
    std::vector<std::string> split_lines;
    bench.stage = "split cores";
    for (const Split &split : splits) {
        for (int ch = 0; ch < CHANNELS; ch++) point(ch, split.core[ch], 4 + 5 * (ch % STREAMS) + split.core[ch]);
        bench.run(12);
        long base = bench.cycle + 10;
        for (int c = 0; c < CORES; c++) {
            present(base + split.offset[c] - 1, c, every);
            step_at(base + split.offset[c], uint8_t(1 << c));
        }
        bench.run(40);
        std::string line = split.name;
        line += ", last edges";
        for (int c = 0; c < CORES; c++) {
            std::vector<int> mine;
            for (int ch = 0; ch < CHANNELS; ch++)
                if (split.core[ch] == c) mine.push_back(ch);
            if (mine.empty()) continue;
            std::vector<double> at = all_written(split.name, base + split.offset[c], mine);
            char text[64];
            snprintf(text, sizeof text, " %.1f", last_edge(at));
            line += text;
        }
        split_lines.push_back(line);
    }
    bench.check_drained("split cores");

    // A settings write meeting a channel's owed write. The twelve channels of the worst case,
    // with the target on gain 1 and offset 0, and one GAIN, OFFSET or SELECT write to it going
    // out in each cycle from the value's presentation to its write. The write must carry the
    // new code unless the setting reaches the block too late for it, and may come up to depth
    // cycles late, and the other channels of its bus one cycle.
    const double settings_value = 3000.25;
    const uint32_t new_gain = 0x0FF0000, new_offset = 0x10C0000;
    const int targets[] = {0, 4, 11};
    const char *kinds[] = {"GAIN", "OFFSET", "SELECT"};
    int settings_trials = 0, settings_new = 0, settings_old = 0;
    bench.stage = "settings write";
    long settings_delay[3] = {-100, -100, -100};
    for (int kind = 0; kind < 3; kind++)
        for (int target : targets) {
            long first = kind == 2 ? 0 : -2, last = worst_rule[size_t(target)] + 1;
            for (long offset = first; offset <= last; offset++) {
                for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0, 4 + 5 * (ch % STREAMS));
                Channel &t = bench.channels[target];
                t.gain = 0x0FE0000;
                t.offset = 0;
                channel_write(target, GAIN, t.gain);
                channel_write(target, OFFSET, t.offset);
                bench.run(12);
                long done = bench.cycle + 10;
                present(done - 1, 0, every);
                for (auto &beat : bench.beats[done - 1])
                    if (beat.index == int(t.select & 63)) beat.value = kh_double_to_word(settings_value);
                step_at(done, 1);
                for (int ch = 3 * (target / 3); ch < 3 * (target / 3) + 3; ch++) bench.extra_slack[ch] = 1;
                bench.extra_slack[target] = bench.depth;

                // The request is on the bus in cycle done + offset
                bench.run_to(done + offset - 1);
                uint64_t word = kh_double_to_word(settings_value);
                uint32_t old_code = Bench::code_of(word, t);
                uint32_t reg = kind == 0 ? GAIN : kind == 1 ? OFFSET : SELECT;
                uint32_t value = kind == 0 ? new_gain : kind == 1 ? new_offset : uint32_t(63);
                if (kind == 0) t.gain = value;
                if (kind == 1) t.offset = value;
                if (kind == 2) t.select = value;
                uint32_t new_code = Bench::code_of(word, t);
                check.check(kind == 2 || new_code != old_code, "settings write: codes %u and %u do not tell %s apart", old_code,
                            new_code, kinds[kind]);
                long request = done + offset, rule = done + worst_rule[size_t(target)];
                for (const Item &e : bench.expected[target])
                    if (e->origin == done) {
                        e->code = request + 2 < rule ? new_code : old_code;
                        e->alternative = request + 2 < rule || request + 1 > rule ? NO_CODE : new_code;
                        e->slack = bench.depth;
                    }
                for (int ch = 3 * (target / 3); ch < 3 * (target / 3) + 3; ch++)
                    for (const Item &e : bench.expected[ch])
                        if (e->origin == done && ch != target) e->slack = 1;
                channel_write(target, reg, value);
                bench.run(40);
                for (int &slack : bench.extra_slack) slack = 0;

                std::vector<double> at = all_written("settings write", done, every);
                uint32_t wrote = bench.last_code[target];
                settings_trials++;
                if (kind < 2) (wrote == new_code ? settings_new : settings_old)++;
                for (const Item &e : bench.step_items[done])
                    if (e->channel == target && e->written >= 0)
                        settings_delay[kind] = std::max(settings_delay[kind], e->written - e->rule);

                // The next out_done writes the new setting's code from a new value
                long next = bench.cycle + 10;
                present(next - 1, 0, every);
                step_at(next, 1);
                bench.run(40);
                all_written("settings write, next step", next, every);
            }
        }
    bench.check_drained("settings writes");

    // Faults. A fault at out_done writes every channel's safe code, two cycles after it. Only
    // channel 0's signal comes in the faulting step, so the other channels that do not share it
    // hold a value of the step before, which the fault does not mark.
    bench.stage = "fault at out_done";
    for (int ch = 0; ch < CHANNELS; ch++) {
        point(ch, 0, 4 + 5 * (ch % STREAMS));
        bench.channels[ch].safe = uint32_t(bench.random() % 16384);
        channel_write(ch, SAFE, bench.channels[ch].safe);
    }
    bench.step_events[bench.cycle + 2].first |= 1;
    bench.run(12);
    long fault_done = bench.cycle + 10;
    present(fault_done - 1, 0, {0});
    bench.out_events[fault_done] = {1, 1};
    bench.step_events[fault_done + 10] = {1, 1};
    bench.run(40);
    std::vector<double> fault_at = all_written("fault at out_done", fault_done, every);
    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(fault_at[size_t(ch)] == double(2 + ch % 3) + 1.5,
                    "fault at out_done: channel %d write edge %.1f cycles after out_done, expected %.1f", ch,
                    fault_at[size_t(ch)], double(2 + ch % 3) + 1.5);
    bench.check_drained("fault at out_done");
    bench.core_fault = 0;
    bench.dut->core_fault = 0;

    // A fault at step_done, from the out_done cycle on and long after the writes. Channels 3, 7
    // and 11 are on core 1, which does not fault. Core 0 presents nothing after its fault, and
    // each of its channels must write the step's code and then its safe code.
    bench.stage = "late fault";
    const int late_phases[] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 20};
    std::vector<std::string> late_lines;
    for (int phase : late_phases) {
        for (int ch = 0; ch < CHANNELS; ch++) {
            int core = ch % 4 == 3 ? 1 : 0;
            point(ch, core, 4 + 5 * (ch % STREAMS) + core);
        }

        // Safe codes apart from the step's codes, so that each write tells which it is. The
        // values are drawn first and presented once the safe codes are written.
        const long drawn = -1000;
        for (int c = 0; c < 2; c++) present(drawn, c, every);
        std::vector<Bench::Beat> values = bench.beats[drawn];
        bench.beats.erase(drawn);
        for (int ch = 0; ch < CHANNELS; ch++) {
            Channel &c = bench.channels[ch];
            uint32_t step_code = 0;
            for (const auto &beat : values)
                if (beat.core == int(c.select >> 6) && beat.index == int(c.select & 63)) step_code = Bench::code_of(beat.value, c);
            c.safe = (step_code + 0x2000 + uint32_t(ch)) & 0x3FFF;
            channel_write(ch, SAFE, c.safe);
        }
        bench.run(12);
        long done = bench.cycle + 10;
        bench.beats[done - 1] = values;
        bench.out_events[done].first |= 3;
        bench.step_events[done + phase].first |= 3;
        bench.step_events[done + phase].second |= 1;
        size_t forced_from = bench.forced_items.size();
        bench.run(40);
        std::vector<double> at = all_written("late fault", done, every);
        double safe_first = 1e9, safe_last = -1;
        int forced = 0;
        for (size_t k = forced_from; k < bench.forced_items.size(); k++) {
            const Item &e = bench.forced_items[k];
            check.check(e->written >= 0, "late fault at %d: channel %d safe write never came", phase, e->channel);
            if (e->written < 0) continue;
            forced++;
            double edge = double(e->written - done) + 1.5;
            safe_first = std::min(safe_first, edge);
            safe_last = std::max(safe_last, edge);
        }
        check.check(forced == 9, "late fault at %d: %d safe writes, expected 9", phase, forced);
        char text[160];
        if (forced)
            snprintf(text, sizeof text, "step_done %d after out_done, last code edge %.1f, safe write edges %.1f to %.1f",
                     phase, last_edge(at), safe_first, safe_last);
        else
            snprintf(text, sizeof text, "step_done %d after out_done, last code edge %.1f, no safe write", phase, last_edge(at));
        late_lines.push_back(text);
        bench.check_drained("late fault");
        bench.core_fault = 0;
        bench.dut->core_fault = 0;
    }

    // CODE reads back the last code of each channel
    bench.stage = "resets";
    for (int ch = 0; ch < CHANNELS; ch++) {
        uint32_t code = channel_read(ch, CODE);
        check.check(code == bench.last_code[ch], "channel %d CODE reads %u, last written %u", ch, code, bench.last_code[ch]);
    }

    // A control reset alone keeps the settings and drops the operands, so an out_done then writes
    // the code of a zero operand. The first access comes in the cycle after the reset.
    bench.dut->rst_ctl = 1;
    bench.run(3);
    bench.dut->rst_ctl = 0;
    check.check(channel_read(0, OFFSET) == bench.channels[0].offset, "channel 0 OFFSET lost in a control reset");
    for (int ch = 1; ch < CHANNELS; ch++)
        check.check(channel_read(ch, OFFSET) == bench.channels[ch].offset, "channel %d OFFSET lost in a control reset", ch);
    bench.drop_operands();
    long zero_done = bench.cycle + 5;
    step_at(zero_done, 3);
    bench.run(30);
    all_written("after a control reset", zero_done, every);
    bench.check_drained("after a control reset");

    // A configuration reset clears the settings. Every channel then selects y0 of core 0 with
    // zero gain and offset, so an out_done of core 0 writes code 0 on all twelve.
    bench.dut->rst_ctl = 1;
    bench.dut->rst_cfg = 1;
    bench.run(3);
    bench.dut->rst_ctl = 0;
    bench.dut->rst_cfg = 0;
    check.check(channel_read(0, GAIN) == 0, "channel 0 GAIN reads nonzero in the first cycle after the configuration reset");
    registers_zero("after the configuration reset");
    for (Channel &c : bench.channels) c = Channel();
    bench.drop_operands();
    long start = bench.cycle;
    bench.beats[start + 3].push_back({0, 0, 0, kh_double_to_word(1000.5)});
    step_at(start + 6, 1);
    bench.run(30);
    all_written("after the configuration reset", start + 6, every);
    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(bench.last_code[ch] == 0, "channel %d: code %u after the configuration reset, expected 0", ch,
                    bench.last_code[ch]);
    bench.check_drained("after the configuration reset");

    // SELECT write that moves channel 11 from signal 21 of core 2 to signal 9 of core 1. Channels 9
    // and 10 either select signals 22 and 23 of the old core, so that their writes of a step go
    // ahead of channel 11's on its bus, or idle signals of core 0. Channels 0 to 8 select idle
    // signals of core 0, which gives no out_done here. Every value has a code of its own: those of
    // a step that faults at out_done are never written, the others only where the rule puts them.
    bench.stage = "move";
    const int moved = 11, old_core = 2, new_core = 1;
    const uint32_t old_select = old_core << 6 | 21, new_select = new_core << 6 | 9;
    const uint32_t lower_old[2] = {old_core << 6 | 22, old_core << 6 | 23};
    const uint32_t lower_new[2] = {new_core << 6 | 22, new_core << 6 | 23};
    const uint32_t lower_idle[2] = {62, 61};
    auto exact_operand = [&](double y) {
        uint64_t word = kh_double_to_word(y);
        check.check((word & 0x3FFFF) == 0, "move: bench: %g is not an operand", y);
        return uint32_t(word >> 18);
    };
    for (int ch = 0; ch < CHANNELS; ch++) {
        Channel &c = bench.channels[ch];
        c.select = ch < 9 ? uint32_t(40 + ch) : ch == moved ? old_select : lower_idle[ch - 9];
        channel_write(ch, SELECT, c.select);
        if (ch < 9) continue;
        c.gain = exact_operand(1000.0);
        c.offset = exact_operand(100.0);
        c.safe = ch == moved ? 6557 : 6600 + 100 * uint32_t(ch - 9);
        channel_write(ch, GAIN, c.gain);
        channel_write(ch, OFFSET, c.offset);
        channel_write(ch, SAFE, c.safe);
    }

    // Values and their codes at GAIN 1000.0 and OFFSET 100.0
    struct Planned {
        double y;
        uint32_t code;
        bool faulted;
    };
    const Planned prior = {3.0, 3100, false}, old_good = {3.953, 4053, false}, old_bad = {5.953, 6053, true},
                  tail_good = {4.453, 4553, false}, tail_bad = {7.953, 8053, true}, new_good = {4.921, 5021, false},
                  new_bad = {6.931, 7031, true};
    const Planned lower_prior[2] = {{3.3, 3400, false}, {3.5, 3600, false}};
    const Planned lower_good[2] = {{3.75, 3850, false}, {3.85, 3950, false}};
    const Planned lower_bad[2] = {{6.25, 6350, true}, {6.35, 6450, true}};
    std::vector<Planned> planned = {prior, old_good, old_bad, tail_good, tail_bad, new_good, new_bad};
    for (int k = 0; k < 2; k++)
        for (const Planned &v : {lower_prior[k], lower_good[k], lower_bad[k]}) planned.push_back(v);
    std::set<uint32_t> faulted_codes[CHANNELS], good_codes;
    for (const Planned &v : planned)
        for (int ch = 9; ch < CHANNELS; ch++) {
            uint32_t code = Bench::code_of(kh_double_to_word(v.y), bench.channels[ch]);
            check.check(code == v.code, "move: bench: %g gives code %u on channel %d, planned %u", v.y, code, ch, v.code);
            (v.faulted ? faulted_codes[ch] : good_codes).insert(code);
        }
    for (int ch = 9; ch < CHANNELS; ch++) {
        for (uint32_t code : faulted_codes[ch])
            check.check(!good_codes.count(code) && code != bench.channels[ch].safe,
                        "move: bench: faulted code %u is also a good or a safe code", code);
        check.check(!good_codes.count(bench.channels[ch].safe), "move: bench: safe code of channel %d is a good code", ch);
    }

    std::string move_name;
    long move_anchor = 0, move_faulted_checks = 0, move_faulted_writes = 0;
    struct Seen {
        int channel;
        long cycle;
        uint32_t code;
    };
    std::vector<Seen> seen;

    // The channel under test and its bus, and its SELECT after the move
    int target = moved;
    uint32_t target_select = new_select;
    const char *case_name = "move";
    bool check_faulted = true;
    bench.exact[moved] = true;
    bench.on_write = [&](int ch, uint32_t code) {
        if (ch / 3 != target / 3) return;
        seen.push_back({ch, bench.cycle, code});
        if (!check_faulted) return;
        move_faulted_checks++;
        move_faulted_writes += !check.check(!faulted_codes[ch].count(code) || code == bench.channels[ch].safe,
                    "move: %s: channel %d wrote %u in cycle d%+ld, the code of a value of a step that faulted at out_done",
                    move_name.c_str(), ch, code, bench.cycle - move_anchor);
    };

    long select_at = -1;
    bench.drive = [&] {
        if (bench.cycle != select_at) return;
        check.check(!bench.bus_pending && !bench.bus_issued, "%s: bench: bus busy at the SELECT write", case_name);
        bench.bus_pending = true;
        bench.bus_we = true;
        bench.bus_address = CHANNEL_BASE + 0x20 * uint32_t(target) + SELECT;
        bench.bus_wdata = target_select;
        bench.bus_done = false;
        bench.channels[target].select = target_select;
    };

    auto set_lower = [&](const uint32_t *select) {
        for (int k = 0; k < 2; k++)
            if (bench.channels[9 + k].select != select[k]) {
                bench.channels[9 + k].select = select[k];
                channel_write(9 + k, SELECT, select[k]);
            }
    };

    // Stimulus of a sub-case, placed once its expected writes are known
    std::vector<std::pair<long, Bench::Beat>> pending;
    auto put_beat = [&](long at, int core, int index, double y) {
        int stream = 0;
        for (const auto &beat : pending)
            if (beat.first == at && beat.second.core == core) stream = std::max(stream, beat.second.stream + 1);
        check.check(stream < STREAMS, "%s: bench: more than %d values of core %d in cycle %ld", case_name, STREAMS, core, at);
        pending.push_back({at, {core, stream, index, kh_double_to_word(y)}});
    };
    auto show = [&](MovePlan &plan, long at, int core, const Planned &v) {
        plan.shown.push_back({at, core, v.code});
        put_beat(at, core, core == old_core ? int(old_select & 63) : int(new_select & 63), v.y);
    };
    auto put_step = [&](MovePlan &plan, int core, long done, long end, bool fault, bool late = false) {
        plan.steps.push_back({core, done, end, fault, late});
    };

    // Each sub-case starts with the channel back on the old core and a step of it that gives the
    // channel a good value (prior). The lower channels take that step too when they share the bus.
    auto begin = [&](MovePlan &plan, bool lower_on_old, long &preamble) {
        if (bench.channels[moved].select != old_select) {
            bench.channels[moved].select = old_select;
            channel_write(moved, SELECT, old_select);
        }
        seen.clear();
        pending.clear();
        preamble = bench.cycle + 10;
        plan.from = old_core;
        plan.to = new_core;
        plan.safe = bench.channels[moved].safe;
        plan.settle = bench.tcode - 3;
        show(plan, preamble, old_core, prior);
        put_step(plan, old_core, preamble + 1, preamble + 3, false);
        if (lower_on_old)
            for (int k = 0; k < 2; k++) {
                put_beat(preamble - 1, old_core, int(lower_old[k] & 63), lower_prior[k].y);
                kept_write(plan.lower, preamble + 1, preamble - 1, false, plan.settle);
            }
    };

    // +wrong_list=1 prints the writes of every failing sub-case of this case and the ones after it. The
    // sub-cases where a value enters the operand in the tap cycle of the channel's out_done over a
    // marked value are counted.
    const bool wrong_list = plusarg(argc, argv, "wrong_list", 0) != 0;
    struct Tally {
        long cases = 0, writes = 0, joined = 0, safe = 0, forced = 0, wrong = 0, wrong_cases = 0, lower = 0, collided = 0,
             decided = 0;
        std::string first_decided;
    };
    Tally move_tally, late_tally;
    Tally *tally = &move_tally;
    long move_over_marked = 0;
    std::string first_over_marked;
    auto finish = [&](MovePlan &plan, long end) {
        std::vector<MoveWrite> want = planned_writes(plan);
        tally->collided += plan.collided;
        if (plan.order_decides && !tally->decided++) tally->first_decided = plan.name;
        check.check(plan.open.empty(), "%s: %s: bench: %s", case_name, plan.name.c_str(), plan.open.c_str());
        if (tally == &move_tally && std::any_of(want.begin(), want.end(), [](const MoveWrite &w) { return w.replaces_marked; }))
            if (!move_over_marked++) first_over_marked = plan.name;
        for (const auto &beat : pending) bench.beats[beat.first].push_back(beat.second);
        for (const CoreStep &step : plan.steps) {
            uint8_t bit = uint8_t(1 << step.core);
            bench.out_events[step.done].first |= bit;
            bench.step_events[step.end].first |= bit;
            if (step.fault) bench.out_events[step.done].second |= bit;
            if (step.fault || step.late) bench.step_events[step.end].second |= bit;
        }
        select_at = plan.moves ? plan.r : -1;
        move_name = plan.name;
        move_anchor = plan.anchor;
        long request_before = bench.bus_request;
        bench.run_to(end);
        if (plan.moves)
            check.check(bench.bus_request == plan.r, "%s: bench: SELECT write at the port in cycle %ld, planned %ld", case_name,
                        bench.bus_request, plan.r);
        else
            check.check(bench.bus_request == request_before, "%s: bench: a bus request in a sub-case without a move", case_name);
        bench.core_fault = 0;
        bench.dut->core_fault = 0;

        std::vector<Seen> mine;
        std::vector<long> lower;
        for (const Seen &w : seen)
            if (w.channel == target) mine.push_back(w);
            else lower.push_back(w.cycle);
        long d = plan.anchor, wrong = 0;
        for (size_t k = 0; k < std::max(mine.size(), want.size()); k++) {
            bool ok;
            if (k >= mine.size())
                ok = check.check(false, "%s: %s: channel %d write of %u due in cycle d%+ld never came", case_name,
                                 plan.name.c_str(), target, want[k].code, want[k].cycle - d);
            else if (k >= want.size())
                ok = check.check(false, "%s: %s: channel %d wrote %u in cycle d%+ld, no write due", case_name, plan.name.c_str(),
                                 target, mine[k].code, mine[k].cycle - d);
            else
                ok = check.check(mine[k].cycle == want[k].cycle && mine[k].code == want[k].code,
                                 "%s: %s: channel %d wrote %u in cycle d%+ld, expected %u in cycle d%+ld", case_name,
                                 plan.name.c_str(), target, mine[k].code, mine[k].cycle - d, want[k].code, want[k].cycle - d);
            wrong += !ok;
        }
        if (wrong && wrong_list) {
            printf("dac_tb: %s, wrong: %s:", case_name, plan.name.c_str());
            for (const Seen &w : mine) printf(" %u in d%+ld", w.code, w.cycle - d);
            printf(", expected");
            for (const MoveWrite &w : want) printf(" %u%s in d%+ld", w.code, w.forced ? " (forced)" : "", w.cycle - d);
            printf("\n");
        }
        for (const MoveWrite &w : want) {
            tally->writes++;
            tally->joined += w.joined;
            tally->safe += w.safe;
            tally->forced += w.forced;
        }
        std::sort(lower.begin(), lower.end());
        std::sort(plan.lower.begin(), plan.lower.end());
        std::string got, rule;
        char text[24];
        for (long c : lower) got += (snprintf(text, sizeof text, " d%+ld", c - d), text);
        for (long c : plan.lower) rule += (snprintf(text, sizeof text, " d%+ld", c - d), text);
        check.check(lower == plan.lower, "%s: %s: the other channels of bus %d wrote in cycles%s, the rule gives%s", case_name,
                    plan.name.c_str(), target / 3, got.c_str(), rule.c_str());
        tally->lower += long(lower.size());
        tally->cases++;
        tally->wrong += wrong;
        tally->wrong_cases += wrong > 0;
        return mine;
    };

    // The reported input: channel 11's value of the old core's last step faults at out_done, and
    // the new core's out_done follows a cycle later without a fault
    std::vector<std::string> reported_lines;
    for (long rd = 0; rd <= 1; rd++) {
        MovePlan plan;
        long preamble;
        set_lower(lower_old);
        begin(plan, true, preamble);
        long d = preamble + 16;
        plan.anchor = d;
        plan.r = d + rd;
        plan.name = "reported input, r = d+" + std::to_string(rd);
        show(plan, d - 1, old_core, old_bad);
        put_step(plan, old_core, d, d + 12, true);
        put_step(plan, new_core, d + 1, d + 7, false);
        for (int k = 0; k < 2; k++) {
            put_beat(d - 2, old_core, int(lower_old[k] & 63), lower_bad[k].y);
            kept_write(plan.lower, d, d - 2, true, plan.settle);
        }
        std::vector<Seen> mine = finish(plan, d + 40);
        std::string line = plan.name + ":";
        long after_preamble = 0;
        for (const Seen &w : mine)
            if (w.cycle > d) {
                after_preamble++;
                line += " " + std::to_string(w.code) + " in cycle d+" + std::to_string(w.cycle - d);
            }
        check.check(after_preamble == 1 && !mine.empty() && mine.back().code == plan.safe,
                    "move: %s: channel %d: %ld writes after d, expected one with the safe code %u", plan.name.c_str(),
                    moved, after_preamble, plan.safe);
        reported_lines.push_back(line);
    }

    // Sweep: the old core's out_done in d with and without out_fault and with the signal in d - 1,
    // not presented, or also in d + 1; the SELECT write in r = d - 3 to d + 4; the new core's
    // out_done in r + 1 to r + 8 with and without out_fault, and its signal in r + 1 (not taken),
    // r + 2, p or p + 1; then a later out_done of the new core
    const char *old_shown[] = {"s at d-1", "s not presented", "s at d-1 and d+1"};
    const char *new_shown[] = {"t at r+1", "t at r+2", "t at p", "t at p+1"};
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_old : lower_idle);
        for (int old_fault = 0; old_fault < 2; old_fault++)
            for (int old_values = 0; old_values < 3; old_values++)
                for (long rd = -3; rd <= 4; rd++)
                    for (long pr = 1; pr <= 8; pr++)
                        for (int new_fault = 0; new_fault < 2; new_fault++)
                            for (int new_at = 0; new_at < 4; new_at++) {
                                if (new_at == 2 && pr == 1) continue;
                                MovePlan plan;
                                long preamble;
                                begin(plan, crowded, preamble);
                                long d = preamble + 16, r = d + rd, p = r + pr;
                                plan.anchor = d;
                                plan.r = r;
                                char name[200];
                                snprintf(name, sizeof name, "old out_done%s, %s, r = d%+ld, new out_done r+%ld%s, %s, %s",
                                         old_fault ? " with out_fault" : "", old_shown[old_values], rd, pr,
                                         new_fault ? " with out_fault" : "", new_shown[new_at],
                                         crowded ? "bus shared" : "alone on its bus");
                                plan.name = name;
                                if (old_values != 1) show(plan, d - 1, old_core, old_fault ? old_bad : old_good);
                                if (old_values == 2) show(plan, d + 1, old_core, old_fault ? tail_bad : tail_good);
                                put_step(plan, old_core, d, d + 12, old_fault);
                                long x = new_at == 0 ? r + 1 : new_at == 1 ? r + 2 : new_at == 2 ? p : p + 1;
                                show(plan, x, new_core, new_fault ? new_bad : new_good);
                                put_step(plan, new_core, p, p + 6, new_fault);
                                put_step(plan, new_core, d + 32, d + 35, false);
                                if (crowded)
                                    for (int k = 0; k < 2; k++) {
                                        put_beat(d - 2, old_core, int(lower_old[k] & 63),
                                                 old_fault ? lower_bad[k].y : lower_good[k].y);
                                        kept_write(plan.lower, d, d - 2, old_fault, plan.settle);
                                    }
                                finish(plan, d + 48);
                            }
    }

    // A move long after a fault: the old core faults at out_done in d and halts, the new core
    // presents the signal in x = d + 100, and the SELECT write comes from x - 3 to x + 20. Up to
    // x - 2 the value is taken, and from x - 1 the channel still holds the marked value at the new
    // core's out_done in x + 24.
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_new : lower_idle);
        for (long k = -3; k <= 20; k++) {
            MovePlan plan;
            long preamble;
            begin(plan, false, preamble);
            long d = preamble + 16, x = d + 100, p = x + 24;
            plan.anchor = d;
            plan.r = x + k;
            plan.name = "long after a fault, r = x" + std::string(k < 0 ? "" : "+") + std::to_string(k) +
                        (crowded ? ", bus shared" : ", alone on its bus");
            show(plan, d - 1, old_core, old_bad);
            put_step(plan, old_core, d, d + 12, true);
            show(plan, x, new_core, new_good);
            put_step(plan, new_core, p, p + 6, false);
            if (crowded)
                for (int j = 0; j < 2; j++) {
                    put_beat(x - 4, new_core, int(lower_new[j] & 63), lower_good[j].y);
                    kept_write(plan.lower, p, x - 4, false, plan.settle);
                }
            finish(plan, p + 20);
        }
    }

    // The old core steps again after its fault at out_done, with the signal from two cycles before
    // its next out_done (q) to one after it, and the SELECT write comes later. The write at q
    // carries the new value's code, or the safe code when the step does not present the signal.
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_old : lower_idle);
        for (long k = -2; k <= 1; k++) {
            MovePlan plan;
            long preamble;
            begin(plan, crowded, preamble);
            long d = preamble + 16, q = d + 40;
            plan.anchor = d;
            plan.r = q + 30;
            plan.name = "old core again after its fault, s at q" + std::string(k < 0 ? "" : "+") + std::to_string(k) +
                        (crowded ? ", bus shared" : ", alone on its bus");
            show(plan, d - 1, old_core, old_bad);
            put_step(plan, old_core, d, d + 12, true);
            show(plan, q + k, old_core, old_good);
            put_step(plan, old_core, q, q + 6, false);
            if (crowded)
                for (int j = 0; j < 2; j++) {
                    put_beat(d - 2, old_core, int(lower_old[j] & 63), lower_bad[j].y);
                    kept_write(plan.lower, d, d - 2, true, plan.settle);
                    put_beat(q - 3, old_core, int(lower_old[j] & 63), lower_good[j].y);
                    kept_write(plan.lower, q, q - 3, false, plan.settle);
                }
            finish(plan, q + 40);
        }
    }

    // late_hist: a step that faults at step_done with the channel's history term presented after
    // its out_done, then a resume. A term dropped at that step_done never reaches the pin, so the
    // core's next out_done writes the j that the core kept from the step before.
    bench.stage = "late_hist";
    case_name = "late_hist";
    tally = &late_tally;
    check_faulted = false;
    auto show_on = [&](MovePlan &plan, long at, int core, int index, const Planned &v) {
        plan.shown.push_back({at, core, v.code});
        plan.shown.back().signal = index;
        put_beat(at, core, index, v.y);
    };
    auto begin_on = [&](MovePlan &plan, uint32_t select, long &preamble) {
        if (bench.channels[target].select != select) {
            bench.channels[target].select = select;
            channel_write(target, SELECT, select);
        }
        seen.clear();
        pending.clear();
        preamble = bench.cycle + 10;
        plan.from = plan.to = int(select >> 6);
        plan.moves = false;
        plan.safe = bench.channels[target].safe;
        plan.settle = bench.tcode - 3;
    };
    auto write_list = [](const std::vector<Seen> &writes, long d) {
        std::string line;
        char text[40];
        for (const Seen &w : writes) line += (snprintf(text, sizeof text, " %u in d%+ld", w.code, w.cycle - d), text);
        return line;
    };

    // The reported input: channel 6 on j00 of core 0, GAIN 1500.0, OFFSET 8000.0, SAFE_CODE 555,
    // step_done with step_fault 3 cycles after out_done and the term in x between them. After the
    // resume the core's out_done comes before it presents the term again. The other channels
    // leave core 0 meanwhile.
    std::vector<std::string> hist_lines;
    long late_reported = 0, late_terms = 0, late_values = 0, late_left_out = 0;
    const int reported = 6;
    for (int ch = 0; ch < 11; ch++)
        if (ch != reported) {
            bench.channels[ch].select = uint32_t(1 << 6 | (40 + ch));
            channel_write(ch, SELECT, bench.channels[ch].select);
        }
    {
        Channel &c = bench.channels[reported];
        c.gain = exact_operand(1500.0);
        c.offset = exact_operand(8000.0);
        c.safe = 555;
        channel_write(reported, GAIN, c.gain);
        channel_write(reported, OFFSET, c.offset);
        channel_write(reported, SAFE, c.safe);
    }
    const Planned reported_prior = {1.0, 9500, false}, reported_kept = {2.0, 11000, false},
                  reported_new = {-2.0, 5000, false}, reported_again = {3.0, 12500, false};
    for (const Planned &v : {reported_prior, reported_kept, reported_new, reported_again}) {
        uint32_t code = Bench::code_of(kh_double_to_word(v.y), bench.channels[reported]);
        check.check(code == v.code, "late_hist: bench: %g gives code %u on channel %d, planned %u", v.y, code, reported, v.code);
    }
    target = reported;
    bench.exact[reported] = true;
    for (long k = 1; k <= 3; k++) {
        MovePlan plan;
        long preamble;
        begin_on(plan, 0x20, preamble);
        show_on(plan, preamble, 0, 32, reported_prior);
        put_step(plan, 0, preamble + 1, preamble + 4, false);
        show_on(plan, preamble + 2, 0, 32, reported_kept);
        long d = preamble + 16, s = d + 3, resume = d + 40, next = resume + 30;
        plan.anchor = d;
        plan.name = "reported input, x = d+" + std::to_string(k);
        show_on(plan, d + k, 0, 32, reported_new);
        put_step(plan, 0, d, s, false, true);
        put_step(plan, 0, resume, resume + 6, false);
        show_on(plan, resume + 1, 0, 32, reported_again);
        put_step(plan, 0, next, next + 3, false);
        std::vector<Seen> mine = finish(plan, next + 20);
        const Seen *resumed = nullptr;
        for (const Seen &w : mine)
            if (w.cycle > resume && !resumed) resumed = &w;
        check.check(resumed && resumed->code == reported_kept.code,
                    "late_hist: %s: channel %d: first write after the resume %u, expected %u, the j that the core kept",
                    plan.name.c_str(), reported, resumed ? resumed->code : NO_CODE, reported_kept.code);
        hist_lines.push_back(plan.name + ", s = d+3, resume out_done d+40:" + write_list(mine, d));
        late_reported++;
    }
    bench.exact[reported] = false;
    for (int ch = 0; ch < 9; ch++) {
        bench.channels[ch].select = uint32_t(40 + ch);
        channel_write(ch, SELECT, bench.channels[ch].select);
    }

    // Channel 11 on j01 of core 2. The term comes in x = d to s, d itself as a control that
    // belongs to the values up to out_done, with step_done 0 to 14 cycles after out_done, no fault,
    // a fault at step_done or one at out_done. The step's own write is still owed at step_done
    // when s is close to d, and more often with channels 9 and 10 on core 1 writing first. The
    // core's next out_done is in d + 40, with the term presented again before it, after it or not
    // at all, and one more out_done 30 cycles later.
    target = moved;
    const Planned hist_kept = {3.625, 3725, false}, hist_new = {5.375, 5475, false}, hist_again = {4.125, 4225, false},
                  stale_y = {3.375, 3475, false}, fresh_y = {4.875, 4975, false}, moved_term = {4.625, 4725, false};
    std::set<uint32_t> late_codes = {prior.code, new_good.code, bench.channels[moved].safe};
    for (const Planned &v : {hist_kept, hist_new, hist_again, stale_y, fresh_y, moved_term}) {
        uint32_t code = Bench::code_of(kh_double_to_word(v.y), bench.channels[moved]);
        check.check(code == v.code, "late_hist: bench: %g gives code %u on channel %d, planned %u", v.y, code, moved, v.code);
        check.check(late_codes.insert(code).second, "late_hist: bench: code %u planned twice", code);
    }
    const uint32_t hist_select = old_core << 6 | 33;
    const long distances[] = {0, 1, 2, 3, 4, 6, 10, 11, 12, 13, 14};
    const char *fault_names[] = {"no fault", "step_fault", "out_fault"};
    const char *again_names[] = {"not presented again", "again at d+38", "again at d+41"};
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_new : lower_idle);
        for (long distance : distances) {
            std::set<long> places = {0, 1, 2, distance / 2, distance - 1, distance};
            for (long k : places) {
                if (k < 0 || k > distance) continue;
                for (int fault = 0; fault < 3; fault++)
                    for (int again = 0; again < 3; again++) {
                        MovePlan plan;
                        long preamble;
                        begin_on(plan, hist_select, preamble);
                        show_on(plan, preamble, old_core, 33, prior);
                        put_step(plan, old_core, preamble + 1, preamble + 4, false);
                        show_on(plan, preamble + 2, old_core, 33, hist_kept);
                        long d = preamble + 16, s = d + distance, resume = d + 40, next = resume + 30;
                        plan.anchor = d;
                        char name[160];
                        snprintf(name, sizeof name, "s = d+%ld, j at d+%ld, %s, %s, %s", distance, k, fault_names[fault],
                                 again_names[again], crowded ? "bus shared" : "alone on its bus");
                        plan.name = name;
                        show_on(plan, d + k, old_core, 33, hist_new);
                        put_step(plan, old_core, d, s, fault == 2, fault == 1);
                        if (crowded) {
                            put_step(plan, new_core, d, d + 12, false);
                            for (int j = 0; j < 2; j++) {
                                put_beat(d - 4, new_core, int(lower_new[j] & 63), lower_good[j].y);
                                kept_write(plan.lower, d, d - 4, false, plan.settle);
                            }
                        }
                        put_step(plan, old_core, resume, resume + 6, false);
                        if (again) show_on(plan, again == 1 ? resume - 2 : resume + 1, old_core, 33, hist_again);
                        put_step(plan, old_core, next, next + 3, false);
                        finish(plan, next + 20);
                        late_terms++;
                    }
            }
        }
    }

    // Channel 11 keeps core 2's term (x = d + 1) aside for its step_done in s = d + 8 or d + 14 and
    // moves to j02 of core 1 by a SELECT write in r = d to d + 5. Core 1's out_done is in p = r + 1
    // or r + 3 and its term comes in its own tail, from p + 1 to s + 3, with its step_done then or 3
    // cycles later. That term replaces the kept one, also when it comes in s + 1 and the kept one
    // would enter at the end of s + 2, so with step_fault on core 1 it is dropped and the operand
    // keeps hist_kept. With out_fault on core 1 it is not taken at all, and the kept one enters after
    // s. Core 1's out_done in d + 60 writes what the channel holds.
    const uint32_t moved_select = new_core << 6 | 34;
    const char *moved_faults[] = {"no fault", "step_fault", "out_fault"};
    const char *moved_places[] = {"p+1", "s-1", "s", "s+1", "s+3"};
    const long after_s[] = {0, -1, 0, 1, 3};
    long late_moved = 0;
    target_select = moved_select;
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_old : lower_idle);
        for (long kept_for : {8L, 14L})
            for (long rd : {0L, 2L, 5L})
                for (long pr : {1L, 3L})
                    for (int place = 0; place < 5; place++)
                        for (long tail_for : {0L, 3L})
                            for (int fault = 0; fault < 3; fault++) {
                                long s_offset = kept_for, p_offset = rd + pr;
                                long x_offset = place == 0 ? p_offset + 1 : s_offset + after_s[place];
                                if (place > 0 && x_offset <= p_offset + 1) continue;
                                MovePlan plan;
                                long preamble;
                                begin_on(plan, hist_select, preamble);
                                show_on(plan, preamble, old_core, 33, prior);
                                put_step(plan, old_core, preamble + 1, preamble + 4, false);
                                show_on(plan, preamble + 2, old_core, 33, hist_kept);
                                long d = preamble + 16, s = d + s_offset, r = d + rd, p = d + p_offset, x = d + x_offset,
                                     later = d + 60;
                                plan.anchor = d;
                                plan.from = old_core;
                                plan.to = new_core;
                                plan.moves = true;
                                plan.r = r;
                                char name[200];
                                snprintf(name, sizeof name,
                                         "term kept for s = d+%ld, r = d+%ld, core 1 out_done r+%ld with %s, its term at %s, "
                                         "its step_done %ld later, %s",
                                         kept_for, rd, pr, moved_faults[fault], moved_places[place], tail_for,
                                         crowded ? "bus shared" : "alone on its bus");
                                plan.name = name;
                                show_on(plan, d + 1, old_core, 33, hist_new);
                                put_step(plan, old_core, d, s, false);
                                show_on(plan, x, new_core, int(moved_select & 63), moved_term);
                                put_step(plan, new_core, p, x + tail_for, fault == 2, fault == 1);
                                put_step(plan, new_core, later, later + 3, false);
                                if (crowded)
                                    for (int j = 0; j < 2; j++) {
                                        put_beat(preamble - 1, old_core, int(lower_old[j] & 63), lower_prior[j].y);
                                        kept_write(plan.lower, preamble + 1, preamble - 1, false, plan.settle);
                                        put_beat(d - 2, old_core, int(lower_old[j] & 63), lower_good[j].y);
                                        kept_write(plan.lower, d, d - 2, false, plan.settle);
                                    }

                                std::vector<Seen> mine = finish(plan, later + 20);
                                late_moved++;
                                if (kept_for == 8 && rd == 2 && pr == 1 && place == 1 && tail_for == 3 && !crowded)
                                    hist_lines.push_back(plan.name + ":" + write_list(mine, d));
                            }
    }
    check.check(late_tally.decided > 0,
                "late_hist: bench: no moved-term sub-case whose writes depend on the taken-aside value replacing the kept one");

    // A y of a step that faults at step_done alone (stale_y in d - 1 or d) is marked for the writes
    // asked for after the step_done. One asked for up to s keeps the y's code, whichever core's
    // out_done asked for it and whatever joins it later. Channel 11 keeps core 2 and writes at its
    // next out_done, with a new value before it or none, or moves to core 1 by a SELECT write in
    // r = d - 1 to d + 2, or 1 and 3 cycles after the forced safe write. Core 1's out_done is in
    // r + 1 to r + 8, so that it joins the owed write or has one of its own, with its signal in
    // r + 2, after its out_done or not at all, and one more out_done 30 cycles later.
    set_lower(lower_idle);
    target_select = new_select;
    const long value_distances[] = {0, 1, 2, 3, 5, 8, 12};
    const long new_offsets[] = {1, 2, 3, 4, 6, 8};
    const char *new_names[] = {"t not presented", "t at r+2", "t at p+1"};
    for (int fault = 1; fault >= 0; fault--)
        for (long distance : value_distances)
            for (long y_at = -1; y_at <= 0; y_at++) {
                long late_from = std::max(distance + 2, 7L);
                std::vector<long> moves = {-1000, -1, 0, 1, 2, late_from + 1, late_from + 3};
                for (long rd : moves)
                    for (long pr : rd == -1000 ? std::vector<long>{0, 1} : std::vector<long>(new_offsets, new_offsets + 6))
                        for (int t = 0; t < (rd == -1000 ? 1 : 3); t++) {
                            if (t == 1 && pr < 2) continue;
                            MovePlan plan;
                            long preamble;
                            begin_on(plan, old_select, preamble);
                            show_on(plan, preamble, old_core, int(old_select & 63), prior);
                            put_step(plan, old_core, preamble + 1, preamble + 3, false);
                            long d = preamble + 16, s = d + distance;
                            plan.anchor = d;
                            show_on(plan, d + y_at, old_core, int(old_select & 63), stale_y);
                            put_step(plan, old_core, d, s, false, fault == 1);
                            char name[200];
                            if (rd == -1000) {
                                long resume = d + 40;
                                put_step(plan, old_core, resume, resume + 6, false);
                                if (pr) show_on(plan, resume - 2, old_core, int(old_select & 63), fresh_y);
                                snprintf(name, sizeof name, "y at d%+ld, s = d+%ld, %s, core kept, %s", y_at, distance,
                                         fault ? "step_fault" : "no fault", pr ? "new y at d+38" : "no new y");
                                plan.name = name;
                            } else {
                                long r = d + rd, p = r + pr, later = p + 30;
                                plan.from = old_core;
                                plan.to = new_core;
                                plan.moves = true;
                                plan.r = r;
                                put_step(plan, new_core, p, p + 6, false);
                                put_step(plan, new_core, later, later + 3, false);
                                if (t) show_on(plan, t == 1 ? r + 2 : p + 1, new_core, int(new_select & 63), new_good);
                                snprintf(name, sizeof name, "y at d%+ld, s = d+%ld, %s, r = d%+ld, new out_done r+%ld, %s",
                                         y_at, distance, fault ? "step_fault" : "no fault", rd, pr, new_names[t]);
                                plan.name = name;

                                // An out_done while a forced safe write is owed is left open by the pages
                                MovePlan trial = plan;
                                channel_rule(trial);
                                if (trial.open == FORCED_OPEN) {
                                    late_left_out++;
                                    continue;
                                }
                            }
                            std::vector<Seen> mine = finish(plan, plan.moves ? plan.r + 60 : d + 60);
                            late_values++;
                            bool example = fault && distance == 3 && y_at == -1 &&
                                           ((rd == -1000 && pr == 0) || (rd == 0 && pr == 1 && t == 0) ||
                                            (rd == late_from + 1 && pr == 1 && t == 0));
                            if (example) hist_lines.push_back(plan.name + ":" + write_list(mine, d));
                        }
            }

    // load: a load presents every j and w it writes on stream 1 of its halted core, one a cycle
    // with res_load, entries 0 to 31 (index 32 + entry) and then w0 to w3 (index 16 + c). Channel
    // 11 selects j00 (the first value of a load), j25, w0 or w3 (the last) of core 2. The load
    // comes long after core 2's last step, while that step's write is owed, or after a SELECT
    // write that moves the channel from core 1 while core 1's write is owed. Core 2's first step
    // then ends without a fault, with out_fault or with step_fault, and presents the signal not at
    // all, in its tail or up to its out_done. After the resume (out_done d2) the signal comes in the
    // tail or not at all. The cycles of each sub-case are drawn from a generator of the case's
    // own, so that the stimulus of the other cases stays as it was.
    bench.stage = "load";
    case_name = "load";
    Tally load_tally;
    tally = &load_tally;
    std::mt19937_64 load_random(uint64_t(plusarg(argc, argv, "seed", 5)) * 7919 + 1);
    auto draw = [&](long low, long high) { return low + long(load_random() % uint64_t(high - low + 1)); };
    const Planned loaded = {2.375, 2475, false}, step_y = {5.625, 5725, false}, tail_j = {5.125, 5225, false},
                  resumed_j = {4.375, 4475, false};
    std::set<uint32_t> load_codes = {prior.code, new_good.code, bench.channels[moved].safe};
    for (const Planned &v : {loaded, step_y, tail_j, resumed_j}) {
        uint32_t code = Bench::code_of(kh_double_to_word(v.y), bench.channels[moved]);
        check.check(code == v.code, "load: bench: %g gives code %u on channel %d, planned %u", v.y, code, moved, v.code);
        check.check(load_codes.insert(code).second, "load: bench: code %u planned twice", code);
    }

    // Load order and the place of an index in it
    auto load_index = [](int position) { return position < 32 ? 32 + position : 16 + position - 32; };
    auto load_position = [](int index) { return index >= 32 ? index - 32 : 32 + index - 16; };
    auto load_at = [&](MovePlan &plan, long start, int core, int index, const Planned &v) {
        for (int position = 0; position < 36; position++) {
            int at_index = load_index(position);
            double y = at_index == index ? v.y : 0.5 + 0.25 * position;
            pending.push_back({start + position, {core, 1, at_index, kh_double_to_word(y), true}});
            if (at_index != index) continue;
            plan.shown.push_back({start + position, core, v.code});
            plan.shown.back().load = true;
        }
    };
    auto lower_step = [&](MovePlan &plan, long done) {
        put_step(plan, new_core, done, done + 6, false);
        for (int j = 0; j < 2; j++) {
            put_beat(done - 4, new_core, int(lower_new[j] & 63), lower_good[j].y);
            kept_write(plan.lower, done, done - 4, false, plan.settle);
        }
    };
    auto same_writes = [](const std::vector<MoveWrite> &a, const std::vector<MoveWrite> &b) {
        return a.size() == b.size() && std::equal(a.begin(), a.end(), b.begin(), [](const MoveWrite &p, const MoveWrite &q) {
                   return p.cycle == q.cycle && p.code == q.code;
               });
    };
    auto resumed_write = [&](const std::vector<Seen> &mine, long resume) {
        for (const Seen &w : mine)
            if (w.cycle > resume) return w.code;
        return NO_CODE;
    };

    struct LoadSignal {
        const char *name;
        int index;
    };
    const LoadSignal load_signals[] = {{"j00", 32}, {"j25", 53}, {"w0", 16}, {"w3", 19}};
    const char *load_before[] = {"loaded after the last step", "loaded while the last step's write is owed",
                                 "moved from core 1 and loaded"};
    const char *load_faults[] = {"no fault", "out_fault", "step_fault"};
    const char *load_shown[] = {"signal not presented", "signal in its tail", "signal up to out_done"};
    long load_cases[4] = {}, load_aside[4] = {}, load_decided[4][3] = {}, load_resumed = 0, beside_cases = 0;
    std::vector<std::string> load_lines;
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_new : lower_idle);
        for (int sig = 0; sig < 4; sig++)
            for (int before = 0; before < 3; before++) {
                const LoadSignal &signal = load_signals[sig];
                const uint32_t select = uint32_t(old_core << 6 | signal.index);
                const int position = load_position(signal.index);
                if (before == 1 && position > 0) continue;
                for (int fault = 0; fault < 3; fault++)
                    for (int shown = 0; shown < 3; shown++)
                        for (int again = 0; again < 2; again++)
                            for (int repeat = 0; repeat < 2; repeat++) {
                                MovePlan plan;
                                long preamble, x, d0;
                                begin_on(plan, before == 2 ? new_select : select, preamble);

                                // Before the load
                                if (before < 2) {
                                    d0 = preamble + 4;
                                    long s0 = d0 + (before == 1 ? draw(0, 1) : draw(0, 6));
                                    show_on(plan, before == 1 ? d0 - draw(0, 1) : d0 - 1, old_core, signal.index, prior);
                                    put_step(plan, old_core, d0, s0, false);
                                    if (crowded) lower_step(plan, d0);
                                    x = before == 1 ? std::min(s0 + 1 + draw(0, 2), d0 + 3)
                                                    : std::max(d0 + 10, s0 + 1) + position + draw(0, 10);
                                } else {
                                    d0 = preamble + 40;
                                    show_on(plan, d0 - 1, new_core, int(new_select & 63), new_good);
                                    if (crowded)
                                        lower_step(plan, d0);
                                    else
                                        put_step(plan, new_core, d0, d0 + 6, false);
                                    plan.to = old_core;
                                    plan.moves = true;
                                    plan.r = d0 + draw(0, 2);
                                    target_select = select;
                                    x = plan.r + 2 + draw(0, 3);
                                }
                                load_at(plan, x - position, old_core, signal.index, loaded);

                                // First step, resume and one more step. Core 1's next step presents the
                                // values of channels 9 and 10 after the step_done of its last one.
                                long d1 = std::max({x - position + 40, x + 6, d0 + 12}) + draw(0, 15);
                                long s1 = d1 + (shown == 1 ? draw(1, 14) : draw(0, 14));
                                long x1 = shown == 1 ? draw(d1 + 1, s1) : d1 - draw(0, 3);
                                if (shown) show_on(plan, x1, old_core, signal.index, shown == 1 ? tail_j : step_y);
                                put_step(plan, old_core, d1, s1, fault == 1, fault == 2);
                                long d2 = s1 + draw(20, 35), x2 = d2 + draw(1, 6), d3 = d2 + 30;
                                put_step(plan, old_core, d2, d2 + 6, false);
                                if (again) show_on(plan, x2, old_core, signal.index, resumed_j);
                                put_step(plan, old_core, d3, d3 + 3, false);
                                if (crowded) {
                                    lower_step(plan, d1);
                                    lower_step(plan, d2);
                                }
                                plan.anchor = d1;

                                auto at = [&](long c) { return "d" + std::string(c < d1 ? "" : "+") + std::to_string(c - d1); };
                                std::string name = std::string(signal.name) + ", " + load_before[before];
                                if (plan.moves) name += " by r = " + at(plan.r);
                                name += ", its value at " + at(x) + ", " + load_faults[fault] + ", s = " + at(s1) + ", " +
                                        load_shown[shown];
                                if (shown) name += " at " + at(x1);
                                name += ", resume out_done " + at(d2) + (again ? ", again at " + at(x2) : ", not again");
                                plan.name = name + (crowded ? ", bus shared" : ", alone on its bus");

                                // The same stimulus with the load value counted in the step after it
                                MovePlan as_step = plan, as_load = plan;
                                for (Shown &v : as_step.shown) v.load = false;
                                bool decides = !same_writes(channel_rule(as_step), channel_rule(as_load));

                                std::vector<Seen> mine = finish(plan, d3 + 20);
                                load_cases[sig]++;
                                load_aside[sig] += plan.load_aside;
                                load_decided[sig][fault] += decides;

                                // The resume writes what the channel holds: the loaded value unless the
                                // first step gave another
                                uint32_t want = shown == 2 ? (fault ? plan.safe : step_y.code)
                                              : shown == 1 && !fault ? tail_j.code : loaded.code;
                                uint32_t wrote = resumed_write(mine, d2);
                                check.check(wrote == want, "load: %s: channel %d: first write after the resume %u, expected %u",
                                            plan.name.c_str(), moved, wrote, want);
                                load_resumed += fault && want == loaded.code;
                                if ((sig == 0 || sig == 3) && before == 0 && fault && shown == 1 && !again && !repeat && !crowded)
                                    load_lines.push_back(plan.name + ":" + write_list(mine, d1));
                            }
            }
    }

    // Core 1 loads while core 2 presents the channel's y up to its out_done. The y is core 2's, so
    // a fault of its step marks it. The load starts with the y, ends with it or has it in the middle.
    set_lower(lower_idle);
    for (int fault = 0; fault < 3; fault++)
        for (long offset : {0L, 17L, 35L})
            for (int repeat = 0; repeat < 4; repeat++) {
                MovePlan plan;
                long preamble;
                begin_on(plan, old_select, preamble);
                long d0 = preamble + 4;
                show_on(plan, d0 - 1, old_core, int(old_select & 63), prior);
                put_step(plan, old_core, d0, d0 + 3, false);
                long d1 = d0 + 40 + draw(0, 10), s1 = d1 + draw(0, 14), x1 = d1 - draw(0, 3);
                show_on(plan, x1, old_core, int(old_select & 63), step_y);
                put_step(plan, old_core, d1, s1, fault == 1, fault == 2);
                load_at(plan, x1 - offset, new_core, -1, loaded);
                long d2 = s1 + draw(20, 35), d3 = d2 + 30;
                put_step(plan, old_core, d2, d2 + 6, false);
                put_step(plan, old_core, d3, d3 + 3, false);
                plan.anchor = d1;
                char name[200];
                snprintf(name, sizeof name, "core 1 loading beside the y at d%+ld, from y-%ld, %s, s = d+%ld, resume out_done d+%ld",
                         x1 - d1, offset, load_faults[fault], s1 - d1, d2 - d1);
                plan.name = name;
                std::vector<Seen> mine = finish(plan, d3 + 20);
                uint32_t want = fault ? plan.safe : step_y.code, wrote = resumed_write(mine, d2);
                check.check(wrote == want, "load: %s: channel %d: first write after the resume %u, expected %u",
                            plan.name.c_str(), moved, wrote, want);
                beside_cases++;
            }

    for (int sig = 0; sig < 4; sig++)
        check.check(load_aside[sig] > 0 && load_decided[sig][1] > 0 && load_decided[sig][2] > 0,
                    "load: bench: %s: %ld sub-cases with the load value taken aside, %ld and %ld whose writes tell it "
                    "from a value of the next step with out_fault and with step_fault",
                    load_signals[sig].name, load_aside[sig], load_decided[sig][1], load_decided[sig][2]);

    // select_keep: channel 11 on signal 21 of core 2 and a SELECT write to signal 26 of the same core
    // at the port in r = d - 3 to d + 8, around the write that core 2's out_done in d asks for. The
    // step presents signal 21 in d - 1 or leaves it out, the old and the new signal each come once
    // in r - 1 to r + 2 or not at all, the out_done comes with or without out_fault, and channels 9
    // and 10 owe writes of core 1 that are ready in the cycle of channel 11's or are idle. Core 2's
    // next out_done in d + 32 writes the value that the channel took.
    bench.stage = "select_keep";
    case_name = "select_keep";
    Tally keep_tally;
    tally = &keep_tally;
    const uint32_t keep_select = old_core << 6 | 26;
    const int old_signal = int(old_select & 63), new_signal = int(keep_select & 63);
    const Planned keep_step = {2.875, 2975, false}, keep_old = {3.25, 3350, false}, keep_new = {5.25, 5350, false};
    std::set<uint32_t> keep_codes = {prior.code, bench.channels[moved].safe};
    for (const Planned &v : {keep_step, keep_old, keep_new}) {
        uint32_t code = Bench::code_of(kh_double_to_word(v.y), bench.channels[moved]);
        check.check(code == v.code, "select_keep: bench: %g gives code %u on channel %d, planned %u", v.y, code, moved,
                    v.code);
        check.check(keep_codes.insert(code).second, "select_keep: bench: code %u planned twice", code);
    }
    target_select = keep_select;
    const char *keep_places[] = {"not presented", "at r-1", "at r", "at r+1", "at r+2"};
    long keep_delayed = 0, keep_old_written = 0, keep_new_written = 0, keep_left_out = 0;
    std::vector<std::string> keep_lines;
    auto writes_code = [](const std::vector<MoveWrite> &writes, uint32_t code) {
        return std::any_of(writes.begin(), writes.end(), [&](const MoveWrite &w) { return w.code == code; });
    };
    for (int crowded = 1; crowded >= 0; crowded--) {
        set_lower(crowded ? lower_new : lower_idle);
        for (int fault = 0; fault < 2; fault++)
            for (int step_value = 1; step_value >= 0; step_value--)
                for (long rd = -3; rd <= 8; rd++)
                    for (int old_at = 0; old_at < 5; old_at++)
                        for (int new_at = 0; new_at < 5; new_at++) {
                            // One value of the old signal a cycle
                            if (step_value && old_at && rd + old_at - 2 == -1) {
                                keep_left_out++;
                                continue;
                            }
                            MovePlan plan;
                            long preamble;
                            begin_on(plan, old_select, preamble);
                            show_on(plan, preamble, old_core, old_signal, prior);
                            put_step(plan, old_core, preamble + 1, preamble + 3, false);
                            long d = preamble + 16, r = d + rd;
                            plan.anchor = d;
                            plan.moves = true;
                            plan.r = r;
                            plan.from_signal = old_signal;
                            plan.to_signal = new_signal;
                            char name[200];
                            snprintf(name, sizeof name, "signal %d%s, r = d%+ld, old signal %s, new signal %s%s, %s",
                                     old_signal, step_value ? " at d-1" : " not in the step", rd, keep_places[old_at],
                                     keep_places[new_at], fault ? ", out_fault" : "",
                                     crowded ? "bus shared" : "alone on its bus");
                            plan.name = name;
                            if (step_value) show_on(plan, d - 1, old_core, old_signal, keep_step);
                            if (old_at) show_on(plan, r + old_at - 2, old_core, old_signal, keep_old);
                            if (new_at) show_on(plan, r + new_at - 2, old_core, new_signal, keep_new);
                            put_step(plan, old_core, d, d + 12, fault);
                            put_step(plan, old_core, d + 32, d + 35, false);
                            if (crowded) {
                                put_step(plan, new_core, d, d + 12, false);
                                for (int j = 0; j < 2; j++) {
                                    put_beat(d - 1, new_core, int(lower_new[j] & 63), lower_good[j].y);
                                    kept_write(plan.lower, d, d - 1, false, plan.settle);
                                }
                            }

                            // The same stimulus with the SELECT write taken as no settings change
                            MovePlan undelayed = plan, delayed = plan;
                            undelayed.select_delays = false;
                            std::vector<MoveWrite> writes = channel_rule(delayed);
                            keep_delayed += !same_writes(channel_rule(undelayed), writes);
                            keep_old_written += old_at == 3 && writes_code(writes, keep_old.code);
                            keep_new_written += new_at == 4 && writes_code(writes, keep_new.code);

                            std::vector<Seen> mine = finish(plan, d + 52);
                            if (step_value && !fault && !crowded && old_at == 0 && new_at == 4 && (rd == 3 || rd == 4))
                                keep_lines.push_back(plan.name + ":" + write_list(mine, d));
                        }
    }
    check.check(keep_delayed > 0 && keep_old_written > 0 && keep_new_written > 0,
                "select_keep: bench: %ld sub-cases whose writes the SELECT write delays, %ld with the old signal of r+1 "
                "written, %ld with the new signal of r+2 written",
                keep_delayed, keep_old_written, keep_new_written);

    target = moved;
    target_select = new_select;
    bench.exact[moved] = false;
    bench.on_write = nullptr;
    bench.drive = nullptr;
    bench.check_drained("move and late_hist");


    // Trip bound under limit reads. Each trip compares a signal of its own with limits near +1.0
    // and -1.0, a few units in the last place apart so that a read of another trip's limit shows.
    // In each round one to eight trips get a value within six cycles, each crossing a limit,
    // while the bus reads a limit of one of those trips, either back to back or once at a set
    // offset from that trip's value.
    bench.stage = "trip rounds";
    for (int t = 0; t < TRIPS; t++) {
        Trip &trip = bench.trips[t];
        trip = {0x10, uint32_t(t % 3) << 6 | uint32_t(8 + t), 0x0FE0000u | uint32_t(t + 1),
                0x2FE0000u | uint32_t(0x100 * (t + 1))};
        uint32_t base = TRIP_BASE + 0x10 * uint32_t(t);
        bench.access(true, base + 0x0, trip.enable);
        bench.access(true, base + 0x4, trip.select);
        bench.access(true, base + 0x8, trip.upper);
        bench.access(true, base + 0xC, trip.lower);
    }
    auto beyond_limits = [&](int t, uint64_t value) {
        double signal = rne18_value(value);
        return signal > operand_value(bench.trips[t].upper) || signal < operand_value(bench.trips[t].lower);
    };

    // Every line starts low from a value inside its limits
    long settle = bench.cycle + 4;
    for (int t = 0; t < TRIPS; t++) bench.beats[settle + t].push_back({t % 3, 0, 8 + t, kh_double_to_word(0.5)});
    bench.run(40);
    check.check(bench.dut->trip == 0, "trip rounds: lines %02x high after values inside the limits", bench.dut->trip);

    struct TripValue {
        int trip;
        long arrival;
        bool outside;
        int bound;
        long reached;
    };
    struct LimitRead {
        uint32_t address, want;
    };
    std::vector<TripValue> values;
    std::deque<std::pair<long, int>> recent;
    bool line_high[TRIPS] = {};
    const int cap = bench.trip_latency + 7;
    long latency_count[64] = {}, over_bound = 0, over_cap = 0, never = 0;

    LimitRead reading{0, 0};
    bool in_flight = false;
    int stream_trip = -1;
    long stream_from = 0, stream_until = 0, placed_at = -1;
    LimitRead placed{0, 0};
    long streamed_reads = 0, placed_reads = 0, ack_min = 1 << 30, ack_max = 0, wrong_reads = 0;
    const long ack_limit = 64;

    auto limit_read = [&](int t, bool upper) {
        uint32_t address = TRIP_BASE + 0x10 * uint32_t(t) + (upper ? 0x8 : 0xC);
        return LimitRead{address, upper ? bench.trips[t].upper : bench.trips[t].lower};
    };
    auto issue = [&](const LimitRead &r) {
        bench.bus_pending = true;
        bench.bus_we = false;
        bench.bus_address = r.address;
        bench.bus_done = false;
        reading = r;
        in_flight = true;
    };

    bench.sample = [&] {
        long now = bench.cycle;
        if (in_flight && bench.bus_done) {
            long latency = now - bench.bus_request;
            ack_min = std::min(ack_min, latency);
            ack_max = std::max(ack_max, latency);
            if (!check.check(bench.bus_rdata == reading.want,
                             "trip rounds: read of 0x%06x returned 0x%07x, written 0x%07x (cycle %ld)", reading.address,
                             bench.bus_rdata, reading.want, now))
                wrong_reads++;
            in_flight = false;
        } else if (in_flight && now - bench.bus_request >= ack_limit) {
            check.check(false, "trip rounds: read of 0x%06x not acknowledged within %ld cycles", reading.address, ack_limit);
            bench.bus_issued = false;
            in_flight = false;
        }

        // The next read of the series starts in the cycle after the acknowledge
        if (!in_flight && stream_trip >= 0 && now + 1 >= stream_from && now + 1 < stream_until) {
            issue(limit_read(stream_trip, bench.random() % 2));
            streamed_reads++;
        }

        for (TripValue &v : values) {
            if (v.reached >= 0 || now < v.arrival) continue;
            long latency = now - v.arrival;
            if (bool(bench.dut->trip >> v.trip & 1) == v.outside) {
                v.reached = now;
                latency_count[std::min(latency, 63L)]++;
                if (!check.check(latency <= v.bound,
                                 "trip rounds: trip %d value of cycle %ld reached its line after %ld cycles, the rule's bound is %d",
                                 v.trip, v.arrival, latency, v.bound))
                    over_bound++;
                if (!check.check(latency <= cap,
                                 "trip rounds: trip %d value of cycle %ld reached its line after %ld cycles, more than %d",
                                 v.trip, v.arrival, latency, cap))
                    over_cap++;
            } else if (latency > 40) {
                check.check(false, "trip rounds: trip %d value of cycle %ld never reached its line", v.trip, v.arrival);
                v.reached = now;
                never++;
            }
        }
    };
    bench.drive = [&] {
        if (bench.cycle != placed_at) return;
        check.check(!in_flight, "trip rounds: bench: placed read while a read is in flight");
        issue(placed);
        placed_reads++;
    };

    const int rounds = 378, first_offset = -4, offsets = 21;
    long offset_count[offsets] = {};
    for (int round = 0; round < rounds; round++) {
        long base = bench.cycle + 12;
        std::vector<int> order = {0, 1, 2, 3, 4, 5, 6, 7};
        std::shuffle(order.begin(), order.end(), bench.random);
        int count = 1 + int(bench.random() % TRIPS);
        std::set<std::pair<long, int>> busy;
        std::map<int, long> arrival_of;
        size_t first_value = values.size();
        for (int k = 0; k < count; k++) {
            int t = order[size_t(k)], core = t % 3;
            long at;
            int stream;
            do {
                at = base + long(bench.random() % 6);
                stream = int(bench.random() % STREAMS);
            } while (busy.count({at, core * STREAMS + stream}));
            busy.insert({at, core * STREAMS + stream});

            // Outside both limits, or inside them and sometimes exactly on one
            bool want = !line_high[t];
            double magnitude = want ? 1.25 + double(bench.random() % 4750) / 1000.0 : double(bench.random() % 900) / 1000.0;
            uint64_t value = kh_double_to_word(bench.random() % 2 ? -magnitude : magnitude);
            if (!want && bench.random() % 8 == 0)
                value = operand_word(bench.random() % 2 ? bench.trips[t].upper : bench.trips[t].lower);
            check.check(beyond_limits(t, value) == want, "trip rounds: bench: value %011llx of trip %d on the wrong side",
                        (unsigned long long)value, t);
            line_high[t] = want;
            bench.beats[at].push_back({core, stream, 8 + t, value});
            values.push_back({t, at, want, 0, -1});
            arrival_of[t] = at;
            recent.push_back({at, t});
        }

        // One cycle more for every other trip with a value from 8 cycles before to 7 after
        while (!recent.empty() && recent.front().first < base - 16) recent.pop_front();
        for (size_t k = first_value; k < values.size(); k++) {
            TripValue &v = values[k];
            uint8_t others = 0;
            for (auto &entry : recent)
                if (entry.second != v.trip && entry.first >= v.arrival - 8 && entry.first <= v.arrival + 7)
                    others |= uint8_t(1u << entry.second);
            v.bound = std::min(cap, bench.trip_latency + __builtin_popcount(others));
        }

        int target = order[size_t(bench.random() % uint64_t(count))];
        if (round % 3 == 2) {
            int offset = first_offset + (round / 3) % offsets;
            offset_count[offset - first_offset]++;
            placed_at = arrival_of[target] + offset;
            placed = limit_read(target, (round / 3) % 2 == 0);
        } else {
            stream_trip = target;
            stream_from = base - 4 + long(bench.random() % 10);
            stream_until = base + 6 + cap;
        }

        long end = base + 6 + 41;
        while (bench.cycle < end || in_flight || bench.cycle <= placed_at) bench.run(1);
        stream_trip = -1;
        placed_at = -1;
    }
    bench.sample = nullptr;
    bench.drive = nullptr;
    long lowest_offset_count = *std::min_element(offset_count, offset_count + offsets);
    check.check(lowest_offset_count >= 5, "trip rounds: an offset of the placed reads was tried only %ld times",
                lowest_offset_count);

    check.check(bench.pad_strobes == bench.block_writes, "%ld pad strobes for %ld block writes", bench.pad_strobes,
                bench.block_writes);
    check.check(!random_run || (bench.ties > 100 && bench.trip_checks > 1000), "too few ties (%ld) or trip checks (%ld)", bench.ties,
                bench.trip_checks);
    check.check(!random_run || (bench.same_cycle.size() > 5 && bench.gain_writes > 10),
                "too few steps with a signal in the out_done cycle (%zu) or gain writes in a step (%ld)",
                bench.same_cycle.size(), bench.gain_writes);
    check.check(!random_run || (random_entered > 1000 && random_dropped > 50 && random_refused > 50 && random_stale > 50 &&
                                random_marked > 10),
                "too few held values taken (%ld) or dropped (%ld), tail values refused (%ld), stale marks (%ld) or writes "
                "of a marked value (%ld)",
                random_entered, random_dropped, random_refused, random_stale, random_marked);

    long kinds_total[3] = {0, 0, 0};
    for (auto &per : bench.code_kinds)
        for (int k = 0; k < 3; k++) kinds_total[k] += per[k];
    printf("dac_tb: %ld steps, %ld codes compared with the model (%ld zero, %ld inside, %ld full scale, %ld ties), "
           "%ld pad strobes, %ld trip checks\n",
           steps, bench.codes_checked, kinds_total[0], kinds_total[1], kinds_total[2], bench.ties, bench.pad_strobes,
           bench.trip_checks);
    printf("dac_tb: random steps, %ld writes on their rule cycle and %ld before it, last write edge %.1f cycles after "
           "out_done (T_dac %d), %.1f with a signal in the out_done cycle (%zu such steps, %ld late steps)\n",
           random_rule, random_early, bench.worst_edge, bench.tdac, bench.worst_edge_same, bench.same_cycle.size(),
           bench.late_steps);
    printf("dac_tb: random steps, %ld values presented after out_done held to step_done, %ld of them taken after it "
           "and %ld dropped at a step_done with step_fault, %ld not taken after an out_done with out_fault, %ld values "
           "marked at a step_done with step_fault, %ld out_done writes of a marked value, %ld signals left out of their "
           "step, %ld signals in the out_done cycle over a marked value\n",
           random_held, random_entered, random_dropped, random_refused, random_stale, random_marked,
           bench.skipped_signals, bench.same_cycle_marked);
    print_edges("worst case", worst);
    for (int variant = 0; variant < 3; variant++) print_edges(spread_names[variant], spread[size_t(variant)]);
    for (const std::string &line : split_lines) printf("dac_tb: split cores, %s\n", line.c_str());
    printf("dac_tb: settings writes, %d trials, GAIN and OFFSET writes gave %d new and %d old codes, latest write after its "
           "rule cycle %ld (GAIN) %ld (OFFSET) %ld (SELECT), bound %d\n",
           settings_trials, settings_new, settings_old, settings_delay[0], settings_delay[1], settings_delay[2], bench.depth);
    print_edges("fault at out_done", fault_at);
    for (const std::string &line : late_lines) printf("dac_tb: late fault, %s\n", line.c_str());
    printf("dac_tb: move, %ld sub-cases, %ld writes of channel %d checked (%ld joined, %ld safe), %ld wrong in %ld "
           "sub-cases, %ld writes of channels 9 and 10 on their rule, %ld writes checked for faulted codes and %ld "
           "carrying one\n",
           move_tally.cases, move_tally.writes, moved, move_tally.joined, move_tally.safe, move_tally.wrong,
           move_tally.wrong_cases, move_tally.lower,
           move_faulted_checks, move_faulted_writes);
    printf("dac_tb: move, %ld sub-cases where a value replaces a marked one in the tap cycle of the out_done, the "
           "first: %s\n",
           move_over_marked, first_over_marked.c_str());
    printf("dac_tb: move, %ld sub-cases where a value taken aside replaces the kept one in the cycle that it would "
           "enter, %ld of them with other writes had the kept one entered first\n",
           move_tally.collided, move_tally.decided);
    for (const std::string &line : reported_lines) printf("dac_tb: move, %s\n", line.c_str());
    printf("dac_tb: late_hist, %ld sub-cases (%ld reported, %ld history terms, %ld moved terms, %ld values up to "
           "out_done), %ld writes of the channel checked (%ld safe, %ld forced, %ld joined), %ld wrong in %ld sub-cases, "
           "%ld writes of the other channels of its bus on their rule, %ld combinations left out where an out_done "
           "meets an owed forced write\n",
           late_tally.cases, late_reported, late_terms, late_moved, late_values, late_tally.writes, late_tally.safe,
           late_tally.forced, late_tally.joined, late_tally.wrong, late_tally.wrong_cases, late_tally.lower,
           late_left_out);
    printf("dac_tb: late_hist, %ld moved-term sub-cases where a value taken aside replaces the kept one in the cycle "
           "that it would enter, %ld of them with other writes had the kept one entered first, the first: %s\n",
           late_tally.collided, late_tally.decided, late_tally.decided ? late_tally.first_decided.c_str() : "none");
    for (const std::string &line : hist_lines) printf("dac_tb: late_hist, %s\n", line.c_str());
    long load_total = beside_cases, decided_early = 0, decided_late = 0, aside_total = 0;
    for (int sig = 0; sig < 4; sig++) {
        load_total += load_cases[sig];
        aside_total += load_aside[sig];
        decided_early += load_decided[sig][1];
        decided_late += load_decided[sig][2];
    }
    printf("dac_tb: load, %ld sub-cases (j00 %ld, j25 %ld, w0 %ld, w3 %ld, %ld with core 1 loading beside a step of core "
           "2), %ld writes of the channel checked (%ld safe, %ld forced, %ld joined), %ld wrong in %ld sub-cases, %ld writes "
           "of the other channels of its bus on their rule\n",
           load_total, load_cases[0], load_cases[1], load_cases[2], load_cases[3], beside_cases, load_tally.writes,
           load_tally.safe, load_tally.forced, load_tally.joined, load_tally.wrong, load_tally.wrong_cases, load_tally.lower);
    printf("dac_tb: load, %ld sub-cases with the load value taken aside for an owed write (j00 %ld, j25 %ld, w0 %ld, w3 "
           "%ld), %ld first writes after a faulted step that carry the loaded code, %ld sub-cases whose writes would differ "
           "with the load value counted in the next step (%ld with out_fault, %ld with step_fault)\n",
           aside_total, load_aside[0], load_aside[1], load_aside[2], load_aside[3], load_resumed,
           decided_early + decided_late + load_decided[0][0] + load_decided[1][0] + load_decided[2][0] + load_decided[3][0],
           decided_early, decided_late);
    for (const std::string &line : load_lines) printf("dac_tb: load, %s\n", line.c_str());
    printf("dac_tb: select_keep, %ld sub-cases (%ld left out where signal %d would come twice in d-1), %ld writes of "
           "channel %d checked (%ld safe), %ld wrong in %ld sub-cases, %ld writes of channels 9 and 10 on their rule, "
           "%ld sub-cases whose writes the SELECT write delays, %ld with the old signal of r+1 written, %ld with the "
           "new signal of r+2 written\n",
           keep_tally.cases, keep_left_out, old_signal, keep_tally.writes, moved, keep_tally.safe, keep_tally.wrong,
           keep_tally.wrong_cases, keep_tally.lower, keep_delayed, keep_old_written, keep_new_written);
    for (const std::string &line : keep_lines) printf("dac_tb: select_keep, %s\n", line.c_str());
    if (!bench.first_code_error.empty()) printf("dac_tb: first code error: %s\n", bench.first_code_error.c_str());
    std::string latencies;
    for (int latency = 0; latency < 64; latency++)
        if (latency_count[latency]) latencies += " " + std::to_string(latency) + ":" + std::to_string(latency_count[latency]);
    printf("dac_tb: trip rounds, %d rounds, %zu values, cycles from the stream port to the line (cycles:values)%s, "
           "%ld over the rule's bound, %ld over %d, %ld never\n",
           rounds, values.size(), latencies.c_str(), over_bound, over_cap, cap, never);
    printf("dac_tb: trip rounds, %ld limit reads back to back and %ld placed %d to %d cycles from the value, acknowledged "
           "after %ld to %ld cycles, %ld wrong\n",
           streamed_reads, placed_reads, first_offset, first_offset + offsets - 1, ack_min, ack_max, wrong_reads);

    bench.dut->final();
    return check.finish();
}
