// frame_setup RTL against the model: constant bus, overlay, lane start and the update unit's loads
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vframe_setup.h"
#include "fs_cases.hpp"
#include "fs_machine.hpp"
#include "verilated.h"

namespace {

// setup_t and overlay_t bit positions, from the packed structs of svm_pkg
constexpr int kSetupLaneWidth = 270, kSetupVActive = 223, kSetupCamWidth = 70, kSetupCamHeight = 60;
constexpr int kEdgeBits = 81, kEdgeBase = 48;
constexpr long kStartLimit = 8000;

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

template <typename Wide>
uint32_t get_bits(const Wide& w, int lsb, int width) {
  uint32_t v = 0;
  for (int i = 0; i < width; ++i) v |= ((w[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1u) << i;
  return v;
}

int32_t sext(uint32_t v, int bits) { return static_cast<int32_t>(v << (32 - bits)) >> (32 - bits); }

// match_update's load select as the update interface maps it, a stand-in
// that holds its fields still for the whole run
uint64_t select_field(const svm::fs::MatchInputs& in, unsigned select) {
  if (select < 0x18) {
    const unsigned p = select & 7;
    if (p > 5) return 0;
    const svm::match::PairSums& e = in.table.pair[p];
    return select < 0x08 ? e.n : select < 0x10 ? e.s_lo : e.s_hi;
  }
  if (select < 0x1C) return static_cast<uint64_t>(in.gains[select - 0x18]);
  switch (select) {
    case 0x1C: return in.valid;
    case 0x1D: return static_cast<uint64_t>(in.mode);
    case 0x1E: return in.outline ? 1 : 0;
    case 0x20: return static_cast<uint64_t>(in.setup.step);
    case 0x21: return static_cast<uint64_t>(in.setup.min_count);
    case 0x22: return static_cast<uint64_t>(in.setup.gain_min);
    case 0x23: return static_cast<uint64_t>(in.setup.gain_max);
    case 0x24: return static_cast<uint64_t>(in.setup.clip_high);
    default: return 0;
  }
}

// inputs of an update at random, as the pair table can hold them: each
// sum at most 254 times its count
svm::fs::MatchInputs random_inputs(std::mt19937& rng) {
  svm::fs::MatchInputs in;
  for (auto& e : in.table.pair) {
    const unsigned pick = rng() % 6;
    e.n = pick == 0 ? 0 : pick == 1 ? 65536 + rng() % 200000 : rng() % 5000;
    for (uint64_t* sum : {&e.s_lo, &e.s_hi}) {
      const uint64_t mean = rng() % 255;
      *sum = e.n ? e.n * mean + (mean < 254 ? rng() % e.n : 0) : 0;
    }
  }
  for (int& g : in.gains) g = rng() % 4 ? 320 + rng() % 500 : rng() % 1024;
  in.valid = rng() % 3 ? 0xF : rng() % 16;
  in.mode = rng() % 4;
  in.outline = rng() % 5 != 0;
  in.setup.step = rng() % 3 ? 10 : rng() % 256;
  in.setup.min_count = rng() % 3 ? 1 + rng() % 3000 : 2048;
  in.setup.clip_high = rng() % 2 ? 240 : rng() % 256;
  in.setup.gain_min = rng() % 2 ? 320 : rng() % 600;
  in.setup.gain_max = in.setup.gain_min + rng() % (1024 - in.setup.gain_min);
  return in;
}

struct Bench {
  std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  std::unique_ptr<Vframe_setup> dut{new Vframe_setup{context.get()}};
  svm::RegisterFile regs;
  svm::fs::MatchInputs match;
  std::vector<svm::fs::ConstWrite> writes;
  int overlay_sends = 0, lane_starts = 0;
  unsigned start_tag = 0, start_valid = 0;
  long cycle = 0;
  int failures = 0;

  void apply_setup() {
    put_bits(dut->setup, kSetupLaneWidth, 9, regs.reg[0x010]);
    put_bits(dut->setup, kSetupVActive, 11, regs.reg[0x014]);
    put_bits(dut->setup, kSetupCamWidth, 11, regs.reg[0x030]);
    put_bits(dut->setup, kSetupCamHeight, 10, regs.reg[0x031]);
  }

  void tick() {
    dut->clk = 0;
    dut->eval();
    // page read registered on the same edge, so the data follows the address by one cycle
    const unsigned page_addr = dut->page_addr;
    dut->clk = 1;
    dut->eval();
    ++cycle;
    dut->page_data = regs.reg[0x100 + page_addr];
    // the update unit's load is registered like the page, from the same select
    dut->match_data = select_field(match, page_addr);
    if (dut->const_we) writes.push_back({dut->const_lanes, dut->const_addr, dut->const_data});
    if (dut->overlay_send) ++overlay_sends;
    if (dut->lane_start) {
      ++lane_starts;
      start_tag = dut->lane_frame_tag;
      start_valid = dut->lane_cam_valid;
    }
    dut->go_valid = 0;
    dut->swap_done_valid = 0;
  }

  void reset() {
    dut->rst_n = 0;
    dut->por_n = 0;
    dut->go_valid = 0;
    dut->swap_done_valid = 0;
    dut->overlay_busy = 0;
    tick();
    tick();
    dut->rst_n = 1;
    dut->por_n = 1;
    tick();
  }

  void go(unsigned frame) {
    writes.clear();
    overlay_sends = lane_starts = 0;
    dut->go_valid = 1;
    dut->go_frame = frame;
    tick();
  }

  void swap(unsigned frame, unsigned complete) {
    dut->swap_done_valid = 1;
    dut->swap_done_frame = frame;
    dut->swap_done_complete = complete;
    tick();
  }

  void fail(const std::string& name, const std::string& what) {
    if (failures++ < 20) std::printf("%s %s: %s\n", name == "planted" ? "expected" : "FAIL", name.c_str(),
                                     what.c_str());
  }

  // compare everything the unit has put out for one finished run
  void compare(const std::string& name, const svm::fs::RunResult& want, unsigned frame, unsigned complete) {
    if (writes.size() != want.const_writes.size()) {
      fail(name, "constant writes " + std::to_string(writes.size()) + " of " +
                     std::to_string(want.const_writes.size()));
    }
    for (size_t i = 0; i < std::min(writes.size(), want.const_writes.size()); ++i) {
      const auto& got = writes[i];
      const auto& exp = want.const_writes[i];
      if (got.lanes != exp.lanes || got.addr != exp.addr || got.data != exp.data) {
        char text[160];
        std::snprintf(text, sizeof text, "write %zu: lanes %x addr %u data %012llx, model %x %u %012llx", i, got.lanes,
                      got.addr, static_cast<unsigned long long>(got.data), exp.lanes, exp.addr,
                      static_cast<unsigned long long>(exp.data));
        fail(name, text);
        break;
      }
    }
    const auto& k = want.constants;
    if (get_bits(dut->overlay, 0, 24) != k.outline_rgb || get_bits(dut->overlay, 24, 24) != k.fill_rgb)
      fail(name, "overlay colours");
    for (int e = 0; e < 16; ++e) {
      const int base = kEdgeBase + kEdgeBits * e;
      const svm::Edge& m = k.edges[e];
      const bool en = get_bits(dut->overlay, base + 80, 1) != 0;
      const int ys = static_cast<int>(get_bits(dut->overlay, base + 69, 11));
      const int ye = static_cast<int>(get_bits(dut->overlay, base + 58, 11));
      const int32_t x0 = sext(get_bits(dut->overlay, base + 29, 29), 29);
      const int32_t dx = sext(get_bits(dut->overlay, base, 29), 29);
      if (en != m.en || ys != m.ys || ye != m.ye || x0 != m.x0 || dx != m.dx) {
        fail(name, "edge " + std::to_string(e));
        break;
      }
    }
    if (overlay_sends != 1) fail(name, "overlay sent " + std::to_string(overlay_sends) + " times");
    if (lane_starts != 1) fail(name, "lanes started " + std::to_string(lane_starts) + " times");
    if (want.faults != 0) fail(name, "model run with a range fault: " + want.first_fault);
    const svm::fs::MatchWrites& m = want.match;
    if (m.gains_writes != 1 || m.clears != 1 || m.white_writes != 1 || m.outline_writes != 1 || m.messages.size() != 17)
      fail(name, "model run without one gains, clear, white and outline write and 17 messages");
    if (start_tag != (frame & 15) || start_valid != (complete & want.enable)) fail(name, "lane start tag or cam_valid");
  }

  // run until the lanes start or the limit passes, return the cycles taken
  long wait_start(long limit) {
    const long begin = cycle;
    while (lane_starts == 0 && cycle - begin < limit) tick();
    return cycle - begin;
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const int random_cases = argc > 1 ? std::atoi(argv[1]) : 60;
  Bench b;
  b.reset();
  std::mt19937 rng(7);
  long worst = 0;
  unsigned frame = 0x3C;

  // normal frames, swap_done before or after go
  std::vector<svm::RegisterFile> sets = {fs_cases::standard_view(), fs_cases::standard_view(64, 48)};
  for (int i = 0; i < random_cases; ++i) sets.push_back(fs_cases::random_view(rng));
  for (size_t i = 0; i < sets.size(); ++i) {
    const std::string name = "register set " + std::to_string(i);
    b.regs = sets[i];
    b.match = random_inputs(rng);
    b.apply_setup();
    const svm::fs::RunResult want = svm::fs::run(b.regs, b.match);
    const unsigned complete = rng() & 15;
    frame = (frame + 1) & 0xFF;
    const bool swap_first = i % 3 == 0;
    if (swap_first) b.swap(frame, complete);
    b.go(frame);
    if (!swap_first) {
      for (int c = 0; c < 1000 + static_cast<int>(rng() % 3000); ++c) b.tick();
      b.swap(frame, complete);
    }
    const long taken = b.wait_start(20000) + 1;
    worst = std::max(worst, taken);
    for (int c = 0; c < 20; ++c) b.tick();
    b.compare(name, want, frame, complete);
  }

  // a second go in mid-run restarts with the new frame and registers
  {
    b.regs = sets[0];
    b.apply_setup();
    frame = (frame + 1) & 0xFF;
    b.go(frame);
    for (int c = 0; c < 1700; ++c) b.tick();
    b.regs = sets[2];
    b.match = random_inputs(rng);
    b.apply_setup();
    frame = (frame + 1) & 0xFF;
    b.go(frame);
    b.swap(frame, 0xF);
    b.wait_start(20000);
    for (int c = 0; c < 20; ++c) b.tick();
    b.compare("restart in mid-run", svm::fs::run(b.regs, b.match), frame, 0xF);
  }

  // swap_done of another frame does not start the lanes, a busy overlay port delays the send
  {
    b.regs = sets[3];
    b.match = random_inputs(rng);
    b.apply_setup();
    frame = (frame + 1) & 0xFF;
    b.dut->overlay_busy = 1;
    b.swap((frame + 7) & 0xFF, 0xF);
    b.go(frame);
    b.wait_start(12000);
    if (b.lane_starts != 0) b.fail("wrong swap frame", "lanes started");
    if (b.overlay_sends != 0) b.fail("busy overlay port", "overlay sent while busy");
    b.dut->overlay_busy = 0;
    b.swap(frame, 0x5);
    b.wait_start(100);
    for (int c = 0; c < 20; ++c) b.tick();
    b.compare("late swap_done and busy overlay", svm::fs::run(b.regs, b.match), frame, 0x5);
  }

  // a warp reset in mid-run stops everything, and the next go runs cleanly
  {
    b.regs = sets[4];
    b.match = random_inputs(rng);
    b.apply_setup();
    frame = (frame + 1) & 0xFF;
    b.swap(frame, 0xF);
    b.go(frame);
    for (int c = 0; c < 900; ++c) b.tick();
    b.dut->rst_n = 0;
    b.tick();
    b.dut->rst_n = 1;
    b.writes.clear();
    for (int c = 0; c < 5000; ++c) b.tick();
    if (!b.writes.empty() || b.lane_starts || b.overlay_sends) b.fail("reset in mid-run", "activity after reset");
    frame = (frame + 1) & 0xFF;
    b.swap(frame, 0x9);
    b.go(frame);
    b.wait_start(20000);
    for (int c = 0; c < 20; ++c) b.tick();
    b.compare("go after reset", svm::fs::run(b.regs, b.match), frame, 0x9);
  }

  // the comparison must notice one wrong data bit
  {
    const int before = b.failures;
    const svm::fs::RunResult want = svm::fs::run(b.regs, b.match);
    b.writes[b.writes.size() / 2].data ^= 1;
    b.failures = 1000;
    b.compare("planted", want, frame, 0x9);
    const bool caught = b.failures > 1000;
    b.failures = before + (caught ? 0 : 1);
    std::printf("%s planted bit error in a constant write\n", caught ? "caught" : "MISSED");
  }

  // and a load of the update unit read from another field
  {
    const int before = b.failures;
    svm::fs::MatchInputs other = b.match;
    other.table.pair[2].s_hi += 1000;
    other.table.pair[2].n += 3;
    const svm::fs::RunResult want = svm::fs::run(b.regs, other);
    b.failures = 1000;
    b.compare("planted", want, frame, 0x9);
    const bool caught = b.failures > 1000;
    b.failures = before + (caught ? 0 : 1);
    std::printf("%s planted change of the update unit's fields\n", caught ? "caught" : "MISSED");
  }

  // the program budget is 8,000 cycles from go to lane start
  if (worst > kStartLimit) b.fail("lane start", "go to lane start took " + std::to_string(worst) + " cycles");

  std::printf("%zu register sets and 3 sequences, %d failures, go to lane start at most %ld cycles "
              "(swap_done already in), program %d slots\n",
              sets.size(), b.failures, worst, svm::fs::run(sets[0]).slots);
  std::printf("%s\n", b.failures ? "FAIL" : "PASS");
  return b.failures ? 1 : 0;
}
