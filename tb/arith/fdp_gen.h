// Row stimulus for the FDP testbench
#pragma once
#include <cstdint>
#include <random>
#include <vector>
#include "fdp_ref.h"

struct FdpShape {
    bool is_long;
    int terms;
    int slots;
    int pass;
    unsigned rounds;  // bit k set when in_round = k is used
    bool pass_operand;
    bool pass_by_row;  // in_pass_operand chooses the kind of each pass-through input
};

struct Row {
    std::vector<uint64_t> a, b, pass;
    int count;
    int round;
    uint32_t operand_mask = 0;
    const char *label;
};

class RowGen {
public:
    RowGen(const FdpShape &shape, uint64_t seed) : s(shape), rng(seed) {}

    uint64_t bits(int n) { return n >= 64 ? rng() : rng() & ((uint64_t(1) << n) - 1); }
    int range(int lo, int hi) { return lo + int(rng() % uint64_t(hi - lo + 1)); }
    bool chance(int percent) { return int(rng() % 100) < percent; }

    int random_round() {
        for (;;) {
            int r = range(0, 3);
            if (s.rounds & (1u << r)) return r;
        }
    }

    // Significand styles chosen to hit ties, carries and exact sums
    uint64_t significand() {
        const uint64_t top = uint64_t(1) << 35;
        switch (range(0, 5)) {
        case 0: return top;
        case 1: return top | (bits(35) & ~((uint64_t(1) << range(20, 34)) - 1));
        case 2: return (top << 1) - 1 - bits(range(0, 8));
        case 3: return top | (bits(range(1, 6)) << range(17, 29));
        default: return top | bits(35);
        }
    }

    // Non-canonical zeros must read as zero
    uint64_t zero_word() {
        return chance(50) ? 0 : ((bits(1) << 43) | bits(35));
    }

    uint64_t word(int exp) {
        if (exp <= 0 || exp > 255) return zero_word();
        return tbref::make_word(unsigned(bits(1)), unsigned(exp), significand());
    }

    // Pick factors of a product with exponent E = ea + eb - 127
    void product_with_exp(int e, uint64_t &a, uint64_t &b) {
        int lo = std::max(1, e - 254 + 127), hi = std::min(254, e + 127 - 1);
        if (lo > hi) {
            a = word(range(1, 254));
            b = zero_word();
            return;
        }
        int ea = range(lo, hi);
        a = word(ea);
        b = word(e - ea + 127);
    }

    int window() const { return (s.is_long ? 72 : 36) + 8; }

    int shift_range() const {
        int range = 1;
        while (range < window()) range <<= 1;
        return range;
    }

    uint32_t operand_mask() {
        if (s.pass_by_row) return uint32_t(bits(s.pass));
        return s.pass_operand ? 0xFF : 0;
    }

    int spread() {
        int w = window();
        switch (range(0, 9)) {
        case 0: return 0;
        case 1: case 2: return range(0, 3);
        case 3: case 4: return range(0, 12);
        case 5: return range(w - 4, w + 2);
        case 6: return range(0, w + 10);
        case 7: return range(w / 2 - 3, w / 2 + 3);
        default: return range(0, 40);
        }
    }

    int base_exp() {
        switch (range(0, 9)) {
        case 0: return range(-60, 30);
        case 1: return range(200, 300);
        default: return range(90, 170);
        }
    }

    Row random_row() {
        Row row;
        row.label = "random";
        row.operand_mask = operand_mask();
        row.round = random_round();
        row.count = s.terms ? range(0, s.terms) : 0;
        if (s.terms && chance(40)) row.count = chance(50) ? s.terms : std::min(s.terms, s.slots ? s.slots : 1);
        row.a.resize(s.terms);
        row.b.resize(s.terms);
        row.pass.resize(s.pass);

        int emax = base_exp();
        bool same_sign = chance(20);
        unsigned sign = unsigned(bits(1));
        int zero_rate = chance(30) ? 25 : 0;

        for (int t = 0; t < s.terms; t++) {
            if (t >= row.count) {
                row.a[t] = bits(44);
                row.b[t] = bits(44);
                continue;
            }
            if (chance(zero_rate)) {
                row.a[t] = zero_word();
                row.b[t] = word(range(1, 254));
                if (chance(50)) std::swap(row.a[t], row.b[t]);
                continue;
            }
            if (t > 0 && chance(15)) {
                // exact or near cancellation of the previous term
                row.a[t] = row.a[t - 1] ^ (uint64_t(1) << 43);
                row.b[t] = row.b[t - 1];
                if (chance(40)) row.b[t] ^= bits(s.is_long ? 6 : 0) << (s.is_long ? 0 : 18);
                if (chance(40)) row.b[t] ^= uint64_t(1) << (s.is_long ? range(0, 34) : range(18, 34));
                continue;
            }
            product_with_exp(emax - spread(), row.a[t], row.b[t]);
            if (same_sign) row.a[t] = (row.a[t] & ~(uint64_t(1) << 43)) | (uint64_t(sign) << 43);
            if (!s.is_long && chance(70)) {
                // a narrow unit must drop the low 18 significand bits
                row.a[t] |= bits(18);
                row.b[t] |= bits(18);
            }
        }

        for (int p = 0; p < s.pass; p++) {
            if (chance(25)) { row.pass[p] = zero_word(); continue; }
            bool operand = s.pass_by_row && ((row.operand_mask >> p) & 1);
            int e = emax - spread() + (s.is_long || operand ? 0 : 1);
            if (chance(10)) e = range(200, 255);
            row.pass[p] = word(std::max(0, std::min(255, e)));
            if (same_sign) row.pass[p] = (row.pass[p] & ~(uint64_t(1) << 43)) | (uint64_t(sign) << 43);
            if (p > 0 && chance(15)) row.pass[p] = row.pass[p - 1] ^ (uint64_t(1) << 43);
        }

        // Last pass term close to minus the rest, for deep cancellation
        if (s.pass && chance(12)) {
            row.pass[s.pass - 1] = 0;
            tbref::Result rest = partial_sum(row);
            if (!tbref::word_zero(rest.value)) {
                uint64_t w = rest.value ^ (uint64_t(1) << 43);
                if (chance(70)) w ^= bits(range(1, 12));
                row.pass[s.pass - 1] = w;
            }
        }
        return row;
    }

    Row empty_row(int round) {
        Row row;
        row.label = "empty";
        row.operand_mask = operand_mask();
        row.round = round;
        row.count = 0;
        row.a.resize(s.terms);
        row.b.resize(s.terms);
        row.pass.assign(s.pass, 0);
        for (int t = 0; t < s.terms; t++) { row.a[t] = bits(44); row.b[t] = bits(44); }
        return row;
    }

    std::vector<Row> directed() {
        std::vector<Row> rows;
        const uint64_t one = tbref::make_word(0, 127, uint64_t(1) << 35);
        const uint64_t neg = uint64_t(1) << 43;
        const uint64_t ones36 = (uint64_t(1) << 36) - 1;

        for (int r = 0; r < 4; r++) {
            if (!(s.rounds & (1u << r))) continue;

            rows.push_back(empty_row(r));

            Row z = empty_row(r);
            z.label = "zero factors";
            z.count = s.terms;
            for (int t = 0; t < s.terms; t++) { z.a[t] = zero_word(); z.b[t] = word(range(1, 254)); }
            for (int p = 0; p < s.pass; p++) z.pass[p] = zero_word() | 1;
            rows.push_back(z);

            if (s.terms) {
                Row unit = empty_row(r);
                unit.label = "one times one";
                unit.count = 1;
                unit.a[0] = one;
                unit.b[0] = one;
                rows.push_back(unit);

                Row cancel = unit;
                cancel.label = "cancellation";
                cancel.count = std::min(2, s.terms);
                if (s.terms >= 2) { cancel.a[1] = one | neg; cancel.b[1] = one; rows.push_back(cancel); }

                Row negative = unit;
                negative.label = "all negative";
                negative.count = s.terms;
                for (int t = 0; t < s.terms; t++) {
                    product_with_exp(130 - t, negative.a[t], negative.b[t]);
                    negative.a[t] |= neg;
                    negative.b[t] &= ~neg;
                }
                rows.push_back(negative);

                Row wide = unit;
                wide.label = "beyond window";
                wide.count = std::min(2, s.terms);
                if (s.terms >= 2) {
                    product_with_exp(127 - window(), wide.a[1], wide.b[1]);
                    rows.push_back(wide);
                    product_with_exp(127 - window() + 1, wide.a[1], wide.b[1]);
                    rows.push_back(wide);
                }

                // The lowest window bit decides the result once the big terms cancel
                if (s.terms >= 3) {
                    Row edge = unit;
                    edge.label = "window edge";
                    edge.count = 3;
                    for (int d = window() - 2; d <= window(); d++) {
                        edge.a[0] = tbref::make_word(0, 140, ones36 - bits(4));
                        edge.b[0] = tbref::make_word(1, 127, ones36);
                        edge.a[1] = edge.a[0] ^ neg;
                        edge.b[1] = edge.b[0];
                        edge.a[2] = tbref::make_word(unsigned(bits(1)), unsigned(140 - d), ones36);
                        edge.b[2] = tbref::make_word(0, 127, ones36 - bits(3));
                        rows.push_back(edge);
                        edge.count = 2;
                        edge.a[1] = tbref::make_word(0, 140, uint64_t(1) << 35);
                        rows.push_back(edge);
                        edge.count = 3;
                    }
                }

                Row high = unit;
                high.label = "overflow";
                high.a[0] = tbref::make_word(0, 254, ones36);
                high.b[0] = tbref::make_word(1, 200, ones36);
                rows.push_back(high);
                high.b[0] = tbref::make_word(1, 128, ones36);
                rows.push_back(high);
                high.b[0] = tbref::make_word(1, 127, ones36);
                rows.push_back(high);

                Row low = unit;
                low.label = "flush";
                low.a[0] = tbref::make_word(0, 1, ones36);
                low.b[0] = tbref::make_word(0, 1, ones36);
                rows.push_back(low);
                low.b[0] = tbref::make_word(0, 126, ones36);
                rows.push_back(low);
                low.b[0] = tbref::make_word(0, 127, ones36);
                rows.push_back(low);

                Row carry = unit;
                carry.label = "carry";
                carry.a[0] = tbref::make_word(0, 127, ones36);
                rows.push_back(carry);
                carry.a[0] = tbref::make_word(1, 127, ones36);
                carry.b[0] = tbref::make_word(0, 127, ones36);
                rows.push_back(carry);

                // The pass-through term sets the largest exponent and the products
                // sit every distance below it in turn, out to two past the shift
                // range, so each lane meets every alignment shift
                if (s.pass) {
                    Row sweep = unit;
                    sweep.label = "distance sweep";
                    sweep.count = s.terms;
                    const int top = 150, span = shift_range() + 2;
                    const bool operand = s.pass_operand && !s.is_long;
                    for (int k = 0; k < span; k++) {
                        for (int t = 0; t < s.terms; t++)
                            product_with_exp(top - (k + 11 * t) % span, sweep.a[t], sweep.b[t]);
                        sweep.pass[0] = tbref::make_word(unsigned(bits(1)), unsigned(top + (s.is_long || operand ? 0 : 1)),
                                                         significand());
                        for (int p = 1; p < s.pass; p++) sweep.pass[p] = zero_word();
                        rows.push_back(sweep);
                    }
                }

                for (int n = 1; n <= s.terms; n++) {
                    Row full = unit;
                    full.label = "term count";
                    full.count = n;
                    for (int t = 0; t < s.terms; t++) product_with_exp(127 - t, full.a[t], full.b[t]);
                    rows.push_back(full);
                }
            }

            for (int p = 0; p < s.pass; p++) {
                Row pass = empty_row(r);
                pass.label = "single pass term";
                pass.pass[p] = tbref::make_word(unsigned(p & 1), 127, ones36);
                rows.push_back(pass);
                pass.pass[p] = tbref::make_word(0, 127, (uint64_t(1) << 35) | (uint64_t(1) << 17));
                rows.push_back(pass);
                pass.pass[p] = tbref::make_word(0, 127, (uint64_t(1) << 35) | (uint64_t(3) << 17));
                rows.push_back(pass);
                pass.pass[p] = tbref::make_word(0, 127, (uint64_t(1) << 35) | (uint64_t(1) << 11));
                rows.push_back(pass);
                pass.pass[p] = tbref::make_word(1, 254, ones36);
                rows.push_back(pass);
                pass.pass[p] = tbref::make_word(0, 1, uint64_t(1) << 35);
                rows.push_back(pass);
                if (s.pass >= 2) {
                    Row pair = empty_row(r);
                    pair.label = "pass cancellation";
                    pair.pass[0] = tbref::make_word(0, 140, ones36);
                    pair.pass[1] = pair.pass[0] | neg;
                    rows.push_back(pair);
                }
            }

            if (s.pass_by_row && s.pass && s.terms >= 2) {
                Row alone = empty_row(r);
                alone.label = "pass alone, products zero";
                alone.count = s.terms;
                for (int t = 0; t < s.terms; t++) { alone.a[t] = zero_word(); alone.b[t] = word(range(1, 254)); }
                for (unsigned e : {1u, 2u, 127u, 253u, 254u}) {
                    alone.pass[0] = tbref::make_word(unsigned(bits(1)), e, significand());
                    rows.push_back(alone);
                    alone.pass[0] = tbref::make_word(unsigned(bits(1)), e, (uint64_t(1) << 35) | bits(18));
                    rows.push_back(alone);
                }

                // Exact in both kinds, then with low bits that only the value keeps
                Row cancel = empty_row(r);
                cancel.label = "pass cancels a product";
                cancel.count = 1;
                const uint64_t v = tbref::make_word(0, 131, (uint64_t(1) << 35) | (bits(17) << 18));
                cancel.a[0] = one;
                cancel.b[0] = v;
                cancel.pass[0] = v | neg;
                rows.push_back(cancel);
                cancel.pass[0] = v | neg | (bits(17) << 1) | 1;
                rows.push_back(cancel);
                cancel.b[0] = v | neg;
                cancel.pass[0] = v;
                rows.push_back(cancel);

                // The pass-through term sets the largest exponent, one higher as an
                // operand, and the small product falls in or out of the window by it
                Row edge = empty_row(r);
                edge.label = "pass kind moves the window";
                edge.count = 2;
                const uint64_t one_half = uint64_t(3) << 34;
                edge.a[0] = tbref::make_word(1, 127, one_half);
                edge.b[0] = tbref::make_word(0, 127, one_half);
                edge.pass[0] = tbref::make_word(0, 128, uint64_t(9) << 32);
                for (int d = window() - 3; d <= window() + 1; d++) {
                    edge.a[1] = tbref::make_word(unsigned(bits(1)), 127, ones36 - bits(3));
                    edge.b[1] = tbref::make_word(0, unsigned(127 - d), ones36 - bits(3));
                    rows.push_back(edge);
                }
            }
        }

        // Every directed row once with each kind of pass-through term
        if (s.pass_by_row) {
            std::vector<Row> both;
            for (Row row : rows) {
                row.operand_mask = 0;
                both.push_back(row);
                row.operand_mask = (1u << s.pass) - 1;
                both.push_back(row);
            }
            rows.swap(both);
        }
        return rows;
    }

private:
    tbref::Result partial_sum(const Row &row) {
        std::vector<tbref::Term> terms;
        for (int t = 0; t < row.count; t++)
            terms.push_back(s.is_long ? tbref::long_product(row.a[t], row.b[t])
                                      : tbref::narrow_product(row.a[t], row.b[t]));
        for (int p = 0; p < s.pass; p++)
            terms.push_back(tbref::pass_term(row.pass[p], s.is_long,
                                             (row.operand_mask >> p) & 1 ? tbref::PASS_OPERAND : tbref::PASS_VALUE));
        return tbref::fdp(terms, s.is_long, 36);
    }

    FdpShape s;
    std::mt19937_64 rng;
};
