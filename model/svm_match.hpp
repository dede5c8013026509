// Brightness matching: gain product, pair table, footprint and the frame update
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "svm_model.hpp"

namespace svm::fs {
struct RunResult;
}

namespace svm::match {

constexpr int kPairs = 6;
constexpr int kOne = 512;
enum Mode { kAuto = 0, kOff = 1, kFreeze = 2, kManual = 3 };

// registers and lane constants
constexpr int kControlAddress = 0x00A;
constexpr int kStepAddress = 0x038, kMinCountAddress = 0x039, kClipLowAddress = 0x03A;
constexpr int kClipHighAddress = 0x03B, kGainMinAddress = 0x03C, kGainMaxAddress = 0x03D;
constexpr int kManualGainAddress = 0x198, kOutlineCountAddress = 0x19F;
constexpr int kFootprintConstant = 149;

struct Setup {
  int step = 10, min_count = 2048, clip_low = 20, clip_high = 240, gain_min = 320, gain_max = 819;
};

// setup fields as they cross to warp_clk
Setup setup_from_registers(const RegisterFile& regs);

// MATCH_CONTROL mode bits
int mode_from_registers(const RegisterFile& regs);

// MANUAL_GAIN page registers, 10 bits each
Gains manual_gains(const RegisterFile& regs);

// LC_MATCH_GAINS word of four gains, g0 in bits 9:0
int64_t pack_gains(const Gains& gains);
Gains unpack_gains(int64_t word);

// pair index of cameras i < j, -1 for any other argument
int pair_index(int i, int j);

// cameras {i, j} of pair p
std::array<int, 2> pair_cameras(int p);

// Yg = min(4095, (Yb * g) >> 9) on a 12-bit Yb with 4 fraction bits
inline int gain_product(int yb, int gain) { return static_cast<int>(std::min<int64_t>(4095, (int64_t{yb} * gain) >> 9)); }

// clip flag of one sample: sensor near black or white before the gain, or saturated after it
inline bool clipped(int yb, int gain, int clip_low, int clip_high) {
  return (yb >> 4) <= clip_low || (yb >> 4) >= clip_high || ((int64_t{yb} * gain) >> 9) > 4095;
}

// bird's-eye bounding box of the outline, inclusive; empty when x0 > x1
struct Footprint {
  int x0 = 4095, x1 = 0, y0 = 4095, y1 = 0;
  bool contains(int xg, int line) const { return x0 <= xg && xg <= x1 && y0 <= line && line <= y1; }
  bool operator==(const Footprint& other) const {
    return x0 == other.x0 && x1 == other.x1 && y0 == other.y0 && y1 == other.y1;
  }
};

// LC_FOOTPRINT word {y1, y0, x1, x0}, 12 bits each
inline int64_t pack_footprint(const Footprint& box) {
  return (int64_t{box.x0 & 0xFFF}) | (int64_t{box.x1 & 0xFFF} << 12) | (int64_t{box.y0 & 0xFFF} << 24) |
         (int64_t{box.y1 & 0xFFF} << 36);
}

inline Footprint unpack_footprint(int64_t word) {
  Footprint box;
  box.x0 = static_cast<int>(word & 0xFFF);
  box.x1 = static_cast<int>((word >> 12) & 0xFFF);
  box.y0 = static_cast<int>((word >> 24) & 0xFFF);
  box.y1 = static_cast<int>((word >> 36) & 0xFFF);
  return box;
}

// box from the outline vertices as frame_setup computes them (Q8 bird's-eye points)
Footprint outline_footprint(const RegisterFile& regs);

// box the lanes use: LC_FOOTPRINT where frame_setup writes it, else outline_footprint
Footprint frame_footprint(const RegisterFile& regs, const FrameConstants& constants);

// true once frame_setup's program writes LC_FOOTPRINT
bool program_writes_footprint();

// one matching pixel as a measuring lane emits it
struct Event {
  int lane = 0, pair = 0, y_lo = 0, y_hi = 0, col = 0, line = 0;
};

struct PairSums {
  uint64_t s_lo = 0, s_hi = 0, n = 0;  // 29, 29 and 21 bits
};

struct PairTable {
  std::array<PairSums, kPairs> pair{};
  void add(int p, int y_lo, int y_hi);
  bool operator==(const PairTable& other) const;
};

// white level of a camera after its gain, raised to GAIN_MIN:
// min(255, (CLIP_HIGH * max(g, GAIN_MIN)) >> 9)
inline int white_after_gain(const Setup& setup, int gain) {
  return std::min(255, (setup.clip_high * std::max(gain, setup.gain_min)) >> 9);
}

// partner test of the update unit: a side at or above the white level of
// the other camera after that camera's gain, where the other camera's sensor
// would have clipped at the same brightness
bool past_partner_white(int pair, int y_lo, int y_hi, const Gains& gains, const Setup& setup);

// table entry update of an event: global column, footprint test, partner
// test with the gains in use, then the sums
void accumulate(PairTable& table, const Event& event, int lane_base, const Footprint& box, const Gains& gains,
                const Setup& setup);

// events of lanes 0 and 1 of one frame, lane by lane in raster order, before the footprint
std::vector<Event> frame_events(const FrameConstants& constants, const std::array<const CameraWords*, 4>& cams,
                                unsigned cam_valid, const Gains& gains, const Setup& setup);

// pair table of one frame: the events of lanes 0 and 1 outside the footprint
PairTable measure_frame(const FrameConstants& constants, const std::array<const CameraWords*, 4>& cams,
                        unsigned cam_valid, const Gains& gains, const Setup& setup, const Footprint& box);

struct Update {
  Gains gains{kOne, kOne, kOne, kOne};
  bool held = false;                   // any of the three below
  bool no_pair = false;                // a valid camera without a used pair
  bool no_outline = false;             // cameras valid, and no outline in the measured frame
  bool split = false;                  // the used pairs join the cameras in more than one group
  std::array<int, kPairs> count{};     // COUNT, saturated at 65535
  std::array<int, kPairs> diff{};      // DIFF, 1/16 of a Y step, s16
  std::array<int, 4> white{};          // white levels of the new gains
  std::string fault;                   // program path only: a range fault or a write out of order
};

// One update from the table of frame n, V and the outline bit of frame n, the gains in use and the
// mode of frame n+1. Off, freeze and manual ignore the holds.
Update update(const PairTable& table, unsigned valid, const Gains& gains, int mode, const Setup& setup,
              const Gains& manual, bool outline = true);

// The same update through the generated frame-setup program: regs is the register file of the frame
// being set up (its page gives the manual gains), the rest are the fields that LDM reads. The whole
// program runs, and run, when given, receives its result.
Update update_by_program(const RegisterFile& regs, const PairTable& table, unsigned valid, const Gains& gains,
                         int mode, const Setup& setup, bool outline, fs::RunResult* run = nullptr);

// MATCH_STATUS after an update: HELD, NO_PAIR, NO_OUTLINE, SPLIT, V and the wrapping count of updates
// since power-up, this one included
uint16_t status_word(const Update& result, unsigned valid, int update_count);

}  // namespace svm::match
