// Frame setup microprogram interpreter
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "svm_match.hpp"
#include "svm_model.hpp"

namespace svm::fs {

// LC_MATCH_* constant addresses, decoded by match_update and stored by no lane
constexpr unsigned kMatchOutline = 150, kMatchGains = 151, kMatchWhite = 152, kMatchClear = 153,
                   kMatchMessage = 154;

// fields of match_update that LDM reads: the table and V of the measured frame, the gains in use,
// the mode of the last go, the outline bit of the measured frame and the setup registers
struct MatchInputs {
  match::PairTable table;
  Gains gains = kUnitGains;
  unsigned valid = 0;
  int mode = match::kAuto;
  bool outline = true;
  match::Setup setup;
};

// LDM field by select, zero for a select outside the map
uint64_t match_field(const MatchInputs& in, unsigned select);

struct ConstWrite {
  unsigned lanes = 0, addr = 0;
  uint64_t data = 0;  // 48 bits
  int slot = 0;       // issue slot of the WRC
};

struct OverlayWrite {
  unsigned target = 0;
  int64_t value = 0;
};

struct Message {
  unsigned addr = 0, value = 0;  // status RAM address and 16-bit value as written
  int slot = 0;
};

// what the program gives the update unit, in program order
struct MatchWrites {
  int outline_writes = 0, gains_writes = 0, white_writes = 0, clears = 0;
  bool outline = false;                      // LC_MATCH_OUTLINE bit 0
  Gains gains{};                             // LC_MATCH_GAINS
  std::array<int, 4> white{};                // LC_MATCH_WHITE
  int gains_slot = -1, clear_slot = -1;      // slot of the last write of each
  int first_load_slot = -1, last_table_load_slot = -1, last_load_slot = -1;
  std::vector<Message> messages;             // LC_MATCH_MESSAGE
};

struct RunResult {
  FrameConstants constants;
  std::vector<ConstWrite> const_writes;      // in bus order
  std::vector<OverlayWrite> overlay_writes;  // in program order
  MatchWrites match;
  unsigned enable = 0;                       // camera enable bits as written to LC_ENABLE
  int slots = 0;                             // issue slots, NOP runs included
  int faults = 0;                            // operands outside the datapath widths
  std::string first_fault;
};

RunResult run(const RegisterFile& regs, const MatchInputs& match);

// the same with an empty table, unit gains and no valid camera, so that the gains stay at one
RunResult run(const RegisterFile& regs);

// Q30 sine or cosine of a 16-bit angle, as the datapath computes it
int64_t trig(unsigned angle, bool cosine);

}  // namespace svm::fs
