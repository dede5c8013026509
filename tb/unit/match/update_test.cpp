// match_update: load select, constant writes, intake, partner test, status sender and resets
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vmatch_update_tb.h"
#include "match_reference.hpp"
#include "verilated.h"

using reference::Footprint;
using reference::Gains;
using reference::Table;

namespace {

// constant addresses
constexpr int kLaneBase = 143, kGainManual = 148, kFootprint = 149;
constexpr int kOutlineWrite = 150, kGainsWrite = 151, kWhiteWrite = 152, kClearWrite = 153, kMessageWrite = 154;

// load selects
constexpr int kSelectCount = 0x00, kSelectLow = 0x08, kSelectHigh = 0x10, kSelectGain = 0x18;
constexpr int kSelectValid = 0x1C, kSelectMode = 0x1D, kSelectOutline = 0x1E;
constexpr int kSelectStep = 0x20, kSelectMinCount = 0x21, kSelectGainMin = 0x22, kSelectGainMax = 0x23;
constexpr int kSelectClipHigh = 0x24;

// program timing as the generator schedules it
constexpr int kFirstTableLoad = 8;
constexpr int kMessageSpacing = 40;
constexpr int kProgramCycles = 4500;
constexpr int kStatusMessages = 17;

// The contract gives no latency for a write or a pulse to show in a load,
// so loads of a field are judged from this many cycles after its last change.
constexpr int kSettle = 4;
// the clear sequence takes six cycles
constexpr int kClearCycles = 6;
// a message leaves within this many cycles of being written or of the link going free
constexpr int kMessageLatency = 4;

reference::Checks checks;

struct LaneEvent {
  bool valid = false;
  int pair = 0, y_lo = 0, y_hi = 0, col = 0, line = 0;
};

struct Message {
  int address = 0, value = 0;
  int count = -1;  // update count that a MATCH_STATUS must carry, -1 if unknown
  long cycle = 0;
};

uint64_t pack_gains(const Gains& g) {
  uint64_t word = 0;
  for (int c = 0; c < 4; c++) word |= uint64_t(g[c] & 0x3ff) << (10 * c);
  return word;
}

uint64_t pack_white(const std::array<int, 4>& w) {
  uint64_t word = 0;
  for (int c = 0; c < 4; c++) word |= uint64_t(w[c] & 0xff) << (8 * c);
  return word;
}

std::string gains_text(const Gains& g) {
  char text[64];
  std::snprintf(text, sizeof text, "%d %d %d %d", g[0], g[1], g[2], g[3]);
  return text;
}

class Bench {
 public:
  // What the program does between one go and the lane start. The bench
  // plays frame_setup: it loads the inputs from slot 8, clears the table,
  // writes the gains, the white levels and the outline bit, and sends 17
  // status messages MESSAGE_SPACING apart.
  struct Frame {
    int mode = reference::kAuto;
    std::optional<Gains> gains;  // the gains the program writes, those in use if empty
    std::optional<std::array<int, 4>> white;  // levels written, the rule's of the new gains if empty
    bool write_white = true, write_outline = true;
    bool outline = true;
    Footprint box;
    int lane_width = 480;
    unsigned cam_valid = 0xf;
    long gap = kProgramCycles;
    bool start = true;
    int stop_before = 0;  // the program ends at this write (a reset follows), 0 for a whole run
  };

  explicit Bench(uint32_t seed) : rng_(seed) {
    top_.clk = 0;
    top_.por_n = 0;
    top_.rst_n = 0;
    apply_setup(setup_);
    top_.eval();
    tick();
    tick();
    top_.por_n = 1;
    top_.rst_n = 1;
    after_reset();
    tick();
  }

  std::mt19937& rng() { return rng_; }
  const reference::Setup& setup() const { return setup_; }
  const Gains& gains() const { return gains_; }
  const std::array<int, 4>& white() const { return white_; }
  long cycle() const { return cycle_; }
  int lane_width() const { return lane_width_; }
  const Table& table() const { return table_; }
  const Footprint& box() const { return box_; }
  bool open() const { return open_; }
  long assertion_cycle() const { return assertion_cycle_; }

  void apply_setup(const reference::Setup& s) {
    setup_ = s;
    top_.match_step = s.step;
    top_.clip_high = s.clip_high;
    top_.min_count = s.min_count;
    top_.gain_min = s.gain_min;
    top_.gain_max = s.gain_max;
  }

  // the check that answers for the table of the events that follow
  void measuring(const std::string& check) { measure_check_ = check; }

  // one cycle with an event on either lane
  void step(const LaneEvent& lane0 = {}, const LaneEvent& lane1 = {}) {
    drive_event(0, lane0);
    drive_event(1, lane1);
    tick();
  }

  void idle(long cycles) {
    for (long i = 0; i < cycles; i++) step();
  }

  // one load: the field of the select is in load_data one cycle later,
  // and nothing reaches load_data before the edge
  uint64_t load(int select) {
    uint64_t before = top_.load_data;
    top_.load_select = select;
    load_driven_ = true;
    top_.eval();
    checks.expect("load_registered", top_.load_data == before,
                  "load_data moved from %012llx to %012llx on select 0x%02x before the clock edge",
                  static_cast<unsigned long long>(before), static_cast<unsigned long long>(top_.load_data), select);
    bool known = false;
    uint64_t want = expected_field(select, known);
    tick();
    last_load_known_ = known;
    last_load_want_ = want;
    return top_.load_data;
  }

  // a load compared with the field, when the bench knows it
  void check_load(const std::string& check, int select) {
    uint64_t got = load(select);
    if (!last_load_known_) return;
    checks.expect(check, got == last_load_want_, "select 0x%02x reads %llu, expected %llu (cycle %ld)", select,
                  static_cast<unsigned long long>(got), static_cast<unsigned long long>(last_load_want_), cycle_);
  }

  // every field of the table
  void check_table(const std::string& check) {
    std::vector<int> selects;
    for (int p = 0; p < reference::kPairs; p++)
      for (int base : {kSelectCount, kSelectLow, kSelectHigh}) selects.push_back(base + p);
    std::shuffle(selects.begin(), selects.end(), rng_);
    for (int s : selects) check_load(check, s);
  }

  // what the program loads at slot 8 and after
  void check_inputs(const std::string& table_check) {
    check_table(table_check);
    for (int c = 0; c < 4; c++) check_load("load_gains", kSelectGain + c);
    check_load("load_valid", kSelectValid);
    check_load("load_mode", kSelectMode);
    check_load("load_outline", kSelectOutline);
    for (int s : {kSelectStep, kSelectMinCount, kSelectGainMin, kSelectGainMax, kSelectClipHigh})
      check_load("load_setup", s);
  }

  // A frame event and the program that follows it.
  void go(const Frame& frame, const LaneEvent& lane0 = {}, const LaneEvent& lane1 = {}) {
    top_.go_valid = 1;
    top_.go_mode = frame.mode;
    open_ = false;
    step(lane0, lane1);
    mode_ = frame.mode;
    mode_known_ = true;
    changed();
    long go_cycle = cycle_;
    while (cycle_ - go_cycle < kFirstTableLoad) random_cycle(false);
    check_inputs(measure_check_);
    stray_check_ = "message_data";
    long t = cycle_ - go_cycle;

    // the program's writes in its order, each on a slot of its own
    Gains next = frame.gains ? *frame.gains : gains_;
    std::map<long, int> plan;
    auto place = [&](long slot, int what) {
      while (plan.count(slot)) slot++;
      plan[slot] = what;
      return slot;
    };
    long clear_at = place(t + 1 + rng_() % 200, kClearWrite);
    long gains_at = place(clear_at + 1 + rng_() % 100, kGainsWrite);
    place(gains_at + 1 + rng_() % 50, kWhiteWrite);
    place(t + 1 + rng_() % 2000, kOutlineWrite);
    place(t + 1 + rng_() % 2000, kFootprint);
    long base_at = t + 1 + rng_() % 2000;
    for (int lane = 0; lane < 4; lane++) base_at = place(base_at, 1000 + lane) + 1;
    long message_at = gains_at + 1 + rng_() % 60;
    for (int m = 0; m < kStatusMessages; m++) {
      message_at = place(message_at, 2000 + m);
      message_at += kMessageSpacing + rng_() % 20;
    }
    std::vector<Message> messages = program_messages(next);

    while (cycle_ - go_cycle < frame.gap) {
      t = cycle_ - go_cycle;
      auto action = plan.find(t);
      if (action == plan.end()) {
        random_cycle(true);
        continue;
      }
      int what = action->second;
      if (what == frame.stop_before) return;
      if (what == kClearWrite) {
        write_constant(0, kClearWrite, rng_());
      } else if (what == kGainsWrite) {
        write_constant(0, kGainsWrite, pack_gains(next));
      } else if (what == kWhiteWrite && frame.write_white) {
        std::array<int, 4> levels;
        for (int c = 0; c < 4; c++) levels[c] = reference::white_level(setup_.clip_high, setup_.gain_min, next[c]);
        write_constant(0, kWhiteWrite, pack_white(frame.white ? *frame.white : levels));
      } else if (what == kOutlineWrite && frame.write_outline) {
        write_constant(0, kOutlineWrite, (uint64_t(rng_()) << 1) | (frame.outline ? 1 : 0));
      } else if (what == kFootprint) {
        write_constant(1, kFootprint, frame.box.word());
      } else if (what >= 1000 && what < 1004) {
        write_constant(1u << (what - 1000), kLaneBase, uint64_t(what - 1000) * frame.lane_width);
      } else if (what >= 2000) {
        const Message& m = messages[what - 2000];
        write_message(m.address, m.value);
      } else {
        random_cycle(true);
      }
    }

    // the table is empty and the new gains are in use by the lane start
    check_table("write_clear");
    for (int c = 0; c < 4; c++) check_load("write_gains", kSelectGain + c);
    if (frame.start) lane_start(frame.cam_valid);
  }

  void lane_start(unsigned cam_valid) {
    top_.lane_start = 1;
    top_.cam_valid = cam_valid;
    step();
    valid_ = cam_valid;
    valid_known_ = true;
    outline_measured_ = outline_held_;
    outline_known_ = outline_held_known_;
    open_ = true;
    changed();
  }

  // constant bus write, one cycle
  void write_constant(unsigned lanes, int address, uint64_t data) {
    top_.const_we = 1;
    top_.const_lanes = lanes;
    top_.const_addr = address;
    top_.const_data = data & ((uint64_t{1} << 48) - 1);
    const uint64_t word = data & ((uint64_t{1} << 48) - 1);
    if (address == kGainsWrite) {
      gains_old_ = gains_;
      for (int c = 0; c < 4; c++) gains_[c] = static_cast<int>((word >> (10 * c)) & 0x3ff);
      gains_window_end_ = cycle_ + 1 + kSettle;
    }
    tick();
    switch (address) {
      case kLaneBase:
        if (lanes & 2) lane_width_ = static_cast<int>(word & 0x1ff);
        break;
      case kFootprint:
        box_ = {static_cast<int>(word & 0xfff), static_cast<int>((word >> 12) & 0xfff),
                static_cast<int>((word >> 24) & 0xfff), static_cast<int>((word >> 36) & 0xfff)};
        break;
      case kOutlineWrite:
        outline_held_ = word & 1;
        outline_held_known_ = true;
        break;
      case kWhiteWrite:
        for (int c = 0; c < 4; c++) white_[c] = static_cast<int>((word >> (8 * c)) & 0xff);
        break;
      case kClearWrite:
        table_ = Table{};
        settled_at_ = std::max(settled_at_, cycle_ + kClearCycles + kSettle);
        break;
      case kMessageWrite: {
        Message m{static_cast<int>((word >> 16) & 31), static_cast<int>(word & 0xffff), -1, cycle_};
        if (held_ && held_->address == 0) count_known_ = false;
        if (m.address == 0) {
          count_ = (count_ + 1) & 0xff;
          m.count = count_known_ ? count_ : -1;
        }
        held_ = m;
        break;
      }
      default:
        break;
    }
    changed();
  }

  void write_message(int address, int value) {
    write_constant(0, kMessageWrite, (uint64_t(address & 31) << 16) | uint64_t(value & 0xffff));
  }

  // a write to an address that the update unit does not decode
  void noise_write() {
    int a;
    do a = rng_() % 256;
    while (a == kLaneBase || a == kFootprint || (a >= kOutlineWrite && a <= kMessageWrite));
    write_constant(rng_() % 16, a, (uint64_t(rng_()) << 16) ^ rng_());
  }

  // reset of warp_clk alone, with transfers offered while it lasts
  void reset(int cycles, bool offer = true) {
    top_.rst_n = 0;
    gains_ = gains_old_ = {512, 512, 512, 512};
    for (int i = 0; i < cycles; i++) {
      if (offer && i % 2 == 0) {
        // none of these may be taken
        top_.const_we = 1;
        top_.const_lanes = 0;
        top_.const_addr = kOutlineWrite + rng_() % 5;
        top_.const_data = (uint64_t(rng_()) << 16) ^ rng_();
        drive_event(0, random_event_raw());
        drive_event(1, random_event_raw());
      }
      tick();
    }
    top_.rst_n = 1;
    after_reset();
  }

  // power-up reset
  void power_up() {
    top_.por_n = 0;
    top_.rst_n = 0;
    gains_ = gains_old_ = {512, 512, 512, 512};
    tick();
    tick();
    top_.por_n = 1;
    top_.rst_n = 1;
    after_reset();
    count_ = 0;
    count_known_ = true;
  }

  // Messages still held must have gone out.
  void drain_messages(const char* check) {
    for (int i = 0; i < 100 && held_; i++) step();
    checks.expect(check, !held_, "message 0x%02x %04x written at cycle %ld never left", held_ ? held_->address : 0,
                  held_ ? held_->value : 0, held_ ? held_->cycle : 0L);
    held_.reset();
  }

  void hold_busy(bool on) { hold_busy_ = on; }
  bool message_held() const { return held_.has_value(); }
  void expect_count_check(const std::string& check) { count_check_ = check; }
  void stray_check(const std::string& check) { stray_check_ = check; }
  void data_check(const std::string& check) { data_check_ = check; }
  long strays() const { return strays_; }

  // the footprint test in lane columns
  bool outside(int lane, int col, int line) const { return !box_.contains(col + (lane ? lane_width_ : 0), line); }

  LaneEvent random_event_raw() {
    LaneEvent e;
    e.valid = true;
    e.pair = rng_() % 6;
    e.y_lo = rng_() % 256;
    e.y_hi = rng_() % 256;
    e.col = rng_() % 512;
    e.line = rng_() % 2048;
    return e;
  }

 private:
  // state after a reset of warp_clk
  void after_reset() {
    table_ = Table{};
    gains_ = {512, 512, 512, 512};
    gains_old_ = gains_;
    white_ = {255, 255, 255, 255};
    open_ = false;
    held_.reset();
    valid_known_ = mode_known_ = outline_known_ = outline_held_known_ = false;
    box_ = Footprint{4095, 0, 4095, 0};
    // the clear sequence after the reset
    settled_at_ = cycle_ + 1 + kClearCycles + kSettle;
  }

  void changed() { settled_at_ = std::max(settled_at_, cycle_ + kSettle); }

  // An idle cycle of the program: now and then a write that the update
  // unit ignores, or a load.
  void random_cycle(bool noise) {
    int r = rng_() % 16;
    if (noise && r == 0) {
      noise_write();
    } else if (noise && r == 1) {
      write_constant(rng_() % 16, kGainManual, (uint64_t(rng_()) << 16) ^ rng_());
    } else if (r < 4) {
      check_load("load_random", rng_() % 64);
    } else {
      step();
    }
  }

  // messages of one program run: the gains, counts and differences, MATCH_STATUS last
  std::vector<Message> program_messages(const Gains& next) {
    std::vector<Message> list;
    for (int c = 0; c < 4; c++) list.push_back({0x04 + c, next[c]});
    for (int p = 0; p < 6; p++) list.push_back({0x08 + p, static_cast<int>(rng_() % 65536)});
    for (int p = 0; p < 6; p++) list.push_back({0x10 + p, static_cast<int>(rng_() % 65536)});
    list.push_back({0x00, static_cast<int>(rng_() % 65536)});
    return list;
  }

  // the field of a select as the state stands, known = false where it is
  // not settled or not specified
  uint64_t expected_field(int select, bool& known) const {
    known = cycle_ >= settled_at_;
    if (select < 0x18) {
      int kind = select >> 3, p = select & 7;
      if (p >= reference::kPairs) return 0;
      const reference::PairEntry& e = table_[p];
      return kind == 0 ? e.n : kind == 1 ? e.s_lo : e.s_hi;
    }
    if (select < kSelectValid) return static_cast<uint64_t>(gains_[select - kSelectGain]);
    switch (select) {
      case kSelectValid:
        known = known && valid_known_;
        return valid_;
      case kSelectMode:
        known = known && mode_known_;
        return static_cast<uint64_t>(mode_);
      case kSelectOutline:
        known = known && outline_known_;
        return outline_measured_ ? 1 : 0;
      case kSelectStep: known = true; return static_cast<uint64_t>(setup_.step);
      case kSelectMinCount: known = true; return static_cast<uint64_t>(setup_.min_count);
      case kSelectGainMin: known = true; return static_cast<uint64_t>(setup_.gain_min);
      case kSelectGainMax: known = true; return static_cast<uint64_t>(setup_.gain_max);
      case kSelectClipHigh: known = true; return static_cast<uint64_t>(setup_.clip_high);
      default: known = true; return 0;
    }
  }

  // Events are counted by the bench as they are driven: outside the
  // footprint, below the written white levels and only while measurement
  // is open.
  void drive_event(int lane, const LaneEvent& e) {
    if (e.valid && open_ && top_.rst_n) {
      int xg = e.col + (lane == 1 ? lane_width_ : 0);
      int i = reference::kPairCameras[e.pair][0], j = reference::kPairCameras[e.pair][1];
      if (!box_.contains(xg, e.line) && e.y_lo < white_[j] && e.y_hi < white_[i])
        reference::add_event(table_, e.pair, e.y_lo, e.y_hi);
    }
    if (e.valid) changed();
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

  // One clock. Inputs that mean nothing outside their pulse move every
  // cycle, the status link is busy for a handshake's round trip and in
  // reset, and what the edge takes is looked at before it.
  void tick() {
    if (!top_.go_valid) top_.go_mode = rng_() % 4;
    if (!top_.lane_start) top_.cam_valid = rng_() % 16;
    if (!load_driven_) top_.load_select = rng_() % 256;
    top_.status_busy = busy_ > 0 || hold_busy_ || !top_.rst_n;
    top_.eval();
    if (link_busy_ && !top_.status_busy) free_since_ = cycle_;
    link_busy_ = top_.status_busy;

    if (top_.status_send) {
      if (top_.status_busy)
        checks.expect("message_handshake", false, "status_send with status_busy at cycle %ld", cycle_);
      else
        take_message();
    }
    if (held_ && !top_.status_busy && top_.rst_n) {
      long since = std::max(held_->cycle, free_since_);
      if (cycle_ - since > kMessageLatency) {
        checks.expect("message_busy", false, "message 0x%02x held %ld cycles with the link free", held_->address,
                      cycle_ - since);
        held_.reset();
      }
    }

    top_.clk = 1;
    top_.eval();
    cycle_++;
    if (assertion_cycle_ < 0 && Verilated::gotFinish()) assertion_cycle_ = cycle_;
    top_.clk = 0;
    top_.eval();

    if (busy_ > 0) busy_--;

    // only the gains write moves the gains
    Gains now = output_gains();
    bool ok = now == gains_ || (cycle_ <= gains_window_end_ && now == gains_old_);
    checks.expect("write_gains_only", ok, "gains %s at cycle %ld, expected %s", gains_text(now).c_str(), cycle_,
                  gains_text(gains_).c_str());

    top_.go_valid = 0;
    top_.lane_start = 0;
    top_.const_we = 0;
    top_.const_lanes = rng_() % 16;
    top_.const_addr = rng_() % 256;
    top_.const_data = (uint64_t(rng_()) << 16) ^ rng_();
    top_.event0_valid = 0;
    top_.event1_valid = 0;
    load_driven_ = false;
  }

  void take_message() {
    int address = static_cast<int>(top_.status_data >> 16) & 31, value = static_cast<int>(top_.status_data & 0xffff);
    busy_ = 10 + rng_() % 11;
    if (!held_) {
      strays_++;
      checks.expect(stray_check_, false, "message 0x%02x %04x at cycle %ld with none written", address, value,
                    cycle_);
      return;
    }
    const Message& m = *held_;
    long since = std::max(m.cycle, free_since_);
    checks.expect("message_busy", cycle_ - since <= kMessageLatency, "message 0x%02x left %ld cycles after it could",
                  m.address, cycle_ - since);
    if (m.address != 0) {
      checks.expect(data_check_, address == m.address && value == m.value,
                    "message 0x%02x %04x, written 0x%02x %04x", address, value, m.address, m.value);
    } else {
      checks.expect(data_check_, address == 0 && (value & 0xff) == (m.value & 0xff),
                    "MATCH_STATUS as 0x%02x %04x, written %04x", address, value, m.value);
      int count = value >> 8;
      if (m.count >= 0 && count_known_) {
        checks.expect(count_check_, count == m.count, "update count %d, expected %d", count, m.count);
        if (count_check_ != "message_count")
          checks.expect("message_count", count == m.count, "update count %d, expected %d", count, m.count);
      } else {
        count_ = count;
        count_known_ = true;
      }
      count_check_ = "message_count";
    }
    held_.reset();
  }

  Vmatch_update_tb top_;
  std::mt19937 rng_;
  reference::Setup setup_;
  Table table_{};
  Gains gains_{512, 512, 512, 512}, gains_old_{512, 512, 512, 512};
  std::array<int, 4> white_{255, 255, 255, 255};
  long gains_window_end_ = 0;
  unsigned valid_ = 0;
  int mode_ = 0;
  bool outline_held_ = false, outline_measured_ = false;
  bool valid_known_ = false, mode_known_ = false, outline_known_ = false, outline_held_known_ = false;
  Footprint box_{4095, 0, 4095, 0};
  int lane_width_ = 480;
  bool open_ = false;
  long cycle_ = 0, settled_at_ = 0;
  long assertion_cycle_ = -1;
  bool load_driven_ = false, last_load_known_ = false;
  uint64_t last_load_want_ = 0;
  std::optional<Message> held_;
  int count_ = 0;
  bool count_known_ = true;
  long strays_ = 0;
  int busy_ = 0;
  bool hold_busy_ = false, link_busy_ = true;
  long free_since_ = 0;
  std::string measure_check_ = "intake_random";
  std::string count_check_ = "message_count";
  std::string stray_check_ = "message_data";
  std::string data_check_ = "message_data";
};

using Frame = Bench::Frame;

// event streams

LaneEvent event_of(int pair, int y_lo, int y_hi, int col, int line) { return {true, pair, y_lo, y_hi, col, line}; }

LaneEvent random_event(Bench& bench, int lane, int pair = -1) {
  std::mt19937& rng = bench.rng();
  LaneEvent e;
  e.valid = true;
  e.pair = pair >= 0 ? pair : rng() % 6;
  e.y_lo = rng() % 256;
  e.y_hi = rng() % 256;
  do {
    e.col = rng() % bench.lane_width();
    e.line = rng() % 1080;
  } while (!bench.outside(lane, e.col, e.line) && rng() % 64);
  return e;
}

// Both lanes at their fastest, one event each every two cycles, in phase or
// a cycle apart.
void random_stream(Bench& bench, long events, bool in_phase) {
  std::mt19937& rng = bench.rng();
  for (long i = 0; i < events; i += 2) {
    LaneEvent a = random_event(bench, 0), b = random_event(bench, 1);
    if (rng() % 3 == 0) b.pair = a.pair;
    if (in_phase) {
      bench.step(a, b);
      bench.step();
    } else {
      bench.step(a);
      bench.step({}, b);
    }
  }
  bench.idle(3);
}

// Sends the events over both lanes at full rate, outside the footprint.
void send_events(Bench& bench, std::vector<LaneEvent> events) {
  std::mt19937& rng = bench.rng();
  std::shuffle(events.begin(), events.end(), rng);
  for (size_t i = 0; i < events.size(); i += 2) {
    LaneEvent a = events[i];
    LaneEvent b = i + 1 < events.size() ? events[i + 1] : LaneEvent{};
    for (int lane = 0; lane < 2; lane++) {
      LaneEvent& e = lane ? b : a;
      do {
        e.col = rng() % bench.lane_width();
        e.line = rng() % 1080;
      } while (!bench.outside(lane, e.col, e.line));
    }
    if (rng() % 2) {
      bench.step(a, b);
      bench.step();
    } else {
      bench.step(a);
      bench.step({}, b);
    }
  }
  bench.idle(3);
}

Frame frame_of(int mode = reference::kFreeze) {
  Frame f;
  f.mode = mode;
  return f;
}

Frame gains_frame(const Gains& gains) {
  Frame f;
  f.gains = gains;
  return f;
}

// Every pair gets each side exactly at its partner's level and one below it,
// alone and both together. A kind comes as often as its weight, so the count
// of the pair tells which kinds were taken: 2, 8 and 16 are below both
// levels, 1, 4 and 32 are not. A level of 0 has nothing below it.
void partner_edges(Bench& bench, const char* check, const char* name) {
  const std::array<int, 4> level = bench.white();
  std::vector<LaneEvent> events;
  for (int p = 0; p < reference::kPairs; p++) {
    int lo_level = level[reference::kPairCameras[p][1]], hi_level = level[reference::kPairCameras[p][0]];
    const int kinds[6][3] = {{1, lo_level, hi_level / 2},      {2, lo_level - 1, hi_level / 2},
                             {4, lo_level / 2, hi_level},      {8, lo_level / 2, hi_level - 1},
                             {16, lo_level - 1, hi_level - 1}, {32, lo_level, hi_level}};
    for (const auto& kind : kinds)
      if (kind[1] >= 0 && kind[2] >= 0)
        for (int k = 0; k < kind[0]; k++) events.push_back(event_of(p, kind[1], kind[2], 0, 0));
  }
  send_events(bench, events);

  // The bench's own table must take exactly the kinds below both levels.
  const Table& table = bench.table();
  for (int p = 0; p < reference::kPairs; p++) {
    int lo_level = level[reference::kPairCameras[p][1]], hi_level = level[reference::kPairCameras[p][0]];
    uint64_t want = lo_level > 0 && hi_level > 0 ? 26 : 0;
    checks.expect(check, table[p].n == want, "%s, pair %d at levels %d and %d: the bench takes %llu, the case %llu",
                  name, p, lo_level, hi_level, static_cast<unsigned long long>(table[p].n),
                  static_cast<unsigned long long>(want));
  }
}

// load select

void load_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);

  // every select against the table and gains of known events, in and out
  // of measurement
  for (int round = 0; round < 12; round++) {
    reference::Setup random_setup;
    random_setup.step = rng() % 256;
    random_setup.min_count = rng() % 65536;
    random_setup.clip_high = rng() % 256;
    random_setup.gain_min = rng() % 1024;
    random_setup.gain_max = rng() % 1024;
    if (round % 3 == 0) random_setup.clip_high = 255;
    bench.apply_setup(random_setup);
    Gains g;
    for (int& x : g) x = rng() % 1024;
    Frame f = gains_frame(g);
    f.mode = rng() % 4;
    f.cam_valid = rng() % 16;
    f.outline = rng() % 2;
    bench.measuring("load_table");
    bench.go(f);
    bench.measuring("load_table");
    random_stream(bench, 400 + rng() % 400, round % 2);
    bench.idle(kSettle);
    for (int select = 0; select < 256; select++) {
      bool mapped = (select < 0x18 && (select & 7) < 6) || (select >= 0x18 && select <= 0x1E) ||
                    (select >= 0x20 && select <= 0x24);
      bench.check_load(mapped ? (select < 0x18 ? "load_table" : select < 0x1C ? "load_gains"
                                 : select == 0x1C ? "load_valid" : select == 0x1D ? "load_mode"
                                 : select == 0x1E ? "load_outline" : "load_setup")
                              : "load_unknown_zero",
                       select);
    }
    // the same selects in random order, back to back
    for (int k = 0; k < 200; k++) {
      int select = rng() % 2 ? rng() % 0x25 : rng() % 256;
      bench.check_load("load_back_to_back", select);
    }
  }
  bench.apply_setup(s);

  // V is cam_valid of the lane start, whatever cam_valid does after it
  for (int round = 0; round < 16; round++) {
    Frame f = frame_of(rng() % 4);
    f.cam_valid = round < 16 ? round : rng() % 16;
    bench.go(f);
    for (int k = 0; k < 20; k++) {
      bench.idle(1 + rng() % 50);
      bench.check_load("load_valid", kSelectValid);
    }
  }

  // the mode of the last go, whatever go_mode does after it
  for (int round = 0; round < 16; round++) {
    Frame f = frame_of(round % 4);
    bench.go(f);
    for (int k = 0; k < 10; k++) {
      bench.idle(1 + rng() % 50);
      bench.check_load("load_mode", kSelectMode);
    }
  }

  // The outline bit written before a lane start is read after the next go,
  // not one written after that lane start.
  for (int round = 0; round < 16; round++) {
    Frame f = frame_of();
    f.outline = round & 1;
    bench.go(f);
    bench.idle(20 + rng() % 200);
    bench.write_constant(0, kOutlineWrite, (round >> 1) & 1 ? 0 : 1);
    bench.idle(20 + rng() % 200);
    bench.check_load("load_outline", kSelectOutline);
    bench.go(frame_of());
    bench.check_load("load_outline", kSelectOutline);
  }
}

// constant writes

void write_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);

  // the gains write sets all four at once
  const Gains corners[] = {{0, 1023, 512, 1}, {1023, 0, 1, 512}, {341, 682, 1000, 23}, {512, 512, 512, 512}};
  for (const Gains& g : corners) {
    bench.go(gains_frame(g));
    Gains got;
    for (int c = 0; c < 4; c++) got[c] = static_cast<int>(bench.load(kSelectGain + c));
    checks.expect("write_gains", got == g, "gains %s after writing %s", gains_text(got).c_str(),
                  gains_text(g).c_str());
  }
  for (int round = 0; round < 40; round++) {
    Gains g;
    for (int& x : g) x = rng() % 1024;
    Frame f = gains_frame(g);
    f.mode = rng() % 4;
    f.gap = 800 + rng() % 2000;
    bench.go(f);
    bench.idle(kSettle);
    for (int c = 0; c < 4; c++) bench.check_load("write_gains", kSelectGain + c);
  }

  // Nothing else moves them: a go in every mode, the lane start, manual
  // gains on the old constant, the other match writes and any other address.
  for (int round = 0; round < 16; round++) {
    Frame f = frame_of(round % 4);
    bench.go(f);
    for (int k = 0; k < 200; k++) {
      switch (rng() % 6) {
        case 0: bench.write_constant(rng() % 16, kGainManual, (uint64_t(rng()) << 16) ^ rng()); break;
        case 1: bench.noise_write(); break;
        case 2: bench.write_constant(0, kOutlineWrite, rng()); break;
        default: bench.idle(1); break;
      }
    }
  }

  // Writes to other addresses change no field and send nothing.
  for (int round = 0; round < 6; round++) {
    bench.go(gains_frame({400 + static_cast<int>(rng() % 300), 500, 600, 700}));
    random_stream(bench, 500, round % 2);
    bench.idle(kSettle);
    std::vector<uint64_t> before(256);
    for (int select = 0; select < 256; select++) before[select] = bench.load(select);
    for (int k = 0; k < 400; k++) {
      if (rng() % 4 == 0)
        bench.write_constant(rng() % 16, kGainManual, (uint64_t(rng()) << 16) ^ rng());
      else
        bench.noise_write();
    }
    bench.idle(kSettle);
    for (int select = 0; select < 256; select++) {
      if (select == kSelectValid || select == kSelectMode) continue;
      uint64_t after = bench.load(select);
      checks.expect("write_other_addresses", after == before[select], "select 0x%02x read %llu, then %llu", select,
                    static_cast<unsigned long long>(before[select]), static_cast<unsigned long long>(after));
    }
    checks.expect("write_other_addresses", !bench.message_held(), "a message is held after the other writes");
    bench.go(frame_of());
  }

  // The clear empties all six entries, and the table counts from zero after it.
  for (int round = 0; round < 12; round++) {
    bench.go(frame_of());
    bench.measuring("write_clear");
    random_stream(bench, 600 + rng() % 600, round % 2);
    bench.idle(kSettle);
    bench.check_table("write_clear");
    Frame f = frame_of();
    f.gap = 400 + rng() % 1000;
    bench.go(f);
    bench.measuring("write_clear");
    random_stream(bench, 200, round % 2);
    bench.idle(kSettle);
    bench.check_table("write_clear");
  }

  // A go alone does not clear: a run that a second go restarts before the
  // clear leaves the table to the restarted run.
  for (int round = 0; round < 6; round++) {
    bench.go(frame_of());
    bench.measuring("write_clear_only");
    random_stream(bench, 600, round % 2);
    Frame f = frame_of();
    f.stop_before = kClearWrite;
    bench.go(f);
    bench.idle(rng() % 100);
    bench.go(frame_of());
  }

  // The partner test takes the written white levels. Each CLIP_HIGH at unit
  // gains, and gains that give the cameras different levels, so that a side
  // tested against its own camera's level shows.
  const std::pair<int, Gains> settings[] = {{0, {1023, 700, 300, 512}},  {1, {1023, 511, 700, 256}},
                                            {128, {1023, 700, 300, 560}}, {240, {530, 480, 430, 380}},
                                            {255, {515, 512, 400, 1023}}, {250, {600, 530, 520, 1023}},
                                            {240, {545, 546, 547, 544}},  {200, {0, 100, 319, 321}}};
  for (const auto& [clip, g] : settings) {
    for (const Gains& gains : {Gains{512, 512, 512, 512}, g}) {
      reference::Setup partner = s;
      partner.clip_high = clip;
      bench.apply_setup(partner);
      bench.go(gains_frame(gains));
      bench.measuring("partner_white");
      char name[96];
      std::snprintf(name, sizeof name, "CLIP_HIGH %d, gains %s", clip, gains_text(gains).c_str());
      partner_edges(bench, "partner_white", name);
    }
  }
  // random levels, with each side within two codes of its partner's level
  for (int round = 0; round < 8; round++) {
    Gains gains;
    for (int& g : gains) g = rng() % 4 ? 300 + rng() % 600 : rng() % 1024;
    reference::Setup partner = s;
    partner.clip_high = rng() % 256;
    bench.apply_setup(partner);
    bench.go(gains_frame(gains));
    bench.measuring("partner_white");
    std::array<int, 4> level = bench.white();
    std::vector<LaneEvent> events;
    for (int k = 0; k < 300; k++) {
      int p = rng() % reference::kPairs;
      int lo = level[reference::kPairCameras[p][1]] - 2 + static_cast<int>(rng() % 4);
      int hi = level[reference::kPairCameras[p][0]] - 2 + static_cast<int>(rng() % 4);
      if (rng() % 3 == 0) lo = rng() % 256;
      if (rng() % 3 == 0) hi = rng() % 256;
      events.push_back(event_of(p, std::clamp(lo, 0, 255), std::clamp(hi, 0, 255), 0, 0));
    }
    send_events(bench, events);
  }
  bench.apply_setup(s);
  bench.go(frame_of());
}

// status messages

void message_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();

  // messages of any address one after the other, the update count wrapping past 255
  for (int k = 0; k < 600; k++) {
    int address = rng() % 3 ? 0 : rng() % 32;
    bench.write_message(address, rng() % 65536);
    bench.idle(kMessageSpacing - 1 + rng() % 10);
  }
  bench.drain_messages("message_data");

  // A message written while the link is busy goes when it is free.
  for (int k = 0; k < 60; k++) {
    bench.hold_busy(true);
    bench.idle(rng() % 4);
    bench.write_message(rng() % 2 ? 0 : 1 + rng() % 31, rng() % 65536);
    bench.idle(1 + rng() % 100);
    bench.hold_busy(false);
    bench.idle(30);
    bench.drain_messages("message_busy");
  }

  // A message written while one is held replaces it.
  for (int k = 0; k < 60; k++) {
    bench.hold_busy(true);
    bench.write_message(1 + rng() % 31, rng() % 65536);
    bench.idle(rng() % 20);
    int address = rng() % 2 ? 0 : 1 + rng() % 31;
    bench.write_message(address, rng() % 65536);
    bench.stray_check("message_replace");
    bench.data_check("message_replace");
    bench.idle(1 + rng() % 20);
    bench.hold_busy(false);
    bench.idle(40);
    bench.drain_messages("message_replace");
    bench.stray_check("message_data");
    bench.data_check("message_data");
  }

  // whole program runs
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);
  for (int round = 0; round < 30; round++) {
    bench.go(frame_of(rng() % 4));
    random_stream(bench, 40, round % 2);
  }
  bench.idle(2000);
  bench.drain_messages("message_data");
}

// event intake

void intake_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);

  // both lanes in one cycle, and a cycle apart, at full rate
  for (int round = 0; round < 4; round++) {
    bench.go(frame_of());
    bench.measuring(round % 2 ? "intake_back_to_back" : "intake_same_cycle");
    random_stream(bench, 6000, round % 2 == 0);
    bench.idle(3);
  }

  // footprint edges, in both lanes and across the lane boundary
  for (int round = 0; round < 6; round++) {
    Frame f = frame_of();
    f.lane_width = round < 3 ? 480 : 16 + rng() % 400;
    int width = f.lane_width;
    int x0 = round == 0 ? width : round == 1 ? width - 7 : 1 + rng() % (2 * width - 2);
    int x1 = x0 + rng() % (2 * width - x0);
    int y0 = 1 + rng() % 500, y1 = y0 + rng() % 500;
    f.box = {x0, x1, y0, y1};
    bench.go(f);
    bench.measuring("intake_footprint_edges");
    std::vector<int> xs = {x0 - 1, x0, x0 + 1, x1 - 1, x1, x1 + 1, (x0 + x1) / 2};
    std::vector<int> ys = {y0 - 1, y0, y0 + 1, y1 - 1, y1, y1 + 1, (y0 + y1) / 2};
    for (int repeat = 0; repeat < 3; repeat++)
      for (int x : xs)
        for (int y : ys)
          for (int lane = 0; lane < 2; lane++) {
            int col = x - (lane ? width : 0);
            if (col < 0 || col >= width || y < 0) continue;
            LaneEvent e = event_of(rng() % 6, rng() % 240, rng() % 240, col, y);
            if (lane)
              bench.step({}, e);
            else
              bench.step(e);
            bench.step();
          }
    // the same columns of the other lane, which the base moves
    for (int col = 0; col < width; col += 1 + rng() % 5) {
      int y = (y0 + y1) / 2;
      bench.step(event_of(rng() % 6, rng() % 240, rng() % 240, col, y),
                 event_of(rng() % 6, rng() % 240, rng() % 240, col, y));
      bench.step();
    }
    bench.idle(3);
  }
  bench.go(frame_of());

  // Lane 1's base decides which of its columns are inside: with the box over
  // lane 1's first columns, lane 0's same columns count.
  for (int width : {480, 100, 301}) {
    Frame f = frame_of();
    f.lane_width = width;
    f.box = {width, width + 40, 0, 2047};
    bench.go(f);
    bench.measuring("intake_lane1_offset");
    for (int i = 0; i < 400; i++) {
      int col = rng() % 41, line = rng() % 1080;
      bench.step(event_of(1, 100 + rng() % 50, 100, col, line), event_of(1, 100, 180 + rng() % 50, col, line));
      bench.step();
    }
    bench.idle(3);
  }
  bench.go(frame_of());

  // measurement window: events between go and the lane start, just before
  // it, and after the next go are dropped
  for (int round = 0; round < 3; round++) {
    Frame f = frame_of();
    f.start = false;
    bench.go(f);
    bench.measuring("intake_window");
    for (int i = 0; i < 300; i++) {
      bench.step(random_event(bench, 0), random_event(bench, 1));
      bench.step();
    }
    for (int i = 0; i < 40 - round * 12; i++) bench.step();
    bench.lane_start(0xf);
    for (int i = 0; i < 4 + round; i++) bench.step();
    random_stream(bench, 500, round % 2);
    bench.idle(3);
    Frame after = frame_of();
    after.start = false;
    bench.go(after);
    for (int i = 0; i < 200; i++) {
      bench.step(random_event(bench, 0), random_event(bench, 1));
      bench.step();
    }
    bench.idle(100);
    bench.lane_start(0xf);
    bench.idle(10);
  }

  // The last events before go, one to four cycles ahead of it, still count,
  // and those of the go cycle do not.
  for (int ahead = 0; ahead <= 4; ahead++)
    for (int lanes = 1; lanes <= 3; lanes++) {
      bench.go(frame_of());
      bench.measuring("intake_window_edge");
      random_stream(bench, 50, ahead % 2);
      LaneEvent a = random_event(bench, 0), b = random_event(bench, 1);
      if (ahead == 0) {
        bench.go(frame_of(), lanes & 1 ? a : LaneEvent{}, lanes & 2 ? b : LaneEvent{});
        continue;
      }
      bench.step(lanes & 1 ? a : LaneEvent{}, lanes & 2 ? b : LaneEvent{});
      bench.idle(ahead - 1);
      bench.go(frame_of());
    }

  // The largest frame, two lanes of 511 columns by 2047 lines, in one pair at
  // the top of the range, and then spread over the ring: no sum or count wraps.
  // A Y of 255 always meets a white level, so the top is 254, under levels
  // of 255.
  reference::Setup widths = s;
  widths.clip_high = 255;
  bench.apply_setup(widths);
  for (int round = 0; round < 2; round++) {
    Frame f = gains_frame({512, 512, 512, 512});
    f.lane_width = 511;
    bench.go(f);
    bench.measuring("intake_table_widths");
    long per_lane = 511L * 2047;
    int pairs[4] = {1, 2, 3, 4};
    for (long k = 0; k < per_lane; k++) {
      int col = k % 511, line = static_cast<int>(k / 511);
      LaneEvent a, b;
      if (round == 0) {
        a = event_of(2, 0, 254, col, line);
        b = event_of(2, 3, 254, col, line);
      } else {
        int p = pairs[k % 4];
        int lo = p <= 2 ? 242 : 240, hi = 238;
        a = event_of(p, lo, hi, col, line);
        b = event_of(p, lo + (k % 3 == 0), hi, col, line);
      }
      bench.step(a, b);
      bench.step();
    }
    bench.idle(3);
    bench.go(frame_of());
  }
  bench.apply_setup(s);
  bench.go(frame_of());
}

// resets

void reset_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  s.clip_high = 200;
  bench.apply_setup(s);
  auto away = [&]() {
    Gains g;
    for (int& x : g) x = 400 + rng() % 300;
    return g;
  };

  for (int round = 0; round < 24; round++) {
    bool mid_update = round % 2;
    bench.go(gains_frame(away()));
    bench.measuring("reset_mid_frame");
    random_stream(bench, 300 + rng() % 300, round % 4 < 2);

    // a held message that the reset loses
    bench.hold_busy(true);
    bench.write_message(1 + rng() % 31, rng() % 65536);
    if (mid_update) {
      // between the loads and the gains write, the clear written or not
      Frame f = gains_frame(away());
      f.stop_before = round % 4 == 1 ? kClearWrite : kGainsWrite;
      f.start = false;
      bench.go(f);
    } else {
      random_stream(bench, 100, round % 2);
    }
    bench.hold_busy(false);
    long strays = bench.strays();
    bench.reset(1 + rng() % 3);
    bench.stray_check("reset_message_lost");
    bench.expect_count_check("reset_count_kept");
    const char* check = mid_update ? "reset_mid_update" : "reset_mid_frame";

    // an access in the first cycle after the reset
    switch (round % 6) {
      case 0: {
        // events, dropped because measurement is closed
        bench.step(bench.random_event_raw(), bench.random_event_raw());
        random_stream(bench, 100, true);
        break;
      }
      case 1: {
        uint64_t gain = bench.load(kSelectGain + rng() % 4);
        checks.expect("reset_first_cycle_access", gain == 512, "gain %llu loaded in the first cycle after the reset",
                      static_cast<unsigned long long>(gain));
        uint64_t step = bench.load(kSelectStep);
        checks.expect("reset_first_cycle_access", step == static_cast<uint64_t>(s.step),
                      "MATCH_STEP %llu loaded in the second cycle after the reset",
                      static_cast<unsigned long long>(step));
        break;
      }
      case 2: {
        // the clear and then the gains, as a program would write them
        Gains g = away();
        bench.write_constant(0, kClearWrite, rng());
        bench.write_constant(0, kGainsWrite, pack_gains(g));
        bench.idle(kSettle);
        Gains got;
        for (int c = 0; c < 4; c++) got[c] = static_cast<int>(bench.load(kSelectGain + c));
        checks.expect("reset_first_cycle_access", got == g, "gains %s after a write in the first cycle, written %s",
                      gains_text(got).c_str(), gains_text(g).c_str());
        break;
      }
      case 3: {
        bench.write_message(0, rng() % 65536);
        bench.idle(40);
        checks.expect("reset_first_cycle_access", !bench.message_held(),
                      "MATCH_STATUS written in the first cycle after the reset is still held");
        break;
      }
      case 4: {
        // the outline bit and V of a lane start straight after the reset
        bool outline = rng() % 2;
        bench.write_constant(0, kOutlineWrite, outline);
        Frame f = frame_of();
        f.write_outline = false;
        f.cam_valid = rng() % 16;
        bench.go(f);
        bench.idle(1 + rng() % 20);
        bench.check_load("reset_first_cycle_access", kSelectOutline);
        bench.check_load("reset_first_cycle_access", kSelectValid);
        break;
      }
      default:
        break;
    }

    // The table is clear, the gains are one and measurement stays closed
    // until the next lane start; the go may come in the first cycle.
    bench.measuring(check);
    bench.go(frame_of(rng() % 4));
    bench.measuring(check);
    random_stream(bench, 200, round % 2);
    bench.go(frame_of());
    checks.expect("reset_message_lost", bench.strays() == strays, "%ld messages that nobody wrote after the reset",
                  bench.strays() - strays);
  }

  // gains and the table after the reset, read at the first slot of the program
  for (int round = 0; round < 8; round++) {
    bench.go(gains_frame(away()));
    random_stream(bench, 300, round % 2);
    bench.reset(2, false);
    bench.idle(kClearCycles + kSettle + 1);
    for (int c = 0; c < 4; c++) bench.check_load("reset_gains_one", kSelectGain + c);
    bench.check_table("reset_table_cleared");
    bench.measuring("reset_table_cleared");
    bench.go(frame_of());
    bench.go(frame_of());
  }

  // White levels are 255 after the reset until the program writes them.
  for (int round = 0; round < 4; round++) {
    bench.apply_setup(s);
    bench.go(gains_frame(away()));
    random_stream(bench, 100, round % 2);
    bench.reset(1 + rng() % 3);
    reference::Setup open = s;
    open.clip_high = 255;
    bench.apply_setup(open);
    Frame f = gains_frame({512, 512, 512, 512});
    f.write_white = false;
    bench.go(f);
    bench.measuring("reset_white_levels");
    partner_edges(bench, "reset_white_levels", "after a reset");
    bench.go(frame_of());
  }
  bench.apply_setup(s);

  // The update count belongs to por_n alone.
  bench.go(frame_of());
  bench.idle(2000);
  bench.drain_messages("message_data");
  bench.power_up();
  bench.expect_count_check("reset_por_count");
  bench.write_message(0, 0x1234);
  bench.idle(40);
  bench.write_message(0, 0x5678);
  bench.idle(40);
  bench.drain_messages("reset_por_count");
}

// output filter
// An assertion of the RTL prints a line in every cycle that it fails, and a
// fault that fails one at every event would write gigabytes. Past the first
// few, such lines are only counted.
FILE* terminal = stdout;
std::string partial_line;
long assertion_lines = 0;
constexpr long kAssertionLinesShown = 10;

ssize_t filter_output(void*, const char* data, size_t size) {
  partial_line.append(data, size);
  size_t start = 0, end;
  while ((end = partial_line.find('\n', start)) != std::string::npos) {
    bool assertion = partial_line.compare(start, 1, "[") == 0 && partial_line.find("%Fatal:", start) < end;
    if (!assertion || ++assertion_lines <= kAssertionLinesShown)
      std::fwrite(partial_line.data() + start, 1, end + 1 - start, terminal);
    start = end + 1;
  }
  partial_line.erase(0, start);
  std::fflush(terminal);
  return static_cast<ssize_t>(size);
}

}  // namespace

int main(int argc, char** argv) {
  // Lines go out at once, so that a crash loses none of the checks printed
  // before it.
  stdout = fopencookie(nullptr, "w", cookie_io_functions_t{nullptr, filter_output, nullptr, nullptr});
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Verilated::commandArgs(argc, argv);

  // An assertion of the RTL is printed and the run goes on, so that the
  // checks of the bench still judge the case on their own. The assertion
  // then fails the run through a check of its own.
  Verilated::threadContextp()->fatalOnError(false);
  uint32_t seed = 1;
  if (const char* s = Verilated::commandArgsPlusMatch("seed=")) {
    if (*s) seed = static_cast<uint32_t>(std::strtoul(s + 6, nullptr, 0));
  }
  if (const char* s = Verilated::commandArgsPlusMatch("failures=")) {
    if (*s) checks.print_failures(std::strtol(s + 10, nullptr, 0));
  }
  std::string groups = "load,write,message,intake,reset";
  if (const char* s = Verilated::commandArgsPlusMatch("groups=")) {
    if (*s) groups = s + 8;
  }
  Bench bench(seed);
  const std::pair<const char*, void (*)(Bench&)> table[] = {{"load", load_checks},
                                                            {"write", write_checks},
                                                            {"message", message_checks},
                                                            {"intake", intake_checks},
                                                            {"reset", reset_checks}};
  bool any = false;
  for (const auto& [name, run] : table)
    if (("," + groups + ",").find("," + std::string(name) + ",") != std::string::npos) {
      std::printf("group %s\n", name);
      std::fflush(stdout);
      run(bench);
      any = true;
    }
  checks.expect("groups_known", any, "no known group in %s", groups.c_str());
  bench.go(frame_of());
  bench.idle(2000);
  bench.drain_messages("message_data");
  checks.expect("rtl_assertions", bench.assertion_cycle() < 0, "an assertion of match_update fired first at cycle %ld, %ld assertion lines in all",
                bench.assertion_cycle(), assertion_lines);
  return checks.report("match_update");
}
