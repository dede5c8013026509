// Frame setup: interpreter of the generated microprogram
#include <cstdio>

#include "fs_machine.hpp"
#include "fs_program.hpp"

namespace svm::fs {

namespace {

int64_t sign_extend(uint64_t value, int bits) {
  const uint64_t sign = uint64_t{1} << (bits - 1);
  value &= (sign << 1) - 1;
  return static_cast<int64_t>((value ^ sign) - sign);
}

bool fits(int64_t value, int bits) { return sign_extend(static_cast<uint64_t>(value), bits) == value; }

int64_t shift_signed(int64_t value, int64_t amount) {
  const int64_t s = sign_extend(static_cast<uint64_t>(amount), 7);
  if (s >= 0) return static_cast<int64_t>(static_cast<uint64_t>(value) << s);
  if (s == -64) return value < 0 ? -1 : 0;
  return value >> -s;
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

class Machine {
 public:
  explicit Machine(const RegisterFile& regs) : regs_(regs) {}

  RunResult run() {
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

  int64_t mul_operand(int64_t value) {
    if (!fits(value, 35)) fault("multiplier operand wider than 35 bits", value);
    return sign_extend(static_cast<uint64_t>(value), 35);
  }

  void divide(int64_t a, int64_t b, unsigned imm, unsigned qbits) {
    const unsigned shift = imm & 63;
    const bool is_signed = (imm & 64) != 0;
    const uint64_t magnitude = a < 0 ? 0 - static_cast<uint64_t>(a) : static_cast<uint64_t>(a);
    const unsigned __int128 numerator = (static_cast<unsigned __int128>(magnitude) << shift) &
                                        ((static_cast<unsigned __int128>(1) << 96) - 1);
    if ((numerator >> shift) != magnitude) fault("dividend wider than 96 bits", a);
    if (!is_signed && a < 0) fault("negative unsigned dividend", a);
    if (b < 0 || b >= (int64_t{1} << 48)) fault("divisor outside 48 bits", b);
    const uint64_t divisor = static_cast<uint64_t>(b) & ((uint64_t{1} << 48) - 1);
    uint64_t q;
    if ((numerator >> qbits) >= divisor)
      q = (uint64_t{1} << qbits) - 1;
    else
      q = static_cast<uint64_t>(numerator / divisor);
    unit_ = (is_signed && a < 0) ? -static_cast<int64_t>(q) : static_cast<int64_t>(q);
  }

  void square_root(int64_t a) {
    if (a < 0 || a > 0xFFFF) fault("square root operand outside 16 bits", a);
    const unsigned x = static_cast<unsigned>(a) & 0xFFFF;
    unsigned root = 0;
    for (int bit = kSqrtBits - 1; bit >= 0; --bit) {
      const unsigned trial = root | (1u << bit);
      if (trial * trial <= x) root = trial;
    }
    unit_ = root;
  }

  void write_const(unsigned lanes, unsigned addr, int64_t value) {
    if (!fits(value, 48)) fault("lane constant wider than 48 bits", value);
    const uint64_t data = static_cast<uint64_t>(value) & ((uint64_t{1} << 48) - 1);
    result_.const_writes.push_back({lanes, addr, data});
    for (int lane = 0; lane < 4; ++lane)
      if (lanes & (1u << lane)) result_.constants.lane[lane][addr] = sign_extend(data, 48);
    if (addr == 140) enable_ = static_cast<unsigned>(data & 15);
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
    const uint64_t ua = static_cast<uint64_t>(a), ub = static_cast<uint64_t>(b);
    int64_t v = 0;
    bool write = true;

    switch (op) {
      case kNop:
        result_.slots += static_cast<int>((fa << 8) | fb);
        return;
      case kLdi: v = static_cast<int64_t>(static_cast<uint64_t>(sign_extend((fa << 8) | fb, 16)) << imm); break;
      case kLdp: {
        const uint16_t page = regs_.reg[0x100 + fa];
        v = (imm & 1) ? static_cast<int16_t>(page) : page;
        break;
      }
      case kLds: v = setup_field(regs_, fa); break;
      case kAdd: v = static_cast<int64_t>(ua + ub); break;
      case kSub: v = static_cast<int64_t>(ua - ub); break;
      case kAnd: v = static_cast<int64_t>(ua & ub); break;
      case kAndn: v = static_cast<int64_t>(ua & ~ub); break;
      case kOr: v = static_cast<int64_t>(ua | ub); break;
      case kXor: v = static_cast<int64_t>(ua ^ ub); break;
      case kAbs: v = a < 0 ? static_cast<int64_t>(0 - ua) : a; break;
      case kMin: v = a < b ? a : b; break;
      case kMax: v = a > b ? a : b; break;
      case kSlt: v = a < b ? -1 : 0; break;
      case kShl: v = static_cast<int64_t>(ua << (imm & 63)); break;
      case kSra: v = a >> (imm & 63); break;
      case kShv:
        if (b < -64 || b > 63) fault("shift amount outside 7 bits", b);
        v = shift_signed(a, b);
        break;
      case kMul: {
        const __int128 p = static_cast<__int128>(mul_operand(a)) * mul_operand(b);
        v = static_cast<int64_t>(static_cast<uint64_t>(static_cast<unsigned __int128>(p >> imm)));
        break;
      }
      case kMsb: v = ua == 0 ? 0 : 63 - __builtin_clzll(ua); break;
      case kSin: v = trig(static_cast<unsigned>(a) & 0xFFFF, false); break;
      case kCos: v = trig(static_cast<unsigned>(a) & 0xFFFF, true); break;
      case kDivs:
        divide(a, b, imm, dst);
        write = false;
        break;
      case kSqrs:
        square_root(a);
        write = false;
        break;
      case kDivr: v = unit_; break;
      case kWrc:
        if (b < -64 || b > 63) fault("shift amount outside 7 bits", b);
        write_const(imm & 15, dst, shift_signed(a, b));
        write = false;
        break;
      case kWro:
        write_overlay(dst, a);
        write = false;
        break;
      case kMskn: v = b < 0 ? a : 0; break;
      case kMskp: v = b >= 0 ? a : 0; break;
      default:
        fault("unknown opcode", op);
        write = false;
        break;
    }
    if (write && dst != 0) reg_[dst] = v;
    ++result_.slots;
  }

  const RegisterFile& regs_;
  int64_t reg_[256] = {};
  int64_t unit_ = 0;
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

RunResult run(const RegisterFile& regs) { return Machine(regs).run(); }

}  // namespace svm::fs

namespace svm {

FrameConstants frame_setup(const RegisterFile& regs) { return fs::run(regs).constants; }

}  // namespace svm
