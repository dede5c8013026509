// Frame setup microprogram interpreter
#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "svm_model.hpp"

namespace svm::fs {

struct ConstWrite {
  unsigned lanes = 0, addr = 0;
  uint64_t data = 0;  // 48 bits
};

struct OverlayWrite {
  unsigned target = 0;
  int64_t value = 0;
};

struct RunResult {
  FrameConstants constants;
  std::vector<ConstWrite> const_writes;      // in bus order
  std::vector<OverlayWrite> overlay_writes;  // in program order
  unsigned enable = 0;                       // camera enable bits as written to LC_ENABLE
  int slots = 0;                             // issue slots, NOP runs included
  int faults = 0;                            // operands outside the datapath widths
  std::string first_fault;
};

RunResult run(const RegisterFile& regs);

// Q30 sine or cosine of a 16-bit angle, as the datapath computes it
int64_t trig(unsigned angle, bool cosine);

}  // namespace svm::fs
