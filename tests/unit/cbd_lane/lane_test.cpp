// Unit test of cbd_lane against an exact integer model of round(s*a + s*b)

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <vector>

#include "Vcbd_lane.h"
#include "verilated.h"

namespace {

constexpr int kValues = 8;
constexpr int kLatency = 4;
constexpr uint16_t kNan = 0x7FC0;

// Exact model

enum class Kind { zero, finite, infinite, nan, invalid };

struct Number {
  Kind kind;
  bool sign;
  uint32_t significand;
  int exponent;
};

Number decode(uint16_t bits) {
  Number number{};
  number.sign = bits >> 15;
  int exponent = (bits >> 7) & 0xFF;
  uint32_t fraction = bits & 0x7F;
  if (exponent == 0xFF) {
    number.kind = fraction ? Kind::nan : Kind::infinite;
  } else if (exponent == 0) {
    number.kind = Kind::zero;
  } else {
    number.kind = Kind::finite;
    number.significand = 0x80 | fraction;
    number.exponent = exponent - 134;
  }
  return number;
}

Number multiply(const Number& x, const Number& y) {
  Number product{};
  product.sign = x.sign != y.sign;
  bool zero = x.kind == Kind::zero || y.kind == Kind::zero;
  bool infinite = x.kind == Kind::infinite || y.kind == Kind::infinite;
  if (zero && infinite) {
    product.kind = Kind::invalid;
  } else if (infinite) {
    product.kind = Kind::infinite;
  } else if (zero) {
    product.kind = Kind::zero;
  } else {
    product.kind = Kind::finite;
    product.significand = x.significand * y.significand;
    product.exponent = x.exponent + y.exponent;
  }
  return product;
}

int bit_length(unsigned __int128 value) {
  int length = 0;
  while (value) {
    value >>= 1;
    length++;
  }
  return length;
}

// Round magnitude * 2^exponent to eight significant bits, ties to even
uint16_t round_and_pack(bool sign, unsigned __int128 magnitude, int exponent) {
  int length = bit_length(magnitude);
  uint32_t significand;
  if (length <= 8) {
    significand = static_cast<uint32_t>(magnitude << (8 - length));
  } else {
    int shift = length - 8;
    unsigned __int128 one = 1;
    unsigned __int128 remainder = magnitude & ((one << shift) - 1);
    unsigned __int128 half = one << (shift - 1);
    significand = static_cast<uint32_t>(magnitude >> shift);
    if (remainder > half || (remainder == half && (significand & 1))) significand++;
    if (significand == 256) {
      significand = 128;
      length++;
    }
  }
  int biased = exponent + length - 1 + 127;
  uint16_t sign_bit = sign ? 0x8000 : 0x0000;
  if (biased >= 255) return sign_bit | 0x7F80;
  if (biased <= 0) return sign_bit;
  return sign_bit | (biased << 7) | (significand & 0x7F);
}

uint16_t reference(uint16_t a, uint16_t b, uint16_t s) {
  Number value_a = decode(a);
  Number value_b = decode(b);
  Number value_s = decode(s);
  if (value_a.kind == Kind::nan || value_b.kind == Kind::nan || value_s.kind == Kind::nan) return kNan;

  Number first = multiply(value_a, value_s);
  Number second = multiply(value_b, value_s);
  if (first.kind == Kind::invalid || second.kind == Kind::invalid) return kNan;
  if (first.kind == Kind::infinite && second.kind == Kind::infinite && first.sign != second.sign) return kNan;
  if (first.kind == Kind::infinite) return first.sign ? 0xFF80 : 0x7F80;
  if (second.kind == Kind::infinite) return second.sign ? 0xFF80 : 0x7F80;

  if (first.kind == Kind::zero && second.kind == Kind::zero) return first.sign && second.sign ? 0x8000 : 0x0000;
  if (first.kind == Kind::zero) return round_and_pack(second.sign, second.significand, second.exponent);
  if (second.kind == Kind::zero) return round_and_pack(first.sign, first.significand, first.exponent);

  // Exact sum on a common grid. A product more than 80 binades below the other is
  // replaced by half a grid step of the same sign, which lies in the same open
  // interval between grid points and so rounds identically.
  Number large = first.exponent >= second.exponent ? first : second;
  Number small = first.exponent >= second.exponent ? second : first;
  int difference = large.exponent - small.exponent;
  __int128 large_term;
  __int128 small_term;
  int exponent;
  if (difference < 80) {
    large_term = static_cast<__int128>(large.significand) << difference;
    small_term = small.significand;
    exponent = small.exponent;
  } else {
    large_term = static_cast<__int128>(large.significand) << 65;
    small_term = 1;
    exponent = large.exponent - 65;
  }
  __int128 total = (large.sign ? -large_term : large_term) + (small.sign ? -small_term : small_term);
  if (total == 0) return 0x0000;
  bool sign = total < 0;
  return round_and_pack(sign, static_cast<unsigned __int128>(sign ? -total : total), exponent);
}

// Stimulus

struct Triple {
  uint16_t a;
  uint16_t b;
  uint16_t s;
  uint16_t expected;
};

using Beat = std::array<Triple, kValues>;

const uint16_t kSpecialValues[] = {
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF80, 0x7F7F, 0xFF7F,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFF81, 0x3F00, 0x4000, 0x0100, 0x7F00,
};

constexpr size_t kSpecialCount = sizeof(kSpecialValues) / sizeof(kSpecialValues[0]);

const Triple kExamples[] = {
    {0x3F81, 0x3B7F, 0x3F80, 0x3F81}, {0x7F7F, 0x7F7F, 0x3F00, 0x7F7F}, {0x3F80, 0xBF80, 0x3F80, 0x0000},
    {0x8000, 0x8000, 0x3F80, 0x8000}, {0x0001, 0x3F80, 0x3F80, 0x3F80}, {0x7F80, 0x3F80, 0x0000, 0x7FC0},
    {0x7F80, 0xFF80, 0x3F80, 0x7FC0}, {0x7F80, 0x3F80, 0xBF80, 0xFF80}, {0x7F7F, 0x7F7F, 0x4000, 0x7F80},
    {0x0080, 0x0000, 0x3F00, 0x0000},
};

class Stimulus {
 public:
  explicit Stimulus(uint64_t seed) : random_(seed) {
    for (const Triple& example : kExamples) {
      Beat beat;
      beat.fill(example);
      directed_.push_back(beat);
    }
    for (uint16_t s : kSpecialValues) {
      Beat beat;
      int slot = 0;
      for (uint16_t a : kSpecialValues) {
        for (uint16_t b : kSpecialValues) {
          beat[slot++] = {a, b, s, 0};
          if (slot == kValues) {
            directed_.push_back(beat);
            slot = 0;
          }
        }
      }
    }
  }

  size_t directed_count() const { return directed_.size() * kValues; }

  // One beat of eight triples that share the scale
  void next_beat(Beat& beat) {
    if (next_directed_ < directed_.size())
      beat = directed_[next_directed_++];
    else
      random_beat(beat);
    for (Triple& triple : beat) triple.expected = reference(triple.a, triple.b, triple.s);
  }

 private:
  uint32_t bits(int count) { return static_cast<uint32_t>(random_() & ((1ull << count) - 1)); }
  int range(int low, int high) { return low + static_cast<int>(random_() % static_cast<uint64_t>(high - low + 1)); }

  static uint16_t make(uint32_t sign, int exponent, uint32_t fraction) {
    if (exponent < 0) exponent = 0;
    if (exponent > 255) exponent = 255;
    return static_cast<uint16_t>((sign << 15) | (exponent << 7) | (fraction & 0x7F));
  }

  uint16_t special() { return kSpecialValues[random_() % kSpecialCount]; }

  uint16_t normal_scale() { return make(bits(1), range(1, 254), bits(7)); }

  uint16_t sparse_fraction_scale() {
    static const uint32_t fractions[] = {0x00, 0x40, 0x20, 0x60, 0x10, 0x01};
    return make(bits(1), range(1, 254), fractions[bits(3) % 6]);
  }

  void random_beat(Beat& beat) {
    int mode = static_cast<int>(random_() % 8);
    uint16_t s = 0;
    switch (mode) {
      case 0: s = static_cast<uint16_t>(bits(16)); break;
      case 4: s = sparse_fraction_scale(); break;
      case 7: s = bits(1) ? special() : static_cast<uint16_t>(bits(16)); break;
      default: s = normal_scale(); break;
    }
    int exponent_s = (s >> 7) & 0xFF;
    for (int i = 0; i < kValues; i++) {
      uint16_t a = 0;
      uint16_t b = 0;
      int exponent_a = range(1, 254);
      switch (mode) {
        case 0:
          a = static_cast<uint16_t>(bits(16));
          b = static_cast<uint16_t>(bits(16));
          break;
        case 1:
          // nearby exponents, cancellation
          a = make(bits(1), exponent_a, bits(7));
          b = make(bits(1), exponent_a + range(-3, 3), bits(7));
          break;
        case 2:
          // opposite signs, equal or adjacent magnitudes
          a = make(bits(1), exponent_a, bits(7));
          b = static_cast<uint16_t>((a ^ 0x8000) + range(-2, 2));
          break;
        case 3:
          // far-apart exponents
          a = make(bits(1), exponent_a, bits(7));
          b = make(bits(1), exponent_a - range(0, 40), bits(7));
          if (bits(1)) {
            uint16_t swap = a;
            a = b;
            b = swap;
          }
          break;
        case 4:
          // ties from sparse significands
          a = make(bits(1), exponent_a, bits(7) & (bits(1) ? 0x7F : 0x41));
          b = make(bits(1), exponent_a - range(0, 12), bits(7));
          break;
        case 5:
          // overflow boundary
          exponent_a = 381 - exponent_s + range(-3, 2);
          a = make(bits(1), exponent_a, bits(7));
          b = make(bits(1), exponent_a - range(0, 9), bits(7));
          break;
        case 6:
          // underflow boundary, also after cancellation
          exponent_a = 127 - exponent_s + range(-2, 6);
          a = make(bits(1), exponent_a, bits(7));
          if (bits(1))
            b = make(bits(1), exponent_a - range(-1, 9), bits(7));
          else
            b = static_cast<uint16_t>((a ^ 0x8000) + range(-1, 1));
          break;
        default:
          a = bits(1) ? special() : static_cast<uint16_t>(bits(16));
          b = bits(1) ? special() : static_cast<uint16_t>(bits(16));
          break;
      }
      beat[i] = {a, b, s, 0};
    }
  }

  std::mt19937_64 random_;
  std::vector<Beat> directed_;
  size_t next_directed_ = 0;
};

// Bench

struct Stage {
  bool valid;
  Beat values;
};

void set_vector(VlWide<4>& port, const Beat& beat, bool use_b) {
  for (int word = 0; word < 4; word++) {
    uint16_t low = use_b ? beat[2 * word].b : beat[2 * word].a;
    uint16_t high = use_b ? beat[2 * word + 1].b : beat[2 * word + 1].a;
    port[word] = static_cast<uint32_t>(low) | (static_cast<uint32_t>(high) << 16);
  }
}

uint16_t output_value(const VlWide<4>& port, int index) {
  return static_cast<uint16_t>(port[index / 2] >> (16 * (index % 2)));
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t vector_target = 10000000;
  uint64_t seed = 1;
  for (int i = 1; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--vectors")) vector_target = std::strtoull(argv[i + 1], nullptr, 0);
    if (!std::strcmp(argv[i], "--seed")) seed = std::strtoull(argv[i + 1], nullptr, 0);
  }

  // Model against the examples of the specification
  uint64_t model_errors = 0;
  for (const Triple& example : kExamples) {
    uint16_t model = reference(example.a, example.b, example.s);
    if (model != example.expected) {
      std::printf("model: a %04x b %04x s %04x gives %04x, the specification %04x\n", example.a, example.b, example.s, model, example.expected);
      model_errors++;
    }
  }

  // Random start state of the registers without reset
  VerilatedContext context;
  context.randReset(2);
  context.randSeed(static_cast<int>(seed));
  Vcbd_lane lane(&context);
  Stimulus stimulus(seed);
  std::mt19937_64 control(seed ^ 0x5EED);

  Stage pipeline[kLatency] = {};
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t protocol_errors = 0;
  uint64_t cycle = 0;
  uint64_t issued = 0;
  uint16_t held[kValues] = {};
  int cycles_since_reset = 0;

  lane.clk = 0;
  lane.scan_en = 0;
  lane.rst_n = 0;
  lane.in_valid = 0;
  lane.eval();

  while (passed + failed < vector_target || cycle < 16) {
    // Reset at the start and once mid-run
    bool reset = cycle < 4 || (cycle >= 5000 && cycle < 5003);
    bool valid = (control() % 10) != 0;
    Beat beat;
    stimulus.next_beat(beat);

    lane.rst_n = !reset;
    lane.in_valid = valid;
    lane.in_scale = beat[0].s;
    set_vector(lane.in_a, beat, false);
    set_vector(lane.in_b, beat, true);
    lane.eval();

    lane.clk = 1;
    lane.eval();

    if (reset) {
      for (Stage& stage : pipeline) stage.valid = false;
      cycles_since_reset = 0;
    } else {
      for (int i = kLatency - 1; i > 0; i--) pipeline[i] = pipeline[i - 1];
      pipeline[0].valid = valid;
      pipeline[0].values = beat;
      cycles_since_reset++;
    }
    if (valid && !reset) issued++;

    const Stage& last = pipeline[kLatency - 1];
    if (lane.out_valid != last.valid) {
      if (protocol_errors++ < 10) std::printf("cycle %llu: out_valid %d, expected %d\n", static_cast<unsigned long long>(cycle), lane.out_valid, last.valid);
    }
    for (int i = 0; i < kValues; i++) {
      uint16_t got = output_value(lane.out_weights, i);
      if (last.valid) {
        const Triple& triple = last.values[i];
        if (got == triple.expected) {
          passed++;
        } else {
          if (failed++ < 20)
            std::printf("cycle %llu value %d: a %04x b %04x s %04x gave %04x, expected %04x\n", static_cast<unsigned long long>(cycle), i,
                        triple.a, triple.b, triple.s, got, triple.expected);
        }
      } else if (cycles_since_reset > kLatency && got != held[i]) {
        if (protocol_errors++ < 10) std::printf("cycle %llu value %d: weight changed without out_valid\n", static_cast<unsigned long long>(cycle), i);
      }
      held[i] = got;
    }

    lane.clk = 0;
    lane.eval();
    cycle++;
  }

  lane.final();
  std::printf("%llu cycles, %llu beats issued, %zu directed triples\n", static_cast<unsigned long long>(cycle),
              static_cast<unsigned long long>(issued), stimulus.directed_count());
  if (protocol_errors) std::printf("%llu protocol errors\n", static_cast<unsigned long long>(protocol_errors));
  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(passed),
              static_cast<unsigned long long>(failed + protocol_errors + model_errors));
  return (failed || protocol_errors || model_errors || passed == 0) ? 1 : 0;
}
