// kh_recip against the model operator
#include <cstdio>
#include <cstdlib>
#include <cmath>
#include <cstring>
#include <deque>
#include <random>
#include <vector>
#include <verilated.h>
#include "fdp_ref.h"
#include "kh_arith_c.h"

#include "Vrecip_wrap.h"
typedef Vrecip_wrap Top;
static int published(Top *top) { return top->latency; }
static const char *NAME = "recip";

struct Stimulus {
    uint64_t value;      // det G
    uint64_t offset;
    uint32_t phase;
    const char *label;
};

struct Expect {
    uint64_t value;
    bool overflow;
};

static std::mt19937_64 rng(1);
static uint64_t bits(int n) { return n >= 64 ? rng() : rng() & ((uint64_t(1) << n) - 1); }
static int range(int lo, int hi) { return lo + int(rng() % uint64_t(hi - lo + 1)); }

static uint64_t operand(unsigned sign, int exp, uint64_t sig18) {
    if (exp <= 0) return 0;
    return tbref::make_word(sign, unsigned(exp), (sig18 & 0x3FFFF) << 18);
}

static std::vector<Stimulus> stimulus() {
    std::vector<Stimulus> list;
    const uint64_t top = uint64_t(1) << 35;

    // Every 18-bit divisor, once as it stands and once rounded up from the
    // one below, which for a multiple of 256 crosses into the next table line
    const uint64_t half = uint64_t(1) << 17;
    for (uint64_t dm = half; dm < 2 * half; dm++) {
        uint64_t low = bits(17);
        if ((dm & 7) == 0) low = (dm & 8) ? 0 : half;
        list.push_back({tbref::make_word(0, unsigned(range(1, 252)), (dm << 18) | low), 0, 0, "divisor"});
        if (dm == half) continue;
        low = half + 1 + bits(17) % (half - 1);
        if ((dm & 7) == 0 && ((dm - 1) & 1)) low = half;
        list.push_back({tbref::make_word(0, unsigned(range(1, 252)), ((dm - 1) << 18) | low), 0, 0, "rounded up"});
    }

    // Exponent range, rounding carry, signs and zeros
    for (int e = 0; e <= 255; e++) {
        list.push_back({tbref::make_word(0, unsigned(e), top), 0, 0, "exponent"});
        list.push_back({tbref::make_word(0, unsigned(e), (top << 1) - 1), 0, 0, "carry"});
        list.push_back({tbref::make_word(0, unsigned(e), top | bits(35)), 0, 0, "exponent"});
        list.push_back({tbref::make_word(1, unsigned(e), top | bits(35)), 0, 0, "negative"});
        list.push_back({tbref::make_word(0, unsigned(e), (top << 1) - (uint64_t(1) << 17)), 0, 0, "tie"});
        list.push_back({tbref::make_word(0, unsigned(e), (top << 1) - (uint64_t(3) << 17)), 0, 0, "tie"});
    }
    for (int i = 0; i < 64; i++) list.push_back({(bits(1) << 43) | bits(35), 0, 0, "zero"});
    for (int i = 0; i < 20000; i++) list.push_back({bits(44), 0, 0, "random"});
    return list;
}

static Expect expect(const Stimulus &s) {
    Expect e{};
    int overflow = 0;
    if (kh_recip_ref(s.value, &e.value, &overflow) != 0) {
        fprintf(stderr, "kh_recip_ref refused %011llx\n", (unsigned long long)s.value);
        exit(2);
    }
    e.overflow = overflow;
    return e;
}

static void drive(Top *top, const Stimulus &s) { top->in_value = s.value; }

// Divisors whose quotient was checked, by the way RNE18 reached them
static std::vector<bool> seen_kept(uint64_t(1) << 18), seen_raised(uint64_t(1) << 18);

static void cover(const Stimulus &s, const Expect &e) {
    unsigned exp = unsigned(s.value >> 35) & 0xFF;
    if (exp == 0 || e.overflow) return;
    uint64_t sig = (s.value & ((uint64_t(1) << 35) - 1)) | (uint64_t(1) << 35);
    uint64_t upper = sig >> 18, low = sig & ((uint64_t(1) << 18) - 1);
    bool up = low > (uint64_t(1) << 17) || (low == (uint64_t(1) << 17) && (upper & 1));
    uint64_t dm = upper + up;
    if (dm >= (uint64_t(1) << 18)) return;
    (up ? seen_raised : seen_kept)[dm] = true;
}

static bool covered() {
    long kept = 0, raised = 0;
    for (uint64_t dm = uint64_t(1) << 17; dm < (uint64_t(1) << 18); dm++) {
        kept += seen_kept[dm];
        raised += seen_raised[dm];
    }
    bool all = kept == (1 << 17) && raised == (1 << 17) - 1;
    printf("  divisors checked: %ld of %d as they stand, %ld of %d rounded up%s\n", kept, 1 << 17, raised, (1 << 17) - 1,
           all ? "" : "  INCOMPLETE");
    return all;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    // Limits on the latency: the unit's target and the core page's table, -1 for none
    int latency_limit = -2, latency_table = -2;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+seed=", 6)) rng.seed(strtoull(argv[i] + 6, nullptr, 0));
        if (!strncmp(argv[i], "+limit=", 7)) latency_limit = atoi(argv[i] + 7);
        if (!strncmp(argv[i], "+table=", 7)) latency_table = atoi(argv[i] + 7);
        if (!strncmp(argv[i], "+latency=", 9)) {
            // older form, a table figure without a target
            latency_table = atoi(argv[i] + 9);
            latency_limit = -1;
        }
    }
    if (latency_limit < -1 || latency_table < -1) {
        printf("%s: FAIL, +limit= and +table= must be given\n", NAME);
        return 1;
    }

    std::vector<Stimulus> list = stimulus();
    std::vector<Expect> want(list.size());
    long overflows = 0;
    for (size_t i = 0; i < list.size(); i++) {
        want[i] = expect(list[i]);
        overflows += want[i].overflow;
    }

    // The testbench reference must agree with the model
    long model_mismatch = 0;
    for (size_t i = 0; i < list.size(); i++) {
        tbref::Recip r = tbref::reciprocal(list[i].value);
        if (r.value != want[i].value || r.overflow != want[i].overflow) {
            if (model_mismatch++ < 5)
                printf("  model/reference differ on %011llx: model %011llx%s ref %011llx%s\n",
                       (unsigned long long)list[i].value, (unsigned long long)want[i].value, want[i].overflow ? " ovf" : "",
                       (unsigned long long)r.value, r.overflow ? " ovf" : "");
        }
    }

    Top *top = new Top;
    top->clk = 0;
    top->rst = 1;
    for (int i = 0; i < 4; i++) {
        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
    }
    top->rst = 0;

    struct Pending { uint64_t cycle; unsigned tag; size_t index; };
    std::deque<Pending> pending;
    size_t next = 0, checked = 0;
    long errors = 0, protocol_errors = 0, back_to_back = 0;
    int latency = -1;
    bool last = false;
    uint64_t cycle = 0;
    const uint64_t limit = list.size() * 3 + 1000;

    while ((next < list.size() || !pending.empty()) && cycle < limit) {
        bool offer = next < list.size() && (((cycle / 300) % 2) == 0 || range(0, 2) == 0);
        unsigned tag = unsigned(next) & 1;
        if (offer) drive(top, list[next]);
        else drive(top, Stimulus{bits(44), bits(44), uint32_t(bits(32)), ""});
        top->in_valid = offer;
        top->in_tag = offer ? tag : unsigned(bits(1));
        top->eval();

        if (top->out_valid) {
            if (pending.empty()) {
                if (protocol_errors++ < 10) printf("  unexpected out_valid at cycle %llu\n", (unsigned long long)cycle);
            } else {
                Pending p = pending.front();
                pending.pop_front();
                int seen = int(cycle - p.cycle);
                if (latency < 0) latency = seen;
                if (seen != latency && protocol_errors++ < 10)
                    printf("  result after %d cycles, earlier ones after %d\n", seen, latency);
                const Expect &e = want[p.index];
                bool ok = top->out_value == e.value && bool(top->out_overflow) == e.overflow && top->out_tag == p.tag;
                checked++;
                if (ok) cover(list[p.index], e);
                if (!ok && errors++ < 20)
                    printf("  MISMATCH %zu (%s) in %011llx %011llx phase %08x: got %011llx ovf %d, want %011llx ovf %d\n",
                           p.index, list[p.index].label, (unsigned long long)list[p.index].value,
                           (unsigned long long)list[p.index].offset, list[p.index].phase, (unsigned long long)top->out_value,
                           top->out_overflow, (unsigned long long)e.value, e.overflow);
            }
        } else if (!pending.empty() && latency >= 0 && cycle - pending.front().cycle > uint64_t(latency)) {
            if (protocol_errors++ < 10) printf("  missing out_valid at cycle %llu\n", (unsigned long long)cycle);
            pending.pop_front();
        }

        if (offer) {
            if (last) back_to_back++;
            pending.push_back({cycle, tag, next});
            next++;
        }
        last = offer;

        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
        cycle++;
    }

    bool finished = next == list.size() && pending.empty();
    printf("  inputs %zu, checked %zu, overflows expected %ld, back to back %ld, cycles %llu\n", list.size(), checked,
           overflows, back_to_back, (unsigned long long)cycle);
    int figure = published(top);
    bool fast = (figure < 0 || latency == figure) && (latency_limit < 0 || latency <= latency_limit) &&
                (latency_table < 0 || latency <= latency_table);
    printf("  latency %d cycles (published %d, limit %d, core table %d)%s\n", latency, figure, latency_limit, latency_table,
           fast ? "" : "  OVER LIMIT");
    bool pass = finished && checked == list.size() && errors == 0 && protocol_errors == 0 && model_mismatch == 0 &&
                overflows > 0 && fast;
    pass = covered() && pass;
    printf("%s: %s (%ld mismatches, %ld protocol errors, %ld model/reference differences)\n", NAME,
           pass ? "PASS" : "FAIL", errors, protocol_errors, model_mismatch);
    delete top;
    return pass ? 0 : 1;
}
