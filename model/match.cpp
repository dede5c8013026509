// Brightness matching: measurement and the frame update
#include "svm_match.hpp"

#include "lane_pixel.hpp"

namespace svm::match {

namespace {

constexpr uint64_t kSumMask = (uint64_t{1} << 29) - 1;
constexpr uint64_t kCountMask = (uint64_t{1} << 21) - 1;

constexpr int kPairCameras[kPairs][2] = {{0, 1}, {0, 2}, {0, 3}, {1, 2}, {1, 3}, {2, 3}};

int64_t trunc_divide(int64_t numerator, int64_t denominator) { return numerator / denominator; }

int64_t clamp(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

}  // namespace

Setup setup_from_registers(const RegisterFile& regs) {
  Setup s;
  s.step = regs.reg[kStepAddress] & 0xFF;
  s.min_count = regs.reg[kMinCountAddress];
  s.clip_low = regs.reg[kClipLowAddress] & 0xFF;
  s.clip_high = regs.reg[kClipHighAddress] & 0xFF;
  s.gain_min = regs.reg[kGainMinAddress] & 0x3FF;
  s.gain_max = regs.reg[kGainMaxAddress] & 0x3FF;
  return s;
}

int mode_from_registers(const RegisterFile& regs) { return regs.reg[kControlAddress] & 3; }

Gains manual_gains(const RegisterFile& regs) {
  Gains g;
  for (int c = 0; c < 4; c++) g[c] = regs.reg[kManualGainAddress + c] & 0x3FF;
  return g;
}

int64_t pack_gains(const Gains& gains) {
  int64_t word = 0;
  for (int c = 0; c < 4; c++) word |= int64_t{gains[c] & 0x3FF} << (10 * c);
  return word;
}

Gains unpack_gains(int64_t word) {
  Gains g;
  for (int c = 0; c < 4; c++) g[c] = static_cast<int>((word >> (10 * c)) & 0x3FF);
  return g;
}

int pair_index(int i, int j) {
  for (int p = 0; p < kPairs; p++)
    if (kPairCameras[p][0] == i && kPairCameras[p][1] == j) return p;
  return -1;
}

std::array<int, 2> pair_cameras(int p) { return {kPairCameras[p][0], kPairCameras[p][1]}; }

void PairTable::add(int p, int y_lo, int y_hi) {
  PairSums& e = pair[p];
  e.s_lo = (e.s_lo + static_cast<uint64_t>(y_lo)) & kSumMask;
  e.s_hi = (e.s_hi + static_cast<uint64_t>(y_hi)) & kSumMask;
  e.n = (e.n + 1) & kCountMask;
}

bool PairTable::operator==(const PairTable& other) const {
  for (int p = 0; p < kPairs; p++) {
    const PairSums &a = pair[p], &b = other.pair[p];
    if (a.s_lo != b.s_lo || a.s_hi != b.s_hi || a.n != b.n) return false;
  }
  return true;
}

bool past_partner_white(int pair, int y_lo, int y_hi, const Gains& gains, const Setup& setup) {
  std::array<int, 2> cams = pair_cameras(pair);
  return y_lo >= white_after_gain(setup, gains[cams[1]]) || y_hi >= white_after_gain(setup, gains[cams[0]]);
}

void accumulate(PairTable& table, const Event& event, int lane_base, const Footprint& box, const Gains& gains,
                const Setup& setup) {
  if (box.contains(event.col + lane_base, event.line)) return;
  if (past_partner_white(event.pair, event.y_lo, event.y_hi, gains, setup)) return;
  table.add(event.pair, event.y_lo, event.y_hi);
}

namespace {

// A pixel matches when exactly two samples count, both cameras are valid
// and neither sample is clipped. Samples arrive in camera order.
bool pixel_event(const std::array<LaneSample, 4>& samples, int count, const std::array<const CameraWords*, 4>& cams,
                 unsigned cam_valid, const Gains& gains, const Setup& setup, Event& event) {
  int counting = 0, adding = 0;
  int cam[2] = {0, 0}, yb[2] = {0, 0};
  for (int i = 0; i < count; i++) {
    const LaneSample& s = samples[i];
    if (s.none || !s.proj.in_range) continue;
    counting++;
    if (((cam_valid >> s.cam) & 1) == 0) continue;
    if (adding < 2) {
      cam[adding] = s.cam;
      yb[adding] = sample_luma(s, cams);
    }
    adding++;
  }
  if (counting != 2 || adding != 2) return false;
  for (int k = 0; k < 2; k++)
    if (clipped(yb[k], gains[cam[k]], setup.clip_low, setup.clip_high)) return false;
  event.pair = pair_index(cam[0], cam[1]);
  event.y_lo = gain_product(yb[0], gains[cam[0]]) >> 4;
  event.y_hi = gain_product(yb[1], gains[cam[1]]) >> 4;
  return event.pair >= 0;
}

}  // namespace

std::vector<Event> frame_events(const FrameConstants& constants, const std::array<const CameraWords*, 4>& cams,
                                unsigned cam_valid, const Gains& gains, const Setup& setup) {
  std::vector<Event> events;
  std::array<LaneSample, 4> samples;
  for (int k = 0; k < 2; k++) {
    LaneConstants lane = unpack_lane(constants.lane[k]);
    for (int y = 0; y < lane.lines; y++) {
      for (int xl = 0; xl < lane.width; xl++) {
        int count = pixel_samples(lane, xl, y, samples);
        Event event;
        if (!pixel_event(samples, count, cams, cam_valid, gains, setup, event)) continue;
        event.lane = k;
        event.col = xl;
        event.line = y;
        events.push_back(event);
      }
    }
  }
  return events;
}

PairTable measure_frame(const FrameConstants& constants, const std::array<const CameraWords*, 4>& cams,
                        unsigned cam_valid, const Gains& gains, const Setup& setup, const Footprint& box) {
  PairTable table;
  int base[2] = {unpack_lane(constants.lane[0]).base, unpack_lane(constants.lane[1]).base};
  for (const Event& event : frame_events(constants, cams, cam_valid, gains, setup))
    accumulate(table, event, base[event.lane], box, gains, setup);
  return table;
}

Update update(const PairTable& table, unsigned valid, const Gains& gains, int mode, const Setup& setup,
              const Gains& manual, bool outline) {
  Update out;
  out.gains = gains;

  // status
  for (int p = 0; p < kPairs; p++) {
    const PairSums& e = table.pair[p];
    out.count[p] = static_cast<int>(std::min<uint64_t>(e.n, 65535));
    if (e.n == 0) continue;
    int64_t difference = static_cast<int64_t>(e.s_hi) - static_cast<int64_t>(e.s_lo);
    out.diff[p] = static_cast<int>(clamp(trunc_divide(16 * difference, static_cast<int64_t>(e.n)), -32768, 32767));
  }

  // used pairs and the holds
  bool used[kPairs] = {};
  bool has[4] = {};
  int group[4] = {0, 1, 2, 3};
  for (int p = 0; p < kPairs; p++) {
    int i = kPairCameras[p][0], j = kPairCameras[p][1];
    used[p] = ((valid >> i) & 1) && ((valid >> j) & 1) && table.pair[p].n >= static_cast<uint64_t>(setup.min_count);
    if (!used[p]) continue;
    has[i] = has[j] = true;
    int from = group[j], to = group[i];
    for (int c = 0; c < 4; c++)
      if (group[c] == from) group[c] = to;
  }
  int members = 0, first_group = -1;
  for (int c = 0; c < 4; c++) {
    if (((valid >> c) & 1) == 0) continue;
    members++;
    if (!has[c]) {
      out.no_pair = true;
      continue;
    }
    if (first_group < 0) first_group = group[c];
    if (group[c] != first_group) out.split = true;
  }
  out.no_outline = members > 0 && !outline;
  out.held = out.no_pair || out.no_outline || out.split;

  auto finish = [&](const Gains& chosen) {
    out.gains = chosen;
    for (int c = 0; c < 4; c++) out.white[c] = white_after_gain(setup, chosen[c]);
    return out;
  };
  switch (mode) {
    case kOff: return finish({kOne, kOne, kOne, kOne});
    case kFreeze: return finish(gains);
    case kManual: return finish(manual);
    default: break;
  }
  if (out.held || members == 0) return finish(gains);

  // targets, half of the way toward the neighbours
  int64_t target[4] = {};
  int64_t rest = int64_t{2048} * 256;
  for (int c = 0; c < 4; c++) {
    if (((valid >> c) & 1) == 0) {
      rest -= int64_t{256} * gains[c];
      continue;
    }
    int64_t own = 0, other = 0;
    for (int p = 0; p < kPairs; p++) {
      if (!used[p]) continue;
      const PairSums& e = table.pair[p];
      if (kPairCameras[p][0] == c) {
        own += static_cast<int64_t>(e.s_lo);
        other += static_cast<int64_t>(e.s_hi);
      } else if (kPairCameras[p][1] == c) {
        own += static_cast<int64_t>(e.s_hi);
        other += static_cast<int64_t>(e.s_lo);
      }
    }
    int64_t ratio = own == 0 ? (int64_t{1} << 17) - 1
                             : std::min((int64_t{1} << 17) - 1, ((own + other) << 15) / own);
    target[c] = (int64_t{gains[c]} * ratio) >> 8;
    rest -= target[c];
  }

  // shift to a sum of four, then the step and range clamps
  int64_t delta = trunc_divide(rest, members);
  for (int c = 0; c < 4; c++) {
    if (((valid >> c) & 1) == 0) continue;
    int64_t move = target[c] + delta - int64_t{256} * gains[c];
    int64_t limit = (int64_t{gains[c]} * setup.step) >> 10;
    int64_t step = clamp(trunc_divide(move, 256), -limit, limit);
    out.gains[c] = static_cast<int>(clamp(gains[c] + step, setup.gain_min, setup.gain_max));
  }
  return finish(out.gains);
}

uint16_t status_word(const Update& result, unsigned valid, int update_count) {
  return static_cast<uint16_t>((result.held ? 1 : 0) | (result.no_pair ? 2 : 0) | (result.no_outline ? 4 : 0) |
                               (result.split ? 8 : 0) | ((valid & 15) << 4) | ((update_count & 0xFF) << 8));
}

}  // namespace svm::match
