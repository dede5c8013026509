// The update through frame_setup's program and match_update, against the reference update
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vupdate_path_tb.h"
#include "fs_cases.hpp"
#include "fs_machine.hpp"
#include "match_reference.hpp"
#include "svm_match.hpp"
#include "verilated.h"

using reference::Gains;
using reference::Table;

namespace {

constexpr unsigned kLaneBase = 143, kGainManual = 148, kFootprint = 149;
constexpr unsigned kOutlineWrite = 150, kGainsWrite = 151, kWhiteWrite = 152, kClearWrite = 153, kMessageWrite = 154;
constexpr long kStartLimit = 8000;
constexpr long kMessageSpacing = 40;
constexpr size_t kStatusMessages = 17;

// setup_t bit positions, from the packed struct of svm_pkg
constexpr int kSetupLaneWidth = 270, kSetupVActive = 223, kSetupCamWidth = 70, kSetupCamHeight = 60;
constexpr int kSetupStep = 52, kSetupMinCount = 36, kSetupClipLow = 28, kSetupClipHigh = 20, kSetupGainMin = 10,
              kSetupGainMax = 0;

// page registers
constexpr int kManualGain = 0x198, kOutlineCount = 0x19F;

reference::Checks checks;
// +trace prints the inputs and result of every judged update
bool trace = false;

template <typename Wide>
void put_bits(Wide& w, int lsb, int width, uint32_t value) {
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    const uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      w[bit / 32] |= mask;
    else
      w[bit / 32] &= ~mask;
  }
}

std::string gains_text(const Gains& g) {
  char text[64];
  std::snprintf(text, sizeof text, "%d %d %d %d", g[0], g[1], g[2], g[3]);
  return text;
}

uint64_t pack_gains(const Gains& g) {
  uint64_t word = 0;
  for (int c = 0; c < 4; c++) word |= uint64_t(g[c] & 0x3ff) << (10 * c);
  return word;
}

struct Write {
  unsigned lanes = 0, addr = 0;
  uint64_t data = 0;
  long cycle = 0;
};

struct Sent {
  int address = 0, value = 0;
  long cycle = 0;
};

struct LaneEvent {
  bool valid = false;
  int pair = 0, y_lo = 0, y_hi = 0, col = 0, line = 0;
};

// One frame event: the register file of the frame being set up, the mode
// that go carries and the setup fields, and where a second go restarts it.
struct Plan {
  std::string name;
  svm::RegisterFile regs;
  int mode = reference::kAuto;
  reference::Setup setup;
  unsigned complete = 0xf;
  bool swap_first = true;
  long restart_at = -1;
  svm::RegisterFile restart_regs;
  int restart_mode = reference::kAuto;
  int events = 0;  // kind of measurement after the lane start
  bool count_saturation = false;
};

// what one program run takes in
struct Inputs {
  Table table{};
  unsigned valid = 0;
  Gains gains{512, 512, 512, 512};
  int mode = 0;
  bool outline = false;
  reference::Setup setup;
  svm::RegisterFile regs;
};

svm::match::PairTable model_table(const Table& t) {
  svm::match::PairTable m;
  for (int p = 0; p < reference::kPairs; p++) m.pair[p] = {t[p].s_lo, t[p].s_hi, t[p].n};
  return m;
}

svm::match::Setup model_setup(const reference::Setup& s) {
  svm::match::Setup m;
  m.step = s.step;
  m.min_count = s.min_count;
  m.clip_low = s.clip_low;
  m.clip_high = s.clip_high;
  m.gain_min = s.gain_min;
  m.gain_max = s.gain_max;
  return m;
}

Gains manual_of(const svm::RegisterFile& regs) {
  Gains g;
  for (int c = 0; c < 4; c++) g[c] = regs.reg[kManualGain + c] & 0x3ff;
  return g;
}

class Bench {
 public:
  explicit Bench(uint32_t seed) : rng_(seed) {
    top_.clk = 0;
    top_.por_n = 0;
    top_.rst_n = 0;
    top_.overlay_busy = 0;
    top_.status_busy = 1;
    top_.eval();
    tick();
    tick();
    top_.por_n = 1;
    top_.rst_n = 1;
    tick();
  }

  std::mt19937& rng() { return rng_; }
  long cycle() const { return cycle_; }
  long assertion_cycle() const { return assertion_cycle_; }
  const Gains& gains() const { return gains_; }

  void apply(const svm::RegisterFile& regs, const reference::Setup& s) {
    regs_ = regs;
    put_bits(top_.setup, kSetupLaneWidth, 9, regs.reg[0x010]);
    put_bits(top_.setup, kSetupVActive, 11, regs.reg[0x014]);
    put_bits(top_.setup, kSetupCamWidth, 11, regs.reg[0x030]);
    put_bits(top_.setup, kSetupCamHeight, 10, regs.reg[0x031]);
    put_bits(top_.setup, kSetupStep, 8, s.step);
    put_bits(top_.setup, kSetupMinCount, 16, s.min_count);
    put_bits(top_.setup, kSetupClipLow, 8, s.clip_low);
    put_bits(top_.setup, kSetupClipHigh, 8, s.clip_high);
    put_bits(top_.setup, kSetupGainMin, 10, s.gain_min);
    put_bits(top_.setup, kSetupGainMax, 10, s.gain_max);
  }

  // One frame event, its program and the lane start, then the checks of
  // its update. judge is false for the first frame after power-up, whose
  // measured V and outline bit the specification leaves open.
  void frame(const Plan& plan, bool judge) {
    apply(plan.regs, plan.setup);
    Inputs in = inputs(plan.regs, plan.mode, plan.setup);
    frame_number_ = (frame_number_ + 1) & 0xff;
    writes_.clear();
    lane_starts_ = 0;
    if (plan.swap_first) swap(frame_number_, plan.complete);
    go(frame_number_, plan.mode);
    long go_cycle = cycle_;

    // A second go restarts the program. Its update takes the table as the
    // clear left it and the gains as the gains write left them.
    if (plan.restart_at >= 0) {
      while (cycle_ - go_cycle < plan.restart_at) tick();
      apply(plan.restart_regs, plan.setup);
      frame_number_ = (frame_number_ + 1) & 0xff;
      if (plan.swap_first) swap(frame_number_, plan.complete);
      go(frame_number_, plan.restart_mode);
      go_cycle = cycle_;
      // A write of the old run can still leave the bus in the cycle after
      // go. The new run loads its inputs from slot 8, after it.
      tick();
      tick();
      in = inputs(plan.restart_regs, plan.restart_mode, plan.setup);
      writes_.clear();
      lane_starts_ = 0;
    }

    long swap_at = plan.swap_first ? -1 : 1000 + rng_() % 3000;
    while (lane_starts_ == 0 && cycle_ - go_cycle < 20000) {
      if (cycle_ - go_cycle == swap_at) swap(frame_number_, plan.complete);
      else tick();
    }
    long start_cycle = cycle_;
    for (int i = 0; i < 40; i++) tick();

    if (judge) judge_run(plan, in, go_cycle, start_cycle);

    measure(plan);
  }

 private:
  Inputs inputs(const svm::RegisterFile& regs, int mode, const reference::Setup& setup) const {
    Inputs in;
    in.table = table_;
    in.valid = valid_;
    in.gains = gains_;
    in.mode = mode;
    in.outline = outline_measured_;
    in.setup = setup;
    in.regs = regs;
    return in;
  }

  void go(unsigned frame, int mode) {
    top_.go_valid = 1;
    top_.go_frame = frame;
    top_.go_mode = mode;
    open_ = false;
    tick();
  }

  void swap(unsigned frame, unsigned complete) {
    top_.swap_done_valid = 1;
    top_.swap_done_frame = frame;
    top_.swap_done_complete = complete;
    tick();
  }

  void judge_run(const Plan& plan, const Inputs& in, long go_cycle, long start_cycle) {
    const std::string& name = plan.name;
    Gains manual = manual_of(in.regs);
    reference::Result want = reference::update(in.table, in.valid, in.gains, in.mode, in.setup, manual, in.outline);
    svm::match::Update model = svm::match::update(model_table(in.table), in.valid, in.gains, in.mode,
                                                  model_setup(in.setup), manual, in.outline);
    std::array<int, 4> white;
    for (int c = 0; c < 4; c++) white[c] = reference::white_level(in.setup.clip_high, in.setup.gain_min, want.gains[c]);

    // the model's reference against the rule as the specification states it
    bool same = model.gains == want.gains && model.held == want.held && model.no_pair == want.no_pair &&
                model.no_outline == want.no_outline && model.split == want.split && model.count == want.count &&
                model.diff == want.diff && model.white == white;
    checks.expect("path_reference_agrees", same, "%s: model gains %s HELD %d%d%d%d, specification %s HELD %d%d%d%d",
                  name.c_str(), gains_text(model.gains).c_str(), model.held, model.no_pair, model.no_outline,
                  model.split, gains_text(want.gains).c_str(), want.held, want.no_pair, want.no_outline, want.split);

    // what the frames covered
    if (in.mode == reference::kAuto) {
      if (want.gains != in.gains) stats_.moved++;
      if (want.no_pair) stats_.no_pair++;
      if (want.no_outline) stats_.no_outline++;
      if (want.split) stats_.split++;
      if (in.valid == 0) stats_.valid_empty++;
      // A = 0 and the ratio at its top, among the cameras that move
      if (!want.held)
        for (int c = 0; c < 4; c++) {
          if (!((in.valid >> c) & 1)) continue;
          uint64_t own = 0, other = 0;
          for (int p = 0; p < reference::kPairs; p++) {
            int i = reference::kPairCameras[p][0], j = reference::kPairCameras[p][1];
            bool used = ((in.valid >> i) & 1) && ((in.valid >> j) & 1) &&
                        in.table[p].n >= static_cast<uint64_t>(in.setup.min_count);
            if (!used || (c != i && c != j)) continue;
            own += c == i ? in.table[p].s_lo : in.table[p].s_hi;
            other += c == i ? in.table[p].s_hi : in.table[p].s_lo;
          }
          if (own == 0) stats_.a_zero++;
          else if (((own + other) << 15) / own >= (1u << 17) - 1) stats_.ratio_top++;
        }
    }
    for (int p = 0; p < reference::kPairs; p++)
      if (in.table[p].n > 65535) stats_.count_saturated++;
    for (int c = 0; c < 4; c++) {
      if (want.gains[c] == in.setup.gain_min || want.gains[c] == in.setup.gain_max) stats_.range_clamped++;
      if (want.limit[c] > 0 && (want.step[c] == want.limit[c] || want.step[c] == -want.limit[c])) stats_.step_clamped++;
    }
    if (plan.restart_at >= 0) stats_.restarts++;

    // the program's writes to the update unit
    std::vector<Write> gains_writes, white_writes, clear_writes, outline_writes, messages;
    bool manual_constant = false;
    for (const Write& w : writes_) {
      if (w.addr == kGainsWrite) gains_writes.push_back(w);
      if (w.addr == kWhiteWrite) white_writes.push_back(w);
      if (w.addr == kClearWrite) clear_writes.push_back(w);
      if (w.addr == kOutlineWrite) outline_writes.push_back(w);
      if (w.addr == kMessageWrite) messages.push_back(w);
      if (w.addr == kGainManual) manual_constant = true;
    }
    checks.expect("path_gains", gains_writes.size() == 1 && gains_writes[0].data == pack_gains(want.gains),
                  "%s: %zu gains writes, first %s, reference %s", name.c_str(), gains_writes.size(),
                  gains_writes.empty() ? "none"
                                       : gains_text(svm::match::unpack_gains(static_cast<int64_t>(gains_writes[0].data))).c_str(),
                  gains_text(want.gains).c_str());
    checks.expect("path_gains", gains_ == want.gains, "%s: gains in use %s after the program, reference %s",
                  name.c_str(), gains_text(gains_).c_str(), gains_text(want.gains).c_str());
    uint64_t white_word = 0;
    for (int c = 0; c < 4; c++) white_word |= uint64_t(white[c]) << (8 * c);
    checks.expect("path_white", white_writes.size() == 1 && white_writes[0].data == white_word,
                  "%s: %zu white writes, first %08llx, reference %08llx", name.c_str(), white_writes.size(),
                  white_writes.empty() ? 0ull : static_cast<unsigned long long>(white_writes[0].data),
                  static_cast<unsigned long long>(white_word));
    bool clear_first = clear_writes.size() == 1 && gains_writes.size() == 1 &&
                       clear_writes[0].cycle < gains_writes[0].cycle;
    checks.expect("path_clear", clear_first, "%s: %zu clears, %zu gains writes, clear before the gains %d",
                  name.c_str(), clear_writes.size(), gains_writes.size(), clear_first);
    bool outline = (in.regs.reg[kOutlineCount] & 0xffff) > 0;
    checks.expect("path_outline", outline_writes.size() == 1 && (outline_writes[0].data & 1) == outline,
                  "%s: %zu outline writes, OUTLINE_COUNT %d", name.c_str(), outline_writes.size(),
                  in.regs.reg[kOutlineCount]);
    checks.expect("path_no_manual_constant", !manual_constant, "%s: LC_GAIN_MANUAL written", name.c_str());

    // status messages as the program writes them
    std::vector<int> seen(32, 0);
    bool values = messages.size() == kStatusMessages;
    for (size_t i = 0; i < messages.size(); i++) {
      int address = static_cast<int>((messages[i].data >> 16) & 31), value = static_cast<int>(messages[i].data & 0xffff);
      seen[address]++;
      int expected = -1;
      if (address >= 4 && address < 8) expected = want.gains[address - 4];
      if (address >= 8 && address < 14) expected = want.count[address - 8];
      if (address >= 16 && address < 22) expected = want.diff[address - 16] & 0xffff;
      if (address == 0) expected = reference::status_word(want, in.valid, 0) & 0xff;
      if (address == 0) value &= 0xff;
      if (value != expected) {
        values = false;
        checks.expect("path_messages", false, "%s: message 0x%02x is %04x, reference %04x", name.c_str(), address,
                      value, expected);
      }
      if (i > 0)
        checks.expect("path_message_spacing", messages[i].cycle - messages[i - 1].cycle >= kMessageSpacing,
                      "%s: messages %zu and %zu %ld cycles apart", name.c_str(), i - 1, i,
                      messages[i].cycle - messages[i - 1].cycle);
    }
    for (int a : {0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 17, 18, 19, 20, 21}) values = values && seen[a] == 1;
    values = values && !messages.empty() && ((messages.back().data >> 16) & 31) == 0;
    checks.expect("path_messages", values, "%s: %zu messages, MATCH_STATUS last %d", name.c_str(), messages.size(),
                  !messages.empty() && ((messages.back().data >> 16) & 31) == 0);

    // what reg_clk gets: MATCH_STATUS with the update count, all bits against the reference
    bool status_sent = false;
    for (const Sent& s : sent_since(go_cycle))
      if (s.address == 0) {
        status_sent = true;
        int want_word = reference::status_word(want, in.valid, status_count_);
        checks.expect("path_status", s.value == want_word,
                      "%s: MATCH_STATUS %04x, reference %04x (HELD %d NO_PAIR %d NO_OUTLINE %d SPLIT %d V %x)",
                      name.c_str(), s.value, want_word, want.held, want.no_pair, want.no_outline, want.split,
                      in.valid);
      }
    checks.expect("path_status", status_sent, "%s: no MATCH_STATUS reached the sender", name.c_str());

    // lane start
    bool before = lane_starts_ == 1 && !clear_writes.empty() && !gains_writes.empty() &&
                  gains_writes.back().cycle < start_cycle && clear_writes.back().cycle < start_cycle;
    checks.expect("path_writes_before_start", before, "%s: lane starts %d, clear and gains before it %d",
                  name.c_str(), lane_starts_, before);
    if (plan.swap_first)
      checks.expect("path_lane_start", start_cycle - go_cycle <= kStartLimit, "%s: lane start %ld cycles after go",
                    name.c_str(), start_cycle - go_cycle);
    longest_start_ = std::max(longest_start_, plan.swap_first ? start_cycle - go_cycle : 0);

    // the RTL's bus against the model's run of the same program
    svm::fs::MatchInputs model_in;
    model_in.table = model_table(in.table);
    model_in.gains = in.gains;
    model_in.valid = in.valid;
    model_in.mode = in.mode;
    model_in.outline = in.outline;
    model_in.setup = model_setup(in.setup);
    svm::fs::RunResult run = svm::fs::run(in.regs, model_in);
    size_t first = 0;
    for (; first < std::min(writes_.size(), run.const_writes.size()); first++) {
      const svm::fs::ConstWrite& m = run.const_writes[first];
      if (m.lanes != writes_[first].lanes || m.addr != writes_[first].addr || m.data != writes_[first].data) break;
    }
    bool equal = first == writes_.size() && first == run.const_writes.size();
    checks.expect("path_model_run", equal && run.faults == 0,
                  "%s: %zu constant writes, model %zu, first difference at %zu (addr %u), model faults %d (%s)%s",
                  name.c_str(), writes_.size(), run.const_writes.size(), first,
                  first < writes_.size() ? writes_[first].addr : 0u, run.faults, run.first_fault.c_str(),
                  plan.restart_at >= 0 ? ", restarted" : "");
    if (trace)
      std::printf("%s: mode %d V %x outline %d events %d n %llu %llu %llu %llu %llu %llu gains %s -> %s held %d%d%d%d\n",
                  name.c_str(), in.mode, in.valid, in.outline, plan.events,
                  (unsigned long long)in.table[0].n, (unsigned long long)in.table[1].n,
                  (unsigned long long)in.table[2].n, (unsigned long long)in.table[3].n,
                  (unsigned long long)in.table[4].n, (unsigned long long)in.table[5].n,
                  gains_text(in.gains).c_str(), gains_text(want.gains).c_str(), want.held, want.no_pair,
                  want.no_outline, want.split);
  }

  std::vector<Sent> sent_since(long cycle) const {
    std::vector<Sent> list;
    for (const Sent& s : sent_)
      if (s.cycle >= cycle) list.push_back(s);
    return list;
  }

  // Events of the frame at full rate on both lanes. The bench counts each
  // one as the specification says: outside the footprint, each side below
  // the other camera's written white level, while measurement is open.
  void measure(const Plan& plan) {
    std::vector<LaneEvent> events;
    const reference::Setup& s = plan.setup;
    auto level_of = [&](int c) { return white_[c]; };
    int target_camera = rng_() % 4;
    for (int p = 0; p < reference::kPairs; p++) {
      int i = reference::kPairCameras[p][0], j = reference::kPairCameras[p][1];
      bool ring = p >= 1 && p <= 4, split = p == 0 || p == 5;
      long n;
      int pick = rng_() % 8;
      long low = std::max(0, s.min_count - 2);
      n = pick == 0 ? 0 : pick == 1 ? low : pick == 2 ? s.min_count : pick == 3 ? s.min_count - 1
                                                                              : s.min_count + rng_() % 60;
      n = std::max(0L, n);
      long comfortable = s.min_count + 10 + rng_() % 60;
      if (plan.events == 1) n = ring ? comfortable : rng_() % 2 ? 0 : std::max(0, s.min_count - 1);
      if (plan.events == 2) n = split ? comfortable : rng_() % 2 ? 0 : std::max(0, s.min_count - 1);
      if (plan.events == 3 || plan.events == 4 || plan.events == 6) n = comfortable;
      if (plan.events == 5) n = 0;
      if (plan.count_saturation && p == 2) n = 72000 + rng_() % 100;
      int lo_level = level_of(j), hi_level = level_of(i);
      int lo_mean = lo_level > 0 ? rng_() % lo_level : 0, hi_mean = hi_level > 0 ? rng_() % hi_level : 0;
      if (plan.events != 0 || plan.count_saturation) {
        lo_mean = std::max(0, lo_mean - 10);
        hi_mean = std::max(0, hi_mean - 10);
      }
      for (long k = 0; k < n; k++) {
        LaneEvent e;
        e.valid = true;
        e.pair = p;
        auto around = [&](int mean, int level) {
          int y = mean - 8 + static_cast<int>(rng_() % 17);
          if (rng_() % 50 == 0) y = level + static_cast<int>(rng_() % 3) - 1;
          return std::clamp(y, 0, 255);
        };
        e.y_lo = around(lo_mean, lo_level);
        e.y_hi = around(hi_mean, hi_level);
        // A = 0 for one camera, or its ratio at the top
        if (plan.events == 3 && (i == target_camera || j == target_camera)) {
          if (i == target_camera) e.y_lo = 0;
          else e.y_hi = 0;
        }
        if (plan.events == 4 && (i == target_camera || j == target_camera)) {
          if (i == target_camera) {
            e.y_lo = 1;
            e.y_hi = std::max(0, hi_level - 1 - static_cast<int>(rng_() % 4));
          } else {
            e.y_hi = 1;
            e.y_lo = std::max(0, lo_level - 1 - static_cast<int>(rng_() % 4));
          }
        }
        events.push_back(e);
      }
    }
    std::shuffle(events.begin(), events.end(), rng_);
    int width = regs_.reg[0x010] & 0x1ff, lines = std::max(1, regs_.reg[0x014] & 0x7ff);
    // Now and then an event falls inside the footprint, which drops it.
    // Where the box covers the whole view, the events go to columns and
    // lines past the view, which the update unit takes all the same.
    auto place = [&](LaneEvent& e, int lane) {
      bool anywhere = rng_() % 40 == 0;
      for (int tries = 0; tries < 60; tries++) {
        bool view = tries < 20;
        e.col = rng_() % (view ? std::max(1, width) : 512);
        e.line = rng_() % (view ? lines : 2048);
        if (anywhere || !box_.contains(e.col + (lane ? lane1_base_ : 0), e.line)) break;
      }
    };
    for (size_t k = 0; k < events.size(); k += 2) {
      LaneEvent a = events[k], b = k + 1 < events.size() ? events[k + 1] : LaneEvent{};
      place(a, 0);
      place(b, 1);
      if (rng_() % 2) {
        step(a, b);
        step();
      } else {
        step(a);
        step({}, b);
      }
    }
    for (int i = 0; i < 4; i++) step();
  }

  void step(const LaneEvent& lane0 = {}, const LaneEvent& lane1 = {}) {
    drive(0, lane0);
    drive(1, lane1);
    tick();
  }

  void drive(int lane, const LaneEvent& e) {
    if (e.valid && open_) {
      int i = reference::kPairCameras[e.pair][0], j = reference::kPairCameras[e.pair][1];
      int xg = e.col + (lane ? lane1_base_ : 0);
      if (!box_.contains(xg, e.line) && e.y_lo < white_[j] && e.y_hi < white_[i])
        reference::add_event(table_, e.pair, e.y_lo, e.y_hi);
    }
    if (lane == 0) {
      top_.event0_valid = e.valid;
      top_.event0_pair = e.pair;
      top_.event0_y_lo = e.y_lo;
      top_.event0_y_hi = e.y_hi;
      top_.event0_col = e.col;
      top_.event0_line = e.line;
    } else {
      top_.event1_valid = e.valid;
      top_.event1_pair = e.pair;
      top_.event1_y_lo = e.y_lo;
      top_.event1_y_hi = e.y_hi;
      top_.event1_col = e.col;
      top_.event1_line = e.line;
    }
  }

  Gains output_gains() const {
    Gains g;
    for (int c = 0; c < 4; c++) g[c] = (top_.gains >> (10 * c)) & 0x3ff;
    return g;
  }

  // One clock. The page and the update unit's load are registered reads,
  // so page_data follows page_addr by a cycle; the status link stays busy
  // for a handshake's round trip.
  void tick() {
    top_.status_busy = busy_ > 0;
    top_.eval();
    if (top_.status_send) {
      Sent s{static_cast<int>(top_.status_data >> 16) & 31, static_cast<int>(top_.status_data & 0xffff), cycle_};
      sent_.push_back(s);
      busy_ = 10 + rng_() % 11;
      // every message written reaches the sender as written, MATCH_STATUS with its count
      bool ok = !pending_.empty();
      if (ok) {
        const Write& w = pending_.front();
        int address = static_cast<int>((w.data >> 16) & 31), value = static_cast<int>(w.data & 0xffff);
        if (address == 0) value = (value & 0xff) | (pending_count_.front() << 8);
        ok = s.address == address && s.value == value;
        pending_.erase(pending_.begin());
        pending_count_.erase(pending_count_.begin());
      }
      checks.expect("path_sender", ok, "message 0x%02x %04x at cycle %ld not as written", s.address, s.value, cycle_);
    }
    const unsigned page_addr = top_.page_addr;
    top_.clk = 1;
    top_.eval();
    cycle_++;
    if (assertion_cycle_ < 0 && Verilated::gotFinish()) assertion_cycle_ = cycle_;
    top_.page_data = regs_.reg[0x100 + page_addr];
    top_.clk = 0;
    top_.eval();

    if (busy_ > 0) busy_--;
    if (top_.const_we) {
      Write w{top_.const_lanes, top_.const_addr, top_.const_data, cycle_};
      writes_.push_back(w);
      if (w.addr == kMessageWrite) {
        pending_.push_back(w);
        if (((w.data >> 16) & 31) == 0) status_count_++;
        pending_count_.push_back(((w.data >> 16) & 31) == 0 ? status_count_ & 0xff : -1);
      }
      // the update unit takes each write at the next edge
      switch (w.addr) {
        case kGainsWrite:
          gains_before_ = gains_;
          gains_ = svm::match::unpack_gains(static_cast<int64_t>(w.data));
          gains_window_end_ = cycle_ + 2;
          break;
        case kWhiteWrite:
          for (int c = 0; c < 4; c++) white_[c] = static_cast<int>((w.data >> (8 * c)) & 0xff);
          break;
        case kOutlineWrite: outline_held_ = w.data & 1; break;
        case kClearWrite: table_ = Table{}; break;
        case kFootprint: box_ = svm::match::unpack_footprint(static_cast<int64_t>(w.data)); break;
        case kLaneBase:
          if (w.lanes & 2) lane1_base_ = static_cast<int>(w.data & 0x1ff);
          break;
        default: break;
      }
    }
    if (top_.lane_start) {
      lane_starts_++;
      valid_ = top_.lane_cam_valid;
      outline_measured_ = outline_held_;
      open_ = true;
    }

    // The gains follow the gains write and nothing else.
    Gains now = output_gains();
    bool ok = now == gains_ || (cycle_ <= gains_window_end_ && now == gains_before_);
    checks.expect("path_gains_only", ok, "gains %s at cycle %ld, the last write %s", gains_text(now).c_str(),
                  cycle_, gains_text(gains_).c_str());

    top_.go_valid = 0;
    top_.swap_done_valid = 0;
    top_.event0_valid = 0;
    top_.event1_valid = 0;
  }

  Vupdate_path_tb top_;
  std::mt19937 rng_;
  svm::RegisterFile regs_;
  long cycle_ = 0, assertion_cycle_ = -1, gains_window_end_ = 0;
  unsigned frame_number_ = 0x40;
  std::vector<Write> writes_, pending_;
  std::vector<int> pending_count_;
  std::vector<Sent> sent_;
  int lane_starts_ = 0, busy_ = 0;
  long status_count_ = 0;
  Table table_{};
  unsigned valid_ = 0;
  bool outline_held_ = false, outline_measured_ = false, open_ = false;
  Gains gains_{512, 512, 512, 512}, gains_before_{512, 512, 512, 512};
  std::array<int, 4> white_{255, 255, 255, 255};
  svm::match::Footprint box_;
  int lane1_base_ = 0;

 public:
  struct Stats {
    long moved = 0, no_pair = 0, no_outline = 0, split = 0, valid_empty = 0, count_saturated = 0;
    long range_clamped = 0, step_clamped = 0, restarts = 0, a_zero = 0, ratio_top = 0;
  } stats_;
  long longest_start_ = 0;
};

// a frame's registers, mode and setup at random, with the corners of the rule
Plan random_plan(std::mt19937& rng, int index) {
  auto chance = [&](int percent) { return static_cast<int>(rng() % 100) < percent; };
  Plan plan;
  plan.regs = fs_cases::random_view(rng);
  svm::RegisterFile& r = plan.regs;
  int mode_pick = rng() % 20;
  plan.mode = mode_pick < 11 ? reference::kAuto : mode_pick < 14 ? reference::kOff
              : mode_pick < 17 ? reference::kFreeze : reference::kManual;

  reference::Setup& s = plan.setup;
  s.min_count = chance(70) ? 1 + rng() % 40 : chance(50) ? 1 + rng() % 400 : 1;
  s.step = chance(60) ? 10 : rng() % 256;
  if (chance(40)) {
    s.gain_min = rng() % 700;
    s.gain_max = s.gain_min + rng() % (1024 - s.gain_min);
  }
  s.clip_high = chance(60) ? 240 : rng() % 256;

  for (int c = 0; c < 4; c++) {
    int pick = rng() % 6;
    r.reg[kManualGain + c] = pick == 0 ? rng() % 1024 : pick == 1 ? (rng() % 2 ? 0 : 1023)
                             : pick == 2 ? s.gain_min - 2 + rng() % 5 : 350 + rng() % 450;
    r.reg[kManualGain + c] &= 0x3ff;
    // camera enables, so that V takes every value
    if (chance(10)) r.reg[0x100 + 0x20 * c + 14] = 0;
  }
  if (chance(20)) r.reg[kOutlineCount] = 0;
  plan.complete = chance(85) ? 0xf : rng() % 16;
  plan.swap_first = !chance(15);
  // measurement kinds: 0 random counts, 1 the ring, 2 two opposite zones,
  // 3 a camera with A = 0, 4 a camera at the top ratio, 5 none, 6 every pair
  const int kinds[] = {0, 0, 1, 1, 2, 3, 4, 5, 6, 6, 6};
  plan.events = kinds[rng() % 11];
  if (chance(10)) {
    plan.restart_at = rng() % 4700;
    plan.restart_regs = fs_cases::random_view(rng);
    for (int c = 0; c < 4; c++) plan.restart_regs.reg[kManualGain + c] = rng() % 1024;
    if (chance(30)) plan.restart_regs.reg[kOutlineCount] = 0;
    plan.restart_mode = rng() % 4;
  }
  char name[64];
  std::snprintf(name, sizeof name, "frame %d", index);
  plan.name = name;
  return plan;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::threadContextp()->fatalOnError(false);
  uint32_t seed = 1;
  long frames = 200;
  if (const char* s = Verilated::commandArgsPlusMatch("seed=")) {
    if (*s) seed = static_cast<uint32_t>(std::strtoul(s + 6, nullptr, 0));
  }
  if (const char* s = Verilated::commandArgsPlusMatch("frames=")) {
    if (*s) frames = std::strtol(s + 8, nullptr, 0);
  }
  if (const char* s = Verilated::commandArgsPlusMatch("failures=")) {
    if (*s) checks.print_failures(std::strtol(s + 10, nullptr, 0));
  }
  if (const char* s = Verilated::commandArgsPlusMatch("trace")) trace = *s != 0;
  Bench bench(seed);
  std::mt19937& rng = bench.rng();

  // A first frame in manual sets known gains, since the V and outline bit
  // of the first measurement after power-up are not specified.
  Plan first = random_plan(rng, 0);
  first.mode = reference::kManual;
  first.restart_at = -1;
  bench.frame(first, false);

  bool next_auto = false;
  for (long k = 1; k <= frames; k++) {
    Plan plan = random_plan(rng, static_cast<int>(k));
    // Two opposite zones, A = 0 and the top ratio only show in an auto
    // update of a full V with an outline, so such a measurement mostly gets one.
    if (next_auto) plan.mode = reference::kAuto;
    next_auto = false;
    if (k == frames / 2 + 1 || k == frames / 3 + 1) plan.restart_at = -1;
    if (plan.events >= 2 && plan.events <= 4 && rng() % 4) {
      plan.complete = 0xf;
      for (int c = 0; c < 4; c++) plan.regs.reg[0x100 + 0x20 * c + 14] = 1;
      if (plan.regs.reg[0x19F] == 0) plan.regs.reg[0x19F] = 4;
      plan.restart_at = -1;
      next_auto = true;
    }
    // one measurement with V empty
    if (k == frames / 3) {
      plan.complete = 0;
      plan.restart_at = -1;
      next_auto = true;
    }
    // The count saturates in one frame of each run, under unit gains and
    // white levels of 240.
    if (k == frames / 2) {
      plan.count_saturation = true;
      plan.mode = reference::kManual;
      plan.restart_at = -1;
      plan.setup.clip_high = 240;
      for (int c = 0; c < 4; c++) plan.regs.reg[0x198 + c] = 512;
    }
    bench.frame(plan, true);
  }
  const Bench::Stats& s = bench.stats_;
  std::printf("update path: %ld frames, %ld cycles, lane start at most %ld cycles after go; in auto %ld moved, "
              "NO_PAIR %ld, NO_OUTLINE %ld, SPLIT %ld, V empty %ld, A = 0 %ld, ratio at its top %ld; %ld counts "
              "saturated, %ld gains at a range end, %ld steps at the limit, %ld restarts\n",
              frames + 1, bench.cycle(), bench.longest_start_, s.moved, s.no_pair, s.no_outline, s.split,
              s.valid_empty, s.a_zero, s.ratio_top, s.count_saturated, s.range_clamped, s.step_clamped, s.restarts);
  // every corner of the rule was reached
  const std::pair<const char*, long> corners[] = {
      {"a move in auto", s.moved},       {"NO_PAIR", s.no_pair},
      {"NO_OUTLINE", s.no_outline},      {"SPLIT", s.split},
      {"V empty", s.valid_empty},        {"A = 0", s.a_zero},
      {"the top ratio", s.ratio_top},    {"a saturated count", s.count_saturated},
      {"a gain at a range end", s.range_clamped}, {"a step at the limit", s.step_clamped},
      {"a restart", s.restarts}};
  for (const auto& [corner, count] : corners)
    checks.expect("path_coverage", count > 0, "no frame with %s", corner);
  checks.expect("rtl_assertions", bench.assertion_cycle() < 0, "an assertion fired first at cycle %ld",
                bench.assertion_cycle());
  return checks.report("update path");
}
