// kh_capture from result streams to readout frames, with a behavioural SDRAM
#include <cmath>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <set>

#include "Vkh_capture.h"
#include "Vkh_capture___024root.h"
#include "kh_arith_c.h"
#include "sdram_model.h"
#include "sim_clocks.h"
#include "verilated.h"

static const int CORES = 3, STREAMS = 5, SIGNALS = 16, STEP = 90;
static const uint32_t BASE = 0x030000;

struct Beat {
    int core, stream, index;
    uint64_t value;
};

struct Frame {
    std::vector<uint64_t> words;
};

class Bench {
public:
    Checker check;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vkh_capture> dut;
    std::unique_ptr<SimClocks> clocks;
    SimClock *solver = nullptr, *sdram = nullptr;
    SdramModel memory;
    std::mt19937_64 random{11};

    // Stream schedule by absolute solver cycle
    long cycle = 0;
    bool streams_on = false;
    std::map<long, std::vector<Beat>> schedule;
    std::map<long, std::vector<std::pair<int, int>>> done_at;  // core, fault code (0 none)
    int fault_code_held[CORES] = {0, 0, 0};
    int halted_steps[CORES] = {0, 0, 0};
    // One selected signal is held back for the first steps, so that early
    // records have a slot that was never written beside ones that were
    int held_select = -1;
    long held_until = -1;
    double fault_rate = 0.01;
    long trace_step = -1;
    bool late_faults = false;

    // Expected records by step number
    int selects[SIGNALS];
    uint32_t kept[SIGNALS];
    std::map<long, std::vector<uint32_t>> step_record;

    // Bus master
    bool bus_pending = false, bus_issued = false, bus_done = false, bus_error = false;
    bool bus_we = false;
    uint32_t bus_address = 0, bus_wdata = 0, bus_rdata = 0;
    long bus_request_cycle = 0;

    // Readout ports
    std::deque<uint32_t> request_words;
    std::vector<uint64_t> current_frame;
    std::deque<Frame> frames;
    double full_rate = 0.3;
    long frames_committed = 0, words_written = 0;

    // Generation as the sdram side samples it
    unsigned generation_seen = 0;
    long generation_changes = 0;

    Bench() {
        context.reset(new VerilatedContext);
        dut.reset(new Vkh_capture(context.get()));
        clocks.reset(new SimClocks([this] { dut->eval(); }));
        solver = &clocks->add("solver", &dut->clk_solver, 10667, 2000);
        sdram = &clocks->add("sdram", &dut->clk_sdram, 10000, 0);
        check.name = "capture_tb";
        memory.check = &check;
        for (int k = 0; k < SIGNALS; k++) {
            selects[k] = 0;
            kept[k] = 0;
        }

        dut->rst_solver = dut->rst_cfg = dut->rst_sdram = 0;
        dut->eval();
        dut->rst_solver = dut->rst_cfg = dut->rst_sdram = 1;
        dut->eval();

        solver->before = [this] { solver_before(); };
        solver->after = [this] { solver_after(); };
        sdram->before = [this] { sdram_before(); };
        sdram->after = [this] { sdram_after(); };
    }

    void release(SimClock *c, uint8_t *pin, int cycles) {
        clocks->at(c->next + uint64_t(cycles) * (c->half_low + c->half_high) + 300, [pin] { *pin = 0; });
    }

    void wait_cycles(long n) { clocks->run_until(clocks->now() + uint64_t(n) * 10667); }

    // Random value with exponents over the whole range, and the rounding corners
    uint64_t value() {
        uint64_t sign = random() & 1, exponent, fraction = random() & ((1ull << 35) - 1);
        switch (random() % 8) {
        case 0: exponent = 0; break;
        case 1: exponent = 254; fraction = (1ull << 35) - 1 - (random() % 4096); break;
        case 2: fraction = (fraction & ~0xFFFull) | 0x800; exponent = 1 + random() % 254; break;
        case 3: fraction = (fraction & ~0xFFFull) | 0x7FF; exponent = 1 + random() % 254; break;
        case 4: fraction = ((1ull << 35) - 1) & ~0x7FFull; exponent = 1 + random() % 254; break;
        default: exponent = 100 + random() % 56;
        }
        return (sign << 43) | (exponent << 35) | fraction;
    }

    static uint32_t rne24(uint64_t x) {
        uint32_t out = 0;
        kh_rne24_ref(x, &out);
        return out;
    }

    // Plans step n, which runs from cycle base to base + 90 inclusive
    void plan_step(long step, long base) {
        std::vector<uint32_t> record(kept, kept + SIGNALS);
        std::set<std::pair<long, int>> busy;
        for (int c = 0; c < CORES; c++) {
            if (halted_steps[c] > 0) {
                halted_steps[c]--;
                continue;
            }
            // Every selected signal of the core and a few others, each once and before
            // step_done, which may fall as late as the next step_start
            bool fault = (random() % 1000) < uint64_t(fault_rate * 1000);
            long done = 80 + long(random() % 11);

            // With +late_fault, every 50th step core 0 faults with its last beat just
            // before step_start and step_done in the step_start cycle, the latest that
            // the rules allow. The random run keeps the beats of a faulted step before
            // cycle 60, so that it does not hit the same case through a queue backlog.
            bool late_fault = late_faults && c == 0 && step % 50 == 25;
            if (late_fault) {
                fault = true;
                done = STEP;
            }
            int code = fault ? int(1 + random() % 15) : 0;
            done_at[base + done].push_back({c, code});
            long last_beat = late_fault ? done - 1 : fault ? 60 : done;
            std::set<int> indices;
            for (int k = 0; k < SIGNALS; k++)
                if ((selects[k] >> 6) == c && random() % 10 != 0) indices.insert(selects[k] & 63);
            for (int extra = 0; extra < 3; extra++) indices.insert(int(random() % 64));
            if (step < held_until && (held_select >> 6) == c) indices.erase(held_select & 63);
            std::map<int, uint64_t> shown;
            bool late_placed = false;
            for (int index : indices) {
                long at;
                int stream;
                do {
                    at = base + 1 + long(random() % uint64_t(last_beat));
                    if (late_fault && !late_placed) at = base + last_beat;
                    stream = int(random() % STREAMS);
                } while (busy.count({at, c * STREAMS + stream}));
                busy.insert({at, c * STREAMS + stream});
                late_placed = true;
                uint64_t v = value();
                schedule[at].push_back({c, stream, index, v});
                shown[index] = v;
            }
            for (int k = 0; k < SIGNALS; k++) {
                if ((selects[k] >> 6) != c) continue;
                if (fault)
                    record[size_t(k)] = 0x7FC00000u | uint32_t(code);
                else if (shown.count(selects[k] & 63))
                    record[size_t(k)] = rne24(shown[selects[k] & 63]);
            }
            if (fault) halted_steps[c] = 2;
            if (trace_step >= 0 && step >= trace_step - 1 && step <= trace_step + 1) {
                printf("step %ld core %d: base %ld, done at +%ld, fault code %d\n", step, c, base, done, code);
                for (auto &entry : shown) printf("  index %d\n", entry.first);
            }
        }
        for (int k = 0; k < SIGNALS; k++) kept[k] = record[size_t(k)];
        step_record[step] = record;
    }

    void solver_before() {
        if (bus_issued && dut->bus_ack) {
            bus_done = true;
            bus_issued = false;
            bus_error = dut->bus_err;
            bus_rdata = dut->bus_rdata;
        }
    }

    void solver_after() {
        cycle++;

        // Bus request strobe
        dut->bus_req = 0;
        if (bus_pending && !bus_issued) {
            dut->bus_req = 1;
            dut->bus_we = bus_we;
            dut->bus_addr = bus_address;
            dut->bus_wdata = bus_wdata;
            bus_pending = false;
            bus_issued = true;
            bus_request_cycle = cycle;
        }

        // Step strobe and streams for the coming cycle
        long step = cycle / STEP;
        bool start = cycle % STEP == 0;
        dut->step_start = start;
        if (start && streams_on) plan_step(step, cycle);
        uint32_t valid[CORES] = {0, 0, 0};
        auto it = schedule.find(cycle);
        if (it != schedule.end()) {
            for (const Beat &b : it->second) {
                valid[b.core] |= 1u << b.stream;
                set_beat(b);
            }
            schedule.erase(it);
        }
        uint32_t packed = 0;
        for (int c = 0; c < CORES; c++) packed |= valid[c] << (STREAMS * c);
        dut->res_valid = packed;

        uint8_t done = 0, fault = 0;
        auto d = done_at.find(cycle);
        if (d != done_at.end()) {
            for (auto &entry : d->second) {
                done |= uint8_t(1 << entry.first);
                if (entry.second) fault |= uint8_t(1 << entry.first);
                fault_code_held[entry.first] = entry.second;
            }
            done_at.erase(d);
        }
        dut->step_done = done;
        dut->step_fault = fault;
        uint32_t codes = 0;
        for (int c = 0; c < CORES; c++) codes |= uint32_t(fault_code_held[c] & 0xFF) << (8 * c);
        dut->fault_code = codes;
    }

    // Packed stream ports: index 6 bits and value 44 bits per (core, stream)
    void set_beat(const Beat &b) {
        int slot = b.core * STREAMS + b.stream;
        set_bits(dut->res_index.data(), 6 * slot, 6, uint64_t(b.index));
        set_bits(dut->res_value.data(), 44 * slot, 44, b.value);
    }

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

    void sdram_before() {
        SdramPins next;
        next.cke = dut->sdram_cke;
        next.cs_n = dut->sdram_cs_n;
        next.ras_n = dut->sdram_ras_n;
        next.cas_n = dut->sdram_cas_n;
        next.we_n = dut->sdram_we_n;
        next.ba = dut->sdram_ba;
        next.a = dut->sdram_a;
        next.dqm = dut->sdram_dqm;
        next.dq = dut->sdram_dq_out;
        next.dq_oe = dut->sdram_dq_oe;
        memory.edge(next);

        // A change between two sdram edges in more than one bit can be sampled torn
        unsigned generation = generation_now();
        if (generation != generation_seen) {
            check.check(__builtin_popcount(generation ^ generation_seen) == 1,
                        "generation went from %x to %x between two sdram edges", generation_seen, generation);
            generation_changes++;
        }
        generation_seen = generation;

        if (dut->ro_req_take) {
            check.check(!dut->rst_sdram, "readout took a request word in an sdram reset");
            check.check(!request_words.empty(), "readout took a request word that was not offered");
            if (!request_words.empty()) request_words.pop_front();
        }
        // A write against wr_full is refused by the FIFO and must be held
        if (dut->ro_data_write) {
            if (!dut->ro_data_full) {
                current_frame.push_back(dut->ro_data);
                words_written++;
            }
        }
        if (dut->ro_data_discard) current_frame.clear();
        if (dut->ro_data_commit && !dut->ro_data_discard) {
            frames.push_back({current_frame});
            frames_committed++;
            current_frame.clear();
        }
    }

    void sdram_after() {
        dut->sdram_dq_in = memory.data_in();
        dut->ro_req_valid = !request_words.empty();
        dut->ro_req_data = request_words.empty() ? 0 : request_words.front();
        dut->ro_data_full = full_rate > 0 && (random() % 1000) < uint64_t(full_rate * 1000);
    }

    unsigned generation_now() const { return dut->rootp->kh_capture__DOT__generation; }

    uint32_t access(bool write, uint32_t offset, uint32_t data, bool *error = nullptr) {
        bus_pending = true;
        bus_we = write;
        bus_address = BASE + offset;
        bus_wdata = data;
        bus_done = false;
        for (int i = 0; i < 2000 && !bus_done; i++) wait_cycles(1);
        check.check(bus_done, "no acknowledge for 0x%06x", BASE + offset);
        if (error)
            *error = bus_error;
        else
            check.check(!bus_error, "bus error on 0x%06x", BASE + offset);
        return bus_rdata;
    }

    uint64_t read_pair(uint32_t offset) {
        uint64_t low = access(false, offset, 0);
        uint64_t high = access(false, offset + 4, 0);
        return (high << 32) | low;
    }

    void request(uint64_t first, uint32_t count, uint32_t tag) {
        for (uint32_t w : {tag, tag + 1, 0x55u, 0x02000000u, 0x00100000u | 50000u, 0xC0A8010Au}) request_words.push_back(w);
        request_words.push_back(uint32_t(first >> 32));
        request_words.push_back(uint32_t(first));
        request_words.push_back(count);
    }
};

// Checks one frame against the expected records of the capture that began at step first_step
static void check_frame(Bench &bench, const Frame &frame, uint32_t tag, uint64_t first, long first_step,
                        int expect_flags, const char *what) {
    Checker &check = bench.check;
    if (!check.check(frame.words.size() == 265, "%s: frame of %zu words", what, frame.words.size())) return;
    for (size_t i = 0; i < 265; i++) {
        bool last = (frame.words[i] >> 32) & 1;
        check.check(last == (i == 264) && (frame.words[i] >> 33) == 0, "%s: bits 35 to 32 of word %zu", what, i);
    }
    check.check(uint32_t(frame.words[0]) == tag && uint32_t(frame.words[1]) == tag + 1 &&
                    uint32_t(frame.words[5]) == 0xC0A8010Au,
                "%s: request words not repeated", what);
    uint64_t number = (uint64_t(uint32_t(frame.words[6])) << 32) | uint32_t(frame.words[7]);
    check.check(number == first, "%s: first record %llu, expected %llu", what, (unsigned long long)number,
                (unsigned long long)first);
    uint32_t flags = uint32_t(frame.words[264]);
    if (expect_flags >= 0)
        check.check(int(flags) == expect_flags, "%s: flags %u, expected %d", what, flags, expect_flags);
    if (flags != 0 || expect_flags != 0) return;
    for (int r = 0; r < 16; r++) {
        auto it = bench.step_record.find(first_step + long(first) + r);
        if (!check.check(it != bench.step_record.end(), "%s: record %llu has no expected value", what,
                         (unsigned long long)(first + uint64_t(r))))
            return;
        if (bench.trace_step >= 0 && std::abs(first_step + long(first) + r - bench.trace_step) <= 2)
            printf("record %llu (step %ld) signal 0: 0x%08x, expected 0x%08x\n", (unsigned long long)(first + uint64_t(r)),
                   first_step + long(first) + r, uint32_t(frame.words[size_t(8 + 16 * r)]), it->second[0]);
        for (int k = 0; k < SIGNALS; k++) {
            uint32_t got = uint32_t(frame.words[size_t(8 + 16 * r + k)]);
            if (!check.check(got == it->second[size_t(k)], "%s: record %llu signal %d is 0x%08x, expected 0x%08x",
                             what, (unsigned long long)(first + uint64_t(r)), k, got, it->second[size_t(k)]))
                break;
        }
    }
}

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Bench bench;
    bench.random.seed(uint64_t(plusarg(argc, argv, "seed", 11)));
    long steps = plusarg(argc, argv, "steps", 1500);
    bench.trace_step = plusarg(argc, argv, "trace", -1);
    bench.late_faults = plusarg(argc, argv, "late_fault", 0) != 0;
    if (bench.late_faults) bench.check.name = "capture_tb late_fault";
    Checker &check = bench.check;

    bench.release(bench.solver, &bench.dut->rst_solver, 3);
    bench.release(bench.solver, &bench.dut->rst_cfg, 3);
    bench.release(bench.sdram, &bench.dut->rst_sdram, 3);
    bench.wait_cycles(400);

    // Sixteen signals over three cores, one of them twice
    int plan[SIGNALS] = {0x00, 0x05, 0x0F, 0x10, 0x13, 0x20, 0x3F, 0x41, 0x4A, 0x52, 0x60, 0x81, 0x8E, 0x91, 0xA5, 0x05};
    for (int k = 0; k < SIGNALS; k++) {
        bench.access(true, uint32_t(4 * k), uint32_t(plan[k]));
        bench.selects[k] = plan[k];
    }
    for (int k = 0; k < SIGNALS; k++)
        check.check(bench.access(false, uint32_t(4 * k), 0) == uint32_t(plan[k]), "SELECT[%d] read back", k);
    uint32_t status = bench.access(false, 0x054, 0);
    check.check(status & 0x10, "SDRAM not ready after its initialization (STATUS 0x%x)", status);

    // Streaming capture with readout frames behind the writer
    bench.held_select = plan[3];
    bench.held_until = bench.cycle / STEP + 6;
    bench.streams_on = true;
    while (bench.cycle % STEP != 30) bench.wait_cycles(1);
    bench.access(true, 0x040, 1);
    long first_step = bench.bus_request_cycle / STEP + 1;
    if (bench.trace_step >= 0) printf("first step %ld\n", first_step);
    bool error = false;
    bench.access(true, 0x000, 0x11, &error);
    check.check(error, "SELECT write while busy was not refused");

    std::vector<std::pair<uint64_t, uint32_t>> asked;
    uint32_t tag = 0x1000;
    long readout_steps = steps / 2;
    bench.wait_cycles(STEP * 80);
    for (long s = 80; s < readout_steps; s += 20) {
        uint64_t written = bench.read_pair(0x060);
        if (written >= 32) {
            uint64_t first = (written - 32) & ~uint64_t(3);
            first += uint64_t(bench.random() % 3);
            bench.request(first, 16, tag);
            asked.push_back({first, tag});
            tag += 2;
        }
        bench.wait_cycles(STEP * 20);
    }

    // Frames that are not written yet, and one at 2^48
    uint64_t written = bench.read_pair(0x060);
    uint64_t late_first = written + 50;
    bench.request(late_first, 16, tag);
    uint32_t tag_late = tag;
    tag += 2;
    bench.request(1ull << 48, 16, tag);
    uint32_t tag_huge = tag;
    tag += 2;
    bench.wait_cycles(STEP * 20);

    // Bandwidth: the sink takes every word, and requests for records already
    // written are queued deeper than the run can serve
    bench.full_rate = 0;
    size_t frames_before = bench.frames.size();
    uint64_t start_time = bench.clocks->now();
    const int bw_frames_per_request = 4;
    for (int r = 0; r < 400; r++) bench.request(16 * uint64_t(r % 4), 16 * bw_frames_per_request, 0x7000);
    long bandwidth_steps = steps - readout_steps;
    bench.wait_cycles(STEP * bandwidth_steps);
    long bw_frames = long(bench.frames.size() - frames_before);
    double seconds = double(bench.clocks->now() - start_time) * 1e-12;
    double rate = double(bw_frames) * 1024 / seconds / 1e6;
    bench.request_words.clear();

    // Stop, then the counters
    bench.access(true, 0x040, 2);
    bench.wait_cycles(STEP * 4);
    status = bench.access(false, 0x054, 0);
    uint32_t dropped = bench.access(false, 0x058, 0);
    uint64_t numbered = bench.read_pair(0x070);
    written = bench.read_pair(0x060);
    check.check(!(status & 1), "capture still busy after the stop (STATUS 0x%x)", status);
    check.check(!(status & 0x20), "beat lost (STATUS 0x%x)", status);
    check.check(dropped == 0, "%u records dropped", dropped);
    check.check(written == numbered && numbered > uint64_t(steps - 10), "write count %llu, record count %llu",
                (unsigned long long)written, (unsigned long long)numbered);

    // Frames in the order they were asked for
    size_t index = 0;
    for (auto &a : asked) {
        if (!check.check(index < bench.frames.size(), "frame for record %llu missing", (unsigned long long)a.first))
            break;
        check_frame(bench, bench.frames[index++], a.second, a.first, first_step, 0, "behind the writer");
    }
    if (check.check(index + 2 <= bench.frames.size(), "frames beyond the write count missing")) {
        check_frame(bench, bench.frames[index++], tag_late, late_first, first_step, -1, "beyond the write count");
        check.check((uint32_t(bench.frames[index - 1].words[264]) & 2) != 0, "frame beyond the write count not flagged");
        check_frame(bench, bench.frames[index++], tag_huge, 1ull << 48, first_step, 2, "at 2^48");
    }
    int bandwidth_frames = 0;
    while (index < bench.frames.size()) {
        int request = bandwidth_frames / bw_frames_per_request;
        uint64_t first = 16 * uint64_t(request % 4) + 16 * uint64_t(bandwidth_frames % bw_frames_per_request);
        check_frame(bench, bench.frames[index], 0x7000, first, first_step, 0, "bandwidth run");
        index++;
        bandwidth_frames++;
    }
    check.check(bandwidth_frames >= bw_frames && bw_frames > 0, "bandwidth run: %d frames checked of %ld",
                bandwidth_frames, bw_frames);

    // Triggered capture: rising through zero on record position 5, kept
    // 20 records before and 30 after. The trigger record is found from the
    // expected records, as the first one from record 20 on whose value is not
    // below zero while the record before it was, NaN on either side excluded.
    const int trigger_position = 5;
    const uint32_t pre = 20, post = 30;
    bench.access(true, 0x044, uint32_t(trigger_position << 8) | 1);
    bench.access(true, 0x048, 0);
    bench.access(true, 0x04C, pre);
    bench.access(true, 0x050, post);
    while (bench.cycle % STEP != 30) bench.wait_cycles(1);
    bench.access(true, 0x040, 1);
    long trigger_first = bench.bus_request_cycle / STEP + 1;
    uint32_t trigger_status = 0;
    for (int wait = 0; wait < 400 && ((trigger_status = bench.access(false, 0x054, 0)) & 1); wait++)
        bench.wait_cycles(STEP);

    auto as_float = [](uint32_t bits) {
        float value;
        std::memcpy(&value, &bits, sizeof value);
        return value;
    };
    long expected_trigger = -1;
    for (long t = long(pre) > 0 ? long(pre) : 1; expected_trigger < 0; t++) {
        auto before = bench.step_record.find(trigger_first + t - 1), now = bench.step_record.find(trigger_first + t);
        if (now == bench.step_record.end()) break;
        float x = as_float(before->second[trigger_position]), y = as_float(now->second[trigger_position]);
        if (!std::isnan(x) && !std::isnan(y) && x < 0.0f && !(y < 0.0f)) expected_trigger = t;
    }
    uint64_t trigger_record = bench.read_pair(0x068);
    uint64_t trigger_written = bench.read_pair(0x060);
    check.check(expected_trigger >= 0, "no crossing in the expected records of the triggered capture");
    check.check((trigger_status & 0x0F) == 0x0C, "triggered capture: STATUS 0x%x, expected done and triggered",
                trigger_status);
    check.check(trigger_record == uint64_t(expected_trigger), "trigger record %llu, expected %ld",
                (unsigned long long)trigger_record, expected_trigger);
    check.check(trigger_written == uint64_t(expected_trigger) + post + 1, "triggered capture ended at %llu, expected %llu",
                (unsigned long long)trigger_written, (unsigned long long)(expected_trigger + post + 1));
    printf("capture_tb: triggered capture on record %llu, written up to %llu\n", (unsigned long long)trigger_record,
           (unsigned long long)trigger_written);

    // sdram reset in mid-traffic, 45 cycles into a step, while the record
    // sealed in that step is on its way to the SDRAM. A streaming capture runs
    // on, and every record numbered but not reported as written counts as
    // dropped, so the records the SDRAM took and the dropped ones add up to
    // the records numbered, give or take the one whose report was in flight.
    bench.access(true, 0x044, 0);
    while (bench.cycle % STEP != 30) bench.wait_cycles(1);
    bench.access(true, 0x040, 1);
    long reset_first = bench.bus_request_cycle / STEP + 1;
    bench.wait_cycles(STEP * 40);
    while (bench.cycle % STEP != 45) bench.wait_cycles(1);
    long writes_before = bench.memory.writes;
    uint64_t numbered_at_reset = bench.read_pair(0x070);
    size_t reset_frames = bench.frames.size();
    bench.request(32, 16, 0x9004);
    bench.dut->rst_sdram = 1;
    bench.memory.sdram_reset();
    bench.release(bench.sdram, &bench.dut->rst_sdram, 5);
    bench.wait_cycles(STEP * 60);
    bench.access(true, 0x040, 2);
    bench.wait_cycles(STEP * 4);
    uint32_t reset_status = bench.access(false, 0x054, 0);
    uint32_t reset_dropped = bench.access(false, 0x058, 0);
    uint64_t reset_numbered = bench.read_pair(0x070);
    uint64_t reset_written = bench.read_pair(0x060);
    long stored = (bench.memory.writes - writes_before) / 2 + long(numbered_at_reset);
    check.check((reset_status & 0x11) == 0x10, "after the sdram reset: STATUS 0x%x, expected ready and idle",
                reset_status);
    check.check(reset_dropped >= 1, "nothing dropped at the sdram reset");
    check.check(reset_written == reset_numbered, "after the sdram reset: write count %llu, record count %llu",
                (unsigned long long)reset_written, (unsigned long long)reset_numbered);
    long excess = stored + long(reset_dropped) - long(reset_numbered);
    check.check(excess >= 0 && excess <= 2, "%ld records stored about, %u dropped, %llu numbered", stored,
                reset_dropped, (unsigned long long)reset_numbered);

    // Frames from before the reset read as not written, and later ones as
    // written. The first request was offered throughout the reset.
    bench.full_rate = 0.3;
    bench.request(16, 16, 0x9000);
    bench.request(reset_numbered - 20, 16, 0x9002);
    bench.wait_cycles(STEP * 20);
    int reset_seen = 0;
    for (size_t i = reset_frames; i < bench.frames.size(); i++) {
        uint32_t frame_tag = bench.frames[i].words.empty() ? 0 : uint32_t(bench.frames[i].words[0]);
        if (frame_tag == 0x9004) check_frame(bench, bench.frames[i], 0x9004, 32, reset_first, 2, "offered in the sdram reset");
        if (frame_tag == 0x9000) check_frame(bench, bench.frames[i], 0x9000, 16, reset_first, 2, "before the sdram reset");
        if (frame_tag == 0x9002)
            check_frame(bench, bench.frames[i], 0x9002, reset_numbered - 20, reset_first, 0, "after the sdram reset");
        reset_seen += frame_tag == 0x9000 || frame_tag == 0x9002 || frame_tag == 0x9004;
    }
    check.check(reset_seen == 3, "%d of 3 frames around the sdram reset", reset_seen);
    printf("capture_tb: sdram reset at record %llu, %u dropped, %llu numbered\n", (unsigned long long)numbered_at_reset,
           reset_dropped, (unsigned long long)reset_numbered);

    // Configuration reset together with the control reset, as the reset command gives them, 45
    // cycles into a step of a streaming capture. The generation stands at two bits set, so a
    // jump to zero would change two bits at once. Afterwards the selects read as zero, nothing
    // is written in the current generation, and the records from before read as not written.
    // The capture that follows is written and read back under its new generation.
    while (bench.cycle % STEP != 30) bench.wait_cycles(1);
    bench.access(true, 0x040, 1);
    bench.wait_cycles(STEP * 40);
    unsigned generation_before = bench.generation_now();
    check.check(__builtin_popcount(generation_before) >= 2, "generation %x before the configuration reset, "
                "wanted two bits set", generation_before);
    while (bench.cycle % STEP != 45) bench.wait_cycles(1);
    bench.dut->rst_cfg = bench.dut->rst_solver = 1;
    bench.release(bench.solver, &bench.dut->rst_cfg, 5);
    bench.release(bench.solver, &bench.dut->rst_solver, 5);
    bench.wait_cycles(STEP * 2);
    check.check(bench.access(false, 0x000, 0) == 0, "SELECT[0] not zero after the configuration reset");
    check.check(bench.read_pair(0x060) == 0, "write count not zero after the configuration reset");
    size_t config_frames = bench.frames.size();
    bench.request(16, 16, 0x9100);
    bench.wait_cycles(STEP * 10);
    bench.access(true, 0x040, 1);
    bench.wait_cycles(STEP * 40);
    bench.access(true, 0x040, 2);
    bench.wait_cycles(STEP * 4);
    uint64_t config_written = bench.read_pair(0x060);
    check.check(config_written >= 32, "write count %llu 40 steps into the capture after the configuration reset",
                (unsigned long long)config_written);
    bench.request(16, 16, 0x9102);
    bench.wait_cycles(STEP * 10);
    int config_seen = 0;
    for (size_t i = config_frames; i < bench.frames.size(); i++) {
        uint32_t frame_tag = bench.frames[i].words.empty() ? 0 : uint32_t(bench.frames[i].words[0]);
        if (frame_tag == 0x9100) check_frame(bench, bench.frames[i], 0x9100, 16, 0, 2, "before the configuration reset");
        if (frame_tag == 0x9102) {
            check_frame(bench, bench.frames[i], 0x9102, 16, 0, -1, "after the configuration reset");
            check.check(bench.frames[i].words.size() > 264 && uint32_t(bench.frames[i].words[264]) == 0,
                        "frame after the configuration reset flagged");
        }
        config_seen += frame_tag == 0x9100 || frame_tag == 0x9102;
    }
    check.check(config_seen == 2, "%d of 2 frames around the configuration reset", config_seen);
    printf("capture_tb: configuration reset at generation %x, %ld generation changes seen, %llu written after it\n",
           generation_before, bench.generation_changes, (unsigned long long)config_written);

    // The readout rate while every step is captured must cover 100 MB/s
    check.check(rate >= 100.0, "readout at %.1f MB/s while capturing", rate);
    check.check(bench.memory.refresh_rate_ok(), "mean refresh interval beyond tREFI");
    printf("capture_tb: %ld steps, %ld frames, readout %.1f MB/s beside capture at %.1f MB/s, DQ busy %.1f %% of SDRAM cycles, "
           "longest refresh gap %ld cycles\n",
           steps, bench.frames_committed, rate, 64.0 / 960e-9 / 1e6,
           100.0 * double(bench.memory.busy_edges) / double(bench.memory.edges()), bench.memory.max_refresh_gap);
    bench.dut->final();
    return check.finish();
}
