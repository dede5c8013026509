// match_update: event intake, pair table, update rule, modes, status and resets
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "Vmatch_update_tb.h"
#include "match_reference.hpp"
#include "svm_match.hpp"
#include "verilated.h"

using reference::Footprint;
using reference::Gains;
using reference::Result;
using reference::Table;

namespace {

// the program's shortest time from go to the lane start
constexpr int kShortestGap = 3984;
constexpr int kLaneBase = 143, kGainManual = 148, kFootprint = 149;
constexpr int kStatusMessages = 17;

reference::Checks checks;

struct LaneEvent {
  bool valid = false;
  int pair = 0, y_lo = 0, y_hi = 0, col = 0, line = 0;
};

struct Message {
  int address, data;
  long cycle;
};

// What the next go must report, and the checks that answer for it.
struct Pending {
  std::string measure_check;
  std::string update_check;
  Result result, rounded;
  unsigned valid = 0;
  bool after_reset = false;
  int mode = 0;
  long go_cycle = 0;
  size_t first_message = 0;
};

uint64_t pack_gains(const Gains& g) {
  uint64_t word = 0;
  for (int c = 0; c < 4; c++) word |= uint64_t(g[c] & 0x3ff) << (10 * c);
  return word;
}

std::string gains_text(const Gains& g) {
  char text[64];
  std::snprintf(text, sizeof text, "%d %d %d %d", g[0], g[1], g[2], g[3]);
  return text;
}

class Bench {
 public:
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
    tick();
  }

  std::mt19937& rng() { return rng_; }
  reference::Setup& setup() { return setup_; }
  const Gains& gains() const { return gains_; }
  long cycle() const { return cycle_; }
  int lane_width() const { return lane_width_; }

  // setup fields are static between frames
  void apply_setup(const reference::Setup& s) {
    setup_ = s;
    top_.match_step = s.step;
    top_.clip_high = s.clip_high;
    top_.min_count = s.min_count;
    top_.gain_min = s.gain_min;
    top_.gain_max = s.gain_max;
  }

  // one cycle with an event on either lane
  void step(const LaneEvent& lane0 = {}, const LaneEvent& lane1 = {}) {
    drive_event(0, lane0);
    drive_event(1, lane1);
    tick();
    top_.event0_valid = 0;
    top_.event1_valid = 0;
  }

  void idle(long cycles) {
    for (long i = 0; i < cycles; i++) step();
  }

  // A frame event: the update of the table so far, then frame_setup's
  // constant writes, then the lane start of the next frame.
  struct Frame {
    std::string update_check = "update_random";
    int mode = reference::kAuto;
    Gains manual{512, 512, 512, 512};
    long manual_at = -1;
    Footprint box;
    int lane_width = 480;
    unsigned cam_valid = 0xf;
    long gap = kShortestGap;
    bool start = true;
  };

  void go(const Frame& frame, const LaneEvent& lane0 = {}, const LaneEvent& lane1 = {}) {
    // After a move that was rounded instead of truncated, the rule goes on
    // from the gains in use, so that one miss is not counted again.
    if (!expected_.empty() && output_gains() == expected_.back().rounded.gains) gains_ = output_gains();
    finish_messages();
    checks.expect(stray_check_, messages_.size() == claimed_, "%zu status messages with no update to send them",
                  messages_.size() - claimed_);
    top_.go_valid = 1;
    top_.go_mode = frame.mode;
    expected_.push_back(Pending{measure_check_, frame.update_check,
                                reference::update(table_, valid_, gains_, frame.mode, setup_, frame.manual),
                                reference::update(table_, valid_, gains_, frame.mode, setup_, frame.manual, true),
                                valid_, dropped_, frame.mode, cycle_, messages_.size()});
    compare_with_model(frame);
    open_ = false;
    rendering_ = false;
    stray_check_ = "status_order";
    dropped_ = false;
    step(lane0, lane1);
    table_ = Table{};
    gains_ = expected_.back().result.gains;
    updates_++;

    long manual_at = frame.manual_at >= 0 ? frame.manual_at : 10 + rng_() % 2000;
    long base_at = 5 + rng_() % 1500, box_at = 5 + rng_() % 3000;
    for (long t = 1; t < frame.gap; t++) {
      if (t == manual_at) {
        write_constant(1, kGainManual, pack_gains(frame.manual));
      } else if (t == box_at) {
        write_constant(1, kFootprint, frame.box.word());
        box_ = frame.box;
      } else if (t >= base_at && t < base_at + 4) {
        write_constant(1u << (t - base_at), kLaneBase, uint64_t(t - base_at) * frame.lane_width);
        if (t == base_at + 1) lane_width_ = frame.lane_width;
      } else if (rng_() % 8 == 0) {
        write_constant(rng_() % 16, noise_address(), (uint64_t(rng_()) << 16) ^ rng_());
      } else {
        step();
      }
    }
    if (frame.start) lane_start(frame.cam_valid);
  }

  // Gains that differ from the rule only as a rounded move would make
  // them count against the truncation check alone, so that the check of the
  // case still sees the rest.
  bool gains_match(const std::string& check, const Pending& p, const Gains& now, const char* where) {
    if (now == p.result.gains) return true;
    if (now == p.rounded.gains) {
      checks.expect("update_truncation", false, "%s: gains %s are the rounded moves, truncated %s (case %s)", where,
                    gains_text(now).c_str(), gains_text(p.result.gains).c_str(), p.update_check.c_str());
      return true;
    }
    checks.expect(check, false, "%s: gains %s, expected %s", where, gains_text(now).c_str(),
                  gains_text(p.result.gains).c_str());
    return false;
  }

  void lane_start(unsigned cam_valid) {
    const Pending& p = expected_.back();
    Gains now = output_gains();
    char where[64];
    std::snprintf(where, sizeof where, "%ld cycles after go", cycle_ - p.go_cycle);
    bool ok = gains_match(p.update_check, p, now, where);
    checks.expect("update_before_lane_start", ok, "%s of case %s", where, p.update_check.c_str());
    top_.lane_start = 1;
    top_.cam_valid = cam_valid;
    step();
    top_.lane_start = 0;
    top_.cam_valid = rng_() % 16;
    valid_ = cam_valid;
    open_ = true;
    rendering_ = true;
    rendered_gains_ = output_gains();
  }

  // the check that answers for the counts of the events that follow
  void measuring(const std::string& check) { measure_check_ = check; }

  // reset of warp_clk alone
  void reset(const char* check, int cycles) {
    // A reset of warp_clk alone also stops the lanes.
    rendering_ = false;
    top_.rst_n = 0;
    for (int i = 0; i < cycles; i++) step();
    top_.rst_n = 1;
    table_ = Table{};
    gains_ = {512, 512, 512, 512};
    open_ = false;
    rendering_ = false;
    dropped_ = true;
    stray_check_ = check;
    claimed_ = messages_.size();
    checks.expect(check, output_gains() == gains_, "gains %s after the reset", gains_text(output_gains()).c_str());
  }

  // The status of every go so far must be in.
  void finish_messages() {
    while (!expected_.empty()) {
      Pending& p = expected_.front();
      size_t end = expected_.size() > 1 ? expected_[1].first_message : messages_.size();
      check_messages(p, p.first_message, end);
      claimed_ = end;
      expected_.pop_front();
    }
  }

  // The status of a dropped update may be cut short.
  void forget_update() {
    if (expected_.empty()) return;
    Pending& p = expected_.back();
    for (size_t i = p.first_message; i < messages_.size(); i++) {
      int want = expected_message(p, i - p.first_message).address;
      checks.expect("reset_mid_update", messages_[i].address == want,
                    "message %zu of the dropped update has address %d, expected %d", i - p.first_message,
                    messages_[i].address, want);
    }
    claimed_ = messages_.size();
    expected_.pop_back();
  }

  // go while an update runs: no update, no status
  void ignored_go(int mode) {
    top_.go_valid = 1;
    top_.go_mode = mode;
    step();
  }

  // the reference's result of the last go
  const Result& last_result() const { return expected_.back().result; }

  long messages() const { return static_cast<long>(messages_.size()); }
  const std::vector<Message>& message_list() const { return messages_; }
  long first_message_max(int mode) const { return first_message_max_[mode]; }
  long last_message_max() const { return last_message_max_; }
  long assertion_cycle() const { return assertion_cycle_; }

  // Events are counted by the reference as they are driven, outside the
  // footprint, below the partner levels and only while measurement is open.
  void count(int lane, const LaneEvent& e) {
    if (!e.valid || !open_) return;
    int xg = e.col + (lane == 1 ? lane_width_ : 0);
    if (box_.contains(xg, e.line)) return;
    if (reference::past_partner_white(e.pair, e.y_lo, e.y_hi, gains_, setup_)) return;
    reference::add_event(table_, e.pair, e.y_lo, e.y_hi);
  }

  const Table& table() const { return table_; }
  const Footprint& box() const { return box_; }
  bool open() const { return open_; }

 private:
  void drive_event(int lane, const LaneEvent& e) {
    count(lane, e);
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

  int noise_address() {
    int a;
    do a = rng_() % 256;
    while (a == kLaneBase || a == kGainManual || a == kFootprint);
    return a;
  }

  void write_constant(unsigned lanes, int address, uint64_t data) {
    top_.const_we = 1;
    top_.const_lanes = lanes;
    top_.const_addr = address;
    top_.const_data = data & ((uint64_t{1} << 48) - 1);
    step();
    top_.const_we = 0;
    top_.const_lanes = rng_() % 16;
    top_.const_addr = rng_() % 256;
  }

  Gains output_gains() const {
    Gains g;
    for (int c = 0; c < 4; c++) g[c] = (top_.gains >> (10 * c)) & 0x3ff;
    return g;
  }

  // The status link stays busy for a handshake's round trip, and in reset.
  void tick() {
    // the mode bits mean nothing without go
    if (!top_.go_valid) top_.go_mode = rng_() % 4;
    top_.status_busy = busy_ > 0 || !top_.rst_n;
    bool busy = top_.status_busy;
    top_.clk = 1;
    top_.eval();
    cycle_++;
    if (assertion_cycle_ < 0 && Verilated::gotFinish()) assertion_cycle_ = cycle_;
    if (busy_ > 0) busy_--;
    if (top_.status_send && !busy) {
      messages_.push_back({static_cast<int>(top_.status_data >> 16), static_cast<int>(top_.status_data & 0xffff),
                           cycle_});
      busy_ = 10 + rng_() % 11;
      if (!expected_.empty()) {
        long cycles = cycle_ - expected_.back().go_cycle;
        if (messages_.size() == expected_.back().first_message + 1)
          first_message_max_[expected_.back().mode] = std::max(first_message_max_[expected_.back().mode], cycles);
        last_message_max_ = std::max(last_message_max_, cycles);
      }
    }
    if (rendering_) {
      Gains now = output_gains();
      checks.expect("gains_hold_while_rendering", now == rendered_gains_, "gains %s after %s while lanes render",
                    gains_text(now).c_str(), gains_text(rendered_gains_).c_str());
      rendered_gains_ = now;
    }
    top_.go_valid = 0;
    top_.clk = 0;
    top_.eval();
  }

  Message expected_message(const Pending& p, size_t index) {
    const Result& r = p.result;
    if (index < 4) return {0x04 + static_cast<int>(index), r.gains[index], 0};
    if (index < 10) return {0x08 + static_cast<int>(index - 4), r.count[index - 4] & 0xffff, 0};
    if (index < 16) return {0x10 + static_cast<int>(index - 10), r.diff[index - 10] & 0xffff, 0};
    return {0x00, reference::status_word(r.held, p.valid, 0), 0};
  }

  int group_of(int address) {
    if (address >= 0x04 && address < 0x08) return 0;
    if (address >= 0x08 && address < 0x0e) return 1;
    if (address >= 0x10 && address < 0x16) return 2;
    if (address == 0) return 3;
    return -1;
  }

  void check_messages(const Pending& p, size_t begin, size_t end) {
    size_t got = end - begin;
    checks.expect("status_order", got == kStatusMessages, "%zu status messages for the go at cycle %ld, expected %d",
                  got, p.go_cycle, kStatusMessages);
    checks.expect(p.update_check, got == kStatusMessages, "%zu status messages, expected %d", got, kStatusMessages);
    std::vector<bool> seen(32, false);
    int last_group = 0;
    for (size_t i = begin; i < end; i++) {
      const Message& m = messages_[i];
      int group = group_of(m.address);
      bool in_order = group >= last_group && !seen[m.address & 31] && group >= 0;
      checks.expect("status_order", in_order, "message %zu of the go at cycle %ld has address 0x%02x out of order",
                    i - begin, p.go_cycle, m.address);
      if (group >= 0) last_group = group;
      seen[m.address & 31] = true;
      int index = group == 0 ? m.address - 0x04 : group == 1 ? 4 + m.address - 0x08
                : group == 2 ? 10 + m.address - 0x10 : 16;
      if (group < 0) continue;
      Message want = expected_message(p, index);
      if (group == 3) {
        // The first update counts one. After a reset of warp_clk alone the
        // count may start again, which the specification leaves open.
        int count = (m.data >> 8) & 0xff;
        bool stepped = last_count_ < 0 ? count == 1 : count == ((last_count_ + 1) & 0xff);
        checks.expect("status_count", stepped || (p.after_reset && count == 1), "update count %d after %d", count,
                      last_count_);
        last_count_ = count;
        // Nor does it say whether V survives the reset. Either way the table is
        // empty, so HELD must follow V.
        bool status_ok = (m.data & 0xff) == (want.data & 0xff) || (p.after_reset && (m.data & 0xff) == 0);
        checks.expect(p.update_check, status_ok, "MATCH_STATUS %04x, expected HELD %d and V %x", m.data,
                      want.data & 1, (want.data >> 4) & 15);
        continue;
      }
      bool same = m.data == want.data;
      if (group == 0 && !same && m.data == p.rounded.gains[index]) {
        checks.expect("update_truncation", false, "status 0x%02x is %d, the rounded move, truncated %d (case %s)",
                      0x40 + m.address, m.data, want.data, p.update_check.c_str());
        same = true;
      }
      const std::string& check = group == 0 ? p.update_check : p.measure_check;
      checks.expect(check, same, "status 0x%02x is %d, expected %d", 0x40 + m.address,
                    static_cast<int16_t>(m.data), static_cast<int16_t>(want.data));

    }
    checks.expect("status_order", got == 0 || messages_[end - 1].address == 0,
                  "the last message of the go at cycle %ld has address 0x%02x", p.go_cycle,
                  got ? messages_[end - 1].address : -1);
  }

  // The model's update is a second reference. A difference is the model's or
  // this reading's, never the RTL's, so it has a check of its own.
  void compare_with_model(const Frame& frame) {
    svm::match::PairTable table;
    for (int p = 0; p < reference::kPairs; p++) {
      table.pair[p].s_lo = table_[p].s_lo;
      table.pair[p].s_hi = table_[p].s_hi;
      table.pair[p].n = table_[p].n;
    }
    svm::match::Setup setup;
    setup.step = setup_.step;
    setup.min_count = setup_.min_count;
    setup.gain_min = setup_.gain_min;
    setup.gain_max = setup_.gain_max;
    svm::Gains gains{gains_[0], gains_[1], gains_[2], gains_[3]};
    svm::Gains manual{frame.manual[0], frame.manual[1], frame.manual[2], frame.manual[3]};
    svm::match::Update model = svm::match::update(table, valid_, gains, frame.mode, setup, manual);
    const Result& mine = expected_.back().result;
    bool same = model.held == mine.held;
    for (int c = 0; c < 4; c++) same = same && model.gains[c] == mine.gains[c];
    for (int p = 0; p < reference::kPairs; p++) same = same && model.count[p] == mine.count[p] && model.diff[p] == mine.diff[p];
    Gains model_gains{model.gains[0], model.gains[1], model.gains[2], model.gains[3]};
    Result rounded = reference::update(table_, valid_, gains_, frame.mode, setup_, frame.manual, true);
    checks.expect("model_agrees", same, "%s: model gains %s HELD %d, specification %s HELD %d%s",
                  frame.update_check.c_str(), gains_text(model_gains).c_str(), model.held,
                  gains_text(mine.gains).c_str(), mine.held,
                  model_gains == rounded.gains ? " (the model rounds the move)" : "");
  }

  Vmatch_update_tb top_;
  std::mt19937 rng_;
  reference::Setup setup_;
  Table table_{};
  Gains gains_{512, 512, 512, 512}, rendered_gains_{512, 512, 512, 512};
  unsigned valid_ = 0;
  Footprint box_;
  int lane_width_ = 480;
  bool open_ = false, rendering_ = false, dropped_ = false;
  long cycle_ = 0, updates_ = 0, assertion_cycle_ = -1;
  int busy_ = 0, last_count_ = -1;
  std::deque<Pending> expected_;
  size_t claimed_ = 0;
  std::string stray_check_ = "status_order";
  std::string measure_check_ = "intake_random";
  std::vector<Message> messages_;
  long first_message_max_[4] = {0, 0, 0, 0}, last_message_max_ = 0;
};

// event streams

LaneEvent event_of(int pair, int y_lo, int y_hi, int col, int line) { return {true, pair, y_lo, y_hi, col, line}; }

// footprint test in lane columns
bool outside(Bench& bench, int lane, int col, int line) {
  return !bench.box().contains(col + (lane ? bench.lane_width() : 0), line);
}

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
  } while (!outside(bench, lane, e.col, e.line) && rng() % 64);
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

// Events that give exactly the wanted sums. Each pair gets n events with the
// sums spread as evenly as the integers allow, over both lanes.
void table_stream(Bench& bench, const Table& want) {
  std::mt19937& rng = bench.rng();
  std::vector<LaneEvent> events;
  for (int p = 0; p < reference::kPairs; p++) {
    const reference::PairEntry& e = want[p];
    for (uint64_t k = 0; k < e.n; k++) {
      int y_lo = static_cast<int>(e.s_lo / e.n + (k < e.s_lo % e.n ? 1 : 0));
      int y_hi = static_cast<int>(e.s_hi / e.n + (k < e.s_hi % e.n ? 1 : 0));
      events.push_back(event_of(p, y_lo, y_hi, 0, 0));
    }
  }
  std::shuffle(events.begin(), events.end(), rng);
  size_t i = 0;
  while (i < events.size()) {
    LaneEvent a = events[i++];
    LaneEvent b = i < events.size() && rng() % 4 ? events[i++] : LaneEvent{};
    for (int lane = 0; lane < 2; lane++) {
      LaneEvent& e = lane ? b : a;
      do {
        e.col = rng() % bench.lane_width();
        e.line = rng() % 1080;
      } while (!outside(bench, lane, e.col, e.line));
    }
    if (rng() % 2) {
      bench.step(a, b);
      bench.step();
    } else {
      bench.step(a);
      bench.step({}, b);
    }
  }
  const Table& got = bench.table();
  for (int p = 0; p < reference::kPairs; p++)
    if (got[p].n != want[p].n || got[p].s_lo != want[p].s_lo || got[p].s_hi != want[p].s_hi) {
      std::printf("FAIL table_stream: pair %d not as planned\n", p);
      std::exit(1);
    }
}

Table ring(int front, int rear, int left, int right, uint64_t n) {
  // cameras 0 front, 1 rear, 2 left, 3 right; front and rear touch the sides
  Table t{};
  t[1] = {front * n, left * n, n};
  t[2] = {front * n, right * n, n};
  t[3] = {rear * n, left * n, n};
  t[4] = {rear * n, right * n, n};
  return t;
}

// One frame with the given table: lane start, the events, then the go that
// updates from them.
void frame_with_table(Bench& bench, const std::string& measure_check, Bench::Frame next, const Table& table,
                      unsigned cam_valid = 0xf) {
  Bench::Frame start;
  start.update_check = "update_random";
  start.cam_valid = cam_valid;
  start.mode = reference::kFreeze;
  bench.go(start);
  bench.measuring(measure_check);
  table_stream(bench, table);
  bench.idle(4);
  bench.go(next);
}

// Brings the gains to the wanted values through manual mode, then freezes
// them for the next frame.
void set_gains(Bench& bench, const Gains& gains) {
  Bench::Frame manual;
  manual.update_check = "mode_manual";
  manual.mode = reference::kManual;
  manual.manual = gains;
  bench.go(manual);
  bench.idle(50);
}

Bench::Frame update_frame(const char* check, int mode = reference::kAuto) {
  Bench::Frame f;
  f.update_check = check;
  f.mode = mode;
  return f;
}

// expected values

void expect_gains(const char* check, const Bench& bench, const Gains& want) {
  checks.expect(check, bench.gains() == want, "reading gives %s, worked by hand %s", gains_text(bench.gains()).c_str(),
                gains_text(want).c_str());
}

// update rule

void rule_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup defaults;
  bench.apply_setup(defaults);

  // B1: front and rear 1% above the sides settle by the half move
  set_gains(bench, {512, 512, 512, 512});
  frame_with_table(bench, "update_b1_alternating", update_frame("update_b1_alternating"), ring(202, 202, 200, 200, 2048));
  expect_gains("update_b1_alternating", bench, {510, 510, 514, 514});

  // B2: the shift comes before the step clamp
  set_gains(bench, {512, 512, 512, 512});
  frame_with_table(bench, "update_b2_shift_before_clamp", update_frame("update_b2_shift_before_clamp"),
                   ring(200, 128, 200, 200, 2048));
  expect_gains("update_b2_shift_before_clamp", bench, {507, 517, 507, 507});
  set_gains(bench, {512, 512, 512, 512});
  frame_with_table(bench, "update_b2_shift_before_clamp", update_frame("update_b2_shift_before_clamp"),
                   ring(200, 128, 192, 192, 2048));
  expect_gains("update_b2_shift_before_clamp", bench, {507, 517, 507, 507});

  // B2: a lost front camera keeps its gain while the others move on the rear pairs
  set_gains(bench, {560, 512, 512, 512});
  Table lost = ring(0, 128, 192, 192, 2048);
  lost[1] = lost[2] = {};
  frame_with_table(bench, "update_b2_lost_camera", update_frame("update_b2_lost_camera"), lost, 0xe);
  expect_gains("update_b2_lost_camera", bench, {560, 517, 507, 507});
  // its pairs with events still do not count while it is invalid
  set_gains(bench, {560, 512, 512, 512});
  frame_with_table(bench, "update_b2_lost_camera", update_frame("update_b2_lost_camera"), ring(90, 128, 192, 192, 2048),
                   0xe);
  expect_gains("update_b2_lost_camera", bench, {560, 517, 507, 507});

  // Moves that end exactly half a step from a gain step and one either side,
  // not cut by the limit, show the truncation.
  reference::Setup small = defaults;
  small.min_count = 24;
  small.step = 40;
  bench.apply_setup(small);
  int ties = 0, near = 0;
  for (int attempt = 0; attempt < 200000 && (ties < 16 || near < 16); attempt++) {
    Gains g;
    for (int& x : g) x = 400 + rng() % 300;
    Table t{};
    for (int p = 0; p < reference::kPairs; p++) {
      uint64_t n = 24 + rng() % 40;
      t[p] = {n * (60 + rng() % 120) + rng() % n, n * (60 + rng() % 120) + rng() % n, n};
    }
    Result r = reference::update(t, 0xf, g, reference::kAuto, small, g);
    bool tie = false, close = false;
    for (int c = 0; c < 4; c++) {
      int64_t rest = (r.move[c] < 0 ? -r.move[c] : r.move[c]) % 256;
      if (std::abs(r.step[c]) >= r.limit[c]) continue;
      if (rest == 128) tie = true;
      if (rest == 127 || rest == 129) close = true;
    }
    if (!(tie && ties < 16) && !(close && near < 16)) continue;
    if (tie) ties++;
    else near++;
    set_gains(bench, g);
    frame_with_table(bench, "update_truncation", update_frame("update_truncation"), t);
  }
  checks.expect("update_truncation", ties == 16 && near == 16, "only %d ties and %d near ties found", ties, near);

  // A valid camera with no used pair holds every gain and sets HELD.
  bench.apply_setup(defaults);
  set_gains(bench, {530, 500, 520, 490});
  Table hidden = ring(150, 120, 140, 145, 2048);
  hidden[1] = hidden[2] = {};
  frame_with_table(bench, "update_held", update_frame("update_held"), hidden);
  expect_gains("update_held", bench, {530, 500, 520, 490});
  set_gains(bench, {530, 500, 520, 490});
  frame_with_table(bench, "update_held", update_frame("update_held"), ring(150, 120, 140, 145, 2048), 0x0);
  expect_gains("update_held", bench, {530, 500, 520, 490});
  set_gains(bench, {530, 500, 520, 490});
  frame_with_table(bench, "update_held", update_frame("update_held"), {}, 0xf);

  // Minimum count, one short and exactly at it, at two settings: a pair
  // whose use moves the rear camera, and the only pair of two valid cameras,
  // whose use decides HELD.
  for (int min_count : {2048, 37}) {
    reference::Setup s = defaults;
    s.min_count = min_count;
    bench.apply_setup(s);
    for (int extra : {-1, 0}) {
      set_gains(bench, {512, 512, 512, 512});
      Table t = ring(200, 200, 200, 200, min_count + 20);
      t[3].n = min_count + extra;
      t[3].s_lo = 204 * t[3].n;
      t[3].s_hi = 200 * t[3].n;
      frame_with_table(bench, "update_min_count", update_frame("update_min_count"), t);
      Table only{};
      only[1] = {204 * uint64_t(min_count + extra), 200 * uint64_t(min_count + extra), uint64_t(min_count + extra)};
      set_gains(bench, {512, 512, 512, 512});
      frame_with_table(bench, "update_min_count", update_frame("update_min_count"), only, 0x5);
    }
  }

  // gain range: at each end, and a narrower range
  // CLIP_HIGH 255 lifts the white level of the rear camera at gain 322 to
  // 160, so that the sides' 150 still count.
  reference::Setup clear_white = defaults;
  clear_white.clip_high = 255;
  bench.apply_setup(clear_white);
  set_gains(bench, {815, 322, 700, 512});
  frame_with_table(bench, "update_gain_range", update_frame("update_gain_range"), ring(100, 200, 150, 150, 2048));
  expect_gains("update_gain_range", bench, {819, 320, 694, 507});
  reference::Setup narrow = defaults;
  narrow.gain_min = 500;
  narrow.gain_max = 530;
  bench.apply_setup(narrow);
  set_gains(bench, {528, 502, 512, 512});
  frame_with_table(bench, "update_gain_range", update_frame("update_gain_range"), ring(100, 200, 150, 150, 2048));
  expect_gains("update_gain_range", bench, {530, 500, 507, 507});

  // A = 0: the camera's own sums are zero, so its ratio is the largest
  bench.apply_setup(defaults);
  set_gains(bench, {512, 512, 512, 512});
  frame_with_table(bench, "update_zero_a", update_frame("update_zero_a"), ring(0, 120, 130, 125, 2048));
  expect_gains("update_zero_a", bench, {517, 507, 507, 507});
  set_gains(bench, {512, 512, 512, 512});
  frame_with_table(bench, "update_zero_a", update_frame("update_zero_a"), ring(10, 120, 130, 125, 2048));

  // random tables, valid sets, gains and settings
  for (int round = 0; round < 60; round++) {
    reference::Setup s = defaults;
    s.min_count = 1 + rng() % 64;
    s.step = rng() % 4 ? 10 : 1 + rng() % 255;
    if (rng() % 4 == 0) {
      s.gain_min = 200 + rng() % 300;
      s.gain_max = s.gain_min + rng() % 500;
    }
    bench.apply_setup(s);
    Gains g;
    for (int& x : g) x = s.gain_min + rng() % (s.gain_max - s.gain_min + 1);
    set_gains(bench, g);
    // each side below the white level of its partner, so that every event counts
    Table t{};
    for (int p = 0; p < reference::kPairs; p++) {
      if (rng() % 5 == 0) continue;
      uint64_t n = rng() % 3 ? s.min_count + rng() % 100 : rng() % (s.min_count + 1);
      int lo_level = reference::white_level(s.clip_high, s.gain_min, g[reference::kPairCameras[p][1]]);
      int hi_level = reference::white_level(s.clip_high, s.gain_min, g[reference::kPairCameras[p][0]]);
      t[p] = {n * (rng() % lo_level), n * (rng() % hi_level), n};
    }
    unsigned valid = rng() % 3 ? 0xf : rng() % 16;
    frame_with_table(bench, "update_random", update_frame("update_random"), t, valid);
  }
  bench.apply_setup(defaults);
}

// modes

void mode_checks(Bench& bench) {
  reference::Setup defaults;
  bench.apply_setup(defaults);
  // Every Y stays below 150, the white level at the smallest gain of the
  // range, so that the partner test drops no event.
  Table table = ring(140, 110, 125, 130, 2048);

  set_gains(bench, {530, 480, 600, 450});
  frame_with_table(bench, "mode_off", update_frame("mode_off", reference::kOff), table);
  expect_gains("mode_off", bench, {512, 512, 512, 512});
  // off continues from one
  frame_with_table(bench, "mode_back_to_auto", update_frame("mode_back_to_auto"), table);

  set_gains(bench, {530, 480, 600, 450});
  frame_with_table(bench, "mode_freeze", update_frame("mode_freeze", reference::kFreeze), table);
  expect_gains("mode_freeze", bench, {530, 480, 600, 450});
  Table hidden = table;
  hidden[3] = hidden[4] = {};
  frame_with_table(bench, "mode_freeze", update_frame("mode_freeze", reference::kFreeze), hidden);
  expect_gains("mode_freeze", bench, {530, 480, 600, 450});

  // manual gains as written, also outside the range, then auto clamps them
  Bench::Frame manual = update_frame("mode_manual", reference::kManual);
  manual.manual = {100, 1023, 0, 700};
  frame_with_table(bench, "mode_manual", manual, table);
  expect_gains("mode_manual", bench, {100, 1023, 0, 700});
  // then auto clamps gains on both sides of the range into it
  manual.manual = {260, 1000, 300, 900};
  bench.go(manual);
  expect_gains("mode_manual", bench, {260, 1000, 300, 900});
  frame_with_table(bench, "mode_back_to_auto", update_frame("mode_back_to_auto"), ring(100, 110, 105, 115, 2048));
  expect_gains("mode_back_to_auto", bench, {320, 819, 320, 819});
  manual.manual = {530, 500, 515, 490};
  manual.manual_at = kShortestGap - 300;
  frame_with_table(bench, "mode_manual", manual, table);
  expect_gains("mode_manual", bench, {530, 500, 515, 490});
  frame_with_table(bench, "mode_back_to_auto", update_frame("mode_back_to_auto"), table);

  // HELD is reported in every mode but holds only in auto
  frame_with_table(bench, "mode_off", update_frame("mode_off", reference::kOff), hidden);
  manual.manual = {600, 600, 400, 400};
  frame_with_table(bench, "mode_manual", manual, hidden);

  // The mode goes with go: bits that change between them mean nothing.
  for (int round = 0; round < 12; round++) {
    int mode = bench.rng()() % 4;
    Bench::Frame f = update_frame("mode_with_go", mode);
    for (int& g : f.manual) g = 400 + bench.rng()() % 300;
    frame_with_table(bench, "mode_with_go", f, table);
  }
}

// partner test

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
      } while (!outside(bench, lane, e.col, e.line));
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

std::array<int, 4> white_levels(Bench& bench) {
  std::array<int, 4> level;
  const reference::Setup& s = bench.setup();
  for (int c = 0; c < 4; c++) level[c] = reference::white_level(s.clip_high, s.gain_min, bench.gains()[c]);
  return level;
}

// Every pair gets each side exactly at its partner's level and one below it,
// alone and both together. A kind comes as often as its weight, so the count
// of the pair tells which kinds were taken: 2, 8 and 16 are below both
// levels, 1, 4 and 32 are not. A level of 0 has nothing below it.
void partner_edges(Bench& bench, const char* check, const char* name) {
  std::array<int, 4> level = white_levels(bench);
  std::vector<LaneEvent> events;
  for (int p = 0; p < reference::kPairs; p++) {
    int lo_level = level[reference::kPairCameras[p][1]], hi_level = level[reference::kPairCameras[p][0]];
    const int kinds[6][3] = {{1, lo_level, hi_level / 2},     {2, lo_level - 1, hi_level / 2},
                             {4, lo_level / 2, hi_level},     {8, lo_level / 2, hi_level - 1},
                             {16, lo_level - 1, hi_level - 1}, {32, lo_level, hi_level}};
    for (const auto& kind : kinds)
      if (kind[1] >= 0 && kind[2] >= 0)
        for (int k = 0; k < kind[0]; k++) events.push_back(event_of(p, kind[1], kind[2], 0, 0));
  }
  send_events(bench, events);

  // The harness's own table must take exactly the kinds below both levels.
  const Table& table = bench.table();
  for (int p = 0; p < reference::kPairs; p++) {
    int lo_level = level[reference::kPairCameras[p][1]], hi_level = level[reference::kPairCameras[p][0]];
    uint64_t want = lo_level > 0 && hi_level > 0 ? 26 : 0;
    checks.expect(check, table[p].n == want,
                  "%s, pair %d at levels %d and %d: the reference takes %llu, the case %llu", name, p, lo_level,
                  hi_level, static_cast<unsigned long long>(table[p].n), static_cast<unsigned long long>(want));
  }
}

// A frame under this CLIP_HIGH and the gains that its go puts in use, with
// the edge events from the first cycle after the lane start.
void partner_frame(Bench& bench, int clip_high, const Bench::Frame& frame, const char* name) {
  reference::Setup s = bench.setup();
  s.clip_high = clip_high;
  bench.apply_setup(s);
  bench.go(frame);
  bench.measuring("partner_white");
  partner_edges(bench, "partner_white", name);
}

Bench::Frame manual_frame(const Gains& gains) {
  Bench::Frame f = update_frame("partner_white", reference::kManual);
  f.manual = gains;
  return f;
}

void partner_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);

  // levels worked by hand: {CLIP_HIGH, GAIN_MIN, gain, level}
  // The gains below 320 are worked at a GAIN_MIN of 0, which raises nothing.
  const int worked[][4] = {{240, 320, 512, 240}, {240, 320, 530, 248}, {240, 320, 430, 201}, {240, 320, 546, 255},
                           {240, 320, 547, 255}, {240, 320, 1023, 255}, {240, 0, 100, 46},   {240, 0, 0, 0},
                           {255, 320, 512, 255}, {255, 320, 514, 255}, {255, 320, 515, 255}, {250, 320, 600, 255},
                           {250, 320, 520, 253}, {128, 320, 1023, 255}, {128, 0, 300, 75},   {1, 320, 1023, 1},
                           {1, 320, 511, 0},     {0, 320, 1023, 0}};
  for (const auto& w : worked) {
    int level = reference::white_level(w[0], w[1], w[2]);
    checks.expect("partner_white", level == w[3], "level at CLIP_HIGH %d, GAIN_MIN %d and gain %d is %d, worked %d",
                  w[0], w[1], w[2], level, w[3]);
  }

  // Each CLIP_HIGH at unit gains, where every level is CLIP_HIGH, and with
  // gains that give the cameras different levels, so that a side tested
  // against its own camera's level shows.
  const std::pair<int, Gains> settings[] = {{0, {1023, 700, 300, 512}},  {1, {1023, 511, 700, 256}},
                                            {128, {1023, 700, 300, 560}}, {240, {530, 480, 430, 380}},
                                            {255, {515, 512, 400, 1023}}};
  for (const auto& [clip, gains] : settings) {
    partner_frame(bench, clip, manual_frame({512, 512, 512, 512}), "unit gains");
    partner_frame(bench, clip, manual_frame(gains), "camera levels apart");
  }

  // Products past 255 saturate: 292, 258 and 499 at CLIP_HIGH 250, and 256
  // from gain 547, the first that saturates at 240.
  partner_frame(bench, 250, manual_frame({600, 530, 520, 1023}), "saturated levels");
  partner_frame(bench, 240, manual_frame({545, 546, 547, 544}), "first saturated gain");

  // The levels follow every update that changes the gains: a manual write,
  // an auto move, off, and manual gains outside the range. The gains of 0,
  // 100 and 300 are raised to GAIN_MIN for their levels of 150, so every
  // pair is used and the first auto update clamps the gains into the range.
  Gains apart{600, 450, 700, 400};
  partner_frame(bench, 240, manual_frame(apart), "after manual gains");
  std::array<int, 4> before = white_levels(bench);
  partner_frame(bench, 240, update_frame("partner_white"), "after an auto move");
  checks.expect("partner_white", white_levels(bench) != before,
                "the auto update from gains %s to %s left every level as it was, so the case shows nothing",
                gains_text(apart).c_str(), gains_text(bench.gains()).c_str());
  partner_frame(bench, 240, update_frame("partner_white", reference::kOff), "after off");
  partner_frame(bench, 240, manual_frame({1023, 100, 0, 300}), "after manual gains out of range");
  partner_frame(bench, 240, update_frame("partner_white"), "auto after a gain of 0");
  checks.expect("partner_white", !bench.last_result().held, "HELD in the auto update after manual gains of 0 and 100");
  expect_gains("partner_white", bench, {819, 320, 320, 320});

  // Auto goes on moving from there. Every Y of the ring is below 150, the
  // lowest level that the range allows at CLIP_HIGH 240.
  for (int frame = 1; frame <= 3; frame++) {
    Gains before_move = bench.gains();
    frame_with_table(bench, "partner_white", update_frame("partner_white"), ring(140, 110, 125, 130, 64));
    const Gains& after = bench.gains();
    bool in_range = std::all_of(after.begin(), after.end(), [](int g) { return g >= 320 && g <= 819; });
    checks.expect("partner_white", !bench.last_result().held && after != before_move && in_range,
                  "auto frame %d after a gain of 0: HELD %d, gains %s to %s", frame, bench.last_result().held,
                  gains_text(before_move).c_str(), gains_text(after).c_str());
  }

  // A reset of warp_clk alone puts every gain, and so every level, back to
  // one and CLIP_HIGH, and the go comes in the first cycle after it.
  partner_frame(bench, 240, manual_frame(apart), "before a reset");
  bench.reset("partner_white", 2);
  bench.go(update_frame("partner_white"));
  bench.measuring("partner_white");
  partner_edges(bench, "partner_white", "first frame after a reset");

  // random levels, with each side within two codes of its partner's level
  for (int round = 0; round < 8; round++) {
    Gains gains;
    for (int& g : gains) g = rng() % 4 ? 300 + rng() % 600 : rng() % 1024;
    s.clip_high = rng() % 256;
    bench.apply_setup(s);
    bench.go(manual_frame(gains));
    bench.measuring("partner_white");
    std::array<int, 4> level = white_levels(bench);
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
  bench.apply_setup(reference::Setup{});
  bench.go(update_frame("partner_white", reference::kOff));
}

// A gain below GAIN_MIN (a manual gain, for example) is raised to GAIN_MIN
// for its camera's white level.
void partner_raise_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;

  // levels worked by hand: {CLIP_HIGH, GAIN_MIN, gain, level}
  const int worked[][4] = {{240, 320, 0, 150},   {240, 320, 100, 150}, {240, 320, 319, 150}, {240, 320, 321, 150},
                           {128, 320, 300, 80},  {255, 101, 0, 50},    {255, 101, 100, 50},  {255, 101, 102, 50},
                           {200, 440, 1, 171},   {200, 440, 440, 171}, {200, 440, 441, 172}, {180, 700, 699, 246},
                           {180, 700, 701, 246}, {255, 1023, 0, 255},  {1, 1023, 5, 1},      {0, 320, 0, 0}};
  for (const auto& w : worked) {
    int level = reference::white_level(w[0], w[1], w[2]);
    checks.expect("partner_white_raise", level == w[3],
                  "level at CLIP_HIGH %d, GAIN_MIN %d and gain %d is %d, worked %d", w[0], w[1], w[2], level, w[3]);
  }

  // The model's level is a second reading of the same rule.
  for (int clip : {0, 1, 128, 200, 240, 255})
    for (int gain_min : {0, 1, 101, 320, 440, 700, 1023})
      for (int gain = 0; gain < 1024; gain++) {
        svm::match::Setup model;
        model.clip_high = clip;
        model.gain_min = gain_min;
        int mine = reference::white_level(clip, gain_min, gain), theirs = svm::match::white_after_gain(model, gain);
        checks.expect("model_white_agrees", mine == theirs,
                      "level at CLIP_HIGH %d, GAIN_MIN %d and gain %d: model %d, specification %d", clip, gain_min,
                      gain, theirs, mine);
      }

  // Every camera takes 0, 1, GAIN_MIN - 1, GAIN_MIN, GAIN_MIN + 1 and 1023 in
  // turn, and partner_edges puts each side at its partner's level and one
  // below. Without the raise, GAIN_MIN - 1 gives one code less in the first
  // three settings, and the fourth is where GAIN_MIN + 1 gives one code more.
  const int settings[][2] = {{240, 320}, {255, 101}, {180, 700}, {200, 440}};
  for (const auto& [clip, gain_min] : settings) {
    s.clip_high = clip;
    s.gain_min = gain_min;
    bench.apply_setup(s);
    int level = reference::white_level(clip, gain_min, gain_min);
    bool shows = reference::white_level(clip, 0, gain_min - 1) < level ||
                 reference::white_level(clip, gain_min, gain_min + 1) > level;
    checks.expect("partner_white_raise", shows,
                  "at CLIP_HIGH %d and GAIN_MIN %d the gains either side of GAIN_MIN have its level %d, so the case "
                  "shows nothing", clip, gain_min, level);
    const int values[6] = {0, 1, gain_min - 1, gain_min, gain_min + 1, 1023};
    for (int turn = 0; turn < 6; turn++) {
      Bench::Frame f = update_frame("partner_white_raise", reference::kManual);
      for (int c = 0; c < 4; c++) f.manual[c] = values[(turn + c) % 6];
      bench.go(f);
      bench.measuring("partner_white_raise");
      char name[96];
      std::snprintf(name, sizeof name, "CLIP_HIGH %d, GAIN_MIN %d, gains %s", clip, gain_min,
                    gains_text(f.manual).c_str());
      partner_edges(bench, "partner_white_raise", name);
    }
  }

  // random GAIN_MIN, with gains around it
  for (int round = 0; round < 8; round++) {
    s.clip_high = 1 + rng() % 255;
    s.gain_min = rng() % 820;
    bench.apply_setup(s);
    Bench::Frame f = update_frame("partner_white_raise", reference::kManual);
    for (int& g : f.manual) {
      int near = s.gain_min - 3 + static_cast<int>(rng() % 7);
      g = rng() % 3 ? std::clamp(near, 0, 1023) : static_cast<int>(rng() % 1024);
    }
    bench.go(f);
    bench.measuring("partner_white_raise");
    char name[96];
    std::snprintf(name, sizeof name, "random CLIP_HIGH %d, GAIN_MIN %d, gains %s", s.clip_high, s.gain_min,
                  gains_text(f.manual).c_str());
    partner_edges(bench, "partner_white_raise", name);
  }
  bench.apply_setup(reference::Setup{});
  bench.go(update_frame("partner_white_raise", reference::kOff));
}

// event intake

void intake_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);

  // both lanes in one cycle, and a cycle apart, at full rate
  for (int round = 0; round < 4; round++) {
    bench.go(update_frame("intake_random", reference::kFreeze));
    bench.measuring(round % 2 ? "intake_back_to_back" : "intake_same_cycle");
    random_stream(bench, 6000, round % 2 == 0);
    bench.idle(3);
  }

  // footprint edges, in both lanes and across the lane boundary
  for (int round = 0; round < 6; round++) {
    Bench::Frame f = update_frame("intake_random", reference::kFreeze);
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
            LaneEvent e = event_of(rng() % 6, rng() % 256, rng() % 256, col, y);
            if (lane)
              bench.step({}, e);
            else
              bench.step(e);
            bench.step();
          }
    // the same columns of the other lane, which the base moves
    for (int col = 0; col < width; col += 1 + rng() % 5) {
      int y = (y0 + y1) / 2;
      bench.step(event_of(rng() % 6, rng() % 256, rng() % 256, col, y),
                 event_of(rng() % 6, rng() % 256, rng() % 256, col, y));
      bench.step();
    }
    bench.idle(3);
  }
  bench.go(update_frame("intake_random", reference::kFreeze));

  // Lane 1's base decides which of its columns are inside: with the box over
  // lane 1's first columns, lane 0's same columns count.
  for (int width : {480, 100, 301}) {
    Bench::Frame f = update_frame("intake_random", reference::kFreeze);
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
  bench.go(update_frame("intake_random", reference::kFreeze));

  // measurement window: events between go and the lane start, just before
  // it, and after the next go are dropped
  for (int round = 0; round < 3; round++) {
    Bench::Frame f = update_frame("intake_random", reference::kFreeze);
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
    Bench::Frame after = update_frame("intake_window", reference::kFreeze);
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

  // The last events before go, one to four cycles ahead of it, still count.
  for (int ahead = 1; ahead <= 4; ahead++)
    for (int lanes = 1; lanes <= 3; lanes++) {
      bench.go(update_frame("intake_random", reference::kFreeze));
      bench.measuring("intake_window_edge");
      random_stream(bench, 50, ahead % 2);
      LaneEvent a = random_event(bench, 0), b = random_event(bench, 1);
      bench.step(lanes & 1 ? a : LaneEvent{}, lanes & 2 ? b : LaneEvent{});
      bench.idle(ahead - 1);
      bench.go(update_frame("intake_window_edge", reference::kFreeze));
    }

  // A go with no lane start since the last one finds an empty table.
  Bench::Frame again = update_frame("intake_window", reference::kAuto);
  again.start = false;
  bench.go(again);
  bench.idle(kShortestGap);
  bench.go(update_frame("intake_window", reference::kAuto));

  // The largest frame, two lanes of 511 columns by 2047 lines, in one pair at
  // the top of the range, and then spread over the ring: no sum or count wraps.
  // A Y of 255 always meets a partner level, so the top is 254, under unit
  // gains and a CLIP_HIGH of 255 that put every level at 255.
  reference::Setup widths;
  widths.clip_high = 255;
  bench.apply_setup(widths);
  set_gains(bench, {512, 512, 512, 512});
  for (int round = 0; round < 2; round++) {
    Bench::Frame f = update_frame("intake_random", reference::kFreeze);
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
    bench.go(update_frame("intake_table_widths", round == 0 ? reference::kFreeze : reference::kAuto));
  }

  partner_checks(bench);
  partner_raise_checks(bench);
}

// status messages

void status_checks(Bench& bench) {
  // Several updates in a row, with the update count wrapping past 255.
  reference::Setup s;
  s.min_count = 1;
  bench.apply_setup(s);
  for (int i = 0; i < 260; i++) {
    Bench::Frame f = update_frame("status_values", bench.rng()() % 4);
    bench.go(f);
    bench.measuring("status_values");
    random_stream(bench, 40, i % 2);
  }
}

// resets

void reset_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 8;
  bench.apply_setup(s);

  for (int round = 0; round < 24; round++) {
    // gains away from one, so that the reset shows
    Bench::Frame manual = update_frame("reset_mid_update", reference::kManual);
    for (int& g : manual.manual) g = 400 + rng() % 300;
    bench.go(manual);
    bench.measuring("reset_mid_update");
    table_stream(bench, ring(180, 150, 170, 180, 64));
    Bench::Frame f = update_frame("reset_mid_update");
    f.start = false;
    f.gap = 1 + (round < 12 ? round : rng() % 400);
    bench.go(f);
    bench.forget_update();
    bench.reset("reset_mid_update", 1 + rng() % 3);

    // an event and a go in the first cycle after the reset, then a frame
    bench.measuring("reset_first_cycle_access");
    Bench::Frame first = update_frame("reset_first_cycle_access", round % 3 == 0 ? reference::kFreeze : reference::kAuto);
    if (round % 2)
      bench.go(first, random_event(bench, 0), random_event(bench, 1));
    else
      bench.go(first);
    random_stream(bench, 200, round % 2);
    bench.idle(3);
    bench.go(update_frame("reset_first_cycle_access", reference::kAuto));
  }

  // a reset while the lanes render: measurement closes until the next lane start
  for (int round = 0; round < 6; round++) {
    Bench::Frame manual = update_frame("reset_mid_frame", reference::kManual);
    for (int& g : manual.manual) g = 400 + rng() % 300;
    bench.go(manual);
    bench.measuring("reset_mid_frame");
    random_stream(bench, 300, round % 2);
    bench.reset("reset_mid_frame", 1 + rng() % 3);
    random_stream(bench, 100, round % 2);
    bench.go(update_frame("reset_mid_frame"));
    random_stream(bench, 200, round % 2);
    bench.go(update_frame("reset_mid_frame"));
  }
}

// A go that arrives while an update runs is not taken.
void busy_go_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  reference::Setup s;
  s.min_count = 8;
  bench.apply_setup(s);
  for (int round = 0; round < 8; round++) {
    set_gains(bench, {512, 512, 512, 512});
    bench.go(update_frame("update_random", reference::kFreeze));
    bench.measuring("update_go_while_running");
    table_stream(bench, ring(200, 150, 170, 180, 64));
    Bench::Frame f = update_frame("update_go_while_running");
    f.start = false;
    f.gap = 2 + round;
    bench.go(f);
    bench.ignored_go(rng() % 4);
    bench.idle(kShortestGap);
    bench.lane_start(0xf);
    random_stream(bench, 300, round % 2);
    bench.go(update_frame("update_go_while_running"));
  }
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
    bool assertion = partial_line.compare(start, 1, "[") == 0 &&
                     partial_line.find("%Fatal:", start) < end;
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
  // checks of the harness still judge the case on their own. The assertion
  // then fails the run through a check of its own.
  Verilated::threadContextp()->fatalOnError(false);
  uint32_t seed = 1;
  if (const char* s = Verilated::commandArgsPlusMatch("seed=")) {
    if (*s) seed = static_cast<uint32_t>(std::strtoul(s + 6, nullptr, 0));
  }
  if (const char* s = Verilated::commandArgsPlusMatch("failures=")) {
    if (*s) checks.print_failures(std::strtol(s + 10, nullptr, 0));
  }
  // Groups run in processes of their own, so that the state that a failure
  // leaves behind reaches no other group.
  std::string groups = "rule,mode,intake,status,reset,busy";
  if (const char* s = Verilated::commandArgsPlusMatch("groups=")) {
    if (*s) groups = s + 8;
  }
  Bench bench(seed);
  const std::pair<const char*, void (*)(Bench&)> table[] = {
      {"rule", rule_checks},     {"mode", mode_checks},   {"intake", intake_checks},
      {"status", status_checks}, {"reset", reset_checks}, {"busy", busy_go_checks}};
  for (const auto& [name, run] : table)
    if (("," + groups + ",").find("," + std::string(name) + ",") != std::string::npos) {
      std::printf("group %s\n", name);
      std::fflush(stdout);
      run(bench);
    }
  bench.go(update_frame("update_random", reference::kFreeze));
  bench.idle(2000);
  bench.finish_messages();
  std::printf("update cycles: first status message at most %ld cycles after go in auto, %ld off, %ld freeze, "
              "%ld manual, last message at most %ld, %ld messages\n",
              bench.first_message_max(reference::kAuto), bench.first_message_max(reference::kOff),
              bench.first_message_max(reference::kFreeze), bench.first_message_max(reference::kManual),
              bench.last_message_max(), bench.messages());
  checks.expect("rtl_assertions", bench.assertion_cycle() < 0,
                "an assertion of match_update fired first at cycle %ld, %ld assertion lines in all",
                bench.assertion_cycle(), assertion_lines);
  return checks.report("match_update");
}
