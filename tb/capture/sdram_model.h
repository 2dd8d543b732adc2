// Behavioural 16M x 32 SDR SDRAM at the board's I/O registers, with timing checks
#pragma once
#include <cstdint>
#include <map>
#include <unordered_map>

#include "sim_clocks.h"

// Pin values as the controller gives them for the next cycle
struct SdramPins {
    uint8_t cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1, ba = 0, dq_oe = 0, dqm = 0xF;
    uint16_t a = 0;
    uint32_t dq = 0;
};

// The model sits behind the I/O output registers and in front of the input
// registers: a command given in cycle n is taken at edge n + 2, and word i of a
// READ taken at edge T reaches sdram_dq_in for edge T + 4 + i (CL3 plus the
// input register).
class SdramModel {
public:
    // Minimum cycle counts at 100 MHz for the assumed -7 part
    int t_rcd = 2, t_rp = 2, t_ras = 5, t_rc = 7, t_wr = 2, t_rfc = 7, t_mrd = 2;
    int refresh_max_gap = 825, refresh_mean_max = 780;
    long init_cycles = 200;

    Checker *check = nullptr;
    std::unordered_map<uint32_t, uint32_t> memory;
    long commands = 0, writes = 0, reads = 0, refreshes = 0, busy_edges = 0;
    long first_refresh = -1, last_refresh = -1, max_refresh_gap = 0;
    bool mode_set = false;
    uint16_t mode_word = 0;

    void edge(const SdramPins &next) {
        edge_count++;
        const SdramPins &p = pins;
        if (p.cke && !cke_seen) cke_since = edge_count;
        cke_seen = p.cke;

        // Write burst data, including word 0 at the WRITE edge
        if (write_left > 0) {
            expect(p.dq_oe, "write data edge without DQ driven");
            expect(p.dqm == 0, "write data with DQM set");
            memory[address(write_bank, open_row[write_bank], write_column)] = p.dq;
            write_column = (write_column & ~7u) | ((write_column + 1) & 7u);
            write_left--;
            if (write_left == 0) last_write_data[write_bank] = edge_count;
            busy_edges++;
        }

        // The device drives DQ for the words it returns
        if (read_words.count(edge_count)) {
            expect(!p.dq_oe, "controller drives DQ while read data is on the bus");
            busy_edges++;
        }

        unsigned command = (p.cs_n << 3) | (p.ras_n << 2) | (p.cas_n << 1) | p.we_n;
        if (p.cke && !p.cs_n && command != 0x7) {
            commands++;
            expect(edge_count - cke_since >= init_cycles || command == 0x2,
                   "command inside the power-up wait");
            expect(last_refresh < 0 || edge_count - last_refresh >= t_rfc, "command inside tRFC");
            expect(last_mode < 0 || edge_count - last_mode >= t_mrd, "command inside tMRD");
            switch (command) {
            case 0x3: // ACTIVE
                expect(mode_set, "ACTIVE before the mode register");
                expect(!active[p.ba], "ACTIVE to an open bank");
                expect(edge_count - precharged[p.ba] >= t_rp, "ACTIVE inside tRP");
                expect(edge_count - activated[p.ba] >= t_rc, "ACTIVE inside tRC");
                active[p.ba] = true;
                open_row[p.ba] = p.a;
                activated[p.ba] = edge_count;
                break;
            case 0x4: // WRITE
            case 0x5: // READ
                expect(active[p.ba], "access to a closed bank");
                expect(edge_count - activated[p.ba] >= t_rcd, "access inside tRCD");
                expect(!(p.a & 0x400), "auto precharge");
                expect((p.a & 7) == 0, "burst start not aligned to eight");
                expect(write_left == 0, "command inside a write burst");
                if (command == 0x4) {
                    writes++;
                    write_bank = p.ba;
                    write_column = p.a & 0x1FF;
                    write_left = 8;
                    // word 0 goes with the command
                    memory[address(write_bank, open_row[write_bank], write_column)] = p.dq;
                    expect(p.dq_oe && p.dqm == 0, "WRITE without its first word driven");
                    write_column++;
                    write_left--;
                    busy_edges++;
                } else {
                    reads++;
                    uint32_t column = p.a & 0x1FF;
                    for (int i = 0; i < 8; i++) {
                        auto it = memory.find(address(p.ba, open_row[p.ba], (column & ~7u) | ((column + i) & 7u)));
                        read_words[edge_count + 3 + i] = it != memory.end() ? it->second : 0xDEAD0000u + uint32_t(i);
                    }
                    last_read_end[p.ba] = edge_count + 3 + 7;
                }
                break;
            case 0x2: // PRECHARGE
                for (int b = 0; b < 4; b++)
                    if ((p.a & 0x400) || b == p.ba) {
                        if (active[b]) {
                            expect(edge_count - activated[b] >= t_ras, "PRECHARGE inside tRAS");
                            expect(write_left == 0 || write_bank != unsigned(b), "PRECHARGE inside a write burst");
                            expect(edge_count - last_write_data[b] >= t_wr, "PRECHARGE inside tWR");
                            expect(edge_count >= last_read_end[b] - 2, "PRECHARGE cuts a read burst");
                        }
                        active[b] = false;
                        precharged[b] = edge_count;
                    }
                break;
            case 0x1: // REFRESH
                for (int b = 0; b < 4; b++) expect(!active[b], "REFRESH with an open bank");
                if (mode_set && last_refresh >= 0) {
                    long gap = edge_count - last_refresh;
                    if (gap > max_refresh_gap) max_refresh_gap = gap;
                    expect(gap <= refresh_max_gap, "refresh gap beyond the limit");
                }
                if (mode_set && first_refresh < 0) first_refresh = edge_count;
                if (mode_set) refreshes++;
                else init_refreshes++;
                last_refresh = edge_count;
                break;
            case 0x0: // MODE
                for (int b = 0; b < 4; b++) expect(!active[b], "MODE with an open bank");
                expect(init_refreshes >= 8 || mode_set, "MODE before eight refreshes");
                mode_word = p.a;
                expect(p.a == 0x033, "mode word other than BL8, sequential, CL3");
                mode_set = true;
                last_mode = edge_count;
                break;
            default:
                expect(false, "unknown command");
            }
        }
        pins = next;
    }

    // Q of the input register after this edge, which the controller takes at the next one
    uint32_t data_in() const {
        auto it = read_words.find(edge_count);
        return it != read_words.end() ? it->second : 0x5A5A5A5Au;
    }

    void reset_pins() { pins = SdramPins(); }

    // An sdram reset drops CKE at once. The part suspends a burst in progress,
    // and the model gives it up instead, because the controller initializes
    // the part again and nothing written before the reset is read back. The
    // refresh interval is measured afresh, since the reset may hold off
    // refresh for as long as it lasts.
    void sdram_reset() {
        write_left = 0;
        read_words.clear();
        first_refresh = last_refresh = -1;
        refreshes = 0;
    }

    static uint32_t address(unsigned bank, unsigned row, unsigned column) {
        return (uint32_t(row) << 11) | (uint32_t(bank) << 9) | column;
    }

    bool refresh_rate_ok() const {
        if (refreshes < 2) return true;
        return double(last_refresh - first_refresh) / double(refreshes - 1) <= refresh_mean_max;
    }

    long edges() const { return edge_count; }

private:
    SdramPins pins;
    long edge_count = 0, cke_since = 0, last_mode = -1;
    bool cke_seen = false;
    int init_refreshes = 0;
    bool active[4] = {false, false, false, false};
    uint32_t open_row[4] = {0, 0, 0, 0};
    long activated[4] = {-100, -100, -100, -100}, precharged[4] = {-100, -100, -100, -100};
    long last_write_data[4] = {-100, -100, -100, -100}, last_read_end[4] = {-100, -100, -100, -100};
    int write_left = 0;
    unsigned write_bank = 0, write_column = 0;
    std::map<long, uint32_t> read_words;

    void expect(bool ok, const char *what) {
        if (check) check->check(ok, "SDRAM %s at edge %ld", what, edge_count);
    }
};
