// kh_eth from the wire: ARP, ICMP, UDP commands, replay rules and resets
#include <deque>
#include <map>
#include <memory>

#include "Vkh_eth.h"
#include "frames.h"
#include "sim_clocks.h"
#include "verilated.h"

static const uint64_t DEVICE_MAC = 0x024B48494C00ull;
static const uint32_t DEVICE_IP = 0xC0A80180;
static const uint16_t UDP_PORT = 19272;
static const uint32_t BOOT_COUNT = 0x00000007;
static const long BUS_TIMEOUT = 1024;

// Bus slave ranges with special answers
static const uint32_t ERROR_BASE = 0xE00000;
static const uint32_t SILENT_BASE = 0xF00000;

struct Access {
    bool write;
    uint32_t address, data;
};

struct Reply {
    uint8_t opcode = 0, status = 0;
    uint32_t session = 0, sequence = 0, boot = 0;
    std::vector<uint32_t> data;
    Bytes payload;
};

class Bench {
public:
    Checker check;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vkh_eth> dut;
    std::unique_ptr<SimClocks> clocks;
    SimClock *rx = nullptr, *tx = nullptr, *solver = nullptr, *sdram = nullptr;
    std::mt19937 random{7};

    Address host{0x020000000010ull, 0xC0A8010A, 50000};
    Address device{DEVICE_MAC, DEVICE_IP, UDP_PORT};

    // Receive stream, one byte per rx cycle: {valid, error, byte}
    std::deque<uint16_t> rx_queue;
    uint64_t rx_bytes_sent = 0;

    // Transmit side
    Bytes tx_frame;
    bool tx_active = false, tx_error = false;
    std::deque<Bytes> tx_frames;
    int tx_error_frames = 0;

    // Register bus slave
    std::map<uint32_t, uint32_t> registers;
    std::vector<Access> accesses;
    int ack_delay_max = 3;
    int ack_countdown = -1;
    bool pending_write = false;
    uint32_t pending_address = 0, pending_data = 0;
    bool bus_busy = false;
    long solver_cycle = 0, request_cycle = 0;
    std::vector<long> aborts;

    // Readout request and data FIFO ports
    std::vector<uint32_t> readout_words;
    std::deque<uint64_t> readout_out;

    uint16_t ip_id = 1;

    Bench() {
        context.reset(new VerilatedContext);
        dut.reset(new Vkh_eth(context.get()));
        clocks.reset(new SimClocks([this] { dut->eval(); }));
        // The receive clock runs 100 ppm slow of the transmit clock
        rx = &clocks->add("rx", &dut->rx_clk, 8001, 1700);
        tx = &clocks->add("tx", &dut->tx_clk, 8000, 300);
        solver = &clocks->add("solver", &dut->clk, 10667, 900);
        sdram = &clocks->add("sdram", &dut->sdram_clk, 10000, 4100);
        check.name = "eth_tb";

        dut->boot_count = BOOT_COUNT;
        dut->rx_ctl = 0;
        dut->rx_byte = 0;
        dut->bus_ack = 0;
        dut->bus_err = 0;
        dut->ro_req_take = 0;
        dut->ro_data_write = dut->ro_data_commit = dut->ro_data_discard = 0;
        dut->rx_rst = dut->tx_rst = dut->rst = dut->cfg_rst = dut->sdram_rst = 0;
        dut->eval();
        dut->rx_rst = dut->tx_rst = dut->rst = dut->cfg_rst = dut->sdram_rst = 1;
        dut->eval();

        rx->after = [this] { drive_rx(); };
        tx->before = [this] { monitor_tx(); };
        solver->before = [this] { bus_before(); };
        solver->after = [this] { bus_after(); };
        sdram->before = [this] { readout_before(); };
        sdram->after = [this] { readout_after(); };
    }

    // Resets are asserted at once and released after an edge of their clock
    void release_after(SimClock *c, uint8_t *pin, int cycles) {
        uint64_t at = c->next + uint64_t(cycles) * (c->half_low + c->half_high) + 500;
        clocks->at(at, [pin] { *pin = 0; });
    }

    void power_on() {
        release_after(rx, &dut->rx_rst, 4);
        release_after(tx, &dut->tx_rst, 4);
        release_after(solver, &dut->rst, 4);
        release_after(solver, &dut->cfg_rst, 4);
        release_after(sdram, &dut->sdram_rst, 4);
        wait_us(2);
    }

    void wait_us(double us) { clocks->run_until(clocks->now() + uint64_t(us * 1e6)); }

    // Receive driver
    void send(const Bytes &frame, int error_at = -1) {
        for (int i = 0; i < 7; i++) rx_queue.push_back(0x100 | 0x55);
        rx_queue.push_back(0x100 | 0xD5);
        for (size_t i = 0; i < frame.size(); i++)
            rx_queue.push_back(uint16_t(0x100 | (int(i) == error_at ? 0x200 : 0) | frame[i]));
        for (int i = 0; i < 12; i++) rx_queue.push_back(0);
    }

    void drive_rx() {
        uint16_t entry = 0;
        if (!rx_queue.empty()) {
            entry = rx_queue.front();
            rx_queue.pop_front();
        }
        rx_bytes_sent++;
        bool valid = entry & 0x100, error = entry & 0x200;
        dut->rx_byte = uint8_t(entry);
        dut->rx_ctl = uint8_t((valid ? 1 : 0) | ((valid ^ error) ? 2 : 0));
    }

    // Transmit monitor
    void monitor_tx() {
        bool enable = dut->tx_ctl & 1;
        bool error = ((dut->tx_ctl >> 1) & 1) ^ enable;
        if (enable) {
            tx_active = true;
            tx_frame.push_back(dut->tx_byte);
            if (error) tx_error = true;
        } else if (tx_active) {
            tx_active = false;
            if (tx_error) {
                tx_error_frames++;
            } else if (check.check(tx_frame.size() >= 8 + 64, "transmitted frame of %zu bytes", tx_frame.size())) {
                bool preamble = true;
                for (int i = 0; i < 7; i++) preamble = preamble && tx_frame[size_t(i)] == 0x55;
                check.check(preamble && tx_frame[7] == 0xD5, "transmitted frame without preamble and SFD");
                tx_frames.push_back(Bytes(tx_frame.begin() + 8, tx_frame.end()));
            }
            tx_frame.clear();
            tx_error = false;
        }
    }

    // Register bus slave
    void bus_before() {
        solver_cycle++;
        if (dut->bus_abort) {
            check.check(ack_countdown == -2, "bus_abort for 0x%06x, which is acknowledged", pending_address);
            aborts.push_back(solver_cycle - request_cycle);
        }
        if (dut->bus_req) {
            request_cycle = solver_cycle;
            check.check(!bus_busy, "bus request 0x%06x while another access is open", dut->bus_addr);
            bus_busy = true;
            pending_write = dut->bus_we;
            pending_address = dut->bus_addr;
            pending_data = dut->bus_wdata;
            accesses.push_back({pending_write, pending_address, pending_data});
            ack_countdown = (pending_address >= SILENT_BASE) ? -2 : std::uniform_int_distribution<int>(1, ack_delay_max)(random);
        }
    }

    void bus_after() {
        dut->bus_ack = 0;
        dut->bus_err = 0;
        if (ack_countdown > 0 && --ack_countdown == 0) {
            // Held signals must not move between request and acknowledge
            check.check(dut->bus_we == pending_write && dut->bus_addr == pending_address &&
                            (!pending_write || dut->bus_wdata == pending_data),
                        "bus signals changed before the acknowledge of 0x%06x", pending_address);
            dut->bus_ack = 1;
            bus_busy = false;
            ack_countdown = -1;
            if (pending_address >= ERROR_BASE) {
                dut->bus_err = 1;
                dut->bus_rdata = 0;
            } else if (pending_write) {
                registers[pending_address] = pending_data;
            } else {
                auto it = registers.find(pending_address);
                dut->bus_rdata = it != registers.end() ? it->second : (pending_address * 2654435761u);
            }
        }
        if (ack_countdown == -2) bus_busy = false;
    }

    // Readout ports: the request FIFO is drained word by word, and frames given to
    // readout_out go into the data FIFO with the commit on their last word
    void readout_before() {
        if (dut->ro_req_valid && dut->ro_req_take) readout_words.push_back(dut->ro_req_data);
        if (dut->ro_data_write && !dut->ro_data_full) readout_out.pop_front();
    }

    void readout_after() {
        dut->ro_req_take = dut->ro_req_valid;
        dut->ro_data_write = !readout_out.empty();
        if (!readout_out.empty()) {
            dut->ro_data = readout_out.front();
            dut->ro_data_commit = (readout_out.front() >> 32) & 1;
        } else {
            dut->ro_data_commit = 0;
        }
    }

    // Host side
    Bytes command(uint8_t opcode, uint8_t count, uint32_t session, uint32_t sequence, uint32_t address,
                  const std::vector<uint32_t> &data = {}) {
        Bytes payload = {'K', 'H', 'I', 'L', opcode, count, 0, 0};
        put32(payload, session);
        put32(payload, sequence);
        put32(payload, address);
        for (uint32_t word : data) put32(payload, word);
        return payload;
    }

    Bytes frame_of(const Bytes &payload) { return udp_frame(host, device, payload, ip_id++); }

    bool parse_reply(const Bytes &frame, Reply &reply) {
        Parsed p = parse_frame(frame);
        if (!check.check(p.problem.empty(), "reply frame: %s", p.problem.c_str())) return false;
        check.check(p.dst_mac == host.mac && p.src_mac == DEVICE_MAC, "reply MAC addresses %012llx from %012llx",
                    (unsigned long long)p.dst_mac, (unsigned long long)p.src_mac);
        check.check(p.type == 0x0800 && p.protocol == 17, "reply is not UDP");
        check.check(p.src_ip == DEVICE_IP && p.dst_ip == host.ip, "reply IPv4 addresses");
        check.check(p.src_port == UDP_PORT && p.dst_port == host.port, "reply ports %u to %u", p.src_port, p.dst_port);
        check.check(frame[40] == 0 && frame[41] == 0, "reply UDP checksum not zero");
        check.check((frame[20] & 0x40) && frame[22] == 64, "reply without the don't-fragment flag or a TTL of 64");
        const Bytes &b = p.payload;
        if (!check.check(b.size() >= 20 && b.size() % 4 == 0, "reply payload of %zu bytes", b.size())) return false;
        check.check(b[0] == 'K' && b[1] == 'H' && b[2] == 'I' && b[3] == 'L', "reply without the magic");
        reply.opcode = b[4];
        reply.status = b[5];
        reply.session = get32(b, 8);
        reply.sequence = get32(b, 12);
        reply.boot = get32(b, 16);
        reply.data.clear();
        for (size_t i = 20; i < b.size(); i += 4) reply.data.push_back(get32(b, i));
        reply.payload = b;
        check.check(reply.boot == BOOT_COUNT, "reply boot count %u", reply.boot);
        return true;
    }

    // Waits for the next frame, up to limit microseconds
    bool next_frame(Bytes &frame, double limit = 200) {
        uint64_t end = clocks->now() + uint64_t(limit * 1e6);
        while (tx_frames.empty() && clocks->now() < end) clocks->run_until(clocks->now() + 200000);
        if (tx_frames.empty()) return false;
        frame = tx_frames.front();
        tx_frames.pop_front();
        return true;
    }

    bool transact(const Bytes &payload, Reply &reply, const char *what, double limit = 200) {
        return transact_frame(frame_of(payload), reply, what, limit);
    }

    bool transact_frame(const Bytes &frame_bytes, Reply &reply, const char *what, double limit = 200) {
        send(frame_bytes);
        Bytes frame;
        if (!check.check(next_frame(frame, limit), "%s: no reply", what)) return false;
        return parse_reply(frame, reply);
    }

    // Lets the link and the executor go quiet and checks that nothing was sent
    void expect_silence(const char *what, double us = 40) {
        wait_us(us);
        check.check(tx_frames.empty(), "%s: %zu unexpected frames", what, tx_frames.size());
        tx_frames.clear();
    }
};

// Expected outcome of one command against the testbench's register file
static void expect_reply(Bench &bench, const Reply &reply, uint8_t opcode, uint8_t status, uint32_t session,
                         uint32_t sequence, size_t words, const char *what) {
    bench.check.check(reply.opcode == (opcode | 0x80), "%s: opcode 0x%02x", what, reply.opcode);
    bench.check.check(reply.status == status, "%s: status %u, expected %u", what, reply.status, status);
    bench.check.check(reply.session == session && reply.sequence == sequence, "%s: session %u sequence %u", what,
                      reply.session, reply.sequence);
    bench.check.check(reply.data.size() == words, "%s: %zu data words, expected %zu", what, reply.data.size(), words);
}

static std::vector<uint32_t> random_words(Bench &bench, size_t n) {
    std::vector<uint32_t> words(n);
    for (auto &w : words) w = uint32_t(bench.random());
    return words;
}

// Every access of a write command, in address order, exactly once
static void expect_writes(Bench &bench, size_t from, uint32_t address, const std::vector<uint32_t> &data,
                          const char *what) {
    size_t n = bench.accesses.size() - from;
    if (!bench.check.check(n == data.size(), "%s: %zu bus accesses, expected %zu", what, n, data.size())) return;
    for (size_t i = 0; i < n; i++) {
        const Access &a = bench.accesses[from + i];
        if (!bench.check.check(a.write && a.address == address + 4 * i && a.data == data[i],
                               "%s: access %zu is %s 0x%06x = 0x%08x", what, i, a.write ? "write" : "read",
                               a.address, a.data))
            return;
    }
}

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Bench bench;
    bench.random.seed(uint32_t(plusarg(argc, argv, "seed", 7)));
    Checker &check = bench.check;
    Reply reply, first;
    size_t mark;
    bench.power_on();

    // ARP request, to the broadcast address
    bench.send(arp_request(bench.host, DEVICE_IP));
    Bytes frame;
    if (check.check(bench.next_frame(frame), "ARP: no reply")) {
        Parsed p = parse_frame(frame);
        check.check(p.fcs_ok && p.type == 0x0806 && p.dst_mac == bench.host.mac && p.src_mac == DEVICE_MAC,
                    "ARP reply header");
        const Bytes &a = p.payload;
        if (check.check(a.size() >= 28, "ARP reply of %zu bytes", a.size())) {
            check.check(get16(a, 0) == 1 && get16(a, 2) == 0x0800 && a[4] == 6 && a[5] == 4 && get16(a, 6) == 2,
                        "ARP reply fixed fields");
            uint64_t sha = 0, tha = 0;
            for (int i = 0; i < 6; i++) {
                sha = (sha << 8) | a[size_t(8 + i)];
                tha = (tha << 8) | a[size_t(18 + i)];
            }
            check.check(sha == DEVICE_MAC && get32(a, 14) == DEVICE_IP, "ARP reply sender");
            check.check(tha == bench.host.mac && get32(a, 24) == bench.host.ip, "ARP reply target");
        }
    }

    // ARP for another address gets nothing
    bench.send(arp_request(bench.host, DEVICE_IP + 1));
    bench.expect_silence("ARP for another address");

    // ICMP echo of an odd and of a long length
    for (size_t length : {37, 1000}) {
        Bytes data(length);
        for (auto &b : data) b = uint8_t(bench.random());
        bench.send(icmp_echo(bench.host, bench.device, 0x1234, uint16_t(length), data));
        if (check.check(bench.next_frame(frame), "ICMP %zu: no reply", length)) {
            Parsed p = parse_frame(frame);
            check.check(p.problem.empty() && p.protocol == 1 && p.dst_ip == bench.host.ip && p.src_ip == DEVICE_IP,
                        "ICMP %zu: reply header (%s)", length, p.problem.c_str());
            const Bytes &m = p.payload;
            if (check.check(m.size() == 8 + length, "ICMP %zu: reply of %zu bytes", length, m.size())) {
                check.check(m[0] == 0 && m[1] == 0, "ICMP %zu: type %u code %u", length, m[0], m[1]);
                check.check(ones_sum(m.data(), m.size()) == 0, "ICMP %zu: bad checksum", length);
                check.check(get16(m, 4) == 0x1234 && get16(m, 6) == length, "ICMP %zu: identifier", length);
                check.check(std::equal(data.begin(), data.end(), m.begin() + 8), "ICMP %zu: data differs", length);
            }
        }
    }

    // Open a session
    const uint32_t session = 100;
    if (bench.transact(bench.command(1, 0, session, 1, 0), reply, "open"))
        expect_reply(bench, reply, 1, 0, session, 1, 0, "open");

    // Write 256 words, then read them back
    std::vector<uint32_t> block = random_words(bench, 256);
    mark = bench.accesses.size();
    if (bench.transact(bench.command(3, 0, session, 2, 0x000400, block), reply, "write 256"))
        expect_reply(bench, reply, 3, 0, session, 2, 0, "write 256");
    expect_writes(bench, mark, 0x000400, block, "write 256");

    mark = bench.accesses.size();
    if (bench.transact(bench.command(2, 0, session, 3, 0x000400), reply, "read 256")) {
        expect_reply(bench, reply, 2, 0, session, 3, 256, "read 256");
        check.check(reply.data == block, "read 256: data differs from what was written");
        first = reply;
    }
    check.check(bench.accesses.size() - mark == 256, "read 256: %zu accesses", bench.accesses.size() - mark);

    // A repeat gets the stored reply without a bus access
    mark = bench.accesses.size();
    if (bench.transact(bench.command(2, 0, session, 3, 0x000400), reply, "repeat"))
        check.check(reply.payload == first.payload, "repeat: reply differs from the stored one");
    check.check(bench.accesses.size() == mark, "repeat: %zu bus accesses", bench.accesses.size() - mark);

    // An older sequence number is dropped
    bench.send(bench.frame_of(bench.command(2, 1, session, 1, 0x000400)));
    bench.expect_silence("older sequence");
    check.check(bench.accesses.size() == mark, "older sequence: executed");

    // Frames that fail a check are dropped: FCS, RX_ER, IPv4 header checksum, UDP checksum, port, magic
    std::vector<uint32_t> small = random_words(bench, 3);
    Bytes good = bench.frame_of(bench.command(3, 3, session, 4, 0x000800, small));
    Bytes bad = good;
    bad[bad.size() - 1] ^= 0x01;
    bench.send(bad);
    bench.send(good, 30);
    bad = good;
    bad[24] ^= 0x10;
    refresh_fcs(bad);
    bench.send(bad);
    bench.send(udp_frame_summed(bench.host, bench.device, bench.command(3, 3, session, 4, 0x000800, small), 77, 1));
    Address other = bench.device;
    other.port = UDP_PORT + 1;
    bench.send(udp_frame(bench.host, other, bench.command(3, 3, session, 4, 0x000800, small), 78));
    Bytes wrong_magic = bench.command(3, 3, session, 4, 0x000800, small);
    wrong_magic[0] = 'X';
    bench.send(bench.frame_of(wrong_magic));
    bench.expect_silence("bad frames");
    check.check(bench.accesses.size() == mark, "bad frames: %zu accesses", bench.accesses.size() - mark);

    // The same request with a good UDP checksum is taken
    if (bench.transact_frame(udp_frame_summed(bench.host, bench.device, bench.command(3, 3, session, 4, 0x000800, small), 79, 0),
                       reply, "summed UDP"))
        expect_reply(bench, reply, 3, 0, session, 4, 0, "summed UDP");
    expect_writes(bench, mark, 0x000800, small, "summed UDP");
    bench.expect_silence("after the summed request", 20);

    // Status codes: stale session, refused, bad request
    mark = bench.accesses.size();
    if (bench.transact(bench.command(2, 1, session - 1, 5, 0x000400), reply, "stale"))
        expect_reply(bench, reply, 2, 3, session - 1, 5, 0, "stale");
    if (bench.transact(bench.command(2, 1, session, 5, 0x000402), reply, "unaligned"))
        expect_reply(bench, reply, 2, 2, session, 5, 0, "unaligned");
    if (bench.transact(bench.command(2, 2, session, 6, 0xFFFFFC), reply, "past the end"))
        expect_reply(bench, reply, 2, 2, session, 6, 0, "past the end");
    if (bench.transact(bench.command(3, 2, session, 7, 0x000400, {1}), reply, "short write"))
        expect_reply(bench, reply, 3, 2, session, 7, 0, "short write");
    if (bench.transact(bench.command(9, 1, session, 8, 0x000400), reply, "opcode 9"))
        expect_reply(bench, reply, 9, 2, session, 8, 0, "opcode 9");
    check.check(bench.accesses.size() == mark, "bad requests: %zu accesses", bench.accesses.size() - mark);

    // Bus error on the third word: two writes stay, status 1
    std::vector<uint32_t> three = random_words(bench, 3);
    if (bench.transact(bench.command(3, 3, session, 9, ERROR_BASE - 8, three), reply, "bus error"))
        expect_reply(bench, reply, 3, 1, session, 9, 0, "bus error");
    check.check(bench.accesses.size() - mark == 3 && bench.registers[ERROR_BASE - 8] == three[0] &&
                    bench.registers[ERROR_BASE - 4] == three[1],
                "bus error: %zu accesses", bench.accesses.size() - mark);

    // No acknowledge: status 2 after the timeout, and one bus_abort that ends the access for the fan-out
    mark = bench.accesses.size();
    if (bench.transact(bench.command(2, 4, session, 10, SILENT_BASE), reply, "timeout"))
        expect_reply(bench, reply, 2, 2, session, 10, 0, "timeout");
    check.check(bench.accesses.size() - mark == 1, "timeout: %zu accesses", bench.accesses.size() - mark);
    check.check(bench.aborts.size() == 1 && bench.aborts[0] == BUS_TIMEOUT, "timeout: %zu bus_abort, the first %ld cycles after the request, expected one at %ld",
                bench.aborts.size(), bench.aborts.empty() ? -1l : bench.aborts[0], BUS_TIMEOUT);
    uint32_t sequence = 10;

    // Readout request: nine words to the readout engine, and a readout frame back
    if (bench.transact(bench.command(4, 3, session, ++sequence, 0, {0x1, 0x23456789, 40}), reply, "readout"))
        expect_reply(bench, reply, 4, 0, session, sequence, 0, "readout");
    bench.wait_us(2);
    std::vector<uint32_t> expected_request = {session,
                                              sequence,
                                              BOOT_COUNT,
                                              uint32_t(bench.host.mac >> 16),
                                              uint32_t((bench.host.mac & 0xFFFF) << 16) | bench.host.port,
                                              bench.host.ip,
                                              0x1,
                                              0x23456789,
                                              40};
    check.check(bench.readout_words == expected_request, "readout: %zu request words differ",
                bench.readout_words.size());
    {
        std::vector<uint32_t> body = random_words(bench, 256);
        for (int i = 0; i < 6; i++) bench.readout_out.push_back(expected_request[size_t(i)]);
        bench.readout_out.push_back(0x1);
        bench.readout_out.push_back(0x23456789);
        for (uint32_t w : body) bench.readout_out.push_back(w);
        bench.readout_out.push_back((1ull << 32) | 0x2);
        if (check.check(bench.next_frame(frame), "readout frame: not sent")) {
            Parsed p = parse_frame(frame);
            check.check(p.problem.empty() && p.dst_port == bench.host.port && p.dst_mac == bench.host.mac,
                        "readout frame header (%s)", p.problem.c_str());
            check.check(frame.size() == 1098 + 4, "readout frame of %zu bytes", frame.size());
            const Bytes &b = p.payload;
            if (check.check(b.size() == 1056, "readout payload of %zu bytes", b.size())) {
                check.check(get32(b, 0) == 0x4B48494C && b[4] == 0xC4 && b[5] == 0 && get16(b, 6) == 0,
                            "readout payload head");
                check.check(get32(b, 8) == session && get32(b, 12) == sequence && get32(b, 16) == BOOT_COUNT,
                            "readout session, sequence, boot count");
                check.check(get32(b, 20) == 0x1 && get32(b, 24) == 0x23456789, "readout first record");
                bool same = true;
                for (size_t i = 0; i < 256; i++) same = same && get32(b, 28 + 4 * i) == body[i];
                check.check(same, "readout records differ");
                check.check(get32(b, 1052) == 0x2, "readout flags 0x%08x", get32(b, 1052));
            }
        }
    }

    // Solver control reset: the session is gone, and a delayed open of it is refused
    bench.dut->rst = 1;
    bench.dut->eval();
    bench.release_after(bench.solver, &bench.dut->rst, 3);
    bench.wait_us(3);
    mark = bench.accesses.size();
    if (bench.transact(bench.command(2, 1, session, ++sequence, 0x000400), reply, "after reset"))
        expect_reply(bench, reply, 2, 3, session, sequence, 0, "after reset");
    if (bench.transact(bench.command(1, 0, session, 1, 0), reply, "delayed open"))
        expect_reply(bench, reply, 1, 3, session, 1, 0, "delayed open");
    if (bench.transact(bench.command(2, 1, session, 2, 0x000400), reply, "old session repeat"))
        expect_reply(bench, reply, 2, 3, session, 2, 0, "old session repeat");
    check.check(bench.accesses.size() == mark, "after reset: %zu accesses", bench.accesses.size() - mark);

    uint32_t s2 = session + 1;
    if (bench.transact(bench.command(1, 0, s2, 500, 0), reply, "new session"))
        expect_reply(bench, reply, 1, 0, s2, 500, 0, "new session");
    sequence = 500;

    // A duplicate that arrives while a long write executes is answered from the stored reply
    bench.ack_delay_max = 40;
    block = random_words(bench, 256);
    mark = bench.accesses.size();
    Bytes long_write = bench.frame_of(bench.command(3, 0, s2, ++sequence, 0x001000, block));
    bench.send(long_write);
    while (!bench.rx_queue.empty()) bench.wait_us(0.1);
    bench.wait_us(6);
    check.check(bench.accesses.size() > mark && bench.accesses.size() - mark < 256,
                "duplicate: the original is not executing when the duplicate arrives (%zu accesses)",
                bench.accesses.size() - mark);
    bench.send(long_write);
    Reply second;
    bool got_first = bench.next_frame(frame, 400) && bench.parse_reply(frame, reply);
    bool got_second = bench.next_frame(frame, 400) && bench.parse_reply(frame, second);
    if (check.check(got_first && got_second, "duplicate: %d replies", int(got_first) + int(got_second))) {
        expect_reply(bench, reply, 3, 0, s2, sequence, 0, "duplicate, first reply");
        check.check(second.payload == reply.payload, "duplicate: second reply differs");
    }
    expect_writes(bench, mark, 0x001000, block, "duplicate");
    bench.ack_delay_max = 3;

    // Receive clock loss in the middle of a 256-word request: mid-frame, and twice while
    // the executor is taking the committed words
    const int cuts[] = {-400, 60, 200};
    for (int when = 0; when < 3; when++) {
        block = random_words(bench, 256);
        mark = bench.accesses.size();
        Bytes request = bench.frame_of(bench.command(3, 0, s2, ++sequence, 0x002000 + 0x400 * uint32_t(when), block));
        uint64_t end_bytes = bench.rx_bytes_sent + bench.rx_queue.size() + 8 + request.size();
        bench.send(request);
        uint64_t cut = uint64_t(int64_t(end_bytes) + cuts[when]);
        while (bench.rx_bytes_sent < cut) bench.clocks->run_until(bench.clocks->now() + 8000);
        bench.dut->rx_rst = 1;
        bench.dut->eval();
        bench.clocks->stop(*bench.rx);
        bench.rx_queue.clear();
        bench.wait_us(2);
        bench.clocks->start(*bench.rx);
        bench.release_after(bench.rx, &bench.dut->rx_rst, 4);
        bench.wait_us(20);
        check.check(bench.accesses.size() == mark, "receive reset %d: %zu accesses from a cut request", when,
                    bench.accesses.size() - mark);
        bench.tx_frames.clear();
        if (bench.transact_frame(request, reply, "repeat after the receive reset"))
            expect_reply(bench, reply, 3, 0, s2, sequence, 0, "repeat after the receive reset");
        expect_writes(bench, mark, 0x002000 + 0x400 * uint32_t(when), block, "repeat after the receive reset");
    }

    // Configuration reset clears the newest session, so a lower number opens again
    bench.dut->rst = 1;
    bench.dut->cfg_rst = 1;
    bench.dut->eval();
    bench.release_after(bench.solver, &bench.dut->rst, 3);
    bench.release_after(bench.solver, &bench.dut->cfg_rst, 3);
    bench.wait_us(3);
    if (bench.transact(bench.command(1, 0, 5, 1, 0), reply, "open after configuration reset"))
        expect_reply(bench, reply, 1, 0, 5, 1, 0, "open after configuration reset");

    check.check(bench.tx_error_frames == 0, "%d frames ended with TX_ER", bench.tx_error_frames);
    check.check(bench.aborts.size() == 1, "%zu bus_abort pulses in all, one expected", bench.aborts.size());
    printf("eth_tb: %zu bus accesses, %d frames with TX_ER, %.1f us simulated\n", bench.accesses.size(),
           bench.tx_error_frames, double(bench.clocks->now()) / 1e6);
    bench.dut->final();
    return check.finish();
}
