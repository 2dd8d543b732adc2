// DAC code pipeline against kh_dac_code_ref on random and constructed operands
#include <cmath>
#include <deque>
#include <memory>
#include <random>

#include "Varith_wrap.h"
#include "kh_arith_c.h"
#include "sim_clocks.h"
#include "verilated.h"

static const int LATENCY = 4;

static uint64_t operand_word(uint32_t operand) {
    return (uint64_t(operand >> 25 & 1) << 43) | (uint64_t(operand >> 17 & 0xFF) << 35) | (uint64_t(operand & 0x1FFFF) << 18);
}

static uint32_t make_operand(uint32_t sign, uint32_t exponent, uint32_t fraction) {
    return (sign & 1) << 25 | (exponent & 0xFF) << 17 | (fraction & 0x1FFFF);
}

// Operand of a double that is exactly representable in 18 bits
static uint32_t exact_operand(double x) {
    if (x == 0) return 0;
    int e = 0;
    double m = std::frexp(std::fabs(x), &e);
    uint32_t fraction = uint32_t(std::ldexp(m, 18)) & 0x1FFFF;
    return make_operand(x < 0, uint32_t(e - 1 + 127), fraction);
}

struct Vector {
    uint32_t y, gain, offset;
    const char *kind;
};

class Source {
public:
    std::mt19937_64 random;
    long counts[10] = {};

    uint32_t bits(int n) { return uint32_t(random()) & ((1u << n) - 1); }

    // Fractions with many equal bits, which reach exact ties more often than uniform ones
    uint32_t fraction() {
        switch (random() % 6) {
        case 0: return 0;
        case 1: return 0x1FFFF;
        case 2: return bits(17) & ~bits(17) & ~bits(17);
        case 3: return bits(17) | bits(17) | bits(17);
        default: return bits(17);
        }
    }

    uint32_t exponent_near(int center, int spread) {
        int e = center + int(random() % uint64_t(2 * spread + 1)) - spread;
        return uint32_t(e < 0 ? 0 : e > 255 ? 255 : e);
    }

    Vector next() {
        Vector v;
        int kind = int(random() % 10);
        counts[kind]++;
        uint32_t s = bits(3);
        switch (kind) {
        case 0:  // anything
            v = {uint32_t(random()) & 0x3FFFFFF, uint32_t(random()) & 0x3FFFFFF, uint32_t(random()) & 0x3FFFFFF, "random"};
            break;
        case 1: {  // sums in the code range
            uint32_t ey = exponent_near(130, 12), eg = exponent_near(127, 6);
            uint32_t eo = exponent_near(int(ey + eg) - 127, 6);
            v = {make_operand(s, ey, fraction()), make_operand(s >> 1, eg, fraction()), make_operand(s >> 2, eo, fraction()),
                 "in range"};
            break;
        }
        case 2: {  // close exponents of opposite sign, cancelling from any height
            uint32_t ey = exponent_near(128 + int(random() % 120), 10), eg = exponent_near(127, 3);
            int ep = int(ey + eg) - 127;
            uint32_t eo = uint32_t(std::min(254, std::max(1, ep - 2 + int(random() % 4))));
            uint32_t gf = random() % 2 ? 0 : fraction();
            uint32_t yf = fraction();
            uint32_t of = random() % 2 ? yf : fraction();
            v = {make_operand(s, ey, yf), make_operand(0, eg, gf), make_operand(!(s & 1), eo, of), "cancelling"};
            break;
        }
        case 3: {  // gain 1 and offset 0 with y = n + 1/2 or a neighbour
            double n = double(random() % 16400);
            double y = n + 0.5 + (random() % 3 == 0 ? 0 : std::ldexp(double(int(random() % 5) - 2), -int(random() % 20)));
            v = {exact_operand(y), 0x0FE0000, 0, "integer tie"};
            break;
        }
        case 4: {  // n + 1/2 split between the product and the offset, near the 18-bit ties
            double target = double(random() % 16384) + 0.5;
            int l = target >= 1 ? int(std::floor(std::log2(target))) : -1;
            double step = std::ldexp(1.0, l - 18) * double(int(random() % 5) - 2);
            double offset = std::ldexp(double(int(random() % 4096) - 2048), -int(random() % 12));
            double product = target + step - offset;
            v = {exact_operand(product), 0x0FE0000, exact_operand(offset), "18-bit tie"};
            if (v.y == 0 && product != 0) v.kind = "18-bit tie, inexact";
            break;
        }
        case 5:  // huge and tiny exponents
            v = {make_operand(s, random() % 2 ? 250 + bits(2) : bits(3), fraction()), make_operand(s >> 1, exponent_near(127, 40), fraction()),
                 make_operand(s >> 2, exponent_near(127, 127), fraction()), "extreme"};
            break;
        case 6:  // zero terms
            v = {random() % 2 ? 0 : make_operand(s, exponent_near(130, 15), fraction()),
                 random() % 3 ? make_operand(0, exponent_near(127, 8), fraction()) : 0,
                 random() % 2 ? 0 : make_operand(s >> 2, exponent_near(135, 15), fraction()), "zero term"};
            break;
        case 7: {
            // Product mantissas a b = o 2^17 - c for a small c, so that y gain and the
            // offset cancel to c product units, or to a few offset units, at exponents up to
            // the top of the range. b is c / a below 2^17, using the inverse of an odd a.
            uint32_t c = uint32_t(1 + random() % 16), a = 0, b = 0;
            uint64_t p = 0;
            do {
                a = (1u << 17) + (bits(16) | 1);
                uint32_t inverse = a;
                for (int i = 0; i < 5; i++) inverse *= 2 - a * inverse;
                b = (1u << 17) + ((0u - c * inverse) & 0x1FFFF);
                p = uint64_t(a) * b;
            } while (p + c >= (uint64_t(1) << 35));
            uint32_t o = uint32_t((p + c) >> 17) + (random() % 4 ? 0 : uint32_t(int(random() % 5) - 2));
            uint32_t ep = uint32_t(120 + random() % 135), eg = exponent_near(127, 3);
            uint32_t ey = uint32_t(std::min(254, std::max(1, int(ep + 127) - int(eg))));
            v = {make_operand(s, ey, a), make_operand(0, eg, b), make_operand(!(s & 1), uint32_t(std::min(254, int(ey + eg) - 127)), o),
                 "close, a few units apart"};
            break;
        }
        case 8: {
            // 258513 * 132913 = 2^35 + 1, so the product's last bit lies 35 below its first. With the
            // offset n + 1/2 and the product's first bit on the half step of the 18-bit rounding, the
            // window cut decides whether the sum is a tie.
            double n = double(random() % 16383 + 1);
            int l = int(std::floor(std::log2(n + 0.5)));
            uint32_t ey = uint32_t(l + 108 + int(random() % 3) - 1);
            v = {make_operand(s & 1, ey, 258513 - 131072), make_operand(0, 127, 132913 - 131072), exact_operand(n + 0.5),
                 "window cut"};
            break;
        }
        case 9: {
            // Product n + 1/2 + 2^(L-18), a tie boundary of the 18-bit rounding, as (V / 1.5) * 1.5
            // with an offset below the window, which the cut drops
            double n = double(random() % 16383 + 1), value;
            int l;
            uint64_t scaled;
            do {
                n = n >= 16383 ? 1 : n + 1;
                l = int(std::floor(std::log2(n + 0.5)));
                scaled = (uint64_t(2 * n + 1) << (17 - l)) + 1;
            } while (scaled % 3 != 0);
            value = std::ldexp(double(scaled / 3), l - 17);
            double offset = std::ldexp(1.0 + double(bits(17)) / 131072.0, l - 46 - int(random() % 4));
            v = {exact_operand(value), 0x0FF0000, exact_operand(random() % 4 ? offset : -offset), "offset cut"};
            break;
        }
        default: {  // offset much larger or smaller than the product
            uint32_t ey = exponent_near(128, 20), eg = exponent_near(127, 5);
            int ep = int(ey + eg) - 127;
            uint32_t eo = uint32_t(std::min(254, std::max(1, ep + (random() % 2 ? 1 : -1) * int(2 + random() % 50))));
            v = {make_operand(s, ey, fraction()), make_operand(s >> 1, eg, fraction()), make_operand(s >> 2, eo, fraction()),
                 "far exponents"};
        }
        }
        return v;
    }
};

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Checker check;
    check.name = "arith_tb";
    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Varith_wrap>(context.get());
    Source source;
    source.random.seed(uint64_t(plusarg(argc, argv, "seed", 7)));
    long vectors = plusarg(argc, argv, "vectors", 2000000);

    std::deque<Vector> flight;
    long codes[3] = {0, 0, 0};
    dut->clk = 0;
    dut->eval();
    for (long i = 0; i < vectors + LATENCY - 1; i++) {
        Vector v = i < vectors ? source.next() : Vector{0, 0, 0, "drain"};
        dut->y = v.y;
        dut->gain = v.gain;
        dut->offset = v.offset;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        flight.push_back(v);
        if (flight.size() == size_t(LATENCY)) {
            Vector w = flight.front();
            flight.pop_front();
            uint32_t want = 0;
            kh_dac_code_ref(operand_word(w.y), operand_word(w.gain), operand_word(w.offset), &want);
            check.check(dut->code == want, "y %07x gain %07x offset %07x (%s): code %u, expected %u", w.y, w.gain, w.offset,
                        w.kind, dut->code, want);
            codes[want == 0 ? 0 : want == 16383 ? 2 : 1]++;
        }
    }
    printf("arith_tb: %ld vectors (%ld zero, %ld inside, %ld full scale)\n", vectors, codes[0], codes[1], codes[2]);
    check.check(codes[1] > vectors / 10 && codes[0] > vectors / 20 && codes[2] > vectors / 20,
                "codes do not cover zero, the inside and full scale");
    dut->final();
    return check.finish();
}
