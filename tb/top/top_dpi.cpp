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
#include "device.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

const Address DEVICE = {0x024B48494C00ull, 0xC0A80180u, 19272};
const Address HOST = {0x02AABBCCDD01ull, 0xC0A80101u, 40000};
const uint32_t MAGIC = 0x4B48494C;
const int OP_OPEN = 1, OP_READ = 2, OP_WRITE = 3, OP_READOUT = 4;

struct Request {
    int opcode;
    uint32_t session, sequence, address;
    std::vector<uint32_t> data;
    int count;
    bool expect_reply;
    int expect_status;
};

// A readout request in flight: its sequence, the next frame's first record,
// the frames still to come and the write count the test read before it
struct Readout {
    uint32_t sequence;
    uint64_t next;
    long left;
    uint64_t write_count;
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
    long readout_frames = 0, readout_flags[4] = {};
    int lose_replies = 0;
    long lost_replies = 0;
    std::deque<Readout> readouts;

    // Requests in flight at once, and those sent and not yet answered, oldest first
    int window = 1;
    std::deque<Request> flight;
    std::deque<double> flight_sent;
    double now = 0;

    // Reads of the reference block compared word by word with a reference
    // read, except one counter that must only move forward at the step rate
    bool reference_on = false;
    uint32_t reference_address = 0;
    std::vector<uint32_t> reference;
    long reference_reads = 0, reference_mismatches = 0;
    int counter_index = -1;
    uint32_t counter_last = 0;
    double counter_at = 0;
};

// The register state of a core trails the model by the step in flight, which
// ends at step_done or is abandoned by a control reset. The model's core
// before that step is kept, together with the register writes made since.
struct CoreSteps {
    long model = 0, finished = 0, read = 0;
    kh::Core before;
};

// A core write reaches the model at the core's acknowledge, and its result
// waits here for the executor's acknowledge a cycle later
struct TakenWrite {
    bool valid = false;
    uint32_t address = 0, data = 0;
    int error = 0;
};

struct State {
    kh::Device model;
    CoreSteps cores[3];
    TakenWrite taken;
    long abandoned = 0, reads_in_step = 0, writes_at_step_start = 0;
    Client host;
    long errors = 0;
    long steps = 0, dac_checked = 0, dac_safe_checked = 0, bus_writes = 0, bus_reads = 0;
    std::deque<int> dac_expect[12];
    std::vector<std::pair<uint32_t, uint32_t>> image[3];
    double timeout_ns = 200000;
    int trips = 0xFF;
    long safe_steps = 0;
    int last_code[12] = {};
    int model_code[12] = {};
    long channel_checked[12] = {};
    bool late_safe[12] = {};
    long trip_checks = 0;
    long capture_reads = 0;

    // Capture records of the model from the step after a start, and the write count the test last read
    bool capture_armed = false, capture_on = false;
    std::vector<std::vector<uint32_t>> records;
    uint64_t write_count = 0;
    long record_words_checked = 0, fault_words_checked = 0;

    // A read that the device must refuse with a bus error, which the model does not know
    bool refusal_due = false;
    uint32_t refusal_address = 0;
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

// A readout frame: the request's session, sequence and boot count, 16 records and the flags. Frames
// come in request order. Against the write count read before the request, a frame that starts more
// than a ring of 2^20 records back must be flagged overwritten, and one wholly below it must have
// flags 0 and records equal to the model's. Ordinary reads therefore stay well within the ring, so
// that no frame is overtaken between the request and its SDRAM read.
void readout_frame(const Bytes &r, uint32_t session, uint32_t sequence) {
    Client &h = tb.host;
    const uint64_t ring = uint64_t(1) << 20;
    h.readout_frames++;
    if (r.size() != 1056) {
        fail("readout frame of %zu bytes", r.size());
        return;
    }
    uint64_t first = (uint64_t(get32(r, 20)) << 32) | get32(r, 24);
    uint32_t flags = get32(r, 1052);
    if (r[5] != 0 || get32(r, 4) != 0xC4000000u) fail("readout frame header %08x", get32(r, 4));
    if (session != h.current.session || get32(r, 16) != h.boot_count)
        fail("readout frame of session %08x boot %u, the host has %08x boot %u", session, get32(r, 16),
             h.current.session, h.boot_count);
    while (!h.readouts.empty() && h.readouts.front().left <= 0) h.readouts.pop_front();
    if (h.readouts.empty()) {
        fail("readout frame from record %llu that no request asked for", (unsigned long long)first);
        return;
    }
    Readout &q = h.readouts.front();
    if (sequence != q.sequence || first != q.next)
        fail("readout frame of sequence %u from record %llu, expected sequence %u from %llu", sequence,
             (unsigned long long)first, q.sequence, (unsigned long long)q.next);
    q.next += 16;
    q.left--;
    if (flags > 3) fail("readout flags %08x", flags);
    h.readout_flags[flags & 3]++;
    bool written = first + 16 <= q.write_count;
    bool overtaken = first + ring < q.write_count;
    if (overtaken && flags != 1)
        fail("readout frame from record %llu, a lap behind the write count %llu, has flags %u",
             (unsigned long long)first, (unsigned long long)q.write_count, flags);
    if (overtaken) return;
    if (written && flags != 0) fail("readout frame from record %llu below the write count %llu has flags %u",
                                    (unsigned long long)first, (unsigned long long)q.write_count, flags);
    if (first >= tb.records.size() + 64 && !(flags & 2))
        fail("readout frame from record %llu, beyond every record, without the not-written flag", (unsigned long long)first);
    if (!written) return;
    for (uint64_t k = 0; k < 16; k++) {
        if (first + k >= tb.records.size()) {
            fail("record %llu read back before the model reached it", (unsigned long long)(first + k));
            return;
        }
        const std::vector<uint32_t> &want = tb.records[size_t(first + k)];
        for (int i = 0; i < 16; i++) {
            uint32_t got = get32(r, size_t(28 + 64 * k + 4 * uint64_t(i)));
            tb.record_words_checked++;
            if ((want[size_t(i)] & 0xFFFFFF00u) == 0x7FC00000u) tb.fault_words_checked++;
            if (got != want[size_t(i)]) {
                std::string words;
                for (int j = i; j < 16; j++) {
                    uint32_t other = get32(r, size_t(28 + 64 * k + 4 * uint64_t(j)));
                    char text[40];
                    snprintf(text, sizeof text, " %d: %08x model %08x", j, other, want[size_t(j)]);
                    if (other != want[size_t(j)]) words += text;
                }
                fail("record %llu differs in word%s", (unsigned long long)(first + k), words.c_str());
                return;
            }
        }
    }
}

// Words of a read of the reference block against the reference read. The
// counter may also have moved in the 20 us between a read and its reply.
void reference_check(uint32_t address, const std::vector<uint32_t> &words) {
    Client &h = tb.host;
    if (!h.reference_on || address != h.reference_address || words.size() != h.reference.size()) return;
    h.reference_reads++;
    for (size_t i = 0; i < words.size(); i++) {
        if (int(i) == h.counter_index) {
            uint32_t step = words[i] - h.counter_last;
            double allowed = (h.now - h.counter_at + 20000.0) / 960.0 + 2;
            if (int32_t(step) < 0 || double(step) > allowed)
                fail("counter at %06zx read %u after %u, %.1f us later", size_t(address) + 4 * i, words[i],
                     h.counter_last, (h.now - h.counter_at) / 1000);
            h.counter_last = words[i];
            h.counter_at = h.now;
        } else if (words[i] != h.reference[i]) {
            h.reference_mismatches++;
            fail("read of %06zx in the block read %ld is %08x, reference %08x", size_t(address) + 4 * i,
                 h.reference_reads, words[i], h.reference[i]);
        }
    }
}

// A reply to the oldest request in flight
void window_reply(const Bytes &r, int opcode, int status, uint32_t session, uint32_t sequence) {
    Client &h = tb.host;
    const Request q = h.flight.front();
    h.flight.pop_front();
    h.flight_sent.pop_front();
    if (opcode != (q.opcode | 0x80) || session != q.session || sequence != q.sequence) {
        fail("reply opcode %02x session %08x sequence %u, oldest request in flight %02x %08x %u", opcode, session,
             sequence, q.opcode, q.session, q.sequence);
        return;
    }
    if (q.expect_status >= 0 && status != q.expect_status)
        fail("reply status %d to opcode %d at %06x, expected %d", status, q.opcode, q.address, q.expect_status);
    h.last_status = status;
    if (q.opcode == OP_READ) {
        int count = q.count ? q.count : 256;
        if (status == 0 && r.size() != size_t(20 + 4 * count)) fail("read reply of %zu bytes for %d words", r.size(), count);
        h.last_read.clear();
        for (size_t at = 20; at + 4 <= r.size(); at += 4) h.last_read.push_back(get32(r, at));
        if (status == 0) reference_check(q.address, h.last_read);
    }
    h.replies++;
}

}  // namespace

extern "C" {

int tb_model_create() {
    // The device leaves power-on in the safe state, and the model does not, so a command puts it there
    tb.model.write(0x00C, 1);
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

long long tb_dac_checked() { return tb.dac_checked; }

// A readout of count records from first, answered with status 0 and followed by its frames
void host_readout(long long first, int count) {
    enqueue(OP_READOUT, 0, {uint32_t(uint64_t(first) >> 32), uint32_t(first), uint32_t(count)}, 3);
    tb.host.readouts.push_back({tb.host.sequence, uint64_t(first), long(count + 15) / 16, tb.write_count});
}

int host_readout_left() {
    long left = 0;
    for (const Readout &q : tb.host.readouts) left += q.left;
    return int(left);
}

long long host_readout_frames() { return tb.host.readout_frames; }

int host_readout_flagged(int flags) { return int(tb.host.readout_flags[flags & 3]); }

// A request as given, for the error paths of the executor: opcode, count byte, address and data words
void host_raw(int opcode, int count, int address, int words, int status) {
    std::vector<uint32_t> data;
    for (int i = 0; i < words; i++) data.push_back(0x1000u + uint32_t(i));
    enqueue(opcode, uint32_t(address), data, count, status);
}

// The write count the test read, which bounds the records the model can vouch for
void tb_write_count(long long count) { tb.write_count = uint64_t(count); }

int tb_records() { return int(tb.records.size()); }

long long tb_record_words_checked() { return tb.record_words_checked; }

// Record words compared that carry the NaN mark of a faulted core
long long tb_fault_words_checked() { return tb.fault_words_checked; }

// Word index of the first row of a kind in lane 0 of a loaded image, or -1
int tb_row_word(int core, int kind) {
    for (auto &w : tb.image[core])
        if (w.first >= 0x2000 && w.first < 0x2200 && (w.first & 0xF) == 0 && int(w.second & 3) == kind)
            return int((w.second >> 5) & 63);
    return -1;
}

// Rewrite one word of lane 0 in every state: restored, with lane 0 parity inverted, with exponent 255,
// or with exponent 254, the largest legal one
int host_rewrite_word(int core, int word, int how) {
    uint32_t base = 0x100000u * uint32_t(core + 1);
    std::map<uint32_t, uint32_t> table;
    for (auto &w : tb.image[core]) table[w.first] = w.second;
    for (int s = 0; s < 64; s++) {
        uint32_t offset = 0x10000u + 4u * uint32_t(64 * s + word);
        uint32_t data = table.count(offset) ? table[offset] : 0;
        if (how == 2) data = 0x7F800000u | (data & 0x7FFFFF);
        if (how == 3) data = 0x7F000000u | (data & 0x807FFFFF);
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

int host_idle() { return !tb.host.outstanding && tb.host.queue.empty() && tb.host.flight.empty(); }

int host_pending() {
    return int(tb.host.queue.size() + tb.host.flight.size()) + (tb.host.outstanding ? 1 : 0);
}

// Up to this many requests go out before the first is answered. A window
// above one has no repeats: a request unanswered after the timeout fails.
void host_window(int requests) { tb.host.window = requests < 1 ? 1 : requests; }

// Length of the next frame to send now, or 0
int host_next_frame(double now_ns) {
    Client &h = tb.host;
    h.now = now_ns;
    if (h.window > 1 || !h.flight.empty()) {
        if (!h.flight.empty() && now_ns - h.flight_sent.front() > tb.timeout_ns) {
            fail("request %u of the window (opcode %d at %06x) not answered in %.0f ns, %zu in flight",
                 h.flight.front().sequence, h.flight.front().opcode, h.flight.front().address, tb.timeout_ns,
                 h.flight.size());
            h.flight.clear();
            h.flight_sent.clear();
        }
        if (h.queue.empty() || int(h.flight.size()) >= h.window) return 0;
        h.current = h.queue.front();
        h.queue.pop_front();
        h.frame = udp_frame(HOST, DEVICE, request_payload(h.current), h.ip_id++);
        h.flight.push_back(h.current);
        h.flight_sent.push_back(now_ns);
        h.frames_sent++;
        return int(h.frame.size());
    }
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

// The next command reply is lost on the link, as if it never reached the host
void host_lose_reply() { tb.host.lose_replies++; }

int host_lost_replies() { return int(tb.host.lost_replies); }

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
    if (h.lose_replies > 0 && opcode != 0xC4) {
        h.lose_replies--;
        h.lost_replies++;
        return;
    }
    uint32_t session = get32(r, 8), sequence = get32(r, 12);
    h.boot_count = get32(r, 16);
    if (opcode == 0xC4) {
        readout_frame(r, session, sequence);
        return;
    }
    if (!h.flight.empty()) {
        window_reply(r, opcode, status, session, sequence);
        return;
    }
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

// The last read becomes the reference of its block, with the register at
// counter_address (or none) treated as a counter
void host_reference_take(int counter_address) {
    Client &h = tb.host;
    h.reference = h.last_read;
    h.reference_address = h.current.address;
    h.counter_index = -1;
    if (uint32_t(counter_address) >= h.reference_address &&
        uint32_t(counter_address) < h.reference_address + 4 * h.reference.size())
        h.counter_index = int((uint32_t(counter_address) - h.reference_address) / 4);
    if (h.counter_index >= 0) {
        h.counter_last = h.reference[size_t(h.counter_index)];
        h.counter_at = h.now;
    }
    h.reference_on = true;
}

int host_reference_reads() { return int(tb.host.reference_reads); }

int host_reference_mismatches() { return int(tb.host.reference_mismatches); }

// The next bus read of the address must come back with bus_err, or with -1 no read
void tb_expect_refusal(int address) {
    tb.refusal_due = address >= 0;
    tb.refusal_address = uint32_t(address);
}

int tb_refusal_due() { return tb.refusal_due ? 1 : 0; }

int host_read_words() { return int(tb.host.last_read.size()); }

int host_read_word(int i) {
    return i < int(tb.host.last_read.size()) ? int(tb.host.last_read[size_t(i)]) : 0;
}

int core_of(uint32_t address) { return address >= 0x100000 && address < 0x400000 ? int(address >> 20) - 1 : -1; }

bool source_register(uint32_t address) { return (address & 0xFFF00) == 0x1300; }

// Every completed register bus access, in bus order, goes to the model too
void bus_access(int write, int address, int data, int rdata, int error) {
    uint32_t model_data = 0;
    int model_error;
    int core = core_of(uint32_t(address));
    if (write && address >= 0x030040 && address < 0x040000) {
        if (address == 0x030040 && (data & 1) && !error) {
            tb.capture_armed = true;
            tb.records.clear();
        }
        tb.model.write(uint32_t(address), uint32_t(data));
        tb.bus_writes++;
        return;
    }
    if (write && core >= 0) {
        tb.bus_writes++;
        if (!tb.taken.valid || tb.taken.address != uint32_t(address) || tb.taken.data != uint32_t(data)) {
            fail("write of %08x to %06x completed without the acknowledge of core %d", data, address, core);
            model_error = tb.model.write(uint32_t(address), uint32_t(data)) ? 1 : 0;
        } else {
            model_error = tb.taken.error;
        }
        tb.taken.valid = false;
    } else if (write) {
        model_error = tb.model.write(uint32_t(address), uint32_t(data)) ? 1 : 0;
        tb.bus_writes++;

        // The configuration reset clears what a step in flight would have left
        if (address == 0x00C && (data & 0x100))
            for (auto &t : tb.cores) t.model = t.finished;
    } else if (tb.refusal_due && uint32_t(address) == tb.refusal_address) {
        tb.refusal_due = false;
        tb.bus_reads++;
        if (!error) fail("read of %06x gave %08x without bus_err, where it must be refused", address, uint32_t(rdata));
        return;
    } else {
        bool model_bad = false;
        model_data = tb.model.read(uint32_t(address), &model_bad);
        model_error = model_bad ? 1 : 0;
        tb.bus_reads++;

        // A read taken while the core was still in a step that the model has already run gets the
        // registers of the step before. The sources run a step ahead, so they are the model's now.
        if (core >= 0 && !source_register(uint32_t(address))) {
            const CoreSteps &t = tb.cores[core];
            if (t.model == t.read + 1) {
                model_data = t.before.read(uint32_t(address) & 0xFFFFF);
                tb.reads_in_step++;
            } else if (t.model != t.read)
                fail("read of %06x taken after %ld steps of core %d, the model has run %ld", address, t.read, core,
                     t.model);

            // The model answers ROW reads of a running core, which the interface page refuses
            bool row = (address & 0xFFFFF) >= 0x2000 && (address & 0xFFFFF) < 0x2800;
            if (row && (tb.model.core(core).running() || t.model == t.read + 1)) {
                model_data = 0;
                model_error = 1;
            }
        }

        // The CRC order is the core's own, and so is the time its scan takes, which the model does not
        // have. The tests compare CRCs of equal loads instead, and the busy bit is left out.
        bool crc = address >= 0x100000 && (address & 0xFFFFF) == 0x8;

        // The model has the capture selects but not the capture sequencer, so the tests check the
        // other capture registers themselves
        if (address >= 0x030040 && address < 0x040000) {
            tb.capture_reads++;
            return;
        }
        // STEP_COUNT may be read in the cycle before the count moves, once the model has stepped
        if (address == 0x01C && uint32_t(rdata) + 1 == model_data) model_data--;

        // SWITCH defines kind and gate line only, and the model keeps every bit written
        uint32_t mask = address >= 0x100000 && (address & 0xFFFFF) == 0x4 ? ~4u : ~0u;
        if (core >= 0 && (address & 0xFFFFF) >= 0x1000 && (address & 0xFFFFF) < 0x1080) mask = 0x3F03;
        if (!crc && (uint32_t(rdata) & mask) != (model_data & mask))
            fail("read of %06x gives %08x, model %08x", address, uint32_t(rdata), model_data);
    }
    if (error != model_error) fail("%s of %06x: bus_err %d, model %d", write ? "write" : "read", address, error, model_error);
}

// The core's bus slave took a read, from the registers of its last finished step
void core_read_taken(int core) { tb.cores[core].read = tb.cores[core].finished; }

// The core acts on a write in the cycle before its acknowledge, so a run
// command acknowledged in the cycle of step_start already runs that step. The
// executor's acknowledge comes a cycle later, after the model has stepped, so
// the model takes the write here, before the step.
void core_write_taken(int core, int address, int data, int at_step_start) {
    if (tb.taken.valid) fail("core %d took a write while the one to %06x was not completed", core, tb.taken.address);
    tb.taken.valid = true;
    tb.taken.address = uint32_t(address);
    tb.taken.data = uint32_t(data);
    tb.taken.error = tb.model.write(uint32_t(address), uint32_t(data)) ? 1 : 0;
    if (at_step_start) tb.writes_at_step_start++;

    // The core in its step holds the registers of the step before, which take the write as well
    CoreSteps &t = tb.cores[core];
    if (t.model == t.finished + 1 && !tb.taken.error) t.before.write(uint32_t(address) & 0xFFFFF, uint32_t(data));
}

void core_step_done(int core) {
    CoreSteps &t = tb.cores[core];
    t.finished++;
    if (t.finished > t.model) fail("core %d finished step %ld, which the model did not run", core, t.finished);
}

// A control reset abandons the step in flight. The model returns to the core
// as it was before that step, with the register writes made since, but keeps
// the advance of the sine phases, since the resumed core takes the sources
// of its new first step. Returns the cores whose step was dropped, one bit each.
int core_control_reset() {
    int dropped = 0;
    tb.taken.valid = false;
    for (int c = 0; c < 3; c++) {
        CoreSteps &t = tb.cores[c];
        if (t.model == t.finished + 1) {
            kh::Core &core = tb.model.core(c);
            kh::Core restored = t.before;
            for (uint32_t i = 0; i < 8; i++) restored.write(0x1314 + 0x20 * i, core.read(0x1314 + 0x20 * i));
            restored.halt();
            restored.set_blocked(tb.model.safe_state());
            core = restored;
            dropped |= 1 << c;
            tb.abandoned++;
        } else if (t.model != t.finished) {
            fail("control reset with core %d %ld steps behind the model", c, t.model - t.finished);
        }
        t.model = t.finished;
    }
    return dropped;
}

// One step of the model at every step_start, with the gates the cores sampled
void model_step(long long gates) {
    for (int c = 0; c < 3; c++) {
        CoreSteps &t = tb.cores[c];
        if (tb.model.core(c).running() && t.model == t.finished) t.before = tb.model.core(c);
    }
    kh::DeviceStep result = tb.model.step(uint64_t(gates));
    for (int c = 0; c < 3; c++)
        if ((result.cores_stepped >> c) & 1) tb.cores[c].model++;
    tb.steps++;
    tb.trips = int(result.trips);
    if (tb.capture_armed) {
        tb.capture_armed = false;
        tb.capture_on = true;
    }
    if (tb.capture_on) tb.records.emplace_back(result.capture.begin(), result.capture.end());

    // In the safe state every channel must hold its safe code from the third step on, however often it is written
    if (result.safe_state) {
        tb.safe_steps++;
        for (int ch = 0; ch < 12; ch++) {
            tb.dac_expect[ch].clear();
            tb.late_safe[ch] = false;
            if (tb.safe_steps == 3 && tb.last_code[ch] != int(result.dac_code[ch]))
                fail("DAC channel %d at %d two steps into the safe state, safe code %d", ch, tb.last_code[ch],
                     result.dac_code[ch]);
        }
        return;
    }
    tb.safe_steps = 0;
    for (int ch = 0; ch < 12; ch++)
        if ((result.dac_written >> ch) & 1) tb.dac_expect[ch].push_back(result.dac_code[ch]);

    // A safe code that the device wrote early for a fault at step_done is the one the model writes now
    for (int ch = 0; ch < 12; ch++) {
        if (!tb.late_safe[ch]) continue;
        tb.late_safe[ch] = false;
        uint32_t safe = tb.model.read(0x020000u + 0x20u * uint32_t(ch) + 0xCu);
        if (((result.dac_written >> ch) & 1) && result.dac_code[ch] == safe) tb.dac_expect[ch].pop_back();
        else fail("DAC channel %d wrote its safe code after a fault at step_done, which the model does not", ch);
    }
}

// The osc-domain writer drives the configured safe codes only
void dac_safe_observed(int channel, int code) {
    tb.last_code[channel] = code;
    uint32_t safe = tb.model.read(0x020000u + 0x20u * uint32_t(channel) + 0xCu);
    tb.dac_safe_checked++;
    if (uint32_t(code) != safe) fail("fallback write of %d on DAC channel %d, safe code %u", code, channel, safe);
}

void dac_observed(int channel, int code) {
    if (channel < 0 || channel >= 12) return;
    tb.last_code[channel] = code;
    tb.model_code[channel] = -1;
    std::deque<int> &q = tb.dac_expect[channel];
    uint32_t status = tb.model.read(0x010);
    if (q.empty() && (status & 1)) {
        // Outside the step slots the device may repeat the safe codes while it is in the safe state
        dac_safe_observed(channel, code);
        return;
    }
    // A fault at step_done has its safe code written in the same step, and the model writes it in the next
    if (q.empty()) {
        uint32_t select = tb.model.read(0x020000u + 0x20u * uint32_t(channel));
        uint32_t safe = tb.model.read(0x020000u + 0x20u * uint32_t(channel) + 0xCu);
        int core = int((select >> 6) & 3);
        if (core < 3 && tb.model.core(core).faulted() && uint32_t(code) == safe && !tb.late_safe[channel]) {
            tb.late_safe[channel] = true;
            tb.dac_safe_checked++;
            return;
        }
    }
    if (q.empty()) {
        fail("DAC channel %d written with %d after model step %ld, the model wrote nothing", channel, code, tb.steps);
        return;
    }
    int want = q.front();
    q.pop_front();
    tb.dac_checked++;
    tb.model_code[channel] = want;
    tb.channel_checked[channel]++;
    if (want != code) fail("DAC channel %d code %d, model %d (step %ld)", channel, code, want, tb.steps);
}

// In the solver-domain safe state the DAC unit writes safe codes, in place of
// any write still owed by the step in which the safe state began. A code that
// left the unit just before the safe state came must be the model's.
void dac_safe_state_observed(int channel, int code) {
    if (channel < 0 || channel >= 12) return;
    uint32_t safe = tb.model.read(0x020000u + 0x20u * uint32_t(channel) + 0xCu);
    if (uint32_t(code) != safe) {
        dac_observed(channel, code);
        return;
    }
    tb.last_code[channel] = code;
    tb.dac_safe_checked++;
    if (!tb.dac_expect[channel].empty()) tb.dac_expect[channel].pop_front();
}

// Expected writes still owed, beyond the ones of the step in flight
int dac_owed() {
    int owed = 0;
    for (auto &q : tb.dac_expect) owed += int(q.size());
    return owed;
}

// The model's code for the channel's last write that dac_observed took, or -1
// when that write was not compared with a code of the model
int dac_model_code(int channel) { return channel >= 0 && channel < 12 ? tb.model_code[channel] : -1; }

long long dac_channel_checked(int channel) { return channel >= 0 && channel < 12 ? tb.channel_checked[channel] : 0; }

// The code that a channel's settings in the model give a value word
int tb_dac_code(int channel, long long value) {
    uint32_t base = 0x020000u + 0x20u * uint32_t(channel);
    return int(kh::dac_code(kh::Word(value) & kh::kWordMask, kh::operand_register(tb.model.read(base + 0x4)),
                            kh::operand_register(tb.model.read(base + 0x8))));
}

// A write that the test checks itself, kept only as the channel's last code
void dac_test_observed(int channel, int code) {
    if (channel >= 0 && channel < 12) tb.last_code[channel] = code;
}

void dac_forget() {
    for (auto &q : tb.dac_expect) q.clear();
}

// Trip lines one step after the model's step, when every cause has settled
void trip_observed(int trips) {
    tb.trip_checks++;
    if (trips != tb.trips) fail("trip lines %02x, model %02x after step %ld", trips, tb.trips, tb.steps);
}

void model_conditions(int causes) { tb.model.set_conditions(uint32_t(causes)); }

int model_trips() { return int(tb.model.read(0x010)); }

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
    if (tb.refusal_due) fail("read of %06x expected refused was never completed on the bus", tb.refusal_address);
    printf("  trip checks %ld, repeated requests answered %ld, frames cut by a reset %ld\n", tb.trip_checks,
           tb.host.repeats, tb.host.cut_frames);
    printf("  core reads taken in a step that the model had run %ld, core writes taken at step_start %ld, steps abandoned %ld\n",
           tb.reads_in_step, tb.writes_at_step_start, tb.abandoned);
    printf("  host: %ld frames sent, %ld replies, %d resent, %ld late replies dropped, %ld other frames\n",
           tb.host.frames_sent, tb.host.replies, tb.host.resends, tb.host.late_replies, tb.host.other_frames);
}

}  // extern "C"
