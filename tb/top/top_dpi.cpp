// Host client, device model and checkers behind the top-level testbench
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <string>
#include <vector>
#include "files.h"
#include "frames.h"
#include "kh_model_c.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

const Address DEVICE = {0x024B48494C00ull, 0xC0A80180u, 19272};
const Address HOST = {0x02AABBCCDD01ull, 0xC0A80101u, 40000};
const uint32_t MAGIC = 0x4B48494C;
const int OP_OPEN = 1, OP_READ = 2, OP_WRITE = 3;

struct Request {
    int opcode;
    uint32_t session, sequence, address;
    std::vector<uint32_t> data;
    int count;
    bool expect_reply;
    int expect_status;
};

struct Client {
    uint32_t session = 0x51E55100, sequence = 0;
    std::deque<Request> queue;
    bool outstanding = false;
    Request current{};
    Bytes frame;
    double sent_at = 0;
    int resends = 0;
    long replies = 0, frames_sent = 0;
    uint32_t boot_count = 0;
    std::vector<uint32_t> last_read;
    Bytes rx;
    long other_frames = 0;
    int duplicates = 0;
    long repeats = 0;
    long late_replies = 0;
    bool cut_allowed = false;
    long cut_frames = 0;
    uint16_t ip_id = 1;
    int last_status = -1;
    uint64_t digest = 0;
    long digest_words = 0;
    int nonzero_words = 0;
    std::string nonzero;
};

struct State {
    kh_model *model = nullptr;
    Client host;
    long errors = 0;
    long steps = 0, dac_checked = 0, dac_safe_checked = 0, bus_writes = 0, bus_reads = 0;
    std::deque<int> dac_expect[12];
    std::vector<std::pair<uint32_t, uint32_t>> image[3];
    double timeout_ns = 200000;
    int trips = 0xFF;
    long safe_steps = 0;
    int last_code[12] = {};
    long trip_checks = 0;
    long capture_reads = 0;
} tb;

void fail(const char *format, ...) {
    if (tb.errors++ < 40) {
        va_list args;
        va_start(args, format);
        printf("  ERROR: ");
        vprintf(format, args);
        printf("\n");
        va_end(args);
    }
}

Bytes request_payload(const Request &r) {
    Bytes p;
    put32(p, MAGIC);
    p.push_back(uint8_t(r.opcode));
    p.push_back(uint8_t(r.count & 0xFF));
    put16(p, 0);
    put32(p, r.session);
    put32(p, r.sequence);
    put32(p, r.address);
    for (uint32_t w : r.data) put32(p, w);
    return p;
}

void enqueue(int opcode, uint32_t address, const std::vector<uint32_t> &data, int count, int status = 0,
             uint32_t open_sequence = 0x1000) {
    Request r{};
    r.opcode = opcode;
    r.session = tb.host.session;
    r.address = address;
    r.data = data;
    r.count = count;
    r.expect_reply = true;
    r.expect_status = status;
    if (opcode == OP_OPEN) tb.host.sequence = open_sequence;
    else tb.host.sequence++;
    r.sequence = tb.host.sequence;
    tb.host.queue.push_back(r);
}

}  // namespace

extern "C" {

int tb_model_create() {
    tb.model = kh_model_create();
    if (!tb.model) return -1;

    // The device leaves power-on in the safe state, and the model does not, so a command puts it there
    kh_model_write(tb.model, 0x00C, 1);
    return 0;
}

int tb_errors() { return int(tb.errors); }

void tb_fail(const char *message) { fail("%s", message); }

// Image of a core, as register writes from the core base, with its gate lines moved up by gate_shift
int tb_load_image(int core, const char *path, int gate_shift) {
    try {
        kh::Image image = kh::load_image(path);
        for (auto &w : image.writes)
            if (w.first >= 0x1000 && w.first < 0x1080 && (w.second & 3))
                w.second = (w.second & ~0x3F00u) | ((((w.second >> 8) & 0x3F) + uint32_t(gate_shift)) << 8);
        tb.image[core] = image.writes;
        return int(image.writes.size());
    } catch (const std::exception &e) {
        fail("%s", e.what());
        return -1;
    }
}

// Host requests
void host_open(int session, int sequence) {
    tb.host.session = uint32_t(session);
    enqueue(OP_OPEN, 0, {}, 0, 0, uint32_t(sequence));
}

// A request of another session, answered as stale and not executed
void host_stale_write(int session, int address, int data) {
    Request r{};
    r.opcode = OP_WRITE;
    r.session = uint32_t(session);
    r.sequence = tb.host.sequence + 1;
    r.address = uint32_t(address);
    r.data = {uint32_t(data)};
    r.count = 1;
    r.expect_reply = true;
    r.expect_status = 3;
    tb.host.queue.push_back(r);
}

// Any status is accepted for the next request, for requests around a reset
void host_expect_status(int status) {
    if (!tb.host.queue.empty()) tb.host.queue.back().expect_status = status;
}

// While set, a frame cut short by an eth_tx reset is counted instead of failing
void host_cut_frames(int allowed) { tb.host.cut_allowed = allowed != 0; }

void host_set_timeout(double ns) { tb.timeout_ns = ns; }

// The frame of the outstanding request goes out once more, and its stored reply must come back
int host_duplicate() {
    if (tb.host.frame.empty()) return 0;
    tb.host.duplicates++;
    return int(tb.host.frame.size());
}

// One write request of consecutive words of a core, with the data of its image
void host_write_block(int core, int address, int count) {
    uint32_t base = 0x100000u * uint32_t(core + 1);
    std::map<uint32_t, uint32_t> table;
    for (auto &w : tb.image[core]) table[w.first] = w.second;
    std::vector<uint32_t> data;
    for (int i = 0; i < count; i++) {
        uint32_t offset = uint32_t(address) - base + 4u * uint32_t(i);
        data.push_back(table.count(offset) ? table[offset] : 0);
    }
    enqueue(OP_WRITE, uint32_t(address), data, count & 0xFF);
}

int tb_bus_writes() { return int(tb.bus_writes); }

// Word index of the first row of a kind in lane 0 of a loaded image, or -1
int tb_row_word(int core, int kind) {
    for (auto &w : tb.image[core])
        if (w.first >= 0x2000 && w.first < 0x2200 && (w.first & 0xF) == 0 && int(w.second & 3) == kind)
            return int((w.second >> 5) & 63);
    return -1;
}

// Rewrite one word of lane 0 in every state: restored, with lane 0 parity inverted, or with exponent 255
int host_rewrite_word(int core, int word, int how) {
    uint32_t base = 0x100000u * uint32_t(core + 1);
    std::map<uint32_t, uint32_t> table;
    for (auto &w : tb.image[core]) table[w.first] = w.second;
    for (int s = 0; s < 64; s++) {
        uint32_t offset = 0x10000u + 4u * uint32_t(64 * s + word);
        uint32_t data = table.count(offset) ? table[offset] : 0;
        if (how == 2) data = 0x7F800000u | (data & 0x7FFFFF);
        if (how == 1) enqueue(OP_WRITE, base + 0xC, {1}, 1);
        enqueue(OP_WRITE, base + offset, {data}, 1);
    }
    return 64;
}

void host_write(int address, int data) { enqueue(OP_WRITE, uint32_t(address), {uint32_t(data)}, 1); }

void host_read(int address, int count) { enqueue(OP_READ, uint32_t(address), {}, count); }

// Runs of consecutive offsets go out as one write request of up to 256 words
int host_write_image(int core, int max_words) {
    const auto &writes = tb.image[core];
    uint32_t base = 0x100000u * uint32_t(core + 1);
    int requests = 0;
    for (size_t i = 0; i < writes.size();) {
        std::vector<uint32_t> data{writes[i].second};
        uint32_t first = writes[i].first;
        size_t j = i + 1;
        while (j < writes.size() && int(data.size()) < max_words && writes[j].first == first + 4 * data.size() &&
               first + 4 * data.size() != 0) {
            data.push_back(writes[j].second);
            j++;
        }
        enqueue(OP_WRITE, base + first, data, int(data.size()) & 0xFF);
        requests++;
        i = j;
    }
    return requests;
}

int host_idle() { return !tb.host.outstanding && tb.host.queue.empty(); }

int host_pending() { return int(tb.host.queue.size()) + (tb.host.outstanding ? 1 : 0); }

// Length of the next frame to send now, or 0
int host_next_frame(double now_ns) {
    Client &h = tb.host;
    if (h.outstanding) {
        if (now_ns - h.sent_at < tb.timeout_ns) return 0;
        h.resends++;
        h.sent_at = now_ns;
        return int(h.frame.size());
    }
    if (h.queue.empty()) return 0;
    h.current = h.queue.front();
    h.queue.pop_front();
    h.frame = udp_frame(HOST, DEVICE, request_payload(h.current), h.ip_id++);
    h.outstanding = h.current.expect_reply;
    h.sent_at = now_ns;
    h.frames_sent++;
    return int(h.frame.size());
}

int host_frame_byte(int i) { return tb.host.frame[size_t(i)]; }

// The outstanding request goes out again at once, as a resend after a timeout would
int host_resend_now(double now_ns) {
    Client &h = tb.host;
    if (!h.outstanding) return 0;
    h.resends++;
    h.sent_at = now_ns;
    return int(h.frame.size());
}

int host_last_status() { return tb.host.last_status; }

// Digest of the address and data of every word read since the last start, to compare two read-backs
void host_digest_start() {
    tb.host.digest = 0xCBF29CE484222325ull;
    tb.host.digest_words = 0;
    tb.host.nonzero_words = 0;
    tb.host.nonzero.clear();
}

int host_nonzero_words() { return tb.host.nonzero_words; }

// The first few nonzero words of the reads since the last start, as address=data
const char *host_nonzero_list() { return tb.host.nonzero.c_str(); }

long long host_digest() { return (long long)(tb.host.digest ^ uint64_t(tb.host.digest_words)); }

// Replayed copy of the last request, for the duplicate test
int host_repeat_frame() { return int(tb.host.frame.size()); }

int host_resends() { return tb.host.resends; }

int host_replies() { return int(tb.host.replies); }

int host_boot_count() { return int(tb.host.boot_count); }

void host_rx_byte(int b) { tb.host.rx.push_back(uint8_t(b)); }

// A frame from the device, preamble and SFD included
void host_rx_end() {
    Client &h = tb.host;
    Bytes raw;
    raw.swap(h.rx);
    size_t start = 0;
    while (start < raw.size() && raw[start] == 0x55) start++;
    if (start != 7 || start >= raw.size() || raw[start] != 0xD5) {
        fail("reply frame without a 7-byte preamble and SFD (%zu bytes of 0x55)", start);
        return;
    }
    Bytes frame(raw.begin() + long(start) + 1, raw.end());
    Parsed p = parse_frame(frame);
    if (!p.problem.empty() && h.cut_allowed) {
        h.cut_frames++;
        return;
    }
    if (!p.problem.empty()) {
        fail("reply frame: %s", p.problem.c_str());
        return;
    }
    if (p.type != 0x0800 || p.protocol != 17) {
        h.other_frames++;
        return;
    }
    if (p.dst_mac != HOST.mac || p.src_mac != DEVICE.mac || p.dst_ip != HOST.ip || p.src_ip != DEVICE.ip ||
        p.dst_port != HOST.port || p.src_port != DEVICE.port) {
        fail("reply addressed wrongly");
        return;
    }
    const Bytes &r = p.payload;
    if (r.size() < 20 || get32(r, 0) != MAGIC) {
        fail("reply of %zu bytes without the magic", r.size());
        return;
    }
    int opcode = r[4], status = r[5];
    uint32_t session = get32(r, 8), sequence = get32(r, 12);
    h.boot_count = get32(r, 16);
    if (!h.outstanding && h.duplicates > 0 && sequence == h.current.sequence && session == h.current.session) {
        h.duplicates--;
        h.repeats++;
        return;
    }
    if (!h.outstanding) {
        fail("reply with sequence %u while no request is outstanding", sequence);
        return;
    }
    const Request &q = h.current;

    // A reply to an earlier, repeated request of this session comes late and is dropped, as a host would
    if (session == q.session && sequence != q.sequence && int32_t(q.sequence - sequence) > 0 &&
        int32_t(q.sequence - sequence) < 16) {
        h.late_replies++;
        return;
    }
    if (opcode != (q.opcode | 0x80) || session != q.session || sequence != q.sequence) {
        fail("reply opcode %02x session %08x sequence %u, request %02x %08x %u", opcode, session, sequence,
             q.opcode, q.session, q.sequence);
        return;
    }
    if (q.expect_status >= 0 && status != q.expect_status) fail("reply status %d to opcode %d at %06x, expected %d", status, q.opcode,
                                        q.address, q.expect_status);
    h.last_status = status;
    if (q.opcode == OP_READ) {
        int count = q.count ? q.count : 256;
        if (status == 0 && r.size() != size_t(20 + 4 * count)) fail("read reply of %zu bytes for %d words", r.size(), count);
        h.last_read.clear();
        for (size_t at = 20; at + 4 <= r.size(); at += 4) {
            uint32_t word = get32(r, at);
            uint64_t address = q.address + (at - 20);
            h.last_read.push_back(word);
            for (uint64_t v : {address, uint64_t(word)}) h.digest = (h.digest ^ v) * 0x100000001B3ull;
            h.digest_words++;
            // CRC holds no defined value until a scan has run since the configuration reset
            bool crc = address >= 0x100000 && (address & 0xFFFFF) == 0x8;
            if (word != 0 && !crc && h.nonzero_words++ < 8) {
                char text[32];
                snprintf(text, sizeof text, "%s%06llx=%08x", h.nonzero.empty() ? "" : " ", (unsigned long long)address, word);
                h.nonzero += text;
            }
        }
    }
    h.replies++;
    h.outstanding = false;
}

int host_read_word(int i) {
    return i < int(tb.host.last_read.size()) ? int(tb.host.last_read[size_t(i)]) : 0;
}

// Every completed register bus access, in bus order, goes to the model too
void bus_access(int write, int address, int data, int rdata, int error) {
    uint32_t model_data = 0;
    int model_error;
    if (write && address >= 0x030040 && address < 0x040000) {
        kh_model_write(tb.model, uint32_t(address), uint32_t(data));
        tb.bus_writes++;
        return;
    }
    if (write) {
        model_error = kh_model_write(tb.model, uint32_t(address), uint32_t(data));
        tb.bus_writes++;
    } else {
        model_error = kh_model_read(tb.model, uint32_t(address), &model_data);
        tb.bus_reads++;

        // The CRC order is the core's own, and so is the time its scan takes, which the model does not
        // have. The tests compare CRCs of equal loads instead, and the busy bit is left out.
        bool crc = address >= 0x100000 && (address & 0xFFFFF) == 0x8;

        // The model has the capture selects but not the capture sequencer, so the tests check the
        // other capture registers themselves
        if (address >= 0x030040 && address < 0x040000) {
            tb.capture_reads++;
            return;
        }
        uint32_t mask = address >= 0x100000 && (address & 0xFFFFF) == 0x4 ? ~4u : ~0u;
        if (!crc && (uint32_t(rdata) & mask) != (model_data & mask))
            fail("read of %06x gives %08x, model %08x", address, uint32_t(rdata), model_data);
    }
    if (error != model_error) fail("%s of %06x: bus_err %d, model %d", write ? "write" : "read", address, error, model_error);
}

// One step of the model at every step_start, with the gates the cores sampled
void model_step(long long gates) {
    kh_model_step_result result;
    kh_model_step(tb.model, uint64_t(gates), &result);
    tb.steps++;
    tb.trips = int(result.trips);

    // In the safe state every channel must hold its safe code from the third step on, however often it is written
    if (result.safe_state) {
        tb.safe_steps++;
        for (int ch = 0; ch < 12; ch++) {
            tb.dac_expect[ch].clear();
            if (tb.safe_steps == 3 && tb.last_code[ch] != int(result.dac_code[ch]))
                fail("DAC channel %d at %d two steps into the safe state, safe code %d", ch, tb.last_code[ch],
                     result.dac_code[ch]);
        }
        return;
    }
    tb.safe_steps = 0;
    for (int ch = 0; ch < 12; ch++)
        if ((result.dac_written >> ch) & 1) tb.dac_expect[ch].push_back(result.dac_code[ch]);
}

// The osc-domain writer drives the configured safe codes only
void dac_safe_observed(int channel, int code) {
    tb.last_code[channel] = code;
    uint32_t safe = 0;
    kh_model_read(tb.model, 0x020000u + 0x20u * uint32_t(channel) + 0xCu, &safe);
    tb.dac_safe_checked++;
    if (uint32_t(code) != safe) fail("fallback write of %d on DAC channel %d, safe code %u", code, channel, safe);
}

void dac_observed(int channel, int code) {
    if (channel < 0 || channel >= 12) return;
    tb.last_code[channel] = code;
    std::deque<int> &q = tb.dac_expect[channel];
    uint32_t status = 0;
    kh_model_read(tb.model, 0x010, &status);
    if (q.empty() && (status & 1)) {
        // Outside the step slots the device may repeat the safe codes while it is in the safe state
        dac_safe_observed(channel, code);
        return;
    }
    if (q.empty()) {
        fail("DAC channel %d written with %d after model step %ld, the model wrote nothing", channel, code, tb.steps);
        return;
    }
    int want = q.front();
    q.pop_front();
    tb.dac_checked++;
    if (want != code) fail("DAC channel %d code %d, model %d (step %ld)", channel, code, want, tb.steps);
}

// Expected writes still owed, beyond the ones of the step in flight
int dac_owed() {
    int owed = 0;
    for (auto &q : tb.dac_expect) owed += int(q.size());
    return owed;
}

void dac_forget() {
    for (auto &q : tb.dac_expect) q.clear();
}

// Trip lines one step after the model's step, when every cause has settled
void trip_observed(int trips) {
    tb.trip_checks++;
    if (trips != tb.trips) fail("trip lines %02x, model %02x after step %ld", trips, tb.trips, tb.steps);
}

void model_conditions(int causes) { kh_model_set_conditions(tb.model, uint32_t(causes)); }

int model_trips() {
    uint32_t status = 0;
    kh_model_read(tb.model, 0x010, &status);
    return int(status);
}

// A failing run ends in $fatal, which skips the coverage write of a normal finish
void tb_coverage_write() {
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(Verilated::threadContextp()->coverageFilename());
#endif
}

void tb_report() {
    printf("  steps %ld, DAC writes checked %ld and fallback writes %ld, bus writes %ld, bus reads %ld\n", tb.steps,
           tb.dac_checked, tb.dac_safe_checked, tb.bus_writes, tb.bus_reads);
    if (tb.host.duplicates) fail("%d repeated requests got no reply", tb.host.duplicates);
    printf("  trip checks %ld, repeated requests answered %ld, frames cut by a reset %ld\n", tb.trip_checks,
           tb.host.repeats, tb.host.cut_frames);
    printf("  host: %ld frames sent, %ld replies, %d resent, %ld late replies dropped, %ld other frames\n",
           tb.host.frames_sent, tb.host.replies, tb.host.resends, tb.host.late_replies, tb.host.other_frames);
}

}  // extern "C"
