// DAC block: codes against the model, bus write order and timing, pad strobes, trips
#include <algorithm>
#include <cmath>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <memory>

#include "Vdac_wrap.h"
#include "kh_arith_c.h"
#include "sim_clocks.h"
#include "verilated.h"

static const uint32_t ANY_CODE = 0xFFFFFFFF;
#ifndef DAC_STREAMS
#define DAC_STREAMS 5
#endif

static const int CORES = 3, STREAMS = DAC_STREAMS, CHANNELS = 12, TRIPS = 8, STEP = 90;

// Issue order of the shared code pipeline: the first channel of every bus, then the second, then the third
static const int PRIORITY[CHANNELS] = {0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11};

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

struct Expected {
    uint32_t code;
    bool safe;
    long due;  // latest pad cycle of the write, or -1 when only the order is fixed
    const char *why;
    long origin;  // out_done cycle of a write that it caused, else -1
};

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
    std::deque<Expected> expected[CHANNELS];
    bool safe_state = false;
    uint8_t core_fault = 0;

    // Stimulus by cycle: beats, out_done and step_done with their fault flags
    struct Beat {
        int core, stream, index;
        uint64_t value;
    };
    std::map<long, std::vector<Beat>> beats;
    std::map<long, std::pair<uint8_t, uint8_t>> out_events, step_events;
    double fault_rate = 0.02;

    // T_dac: out_done to the last write edge of its writes, on any bus. The writes of an out_done
    // are in the pad registers from 6 cycles after the out_done cycle up to T_dac - 1 cycles after it.
    int tdac = 18;
    static long first_latency() { return 6; }
    long last_origin[4] = {-1, -1, -1, -1};
    int last_channel[4] = {0, 0, 0, 0};
    std::set<long> same_cycle;  // out_done cycles of a core that presented a signal in that cycle
    std::set<long> requeued;    // out_done cycles left out of the worst edges for their settings writes
    std::deque<long> settings_landed;  // cycles in which SELECT, GAIN and OFFSET writes reach the block
    double worst_edge = 0, worst_edge_same = 0;
    long late_steps = 0, gain_writes = 0;

    // Bus master
    bool bus_pending = false, bus_issued = false, bus_done = false, bus_we = false;
    uint32_t bus_address = 0, bus_wdata = 0, bus_rdata = 0;

    // Pads
    uint16_t data_at_rise[4] = {0, 0, 0, 0};
    struct PadWrite {
        int channel;
        uint32_t code;
        long cycle;
        long origin;
    };
    std::deque<PadWrite> pad_expected[4];

    // Writes caused by an out_done, for the directed cases
    struct Written {
        int channel;
        long cycle, origin;
    };
    std::vector<Written> written;

    // Every block write with its data, whatever the write expected
    struct Logged {
        int channel;
        uint32_t code;
        long cycle;
    };
    std::vector<Logged> pad_log;
    long code_kinds[3] = {0, 0, 0};
    long block_writes = 0, codes_checked = 0, pad_strobes = 0, trip_checks = 0, ties = 0;

    Bench() {
        context.reset(new VerilatedContext);
        dut.reset(new Vdac_wrap(context.get()));
        clocks.reset(new SimClocks([this] { dut->eval(); }));
        clock = &clocks->add("solver", &dut->clk, 10667);
        check.name = "dac_tb";
        for (auto &core : kept)
            for (auto &v : core) v = 0;
        dut->rst_ctl = dut->rst_cfg = 0;
        dut->eval();
        dut->rst_ctl = dut->rst_cfg = 1;
        dut->eval();
        clock->before = [this] { before(); };
        clock->after = [this] { after(); };
        clock->fall = [this] { fall(); };
    }

    void run(long cycles) { clocks->run_until(clocks->now() + uint64_t(cycles) * 10667); }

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

    // Bus b of a packed port
    static uint32_t field(uint64_t packed, int b, int width) { return uint32_t(packed >> (width * b)) & ((1u << width) - 1); }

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
            int i = write == 1 ? 0 : write == 2 ? 1 : 2;
            int ch = 3 * b + i;
            uint32_t data = field(dut->block_data, b, 14);
            if (!check.check(!expected[ch].empty(), "channel %d written (0x%04x) with no write due, cycle %ld", ch,
                             data, cycle))
                continue;
            Expected e = expected[ch].front();
            expected[ch].pop_front();
            if (e.code != ANY_CODE) {
                check.check(data == e.code, "channel %d: code %u, expected %u (%s, cycle %ld)", ch, data, e.code, e.why,
                            cycle);

                // Trip errors can fill the printed ones, so the first code error is repeated at the end
                if (data != e.code && first_code_error.empty()) {
                    char text[160];
                    snprintf(text, sizeof text, "channel %d: code %u, expected %u (%s, cycle %ld)", ch, data, e.code,
                             e.why, cycle);
                    first_code_error = text;
                }
            }
            if (e.due >= 0)
                check.check(cycle + 1 <= e.due && cycle + 1 >= e.origin + first_latency(),
                            "channel %d: at the pad in cycle %ld, due from %ld to %ld (%s)", ch, cycle + 1,
                            e.origin + first_latency(), e.due, e.why);

            // The writes of one out_done leave a bus in channel order
            if (e.origin >= 0) {
                if (e.origin == last_origin[b])
                    check.check(i > last_channel[b], "bus %d: channel %d written after channel %d for the out_done in cycle %ld",
                                b, ch, 3 * b + last_channel[b], e.origin);
                last_origin[b] = e.origin;
                last_channel[b] = i;
            }
            pad_expected[b].push_back({i, data, cycle + 1, e.origin});
            if (e.origin >= 0) written.push_back({ch, cycle + 1, e.origin});
            pad_log.push_back({ch, data, cycle + 1});
            if (e.code != ANY_CODE) {
                codes_checked++;
                if (!e.safe) code_kinds[data == 0 ? 0 : data == 16383 ? 2 : 1]++;
            }
            last_code[ch] = data;
            block_writes++;
        }

        // Pads in the second half of the cycle
        for (int b = 0; b < 4; b++) check.check(field(dut->dac_data, b, 14) == data_at_rise[b], "bus %d data moved mid-cycle", b);

        // Trips, each as soon as its last value has had time to reach the line: trip_latency
        // cycles from the stream port, one more for every other trip with a value in the
        // cycles around it, and two cycles after a change of the safe state or a core fault
        if (core_fault != seen_fault || safe_state != seen_safe) {
            inputs_changed = cycle;
            seen_fault = core_fault;
            seen_safe = safe_state;
        }
        if (running && cycle - inputs_changed >= 2) {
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
    }

    void fall() {
        for (int b = 0; b < 4; b++) {
            uint32_t strobe = field(dut->dac_wrt, b, 3);
            if (!strobe) continue;
            pad_strobes++;
            if (!check.check(!pad_expected[b].empty(), "bus %d strobe %x with no write", b, strobe)) continue;
            PadWrite e = pad_expected[b].front();
            pad_expected[b].pop_front();
            check.check(strobe == (1u << e.channel) && cycle == e.cycle, "bus %d strobe %x in cycle %ld, expected channel %d in %ld",
                        b, strobe, cycle, e.channel, e.cycle);
            check.check(field(dut->dac_data, b, 14) == e.code && data_at_rise[b] == e.code,
                        "bus %d data 0x%04x at the strobe, expected 0x%04x", b, field(dut->dac_data, b, 14), e.code);

            // The strobe rises at the falling clock edge in the middle of its pad cycle
            if (e.origin >= 0 && !requeued.count(e.origin)) {
                double edge = double(cycle - e.origin) + 0.5;
                double &worst = same_cycle.count(e.origin) ? worst_edge_same : worst_edge;
                if (edge > worst) worst = edge;
            }
        }
    }

    void after() {
        cycle++;
        for (int b = 0; b < 4; b++) {
            data_at_rise[b] = field(dut->dac_data, b, 14);
            check.check(field(dut->dac_wrt, b, 3) == 0, "bus %d write clock high in the first half of a cycle", b);
        }

        dut->bus_req = 0;
        if (bus_pending && !bus_issued) {
            dut->bus_req = 1;
            dut->bus_we = bus_we;
            dut->bus_addr = bus_address;
            dut->bus_wdata = bus_wdata;
            bus_pending = false;
            bus_issued = true;

            // A SELECT, GAIN or OFFSET write queues one more operand, which can delay every write
            // still owed for an out_done by a cycle
            uint32_t offset = bus_address - 0x020000;
            if (bus_we && offset < 0x20 * CHANNELS && offset % 0x20 <= 0x8 && offset % 4 == 0) {
                for (auto &queue : expected)
                    for (Expected &e : queue)
                        if (e.origin >= 0 && e.due >= 0) e.due++;
                settings_landed.push_back(cycle + 1);
                while (settings_landed.size() > 64) settings_landed.pop_front();
            }
        }

        if (running && cycle % STEP == 0) plan_step(cycle);

        // Streams, done strobes and the model at the same cycle
        uint32_t valid = 0;
        auto it = beats.find(cycle);
        if (it != beats.end()) {
            for (const Beat &b : it->second) {
                int slot = b.core * STREAMS + b.stream;
                valid |= 1u << slot;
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
                    if (channels[ch].select == uint32_t(b.core << 6 | b.index)) fresh[ch] = true;
            }
            beats.erase(it);
        }
        dut->res_valid = valid;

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

        // Writes due from this cycle's strobes, in channel order per bus. A signal presented in
        // the out_done cycle itself may delay them by a cycle, and so may each settings write that
        // reaches the block from this cycle on.
        for (int c = 0; c < CORES; c++) {
            if (!(done >> c & 1)) continue;
            long delay = same_cycle.count(cycle) != 0 ? 1 : 0;
            delay += std::count_if(settings_landed.begin(), settings_landed.end(), [&](long at) { return at >= cycle; });
            for (int b = 0; b < 4; b++) {
                long slot = cycle + tdac - 1 + delay;
                for (int i = 0; i < 3; i++) {
                    int ch = 3 * b + i;
                    if (int(channels[ch].select >> 6) != c) continue;
                    bool use_safe = (fault >> c & 1) || safe_state;
                    uint32_t code = use_safe ? channels[ch].safe : code_of(kept[c][channels[ch].select & 63], channels[ch]);

                    // The channel has no value of a signal that it has not seen since its SELECT write
                    if (!use_safe && !fresh[ch]) code = ANY_CODE;
                    expect_write(ch, code, slot, use_safe, use_safe ? "safe code at out_done" : "out_done", cycle);
                }
            }
        }
        // A fault after out_done writes the safe code unless the last write already was
        // one, and the core then halts
        for (int c = 0; c < CORES; c++)
            if ((late >> c & 1) && (late_fault >> c & 1)) {
                for (int ch = 0; ch < CHANNELS; ch++)
                    if (int(channels[ch].select >> 6) == c && !last_safe[ch]) expect_write(ch, channels[ch].safe, -1, true, "late fault");
                core_fault |= uint8_t(1 << c);
                dut->core_fault = core_fault;
            }
    }

    // Trip settling: the cycle of each trip's last value (-1 until one came after its SELECT
    // write) and, for the last 32 cycles, the trips that got a value in each
    int trip_latency = 8;
    long trip_arrival[TRIPS] = {-1, -1, -1, -1, -1, -1, -1, -1};
    std::pair<long, uint8_t> trip_hits[32] = {};
    uint8_t seen_fault = 0;
    bool seen_safe = false;
    long inputs_changed = 0;

    std::string first_code_error;

    bool last_safe[CHANNELS] = {};
    bool fresh[CHANNELS] = {};
    uint32_t last_code[CHANNELS] = {};

    // Pad cycle of each channel's write for the out_done in cycle origin, counted from it, or -1
    std::vector<long> pad_offsets(long origin) {
        std::vector<long> at(CHANNELS, -1);
        for (const Written &w : written)
            if (w.origin == origin) {
                check.check(at[w.channel] < 0, "channel %d written twice for the out_done in cycle %ld", w.channel, origin);
                at[w.channel] = w.cycle - origin;
            }
        return at;
    }

    void expect_write(int ch, uint32_t code, long due, bool safe, const char *why, long origin = -1) {
        expected[ch].push_back({code, safe, due, why, origin});
        last_safe[ch] = safe;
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
                const Channel *owner = &channels[0];
                for (auto &ch : channels)
                    if (int(ch.select >> 6) == c && int(ch.select & 63) == index) owner = &ch;
                long at = -1;
                int stream = 0;
                if (late_step && index < 32) {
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

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Bench bench;
    bench.random.seed(uint64_t(plusarg(argc, argv, "seed", 5)));
    long steps = plusarg(argc, argv, "steps", 3000);
    bench.tdac = int(plusarg(argc, argv, "tdac", 18));
    bench.trip_latency = int(plusarg(argc, argv, "trip_latency", 8));
    Checker &check = bench.check;
    bench.clocks->at(30000, [&] {
        bench.dut->rst_ctl = 0;
        bench.dut->rst_cfg = 0;
    });
    bench.run(20);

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
            uint32_t base = 0x020000 + 0x20 * uint32_t(ch);
            bench.access(true, base + 0x0, c.select);
            bench.fresh[ch] = false;
            bench.access(true, base + 0x4, c.gain);
            bench.access(true, base + 0x8, c.offset);
            bench.access(true, base + 0xC, c.safe);
            check.check(bench.access(false, base + 0x0, 0) == c.select && bench.access(false, base + 0x4, 0) == c.gain &&
                            bench.access(false, base + 0x8, 0) == c.offset && bench.access(false, base + 0xC, 0) == c.safe,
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
            uint32_t base = 0x020400 + 0x10 * uint32_t(t);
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
    for (uint32_t offset = 0; offset < 0x200; offset += 4)
        check.check(bench.access(false, 0x020000 + offset, 0) == 0, "register 0x%06x reads nonzero after the reset",
                    0x020000 + offset);
    for (uint32_t offset = 0; offset < 0x80; offset += 4)
        check.check(bench.access(false, 0x020400 + offset, 0) == 0, "register 0x%06x reads nonzero after the reset",
                    0x020400 + offset);

    configure(0);
    while (bench.cycle % STEP != STEP - 1) bench.run(1);
    bench.running = true;

    for (long step = 0; step < steps; step++) {
        // New settings every 500 steps, written between two steps
        if (step % 500 == 499) {
            bench.running = false;
            bench.run(STEP * 2);
            for (int ch = 0; ch < CHANNELS; ch++)
                check.check(bench.expected[ch].empty(), "channel %d: %zu writes never came", ch, bench.expected[ch].size());
            bench.core_fault = 0;
            bench.dut->core_fault = 0;
            configure(int(step / 500));
            while (bench.cycle % STEP != STEP - 1) bench.run(1);
            bench.running = true;
        }
        if (step % 500 == 200) {
            bench.safe_state = true;
            bench.dut->safe_state = 1;
            for (int ch = 0; ch < CHANNELS; ch++) bench.expect_write(ch, bench.channels[ch].safe, -1, true, "safe state");
        }
        if (step % 500 == 205) {
            // A safe code written in the safe state goes out at once
            bench.channels[4].safe ^= 0x1555;
            bench.access(true, 0x020000 + 0x20 * 4 + 0xC, bench.channels[4].safe);
            bench.expect_write(4, bench.channels[4].safe, -1, true, "safe code change");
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
            bench.access(true, 0x020000 + 0x20 * uint32_t(ch) + 0x4, bench.channels[ch].gain);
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
    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(bench.expected[ch].empty(), "channel %d: %zu writes never came", ch, bench.expected[ch].size());

    // Directed cases of the shared code pipeline, from a quiet block. Channel ch selects a signal of
    // its core on stream ch % STREAMS, so channels on one stream share the signal.
    bench.safe_state = false;
    bench.dut->safe_state = 0;
    bench.core_fault = 0;
    bench.dut->core_fault = 0;
    bench.run(STEP);
    double random_edge = bench.worst_edge;

    auto point = [&](int ch, int core) {
        Channel &c = bench.channels[ch];
        c.select = uint32_t(core << 6 | (4 + 5 * (ch % STREAMS) + core));
        c.gain = operand(120, 140);
        c.offset = operand(100, 140);
        uint32_t base = 0x020000 + 0x20 * uint32_t(ch);
        bench.access(true, base + 0x0, c.select);
        bench.fresh[ch] = false;
        bench.access(true, base + 0x4, c.gain);
        bench.access(true, base + 0x8, c.offset);
    };
    auto present = [&](long at, int core) {
        std::set<int> streams;
        for (int ch = 0; ch < CHANNELS; ch++) {
            const Channel &c = bench.channels[ch];
            if (int(c.select >> 6) == core && streams.insert(ch % STREAMS).second)
                bench.beats[at].push_back({core, ch % STREAMS, int(c.select & 63), bench.value_for(c)});
        }
    };
    auto last_edge = [](const std::vector<long> &at) { return double(*std::max_element(at.begin(), at.end())) + 0.5; };

    // Worst case: all twelve channels on signals of core 0 from the cycle before its out_done. They
    // enter the pipeline in cycles 1 to 12, so the third channels of buses 0 to 3 are at the pads in
    // cycles 14 to 17 and the last edge is at T_dac - 0.5.
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0);
    long worst_done = bench.cycle + 10;
    present(worst_done - 1, 0);
    bench.out_events[worst_done].first |= 1;
    bench.run(40);
    std::vector<long> worst = bench.pad_offsets(worst_done);
    for (int ch = 0; ch < CHANNELS; ch++) check.check(worst[ch] >= 0, "worst case: channel %d not written", ch);
    for (int b = 0; b < 4; b++)
        check.check(worst[3 * b + 2] == Bench::first_latency() + 8 + b,
                    "worst case: bus %d third channel at the pad in cycle %ld after out_done, expected %ld", b,
                    worst[3 * b + 2], Bench::first_latency() + 8 + b);
    check.check(last_edge(worst) == double(bench.tdac) - 0.5, "worst case: last write edge %.1f cycles after out_done, expected %.1f",
                last_edge(worst), double(bench.tdac) - 0.5);

    // Issue order at the pads. Along the priority order every write is later than the one before, so
    // each bus's first channel goes before any bus's third channel, and a bus keeps channel order.
    auto check_order = [&](const char *name, const std::vector<long> &at) {
        int previous = -1;
        for (int ch : PRIORITY) {
            if (at[ch] < 0) continue;
            if (previous >= 0)
                check.check(at[ch] > at[previous], "%s: channel %d at the pad in cycle %ld, not after channel %d in cycle %ld",
                            name, ch, at[ch], previous, at[previous]);
            previous = ch;
        }
        for (int first = 0; first < CHANNELS; first += 3)
            for (int third = 2; third < CHANNELS; third += 3)
                if (at[first] >= 0 && at[third] >= 0)
                    check.check(at[first] < at[third], "%s: first channel %d in cycle %ld, third channel %d in cycle %ld",
                                name, first, at[first], third, at[third]);
        for (int ch = 0; ch < CHANNELS; ch++)
            for (int later = ch + 1; later < ch - ch % 3 + 3; later++)
                if (at[ch] >= 0 && at[later] >= 0)
                    check.check(at[ch] < at[later], "%s: bus %d writes channel %d in cycle %ld, channel %d in cycle %ld",
                                name, ch / 3, ch, at[ch], later, at[later]);
    };
    check_order("worst case", worst);

    // Six channels captured together, with the other six on core 2 and silent: the order 3, 9, 1,
    // 4, 10, 2 rather than channel order
    const int some[] = {1, 2, 3, 4, 9, 10};
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 2);
    for (int ch : some) point(ch, 1);
    long some_done = bench.cycle + 10;
    present(some_done - 1, 1);
    bench.out_events[some_done].first |= 2;
    bench.run(40);
    std::vector<long> some_at = bench.pad_offsets(some_done);
    for (int ch : some) check.check(some_at[ch] >= 0, "six channels: channel %d not written", ch);
    check_order("six channels", some_at);

    // Each bus's third channel on core 0, second on core 1 and first on core 2, with their out_done
    // one cycle apart in that order. Core 0's channels are the last in the priority order, so its
    // last write edge reaches T_dac - 0.5 while the other two come in between.
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 2 - ch % 3);
    long split_done = bench.cycle + 10;
    for (int c = 0; c < CORES; c++) {
        present(split_done + c - 1, c);
        bench.out_events[split_done + c].first |= uint8_t(1 << c);
    }
    bench.run(40);
    double split_edge[CORES];
    for (int c = 0; c < CORES; c++) {
        std::vector<long> at = bench.pad_offsets(split_done + c);
        for (int ch = 2 - c; ch < CHANNELS; ch += 3) check.check(at[ch] >= 0, "split cores: channel %d not written", ch);
        split_edge[c] = last_edge(at);
        check.check(split_edge[c] <= double(bench.tdac) - 0.5, "split cores: last write edge of core %d %.1f cycles after its out_done",
                    c, split_edge[c]);
    }
    check.check(split_edge[0] == double(bench.tdac) - 0.5, "split cores: last write edge of core 0 %.1f cycles after out_done, expected %.1f",
                split_edge[0], double(bench.tdac) - 0.5);

    // The worst case again, with a GAIN write to channel 9 that lands after channel 9 has entered the
    // pipeline and before it is written. Only channel 9 goes round again, so it writes the code of its
    // new gain and every other write is at most one cycle later than in the worst case.
    const int requeue_channel = 9;
    const double requeue_value = 3000.25;
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0);
    Channel &requeue = bench.channels[requeue_channel];
    requeue.gain = 0x0FE0000;
    requeue.offset = 0;
    bench.access(true, 0x020000 + 0x20 * requeue_channel + 0x4, requeue.gain);
    bench.access(true, 0x020000 + 0x20 * requeue_channel + 0x8, requeue.offset);
    long requeue_done = bench.cycle + 10;
    present(requeue_done - 1, 0);
    for (auto &beat : bench.beats[requeue_done - 1])
        if (beat.index == int(requeue.select & 63)) beat.value = kh_double_to_word(requeue_value);
    bench.out_events[requeue_done].first |= 1;
    bench.requeued.insert(requeue_done);

    // The bus request goes out in cycle 3 after out_done
    bench.run(requeue_done + 2 - bench.cycle);
    uint32_t old_code = Bench::code_of(kh_double_to_word(requeue_value), requeue);
    requeue.gain = 0x0FF0000;
    uint32_t new_code = Bench::code_of(kh_double_to_word(requeue_value), requeue);
    check.check(old_code != new_code, "gain write: codes %u and %u do not tell the gains apart", old_code, new_code);
    for (Expected &e : bench.expected[requeue_channel])
        if (e.origin == requeue_done) e.code = new_code;
    bench.access(true, 0x020000 + 0x20 * requeue_channel + 0x4, requeue.gain);
    bench.run(40);
    std::vector<long> requeue_at = bench.pad_offsets(requeue_done);
    uint32_t requeue_code = bench.last_code[requeue_channel];
    check.check(requeue_at[requeue_channel] >= 0 && requeue_code == new_code,
                "gain write: channel %d wrote %u, expected %u of the new gain", requeue_channel, requeue_code, new_code);
    for (int ch = 0; ch < CHANNELS; ch++)
        if (ch != requeue_channel)
            check.check(requeue_at[ch] >= worst[ch] && requeue_at[ch] <= worst[ch] + 1,
                        "gain write: channel %d at the pad in cycle %ld after out_done, %ld in the worst case", ch,
                        requeue_at[ch], worst[ch]);

    // The next out_done writes the new gain's code from a new value
    long next_done = bench.cycle + 10;
    present(next_done - 1, 0);
    bench.out_events[next_done].first |= 1;
    bench.run(40);
    uint32_t next_code = Bench::code_of(bench.kept[0][requeue.select & 63], requeue);
    check.check(bench.pad_offsets(next_done)[requeue_channel] >= 0 && bench.last_code[requeue_channel] == next_code,
                "gain write: channel %d wrote %u at the next out_done, expected %u", requeue_channel,
                bench.last_code[requeue_channel], next_code);

    // The worst case with a fault at step_done while the buses still owe codes of the out_done.
    // Every channel must write its own code in the cycle of the worst case and its safe code
    // after it, and a safe write may take only a cycle that no code of the step uses. The
    // forced converter's step_done comes 10 cycles after out_done. At 11 the first safe write
    // could reach the pads in cycle 17, the cycle of channel 11's code. From 14 on nothing is
    // owed when the fault arrives.
    const int late_phases[] = {10, 11, 12, 13, 14};
    std::map<int, double> late_code_edge, late_safe_first, late_safe_last;
    for (int ch = 0; ch < CHANNELS; ch++) point(ch, 0);
    for (int phase : late_phases) {
        bench.core_fault = 0;
        bench.dut->core_fault = 0;

        // Safe codes apart from the step's codes, so that each write tells which it is. The values
        // are drawn first and presented once the safe codes are written.
        const long drawn = -1000;
        present(drawn, 0);
        std::vector<Bench::Beat> values = bench.beats[drawn];
        bench.beats.erase(drawn);
        std::vector<uint32_t> step_code(CHANNELS, ANY_CODE);
        for (int ch = 0; ch < CHANNELS; ch++) {
            Channel &c = bench.channels[ch];
            for (const auto &beat : values)
                if (beat.index == int(c.select & 63)) step_code[ch] = Bench::code_of(beat.value, c);
            c.safe = (step_code[ch] + 0x2000 + uint32_t(ch)) & 0x3FFF;
            bench.access(true, 0x020000 + 0x20 * uint32_t(ch) + 0xC, c.safe);
        }
        long late_done = bench.cycle + 10;
        bench.beats[late_done - 1] = values;
        bench.out_events[late_done].first |= 1;
        bench.step_events[late_done + phase].first |= 1;
        bench.step_events[late_done + phase].second |= 1;
        size_t logged = bench.pad_log.size();
        bench.run(60);
        for (int ch = 0; ch < CHANNELS; ch++)
            check.check(bench.expected[ch].empty(), "late fault at %d: channel %d, %zu writes never came", phase, ch,
                        bench.expected[ch].size());

        // Writes of each channel in pad order, as offsets from out_done
        std::vector<std::vector<std::pair<long, uint32_t>>> seen(CHANNELS);
        for (size_t k = logged; k < bench.pad_log.size(); k++) {
            const Bench::Logged &w = bench.pad_log[k];
            seen[w.channel].push_back({w.cycle - late_done, w.code});
        }

        double code_edge = 0, safe_first = -1, safe_last = 0;
        for (int ch = 0; ch < CHANNELS; ch++) {
            const auto &at = seen[ch];
            const Channel &c = bench.channels[ch];
            if (!check.check(at.size() == 2, "late fault at %d: channel %d wrote %zu times, expected its code and then its safe code",
                             phase, ch, at.size()))
                continue;
            check.check(at[0].second == step_code[ch],
                        "late fault at %d: channel %d first wrote %u in cycle %ld, expected the step's code %u (safe code %u)",
                        phase, ch, at[0].second, at[0].first, step_code[ch], c.safe);
            check.check(at[0].first == worst[ch] && double(at[0].first) + 0.5 <= double(bench.tdac) - 0.5,
                        "late fault at %d: channel %d code at the pad in cycle %ld after out_done, %ld without the fault",
                        phase, ch, at[0].first, worst[ch]);
            check.check(at[1].second == c.safe && at[1].first > at[0].first,
                        "late fault at %d: channel %d wrote %u in cycle %ld after its code, expected its safe code %u", phase,
                        ch, at[1].second, at[1].first, c.safe);
            code_edge = std::max(code_edge, double(at[0].first) + 0.5);
            if (safe_first < 0 || double(at[1].first) + 0.5 < safe_first) safe_first = double(at[1].first) + 0.5;
            safe_last = std::max(safe_last, double(at[1].first) + 0.5);
        }

        // Bus cycles that the step's codes take without the fault stay theirs
        for (int ch = 0; ch < CHANNELS; ch++)
            for (const auto &w : seen[ch])
                if (w.second == bench.channels[ch].safe)
                    for (int owner = 3 * (ch / 3); owner < 3 * (ch / 3) + 3; owner++)
                        check.check(w.first != worst[owner],
                                    "late fault at %d: safe write of channel %d in cycle %ld, the cycle of channel %d's code",
                                    phase, ch, w.first, owner);
        late_code_edge[phase] = code_edge;
        late_safe_first[phase] = safe_first;
        late_safe_last[phase] = safe_last;
    }
    bench.core_fault = 0;
    bench.dut->core_fault = 0;

    // Late operand with the longest wait for its history read. Channel 11 selects a signal of core 0
    // that the core presents in the cycle after its out_done, and channels 0 to 10 get values of
    // cores 1 and 2 from that cycle on, all ahead of it in the issue order, with out_done 5 and 6
    // cycles after core 0's. GAIN writes in the same cycles, each of a channel's own gain again, send
    // kept operands round the pipeline. Stream 0 of core 0 carries other values right after the
    // late one, so its history slot holds one of those 15 cycles later. The late value's code is
    // due at core 0's next out_done.
    const int long_channel = 11, long_index = 44, other_index = 62, long_rounds = 4, long_gain_writes = 6;
    for (int ch = 0; ch < CHANNELS; ch++) {
        Channel &c = bench.channels[ch];
        c.select = ch == long_channel ? uint32_t(long_index) : uint32_t(1 + ch % 2) << 6 | uint32_t(4 + ch);
        c.gain = operand(120, 140);
        c.offset = operand(100, 140);
        uint32_t base = 0x020000 + 0x20 * uint32_t(ch);
        bench.access(true, base + 0x0, c.select);
        bench.fresh[ch] = false;
        bench.access(true, base + 0x4, c.gain);
        bench.access(true, base + 0x8, c.offset);
    }
    const Channel &long_settings = bench.channels[long_channel];
    bench.beats[bench.cycle + 2].push_back({0, 0, long_index, bench.value_for(long_settings)});
    bench.run(30);

    std::vector<long> long_at, long_edge;
    for (int round = 0; round <= long_rounds; round++) {
        uint32_t want = Bench::code_of(bench.kept[0][long_index], long_settings);
        long done = bench.cycle + 10;
        bench.out_events[done].first |= 1;
        bench.requeued.insert(done);
        if (round < long_rounds) {
            int used[CORES] = {0, 0, 0};
            for (int ch : PRIORITY) {
                if (ch == long_channel) continue;
                const Channel &c = bench.channels[ch];
                int core = int(c.select >> 6);
                long at = done + 1 + used[core] / STREAMS;
                bench.beats[at].push_back({core, used[core] % STREAMS, int(c.select & 63), bench.value_for(c)});
                used[core]++;
            }
            for (int core = 1; core < CORES; core++) {
                bench.out_events[done + 4 + core].first |= uint8_t(1 << core);
                bench.requeued.insert(done + 4 + core);
            }

            // The late value's code differs from that of every value that can take its slot
            std::set<uint32_t> other_codes;
            for (long t = done + 2; t < done + 40; t++) {
                uint64_t value = bench.value_for(long_settings);
                bench.beats[t].push_back({0, 0, other_index, value});
                other_codes.insert(Bench::code_of(value, long_settings));
            }
            uint64_t late = 0;
            for (int draw = 0; draw < 1000; draw++) {
                late = bench.value_for(long_settings);
                uint32_t code = Bench::code_of(late, long_settings);
                if (code != 0 && code != 16383 && !other_codes.count(code)) break;
            }
            uint32_t late_code = Bench::code_of(late, long_settings);
            check.check(late_code != 0 && late_code != 16383 && !other_codes.count(late_code),
                        "late operand: no value with a code apart from the other values of its stream");
            bench.beats[done + 1].push_back({0, 0, long_index, late});
        }

        // GAIN writes of the first channels in the issue order, each going out in the cycle after
        // the one before it is acknowledged, from the cycle after out_done
        bench.run(done - bench.cycle);
        if (round < long_rounds)
            for (int k = 0; k < long_gain_writes; k++) {
                int ch = PRIORITY[k % (CHANNELS - 1)];
                bench.access(true, 0x020000 + 0x20 * uint32_t(ch) + 0x4, bench.channels[ch].gain);
            }
        bench.run(40);

        std::vector<long> at = bench.pad_offsets(done);
        check.check(at[long_channel] >= 0 && bench.last_code[long_channel] == want,
                    "late operand: channel %d wrote %u at out_done %d, expected %u of the value presented after the out_done before",
                    long_channel, bench.last_code[long_channel], round, want);
        long_at.push_back(at[long_channel]);
        if (round < long_rounds)
            for (int core = 1; core < CORES; core++) {
                std::vector<long> other_at = bench.pad_offsets(done + 4 + core);
                for (int ch = 0; ch < CHANNELS; ch++)
                    if (ch != long_channel && int(bench.channels[ch].select >> 6) == core)
                        check.check(other_at[ch] >= 0, "late operand: channel %d not written for core %d", ch, core);
                long_edge.push_back(*std::max_element(other_at.begin(), other_at.end()));
            }
    }

    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(bench.expected[ch].empty(), "channel %d: %zu writes never came", ch, bench.expected[ch].size());
    check.check(bench.pad_strobes == bench.block_writes, "%ld pad strobes for %ld block writes", bench.pad_strobes,
                bench.block_writes);
    check.check(bench.ties > 100 && bench.trip_checks > 1000, "too few ties (%ld) or trip checks (%ld)", bench.ties,
                bench.trip_checks);

    // CODE reads back the last code of each channel
    for (int ch = 0; ch < CHANNELS; ch++) {
        uint32_t code = bench.access(false, 0x020000 + 0x20 * uint32_t(ch) + 0x10, 0);
        check.check(code == bench.last_code[ch], "channel %d CODE reads %u, last written %u", ch, code, bench.last_code[ch]);
    }

    // A control reset alone keeps the settings, a configuration reset clears them
    bench.dut->rst_ctl = 1;
    bench.run(3);
    bench.dut->rst_ctl = 0;
    bench.run(2);
    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(bench.access(false, 0x020000 + 0x20 * uint32_t(ch) + 0x8, 0) == bench.channels[ch].offset,
                    "channel %d OFFSET lost in a control reset", ch);
    bench.dut->rst_ctl = 1;
    bench.dut->rst_cfg = 1;
    bench.run(3);
    bench.dut->rst_ctl = 0;
    bench.dut->rst_cfg = 0;
    bench.run(2);
    for (uint32_t offset = 0; offset < 0x200; offset += 4)
        if (offset % 0x20 != 0x10)
            check.check(bench.access(false, 0x020000 + offset, 0) == 0, "register 0x%06x reads nonzero after the configuration reset",
                        0x020000 + offset);
    for (uint32_t offset = 0; offset < 0x80; offset += 4)
        check.check(bench.access(false, 0x020400 + offset, 0) == 0, "register 0x%06x reads nonzero after the configuration reset",
                    0x020400 + offset);

    // After the configuration reset every channel selects y0 of core 0 with zero gain and
    // offset, so an out_done of core 0 writes code 0 on all twelve
    for (int ch = 0; ch < CHANNELS; ch++) {
        bench.channels[ch] = Channel();
        bench.fresh[ch] = false;
    }
    long start = bench.cycle;
    bench.beats[start + 3].push_back({0, 0, 0, kh_double_to_word(1000.5)});
    bench.out_events[start + 6].first |= 1;
    bench.run(30);
    for (int ch = 0; ch < CHANNELS; ch++)
        check.check(bench.expected[ch].empty() && bench.last_code[ch] == 0,
                    "channel %d: code %u after the configuration reset, expected 0", ch, bench.last_code[ch]);

    printf("dac_tb: %ld steps, %ld codes compared with the model (%ld zero, %ld inside, %ld full scale, %ld ties), "
           "%ld pad strobes, %ld trip checks\n",
           steps, bench.codes_checked, bench.code_kinds[0], bench.code_kinds[1], bench.code_kinds[2], bench.ties,
           bench.pad_strobes, bench.trip_checks);
    printf("dac_tb: worst case, third channels at the pads in cycles %ld %ld %ld %ld, last write edge %.1f\n", worst[2], worst[5],
           worst[8], worst[11], last_edge(worst));
    printf("dac_tb: six channels at the pads in cycles");
    for (int ch : some) printf(" %ld (channel %d)", some_at[ch], ch);
    printf("\n");
    printf("dac_tb: split cores, last write edges %.1f %.1f %.1f after their out_done\n", split_edge[0], split_edge[1],
           split_edge[2]);
    printf("dac_tb: gain write in flight, channel %d at the pad in cycle %ld (%ld in the worst case) with code %u (old gain %u, "
           "new %u),", requeue_channel, requeue_at[requeue_channel], worst[requeue_channel], requeue_code, old_code, new_code);
    for (int ch = 0; ch < CHANNELS; ch++)
        if (ch != requeue_channel) printf(" %+ld", requeue_at[ch] - worst[ch]);
    printf(" for the others\n");
    printf("dac_tb: late operand, channel %d at the pad in cycles", long_channel);
    for (long at : long_at) printf(" %ld", at);
    printf(" after core 0's out_done, last writes of cores 1 and 2 in cycles");
    for (long at : long_edge) printf(" %ld", at);
    printf(" after theirs, %d GAIN writes a round\n", long_gain_writes);
    for (int phase : late_phases)
        printf("dac_tb: fault at step_done %d cycles after out_done, last code edge %.1f, safe write edges %.1f to %.1f\n",
               phase, late_code_edge[phase], late_safe_first[phase], late_safe_last[phase]);
    printf("dac_tb: out_done to the last write edge %.1f cycles (T_dac %d, %.1f in the random steps), %.1f with a signal "
           "presented in the out_done cycle (%zu such steps, %ld late steps)\n",
           bench.worst_edge, bench.tdac, random_edge, bench.worst_edge_same, bench.same_cycle.size(), bench.late_steps);
    check.check(bench.worst_edge == double(bench.tdac) - 0.5, "worst write edge %.1f cycles after out_done, expected %.1f",
                bench.worst_edge, double(bench.tdac) - 0.5);
    check.check(bench.same_cycle.size() > 5 && bench.gain_writes > 10,
                "too few steps with a signal in the out_done cycle (%zu) or gain writes in a step (%ld)",
                bench.same_cycle.size(), bench.gain_writes);
    check.check(bench.code_kinds[0] > 100 && bench.code_kinds[1] > 1000 && bench.code_kinds[2] > 100,
                "codes do not cover zero, the inside and full scale");
    if (!bench.first_code_error.empty()) printf("dac_tb: first code error: %s\n", bench.first_code_error.c_str());
    bench.dut->final();
    return check.finish();
}
