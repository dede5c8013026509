// Frame setup model against double-precision geometry
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "fs_cases.hpp"
#include "fs_machine.hpp"
#include "fs_program.hpp"
#include "fs_reference.hpp"

namespace {

constexpr double kPixelLimit = 0.01;
constexpr double kMinVisibleZ = 1073741824.0;  // 2**30
constexpr int kSlotLimit = 8000;
// slots that keep the 11-line EVENT_LEAD bound, release 2.1's 4,058 and the 594-cycle spare
constexpr int kLeadSlotLimit = 4652;
constexpr int kFirstLoadSlot = 8, kMessageSpacing = 40;

struct Totals {
  int cases = 0, failed = 0, samples = 0;
  double pixel = 0, relative = 0, edge = 0, min_z = INFINITY;
};

// the update's writes in manual mode and their order
std::string update_writes(const svm::RegisterFile& regs, const svm::fs::RunResult& run) {
  const auto page = [&](int offset) { return regs.reg[0x100 + offset]; };
  const svm::fs::MatchWrites& m = run.match;
  for (int c = 0; c < 4; ++c)
    if (m.gains[c] != (page(0x98 + c) & 0x3FF)) return "manual gain " + std::to_string(c);
  if (m.outline != (page(0x9F) > 0)) return "outline bit";
  if (m.outline_writes != 1 || m.gains_writes != 1 || m.white_writes != 1 || m.clears != 1)
    return "not one write of each update constant";
  for (const svm::fs::ConstWrite& w : run.const_writes) {
    if (w.addr == 148) return "LC_GAIN_MANUAL written";
    if (w.addr >= svm::fs::kMatchOutline && w.addr <= svm::fs::kMatchMessage && w.lanes != 0)
      return "update constant " + std::to_string(w.addr) + " to a lane";
  }
  if (m.first_load_slot < kFirstLoadSlot) return "LDM before slot 8";
  if (!(m.last_table_load_slot < m.clear_slot && m.clear_slot < m.gains_slot && m.last_load_slot < m.gains_slot))
    return "table loads, clear and gain write out of order";
  if (m.messages.size() != 17 || m.messages.back().addr != 0) return "not 17 messages with MATCH_STATUS last";
  for (size_t i = 1; i < m.messages.size(); ++i)
    if (m.messages[i].slot - m.messages[i - 1].slot < kMessageSpacing) return "messages closer than 40 slots";
  return "";
}

// the update's writes, and LC_FOOTPRINT against a double-precision box of the outline within one
// pixel; no outline or a box wholly left of or above the view is empty (4095, 0)
std::string match_constants(const svm::RegisterFile& regs, const svm::fs::RunResult& run) {
  const auto page = [&](int offset) { return regs.reg[0x100 + offset]; };
  const svm::FrameConstants& k = run.constants;
  const std::string writes = update_writes(regs, run);
  if (!writes.empty()) return writes;

  const int count = std::min<int>(page(0x9F), 8);
  const double scale = page(0x82) / 65536.0, angle = page(0x83) * 2 * M_PI / 65536;
  const double bx = static_cast<int16_t>(page(0x80)) / 256.0, by = static_cast<int16_t>(page(0x81)) / 256.0;
  const double centre[2] = {static_cast<double>(regs.reg[0x010] & 0x1FF), (regs.reg[0x014] & 0x7FF) / 2.0};
  double low[2] = {INFINITY, INFINITY}, high[2] = {-INFINITY, -INFINITY};
  for (int i = 0; i < std::max(count, 1); ++i) {
    const double rx = static_cast<int16_t>(page(0xA0 + 2 * i)) / 256.0 - bx;
    const double ry = static_cast<int16_t>(page(0xA1 + 2 * i)) / 256.0 - by;
    const double a = rx * std::cos(angle) + ry * std::sin(angle);
    const double b = ry * std::cos(angle) - rx * std::sin(angle);
    const double point[2] = {centre[0] + a / scale, centre[1] - b / scale};
    for (int axis = 0; axis < 2; ++axis) {
      low[axis] = std::min(low[axis], std::floor(point[axis]));
      high[axis] = std::max(high[axis], std::floor(point[axis]));
    }
  }
  for (int axis = 0; axis < 2; ++axis) {
    double first = std::clamp(low[axis], 0.0, 4095.0), last = std::clamp(high[axis], 0.0, 4095.0);
    if (count == 0 || high[axis] < 0) first = 4095, last = 0;
    const int64_t word = k.lane[0][149];
    const double got_first = (word >> (24 * axis)) & 0xFFF, got_last = (word >> (24 * axis + 12)) & 0xFFF;
    if (std::fabs(got_first - first) > 1 || std::fabs(got_last - last) > 1)
      return "footprint " + std::string(axis ? "lines " : "columns ") + std::to_string(int(got_first)) + " to " +
             std::to_string(int(got_last)) + ", expected " + std::to_string(int(first)) + " to " +
             std::to_string(int(last));
  }
  return "";
}

std::string verdict(const svm::RegisterFile& regs, const svm::fs::RunResult& run, const svm::fs::Precision& p) {
  if (run.faults) return "datapath range: " + run.first_fault;
  const std::string match = match_constants(regs, run);
  if (!match.empty()) return match;
  if (p.max_pixel_error > kPixelLimit) return "source position error " + std::to_string(p.max_pixel_error);
  if (p.plane_mismatches || p.sign_mismatches || p.slope_errors || p.edge_errors) return p.first_error;
  if (p.samples && p.min_visible_z < kMinVisibleZ) return "visible Z too small " + std::to_string(p.min_visible_z);
  return "";
}

svm::fs::RunResult run_manual(const svm::RegisterFile& regs) {
  svm::fs::MatchInputs inputs;
  inputs.mode = svm::match::kManual;
  inputs.valid = 0xF;
  return svm::fs::run(regs, inputs);
}

bool check(const char* name, const svm::RegisterFile& regs, Totals* totals, int grid) {
  const svm::fs::RunResult run = run_manual(regs);
  const svm::fs::Precision p = svm::fs::compare_with_double(regs, run.constants, grid);
  const std::string problem = verdict(regs, run, p);
  ++totals->cases;
  totals->samples += p.samples;
  totals->pixel = std::max(totals->pixel, p.max_pixel_error);
  totals->relative = std::max(totals->relative, p.max_relative_error);
  totals->edge = std::max(totals->edge, p.max_edge_error);
  if (p.samples) totals->min_z = std::min(totals->min_z, p.min_visible_z);
  if (!problem.empty()) {
    ++totals->failed;
    std::printf("FAIL %s: %s\n", name, problem.c_str());
    return false;
  }
  return true;
}

// each corruption must be caught, or the comparison itself is broken
bool detects(const char* name, const svm::RegisterFile& regs, svm::fs::RunResult run) {
  const svm::fs::Precision p = svm::fs::compare_with_double(regs, run.constants, 24);
  const bool caught = !verdict(regs, run, p).empty();
  std::printf("%s corruption %s\n", caught ? "caught" : "MISSED", name);
  return caught;
}

}  // namespace

int main(int argc, char** argv) {
  const int random_cases = argc > 1 ? std::atoi(argv[1]) : 200;
  // an optional R2MAX for every camera of the random sets, in the register's Q4.12
  const int r2max = argc > 2 ? std::atoi(argv[2]) : -1;
  bool ok = true;
  if (svm::fs::kProgramSlots > kSlotLimit || svm::fs::kProgramSlots > kLeadSlotLimit) {
    std::printf("FAIL program takes %d slots\n", svm::fs::kProgramSlots);
    ok = false;
  }

  Totals totals;
  ok &= check("standard view", fs_cases::standard_view(), &totals, 64);
  ok &= check("standard view, short frame", fs_cases::standard_view(64, 48), &totals, 32);
  std::mt19937 rng(20240611);
  // manual gains from a generator of their own, so the view sets stay as they were
  std::mt19937 gain_rng(148);
  for (int i = 0; i < random_cases; ++i) {
    const std::string name = "random view " + std::to_string(i);
    svm::RegisterFile regs = fs_cases::random_view(rng);
    for (int c = 0; c < 4; ++c) regs.reg[0x198 + c] = static_cast<uint16_t>(gain_rng());
    if (r2max >= 0)
      for (int c = 0; c < 4; ++c) regs.reg[0x100 + 0x20 * c + 13] = static_cast<uint16_t>(r2max);
    ok &= check(name.c_str(), regs, &totals, 24);
  }
  std::printf("%d cases, %d failed, %d samples; max source error %.5f px, max relative error %.2e, "
              "max edge error %.4f px (slopes under 4), min visible Z 2**%.1f, program %d slots\n",
              totals.cases, totals.failed, totals.samples, totals.pixel, totals.relative, totals.edge,
              std::log2(totals.min_z), svm::fs::kProgramSlots);

  // corrupted constants
  const svm::RegisterFile regs = fs_cases::standard_view();
  const svm::fs::RunResult good = run_manual(regs);
  svm::fs::RunResult bad = good;
  bad.constants.lane[0][6] += bad.constants.lane[0][8] / 2000;
  ok &= detects("of a C.X constant by 1/2000 of Z", regs, bad);
  bad = good;
  bad.constants.lane[2][32 + 16 + 4] += bad.constants.lane[2][32 + 16 + 4] / 4000 + 1;
  ok &= detects("of a backdrop B.Y constant by 1/4000", regs, bad);
  bad = good;
  bad.constants.lane[1][137] += 1;
  ok &= detects("of a pre-select slope", regs, bad);
  bad = good;
  bad.constants.edges[9].x0 += 8192;
  ok &= detects("of an edge start column by 1/8 pixel", regs, bad);
  bad = good;
  bad.constants.lane[0][149] += 2 << 12;
  ok &= detects("of the footprint's last column by 2 pixels", regs, bad);
  bad = good;
  bad.match.gains[1] ^= 1;
  ok &= detects("of a manual gain", regs, bad);
  bad = good;
  bad.match.clear_slot = bad.match.gains_slot + 1;
  ok &= detects("of the clear after the gain write", regs, bad);
  bad = good;
  bad.match.messages[9].slot = bad.match.messages[8].slot + kMessageSpacing - 1;
  ok &= detects("of two messages 39 slots apart", regs, bad);
  bad = good;
  bad.match.first_load_slot = kFirstLoadSlot - 1;
  ok &= detects("of a load before slot 8", regs, bad);
  bad = good;
  bad.const_writes[0].addr = 148;
  ok &= detects("of a write to LC_GAIN_MANUAL", regs, bad);
  bad = good;
  bad.faults = 1;
  bad.first_fault = "planted";
  ok &= detects("flagged as a range fault", regs, bad);

  std::printf("%s\n", ok ? "PASS" : "FAIL");
  return ok ? 0 : 1;
}
