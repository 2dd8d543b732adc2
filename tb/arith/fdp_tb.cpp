// kh_fdp against the model operators, one build per configuration
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>
#include <verilated.h>
#include "Vfdp_wrap.h"
#include "fdp_gen.h"
#include "model_ops.h"

#ifndef FDP_SPLIT
#define FDP_SPLIT 0
#endif
#ifndef FDP_MULT_ALIGN
#define FDP_MULT_ALIGN 0
#endif

struct Pending {
    uint64_t due;
    unsigned tag;
    size_t index;
};

// One output stream of the unit: results or signs, each due a fixed number of
// cycles after the last beat of its row
struct Stream {
    const char *name;
    std::deque<Pending> queue;
    long seen = 0, errors = 0, protocol_errors = 0;

    bool front_due(uint64_t cycle) const { return !queue.empty() && queue.front().due == cycle; }

    // Returns the row whose strobe this is, or nullptr after reporting why not
    const Pending *strobe(uint64_t cycle, bool valid) {
        if (valid) {
            seen++;
            if (!front_due(cycle)) {
                if (protocol_errors++ < 10)
                    printf("  unexpected %s strobe at cycle %llu (next due %lld)\n", name, (unsigned long long)cycle,
                           queue.empty() ? -1LL : (long long)queue.front().due);
                return nullptr;
            }
            return &queue.front();
        }
        if (front_due(cycle)) {
            if (protocol_errors++ < 10) printf("  missing %s strobe at cycle %llu\n", name, (unsigned long long)cycle);
            queue.pop_front();
        }
        return nullptr;
    }
};

// The products from term `from` on go to the first inputs. A split unit takes
// a two-beat row as two halves, terms 0 to SLOTS - 1 with in_first and the
// rest with in_valid.
static void put_row(Vfdp_wrap *top, const FdpShape &shape, const Row &row, bool valid, unsigned tag, int from = 0,
                    bool first = false) {
    uint64_t a[8] = {}, b[8] = {}, p[5] = {};
    if (shape.terms > 8 || shape.pass > 5) {
        printf("put_row: the wrapper has 8 products and 5 pass-through inputs\n");
        exit(2);
    }
    for (int t = 0; t + from < shape.terms; t++) { a[t] = row.a[t + from]; b[t] = row.b[t + from]; }
    top->in_first = first;
    for (int k = 0; k < shape.pass; k++) p[k] = row.pass[k];
    top->in_valid = valid;
    top->in_a0 = a[0]; top->in_a1 = a[1]; top->in_a2 = a[2]; top->in_a3 = a[3];
    top->in_a4 = a[4]; top->in_a5 = a[5]; top->in_a6 = a[6]; top->in_a7 = a[7];
    top->in_b0 = b[0]; top->in_b1 = b[1]; top->in_b2 = b[2]; top->in_b3 = b[3];
    top->in_b4 = b[4]; top->in_b5 = b[5]; top->in_b6 = b[6]; top->in_b7 = b[7];
    top->in_pass0 = p[0]; top->in_pass1 = p[1]; top->in_pass2 = p[2]; top->in_pass3 = p[3];
    top->in_pass4 = p[4];
    // A unit of one fixed kind must ignore in_pass_operand, so it gets the other kind
    top->in_pass_operand = (shape.pass_by_row ? row.operand_mask : ~row.operand_mask) & 0x1F;
    top->in_count = row.count;
    top->in_round = row.round;
    top->in_tag = tag;
}

static bool within(int figure, int limit, bool exact) {
    return limit < 0 || (exact ? figure == limit : figure <= limit);
}

// Alignment cases of the product lanes that shift by multipliers: every
// distance the shift can take (fine step d mod 16 and coarse step d / 16,
// inside the window and past its edge), dead terms of a zero factor or past
// the shift range, and terms inverted against the sign of term 0
struct LaneCover {
    int lanes, range;
    bool two_beats;
    std::vector<std::vector<long>> distance;
    std::vector<long> zero, beyond, inverted;

    LaneCover(const FdpShape &shape, int mult_align)
        : lanes(shape.terms > 0 && !(shape.terms == 1 && shape.slots == 1 && shape.pass == 1 && !shape.is_long)
                    ? std::min(mult_align, shape.slots) : 0),
          range(1), two_beats(shape.terms > shape.slots), distance(lanes), zero(lanes), beyond(lanes),
          inverted(lanes) {
        while (range < (shape.is_long ? 72 : 36) + 8) range <<= 1;
        for (auto &hits : distance) hits.assign(range, 0);
    }

    void add(const FdpShape &shape, const Row &row) {
        if (!lanes) return;
        std::vector<tbref::Term> terms;
        int emax = -1;
        for (int t = 0; t < row.count; t++)
            terms.push_back(shape.is_long ? tbref::long_product(row.a[t], row.b[t])
                                          : tbref::narrow_product(row.a[t], row.b[t]));
        for (int p = 0; p < shape.pass; p++)
            terms.push_back(tbref::pass_term(row.pass[p], shape.is_long,
                                             (row.operand_mask >> p) & 1 ? tbref::PASS_OPERAND : tbref::PASS_VALUE));
        for (const tbref::Term &term : terms)
            if (!term.zero) emax = std::max(emax, term.exp);
        const unsigned reference = tbref::word_sign(row.a[0]) ^ tbref::word_sign(row.b[0]);
        for (int t = 0; t < row.count; t++) {
            int lane = t % shape.slots;
            if (lane >= lanes) continue;
            if (terms[t].zero) { zero[lane]++; continue; }
            int d = emax - terms[t].exp;
            if (d >= range) beyond[lane]++;
            else distance[lane][d]++;
            if (terms[t].sign != reference) inverted[lane]++;
        }
    }

    // Prints the counts and returns the number of cases never met
    int report() const {
        if (!lanes) return 0;
        int missing = 0;
        long fewest = -1;
        for (int l = 0; l < lanes; l++) {
            for (int d = 0; d < range; d++) {
                long hits = distance[l][d];
                if (fewest < 0 || hits < fewest) fewest = hits;
                if (!hits && missing++ < 10) printf("    multiplier lane %d, distance %d (fine %d, coarse %d)  NOT HIT\n",
                                                    l, d, d % 16, d / 16);
            }
            // Term 0 is the reference, so lane 0 of a one-beat unit is never inverted
            bool complete = zero[l] && beyond[l] && (inverted[l] || (l == 0 && !two_beats));
            printf("    multiplier lane %d: zero factor %ld, past the shift range %ld, inverted %ld%s\n", l, zero[l],
                   beyond[l], inverted[l], complete ? "" : "  NOT HIT");
            if (!complete) missing++;
        }
        printf("    multiplier lanes 0 to %d, distances 0 to %d: fewest hits of one distance %ld\n", lanes - 1,
               range - 1, fewest);
        return missing;
    }
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const FdpShape shape{FDP_LONG != 0, FDP_TERMS, FDP_SLOTS, FDP_PASS, FDP_ROUNDS, FDP_OPERAND == 1, FDP_OPERAND == 2};
    uint64_t seed = 1;
    long random_rows = 50000;
    // Limits on the published latencies: the target of the unit and the core
    // page's table, -1 where there is none; each must be given
    int limit = -2, sign_limit = -2, table = -2, sign_table = -2;
    bool exact = false;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+seed=", 6)) seed = strtoull(argv[i] + 6, nullptr, 0);
        if (!strncmp(argv[i], "+rows=", 6)) random_rows = strtol(argv[i] + 6, nullptr, 0);
        if (!strncmp(argv[i], "+limit=", 7)) limit = atoi(argv[i] + 7);
        if (!strncmp(argv[i], "+sign_limit=", 12)) sign_limit = atoi(argv[i] + 12);
        if (!strncmp(argv[i], "+table=", 7)) table = atoi(argv[i] + 7);
        if (!strncmp(argv[i], "+sign_table=", 12)) sign_table = atoi(argv[i] + 12);
        if (!strncmp(argv[i], "+exact=", 7)) exact = atoi(argv[i] + 7) != 0;
    }
    if (limit < -1 || sign_limit < -1 || table < -1 || sign_table < -1) {
        printf("%s: FAIL, +limit=, +sign_limit=, +table= and +sign_table= must all be given\n", FDP_NAME);
        return 1;
    }
    printf("%s: LONG=%d TERMS=%d SLOTS=%d PASS=%d PASS_OPERAND=%d SPLIT=%d MULT_ALIGN=%d seed %llu\n", FDP_NAME,
           FDP_LONG, FDP_TERMS, FDP_SLOTS, FDP_PASS, FDP_OPERAND, FDP_SPLIT, FDP_MULT_ALIGN, (unsigned long long)seed);
    const bool split = FDP_SPLIT != 0;

    RowGen gen(shape, seed);
    std::vector<Row> rows = gen.directed();
    size_t directed = rows.size();
    for (long i = 0; i < random_rows; i++) rows.push_back(gen.random_row());

    // Expected results, and the model checked against the reference
    std::vector<ModelResult> expect(rows.size());
    long model_mismatch = 0;
    long kind_decides[2] = {};
    unsigned events[tbref::EV_COUNT] = {};
    LaneCover cover(shape, FDP_MULT_ALIGN);
    for (size_t i = 0; i < rows.size(); i++) {
        expect[i] = model_fdp(shape, rows[i]);
        cover.add(shape, rows[i]);
        tbref::Result ref = reference_fdp(shape, rows[i]);
        for (int e = 0; e < tbref::EV_COUNT; e++)
            if (ref.events & (1u << e)) events[e]++;
        bool same = ref.positive == expect[i].positive &&
                    (rows[i].round == 0 || (ref.value == expect[i].value && ref.overflow == expect[i].overflow));
        if (!same && model_mismatch++ < 10)
            printf("  model/reference differ on row %zu (%s): model %011llx%s ref %011llx%s\n", i,
                   rows[i].label, (unsigned long long)expect[i].value, expect[i].overflow ? " ovf" : "",
                   (unsigned long long)ref.value, ref.overflow ? " ovf" : "");

        // Rows whose result would differ with the other kind of pass-through term
        if (shape.pass_by_row) {
            Row other = rows[i];
            other.operand_mask = ~other.operand_mask & ((1u << shape.pass) - 1);
            ModelResult flipped = model_fdp(shape, other);
            if (flipped.value != expect[i].value || flipped.positive != expect[i].positive ||
                flipped.overflow != expect[i].overflow)
                kind_decides[rows[i].operand_mask & 1]++;
        }
    }

    Vfdp_wrap *top = new Vfdp_wrap;
    top->clk = 0;
    top->rst = 1;
    for (int i = 0; i < 4; i++) {
        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
    }
    top->rst = 0;
    const int latency = top->latency, sign_latency = top->sign_latency;

    Stream results{"result"}, signs{"sign"};
    uint64_t cycle = 0, issue_cycles = 0, busy_cycles = 0, stall_cycles = 0;
    size_t next = 0;
    bool holding = false, last_accepted = false, last_busy = false;
    long back_to_back = 0, after_stall = 0, two_beat = 0;
    // Split unit: the first half of rows[next] is in, and the cases of its halves
    bool first_in = false, gap = false;
    long first_while_busy = 0, first_then_gap = 0, decoys = 0, decoy_then_one_beat = 0;
    bool decoy = false;
    const uint64_t limit_cycles = uint64_t(rows.size()) * 8 + 2000;

    while ((next < rows.size() || !results.queue.empty() || !signs.queue.empty()) && cycle < limit_cycles) {
        // Bursts alternate with gappy stretches so rows meet back to back and spaced
        bool burst = ((cycle / 500) % 3) != 1;
        bool offer = next < rows.size() && (holding || burst || gen.chance(35));
        bool two_next = split && next < rows.size() && rows[next].count > shape.slots;
        unsigned tag = unsigned(next) & 0xFF;
        bool first_now = false;
        if (offer && two_next && !first_in) {
            // First half, whatever in_ready says, and row fields that must not matter
            put_row(top, shape, rows[next], false, unsigned(gen.bits(8)), 0, true);
            top->in_count = unsigned(gen.range(0, shape.terms));
            top->in_round = unsigned(gen.bits(2));
            top->in_pass0 = gen.bits(44);
            if (!top->in_ready) first_while_busy++;
            first_in = true;
            first_now = true;
            offer = false;
        } else if (offer) {
            put_row(top, shape, rows[next], true, tag, two_next ? shape.slots : 0);
        } else {
            put_row(top, shape, gen.random_row(), false, unsigned(gen.bits(8)));
            // A first half that the row after it replaces, or that a one-beat row ignores
            if (split && next < rows.size() && !first_in && gen.chance(5)) {
                top->in_first = 1;
                decoys++;
                decoy = true;
            }
            if (first_in) gap = true;
        }
        top->eval();

        // Result of this cycle
        if (const Pending *p = results.strobe(cycle, top->out_valid)) {
            const Row &row = rows[p->index];
            const ModelResult &want = expect[p->index];
            bool ok = top->out_tag == p->tag && top->out_positive == want.positive;
            if (row.round != 0) ok = ok && top->out_value == want.value && top->out_overflow == want.overflow;
            if (!ok && results.errors++ < 20) {
                printf("  MISMATCH row %zu (%s) round %d count %d: got %011llx pos %d ovf %d tag %02x, "
                       "want %011llx pos %d ovf %d tag %02x\n",
                       p->index, row.label, row.round, row.count, (unsigned long long)top->out_value,
                       top->out_positive, top->out_overflow, top->out_tag,
                       (unsigned long long)want.value, want.positive, want.overflow, p->tag);
                for (int t = 0; t < row.count; t++)
                    printf("    a%d %011llx b%d %011llx\n", t, (unsigned long long)row.a[t], t,
                           (unsigned long long)row.b[t]);
                for (int k = 0; k < shape.pass; k++)
                    printf("    pass%d %011llx as %s\n", k, (unsigned long long)row.pass[k],
                           (row.operand_mask >> k) & 1 ? "operand" : "value");
            }
            results.queue.pop_front();
        }

        // Sign of this cycle
        if (const Pending *p = signs.strobe(cycle, top->sign_valid)) {
            const ModelResult &want = expect[p->index];
            if ((top->sign_tag != p->tag || bool(top->sign_positive) != want.positive) && signs.errors++ < 20)
                printf("  SIGN MISMATCH row %zu (%s): got pos %d tag %02x, want pos %d tag %02x\n", p->index,
                       rows[p->index].label, top->sign_positive, top->sign_tag, want.positive, p->tag);
            signs.queue.pop_front();
        }

        // Acceptance
        bool accepted = offer && top->in_ready;
        bool was_busy = !top->in_ready && issue_cycles > 0;
        if (offer && !top->in_ready) stall_cycles++;
        holding = (offer && !accepted) || (first_now && gen.chance(70));
        if (accepted) {
            bool two = shape.slots > 0 && shape.terms > shape.slots && rows[next].count > shape.slots;
            if (gap && two) first_then_gap++;
            if (decoy && !two) decoy_then_one_beat++;
            first_in = gap = decoy = false;
            if (last_accepted) back_to_back++;
            if (last_busy) after_stall++;
            if (two) two_beat++;
            issue_cycles++;
            uint64_t last_beat = cycle + (two ? 1 : 0);
            results.queue.push_back({last_beat + uint64_t(latency), tag, next});
            signs.queue.push_back({last_beat + uint64_t(sign_latency), tag, next});
            next++;
        }
        if (was_busy) busy_cycles++;
        last_accepted = accepted;
        last_busy = was_busy && offer;

        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
        cycle++;
    }

    bool finished = next == rows.size() && results.queue.empty() && signs.queue.empty();
    if (!finished)
        printf("  ran out of cycles with %zu rows unsent and %zu results, %zu signs owed\n", rows.size() - next,
               results.queue.size(), signs.queue.size());

    // Multi-cycle rows must hold in_ready low for ceil(count / SLOTS) - 1 cycles
    long expect_busy = 0;
    if (shape.slots > 0)
        for (const Row &row : rows) expect_busy += row.count > shape.slots ? (row.count + shape.slots - 1) / shape.slots - 1 : 0;

    printf("  rows %zu (%zu directed), result strobes %ld, sign strobes %ld, cycles %llu, in_ready low %llu "
           "(rows imply %ld), stalled offers %llu\n",
           rows.size(), directed, results.seen, signs.seen, (unsigned long long)cycle, (unsigned long long)busy_cycles,
           expect_busy, (unsigned long long)stall_cycles);
    if (long(busy_cycles) != expect_busy)
        printf("  in_ready was low for %llu cycles, rows imply %ld\n", (unsigned long long)busy_cycles, expect_busy);
    printf("  rows back to back %ld, accepted as in_ready returned %ld, two-beat rows %ld\n", back_to_back, after_stall,
           two_beat);
    bool flow_seen = back_to_back > 0 && (shape.terms <= shape.slots || (after_stall > 0 && two_beat > 0));
    if (!flow_seen) printf("  flow control cases not exercised\n");
    if (split) {
        printf("  first halves while in_ready was low %ld, followed by a gap %ld, replaced or ignored %ld "
               "(before a one-beat row %ld)\n", first_while_busy, first_then_gap, decoys, decoy_then_one_beat);
        if (!first_while_busy || !first_then_gap || !decoys || !decoy_then_one_beat) {
            printf("  split row cases not exercised\n");
            flow_seen = false;
        }
    }
    bool kinds_seen = !shape.pass_by_row || (kind_decides[0] > 0 && kind_decides[1] > 0);
    if (shape.pass_by_row)
        printf("  rows that the pass-through kind decides: %ld as values, %ld as operands%s\n", kind_decides[0],
               kind_decides[1], kinds_seen ? "" : "  NOT HIT");

    // Latencies count from the last beat of a row; every strobe above came at
    // exactly the published figure, and the figures must meet their limits
    bool fast = within(latency, limit, exact) && within(latency, table, exact) &&
                within(sign_latency, sign_limit, exact) && within(sign_latency, sign_table, exact) &&
                sign_latency <= latency;
    printf("  latency %d cycles (limit %d, core table %d), sign latency %d cycles (limit %d, core table %d)%s%s\n",
           latency, limit, table, sign_latency, sign_limit, sign_table, exact ? ", exactly" : "",
           fast ? "" : exact ? "  NOT EXACT" : "  OVER LIMIT");

    int missing_events = 0;
    for (int e = 0; e < tbref::EV_COUNT; e++) {
        bool needed = event_applies(shape, e);
        printf("    %-26s %7u%s\n", tbref::event_name(e), events[e], needed && !events[e] ? "  NOT HIT" : "");
        if (needed && !events[e]) missing_events++;
    }
    missing_events += cover.report();

    long errors = results.errors + signs.errors, protocol_errors = results.protocol_errors + signs.protocol_errors;
    bool pass = finished && errors == 0 && protocol_errors == 0 && model_mismatch == 0 && missing_events == 0 &&
                results.seen == long(rows.size()) && signs.seen == long(rows.size()) && long(busy_cycles) == expect_busy &&
                flow_seen && kinds_seen && fast;
    printf("%s: %s (%ld mismatches, %ld protocol errors, %ld model/reference differences, %d corners not hit)\n",
           FDP_NAME, pass ? "PASS" : "FAIL", errors, protocol_errors, model_mismatch, missing_events);
    delete top;
    return pass ? 0 : 1;
}
