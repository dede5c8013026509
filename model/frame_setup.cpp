// Frame setup: interpreter of the generated microprogram
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <string>

#include "fs_machine.hpp"
#include "fs_program.hpp"
#include "svm_match.hpp"

namespace svm::fs {

namespace {

int64_t sign_extend(uint64_t value, int bits) {
  const uint64_t sign = uint64_t{1} << (bits - 1);
  value &= (sign << 1) - 1;
  return static_cast<int64_t>((value ^ sign) - sign);
}

bool fits(__int128 value, int bits) {
  const __int128 limit = static_cast<__int128>(1) << (bits - 1);
  return value >= -limit && value < limit;
}

unsigned setup_field(const RegisterFile& regs, unsigned index) {
  switch (index) {
    case 0: return regs.reg[0x010] & 0x1FF;
    case 1: return regs.reg[0x014] & 0x7FF;
    case 2: return regs.reg[0x030] & 0x7FF;
    case 3: return regs.reg[0x031] & 0x3FF;
    default: return 0;
  }
}

int msb(int64_t value) {
  const uint64_t bits = static_cast<uint64_t>(value) & ((uint64_t{1} << kWidth) - 1);
  return bits == 0 ? 0 : 63 - __builtin_clzll(bits);
}

class Machine {
 public:
  Machine(const RegisterFile& regs, const MatchInputs& match) : regs_(regs), match_(match) {}

  RunResult run() {
    // the 13-bit program counter stops at the last word
    static_assert(kProgramLength <= 8192, "program longer than the counter");
    for (int pc = 0; pc < kProgramLength; ++pc) step(kProgram[pc]);
    result_.enable = enable_;
    return std::move(result_);
  }

 private:
  void fault(const char* what, int64_t value) {
    if (result_.faults++ == 0) {
      char text[160];
      std::snprintf(text, sizeof text, "%s (value %lld, slot %d)", what, static_cast<long long>(value),
                    result_.slots);
      result_.first_fault = text;
    }
  }

  // a * b >> shift on a 48-bit a and a 35-bit b
  __int128 product(int64_t a, int64_t b, int shift) {
    if (!fits(b, kMulBBits)) fault("multiplier operand b wider than 35 bits", b);
    const __int128 p = static_cast<__int128>(a) * sign_extend(static_cast<uint64_t>(b), kMulBBits);
    return p >> shift;
  }

  // the quotient bits enter one a step behind the remainder loaded by DIVH
  void divide(int64_t low, unsigned qbits) {
    if (qbits > static_cast<unsigned>(kQbitsMax)) fault("quotient wider than 34 bits", qbits);
    uint64_t quotient = static_cast<uint64_t>(low) & ((uint64_t{1} << kQbitsMax) - 1);
    const bool saturate = remainder_ >= divisor_;
    __int128 rest = remainder_;
    for (unsigned i = 0; i < qbits; ++i) {
      rest = rest * 2 + ((quotient >> (kQbitsMax - 1)) & 1);
      quotient = (quotient << 1) & ((uint64_t{1} << kQbitsMax) - 1);
      if (saturate || rest >= divisor_) {
        rest -= divisor_;
        quotient |= 1;
      }
    }
    unit_ = static_cast<int64_t>(quotient);
  }

  void write_const(unsigned lanes, unsigned addr, int64_t value) {
    const uint64_t data = static_cast<uint64_t>(value) & ((uint64_t{1} << 48) - 1);
    result_.const_writes.push_back({lanes, addr, data, result_.slots});
    for (int lane = 0; lane < 4; ++lane)
      if (lanes & (1u << lane)) result_.constants.lane[lane][addr] = sign_extend(data, 48);
    if (addr == 140) enable_ = static_cast<unsigned>(data & 15);
    if (addr >= kMatchOutline && addr <= kMatchMessage) write_match(addr, data);
  }

  void write_match(unsigned addr, uint64_t data) {
    MatchWrites& m = result_.match;
    switch (addr) {
      case kMatchOutline:
        ++m.outline_writes;
        m.outline = (data & 1) != 0;
        break;
      case kMatchGains:
        ++m.gains_writes;
        m.gains_slot = result_.slots;
        for (int c = 0; c < 4; ++c) m.gains[c] = static_cast<int>((data >> (10 * c)) & 0x3FF);
        if (data >> 40) fault("gain word wider than 40 bits", static_cast<int64_t>(data));
        break;
      case kMatchWhite:
        ++m.white_writes;
        for (int c = 0; c < 4; ++c) m.white[c] = static_cast<int>((data >> (8 * c)) & 0xFF);
        if (data >> 32) fault("white word wider than 32 bits", static_cast<int64_t>(data));
        break;
      case kMatchClear:
        ++m.clears;
        m.clear_slot = result_.slots;
        break;
      default:
        if (data >> 21) fault("message wider than 21 bits", static_cast<int64_t>(data));
        m.messages.push_back({static_cast<unsigned>((data >> 16) & 31), static_cast<unsigned>(data & 0xFFFF),
                              result_.slots});
        break;
    }
  }

  uint64_t load(unsigned select) {
    MatchWrites& m = result_.match;
    if (m.first_load_slot < 0) m.first_load_slot = result_.slots;
    m.last_load_slot = result_.slots;
    if (select < 0x18) m.last_table_load_slot = result_.slots;
    return match_field(match_, select);
  }

  void write_overlay(unsigned target, int64_t value) {
    result_.overlay_writes.push_back({target, value});
    FrameConstants& k = result_.constants;
    if (target == 128) {
      k.fill_rgb = static_cast<uint32_t>(value) & 0xFFFFFF;
      return;
    }
    if (target == 129) {
      k.outline_rgb = static_cast<uint32_t>(value) & 0xFFFFFF;
      return;
    }
    Edge& e = k.edges[(target >> 3) & 15];
    switch (target & 7) {
      case 0: e.en = (value & 1) != 0; break;
      case 1:
        if (value < 0 || value > 2047) fault("edge line outside 11 bits", value);
        e.ys = static_cast<int>(value & 0x7FF);
        break;
      case 2:
        if (value < 0 || value > 2047) fault("edge line outside 11 bits", value);
        e.ye = static_cast<int>(value & 0x7FF);
        break;
      case 3:
        if (!fits(value, 29)) fault("edge column outside 29 bits", value);
        e.x0 = static_cast<int32_t>(sign_extend(static_cast<uint64_t>(value), 29));
        break;
      case 4:
        if (!fits(value, 29)) fault("edge slope outside 29 bits", value);
        e.dx = static_cast<int32_t>(sign_extend(static_cast<uint64_t>(value), 29));
        break;
      default: break;
    }
  }

  void step(uint64_t word) {
    const unsigned op = (word >> 31) & 31;
    const unsigned dst = (word >> 23) & 0xFF;
    const unsigned fa = (word >> 15) & 0xFF;
    const unsigned fb = (word >> 7) & 0xFF;
    const unsigned imm = word & 0x7F;
    const int64_t a = reg_[fa];
    const int64_t b = reg_[fb];
    __int128 v = 0;
    bool write = true, wrap = false;

    switch (op) {
      case kNop:
        result_.slots += static_cast<int>((fa << 8) | fb);
        return;
      case kLdi: v = sign_extend((fa << 8) | fb, 16); break;
      case kLdp: {
        const uint16_t page = regs_.reg[0x100 + fa];
        if (imm & 4)
          v = page & 1;
        else if (imm & 2)
          v = page & 0xFF;
        else
          v = (imm & 1) ? static_cast<int16_t>(page) : page;
        break;
      }
      case kLds: v = setup_field(regs_, fa); break;
      case kAdd: v = static_cast<__int128>(a) + b; break;
      case kSub: v = static_cast<__int128>(a) - b; break;
      case kAbs: v = b < 0 ? -static_cast<__int128>(b) : b; break;
      case kMin: v = a < b ? a : b; break;
      case kMax: v = a > b ? a : b; break;
      case kMskn: v = b < 0 ? a : 0; break;
      case kMskp: v = b >= 0 ? a : 0; break;
      case kMul:
        v = product(a, b, kMulShifts[imm & 7]);
        wrap = (imm & 8) != 0;
        break;
      case kScl: {
        const int exponent = static_cast<int>(imm) - msb(a);
        v = static_cast<int64_t>(1) << (exponent < 0 ? 0 : exponent > kSclMax ? kSclMax : exponent);
        break;
      }
      case kSin: v = trig(static_cast<unsigned>(a) & 0xFFFF, false); break;
      case kCos: v = trig(static_cast<unsigned>(a) & 0xFFFF, true); break;
      case kDivh:
        if (a < 0) fault("negative dividend", a);
        if (b < 0) fault("negative divisor", b);
        remainder_ = a;
        divisor_ = b;
        write = false;
        break;
      case kDivs:
        divide(a, dst);
        write = false;
        break;
      case kDivr: v = unit_; break;
      case kWrc: {
        const __int128 value = product(a, b, kWrcShift);
        if (!fits(value, 48)) fault("lane constant wider than 48 bits", static_cast<int64_t>(value));
        write_const(imm & 15, dst, static_cast<int64_t>(value));
        write = false;
        break;
      }
      case kWro:
        write_overlay(dst, a);
        write = false;
        break;
      case kLdm: v = static_cast<int64_t>(load(fa)); break;
      default:
        fault("unknown opcode", op);
        write = false;
        break;
    }
    if (write) {
      if (!wrap && !fits(v, kWidth)) fault("result wider than 48 bits", static_cast<int64_t>(v));
      if (dst != 0) reg_[dst] = sign_extend(static_cast<uint64_t>(v), kWidth);
    }
    ++result_.slots;
  }

  const RegisterFile& regs_;
  const MatchInputs& match_;
  int64_t reg_[256] = {};
  int64_t remainder_ = 0, divisor_ = 0, unit_ = 0;
  unsigned enable_ = 0;
  RunResult result_;
};

}  // namespace

int64_t trig(unsigned angle, bool cosine) {
  const unsigned octant = (angle >> 13) & 7;
  const unsigned t = angle & 8191;
  const unsigned reduced = (octant & 1) ? 8191 - t : t;
  const unsigned index = reduced >> 4;
  const unsigned step = (reduced & 15) + (octant & 1);
  const bool swap = ((octant ^ (octant >> 1)) & 1) != 0;
  const bool take_cos = cosine ? !swap : swap;
  const bool negate = cosine ? (((octant >> 2) ^ (octant >> 1)) & 1) != 0 : (octant & 4) != 0;
  // the cosine's slope is -S, and its sign goes with the step
  const int64_t delta = take_cos ? -kDeltaTable[step] : kDeltaTable[step];
  const int64_t base = take_cos ? kCosTable[index] : kSinTable[index];
  const int64_t slope = take_cos ? kSinTable[index] : kCosTable[index];
  const int64_t first = ((slope >> 13) * delta) >> 14;
  const int64_t second = ((base >> 20) * kHalfSquareTable[step]) >> 18;
  const int64_t value = base + first - second;
  return negate ? -value : value;
}

uint64_t match_field(const MatchInputs& in, unsigned select) {
  constexpr uint64_t kCount = (uint64_t{1} << 21) - 1, kSum = (uint64_t{1} << 29) - 1;
  const unsigned index = select & 7;
  switch (select >> 3) {
    case 0: return index < 6 ? in.table.pair[index].n & kCount : 0;
    case 1: return index < 6 ? in.table.pair[index].s_lo & kSum : 0;
    case 2: return index < 6 ? in.table.pair[index].s_hi & kSum : 0;
    case 3:
      if (index < 4) return static_cast<uint64_t>(in.gains[index]) & 0x3FF;
      if (index == 4) return in.valid & 15;
      if (index == 5) return static_cast<unsigned>(in.mode) & 3;
      if (index == 6) return in.outline ? 1 : 0;
      return 0;
    case 4:
      switch (index) {
        case 0: return static_cast<unsigned>(in.setup.step) & 0xFF;
        case 1: return static_cast<unsigned>(in.setup.min_count) & 0xFFFF;
        case 2: return static_cast<unsigned>(in.setup.gain_min) & 0x3FF;
        case 3: return static_cast<unsigned>(in.setup.gain_max) & 0x3FF;
        case 4: return static_cast<unsigned>(in.setup.clip_high) & 0xFF;
        default: return 0;
      }
    default: return 0;
  }
}

RunResult run(const RegisterFile& regs, const MatchInputs& match) { return Machine(regs, match).run(); }

RunResult run(const RegisterFile& regs) {
  MatchInputs idle;
  idle.valid = 0;
  return Machine(regs, idle).run();
}

}  // namespace svm::fs

namespace svm {

FrameConstants frame_setup(const RegisterFile& regs) { return fs::run(regs).constants; }

namespace match {

namespace {

// lanes that the program's LC_FOOTPRINT write goes to, 0 if it has none
unsigned footprint_lanes() {
  static const unsigned lanes = [] {
    for (int pc = 0; pc < fs::kProgramLength; ++pc) {
      const uint64_t word = fs::kProgram[pc];
      if (((word >> 31) & 31) == fs::kWrc && ((word >> 23) & 0xFF) == kFootprintConstant)
        return static_cast<unsigned>(word & 15);
    }
    return 0u;
  }();
  return lanes;
}

}  // namespace

bool program_writes_footprint() { return footprint_lanes() != 0; }

// The program's bird's-eye vertex positions in Q8 pixels, step by step: Q30
// rotation, Q16 metres, the Q18 reciprocal scale with its own divider.
Footprint outline_footprint(const RegisterFile& regs) {
  const auto page = [&](int offset) { return regs.reg[0x100 + offset]; };
  const int count = std::min<int>(page(0x9F), 8);
  Footprint box;
  if (count == 0) return box;

  const int64_t lanes = regs.reg[0x010] & 0x1FF, lines = regs.reg[0x014] & 0x7FF;
  const int64_t scale = page(0x82);
  const int64_t cr = fs::trig(page(0x83), true), sr = fs::trig(page(0x83), false);
  const int64_t bx = static_cast<int16_t>(page(0x80)), by = static_cast<int16_t>(page(0x81));
  const auto mul = [](int64_t a, int64_t b, int shift) {
    return static_cast<int64_t>((static_cast<__int128>(a) * b) >> shift);
  };

  // the divider of DIVH and DIVS on (1 << 34) / scale
  int64_t reciprocal = 0;
  {
    const bool saturate = 1 >= scale;
    __int128 rest = 1;
    for (int i = 0; i < 34; ++i) {
      rest = rest * 2;
      reciprocal = (reciprocal << 1) & ((int64_t{1} << 34) - 1);
      if (saturate || rest >= scale) {
        rest -= scale;
        reciprocal |= 1;
      }
    }
  }

  int x_low = INT32_MAX, x_high = INT32_MIN, y_low = INT32_MAX, y_high = INT32_MIN;
  for (int i = 0; i < 8; ++i) {
    const int v = i < count ? i : 0;
    const int64_t rx = static_cast<int16_t>(page(0xA0 + 2 * v)) - bx;
    const int64_t ry = static_cast<int16_t>(page(0xA1 + 2 * v)) - by;
    const int64_t a = mul(rx, cr, 22) + mul(ry, sr, 22);
    const int64_t b = mul(ry, cr, 22) - mul(rx, sr, 22);
    const int64_t x = ((lanes << 8) + mul(reciprocal, a, 26)) >> 8;
    const int64_t y = ((lines << 7) - mul(reciprocal, b, 26)) >> 8;
    x_low = std::min<int>(x_low, static_cast<int>(x));
    x_high = std::max<int>(x_high, static_cast<int>(x));
    y_low = std::min<int>(y_low, static_cast<int>(y));
    y_high = std::max<int>(y_high, static_cast<int>(y));
  }

  // Bounds are held to 0..4095, and a box wholly left of or above the view
  // is empty, so that no bound wraps in its 12-bit field.
  const auto clamp = [](int value) { return std::min(std::max(value, 0), 4095); };
  box.x0 = x_high < 0 ? 4095 : clamp(x_low);
  box.x1 = clamp(x_high);
  box.y0 = y_high < 0 ? 4095 : clamp(y_low);
  box.y1 = clamp(y_high);
  return box;
}

Update update_by_program(const RegisterFile& regs, const PairTable& table, unsigned valid, const Gains& gains,
                         int mode, const Setup& setup, bool outline, fs::RunResult* run) {
  fs::MatchInputs in;
  in.table = table;
  in.gains = gains;
  in.valid = valid;
  in.mode = mode;
  in.outline = outline;
  in.setup = setup;
  fs::RunResult result = fs::run(regs, in);
  const fs::MatchWrites& m = result.match;

  Update out;
  out.gains = m.gains;
  out.white = m.white;
  std::string problem = result.first_fault;
  const auto complain = [&](const std::string& text) {
    if (problem.empty()) problem = text;
  };
  if (m.gains_writes != 1 || m.white_writes != 1 || m.clears != 1 || m.outline_writes != 1)
    complain("not exactly one write of each update constant");
  if (m.messages.size() != 17 || m.messages.back().addr != 0) complain("not 17 messages with MATCH_STATUS last");
  int seen = 0;
  for (const fs::Message& message : m.messages) {
    const unsigned a = message.addr;
    if (a >= 4 && a < 8) {
      if (static_cast<int>(message.value) != m.gains[a - 4]) complain("gain message differs from the gain write");
    } else if (a >= 8 && a < 8 + kPairs) {
      out.count[a - 8] = static_cast<int>(message.value);
    } else if (a >= 16 && a < 16 + kPairs) {
      out.diff[a - 16] = static_cast<int16_t>(message.value);
    } else if (a == 0) {
      out.held = message.value & 1;
      out.no_pair = (message.value >> 1) & 1;
      out.no_outline = (message.value >> 2) & 1;
      out.split = (message.value >> 3) & 1;
      if (((message.value >> 4) & 0xFFF) != (valid & 15)) complain("status message with another V");
    } else {
      complain("message to an unused address");
      continue;
    }
    seen |= 1 << a;
  }
  if (seen != 0x3F3FF1) complain("a status address without its message");
  out.fault = problem;
  if (run) *run = std::move(result);
  return out;
}

Footprint frame_footprint(const RegisterFile& regs, const FrameConstants& constants) {
  const unsigned lanes = footprint_lanes();
  if (lanes == 0) return outline_footprint(regs);
  const int lane = __builtin_ctz(lanes);
  return unpack_footprint(constants.lane[lane][kFootprintConstant]);
}

}  // namespace match

}  // namespace svm
