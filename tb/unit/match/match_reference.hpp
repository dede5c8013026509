// Brightness matching as the specification states it, for the unit tests
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <vector>

namespace reference {

constexpr int kOne = 512;
constexpr int kPairs = 6;
constexpr int kPairCameras[kPairs][2] = {{0, 1}, {0, 2}, {0, 3}, {1, 2}, {1, 3}, {2, 3}};
enum Mode { kAuto = 0, kOff = 1, kFreeze = 2, kManual = 3 };

inline int pair_index(int i, int j) {
  for (int p = 0; p < kPairs; p++)
    if (kPairCameras[p][0] == i && kPairCameras[p][1] == j) return p;
  return -1;
}

// gain product and clip flag

inline int gain_product(int yb, int gain) {
  int64_t y = (int64_t{yb} * gain) >> 9;
  return y > 4095 ? 4095 : static_cast<int>(y);
}

inline bool clipped(int yb, int gain, int clip_low, int clip_high) {
  return (yb >> 4) <= clip_low || (yb >> 4) >= clip_high || ((int64_t{yb} * gain) >> 9) > 4095;
}

// blend of one pixel

struct Sample {
  int cam = 0;
  bool none = false, in_range = true;
  int ui = 0, vi = 0, fx = 0, fy = 0, w = 512;
  uint32_t d00 = 0, d01 = 0, d10 = 0, d11 = 0;
};

struct Pixel {
  int col = 0, line = 0;
  std::vector<Sample> samples;
};

struct BlendSettings {
  unsigned cam_valid = 0xf;
  uint32_t hatch = 0, uncovered = 0;
  int lane_base = 0;
  std::array<int, 4> gains{kOne, kOne, kOne, kOne};
  int clip_low = 20, clip_high = 240;
};

struct MatchEvent {
  bool valid = false;
  int pair = 0, y_lo = 0, y_hi = 0, col = 0, line = 0;
};

inline int byte_of(uint32_t word, int index) { return (word >> (8 * index)) & 0xff; }

inline int64_t bil(int a, int b, int c, int d, int fx, int fy) {
  int64_t top = a * 64 + (b - a) * fx;
  int64_t bot = c * 64 + (d - c) * fx;
  return (top * 64 + (bot - top) * fy) >> 4;
}

// Yb, Ub and Vb of a sample, 12 bits with 4 fraction bits
inline std::array<int, 3> blend_values(const Sample& s) {
  int64_t y;
  if ((s.ui & 1) == 0)
    y = bil(byte_of(s.d00, 3), byte_of(s.d00, 1), byte_of(s.d10, 3), byte_of(s.d10, 1), s.fx, s.fy);
  else
    y = bil(byte_of(s.d00, 1), byte_of(s.d01, 3), byte_of(s.d10, 1), byte_of(s.d11, 3), s.fx, s.fy);
  int fc = (((s.ui << 6) | s.fx) & 127) >> 1;
  int64_t u = bil(byte_of(s.d00, 2), byte_of(s.d01, 2), byte_of(s.d10, 2), byte_of(s.d11, 2), fc, s.fy);
  int64_t v = bil(byte_of(s.d00, 0), byte_of(s.d01, 0), byte_of(s.d10, 0), byte_of(s.d11, 0), fc, s.fy);
  return {static_cast<int>(y >> 4), static_cast<int>(u >> 4), static_cast<int>(v >> 4)};
}

inline int clamp_channel(int64_t value) {
  int64_t c = (value + 128) >> 8;
  return c < 0 ? 0 : (c > 255 ? 255 : static_cast<int>(c));
}

inline uint32_t colour(int64_t yn, int64_t un, int64_t vn) {
  int64_t du = un - 32768, dv = vn - 32768;
  int64_t r = yn + ((5743 * dv) >> 12);
  int64_t g = yn - ((1410 * du + 2925 * dv) >> 12);
  int64_t b = yn + ((7258 * du) >> 12);
  return (static_cast<uint32_t>(clamp_channel(r)) << 16) | (static_cast<uint32_t>(clamp_channel(g)) << 8) |
         static_cast<uint32_t>(clamp_channel(b));
}

inline bool counts(const Sample& s) { return s.in_range && !s.none; }

// The Yg of every sample can be replaced to see whether a set of pixels
// resolves a single value of it.
inline uint32_t shade(const Pixel& pixel, const BlendSettings& set, int forced_yg = -1) {
  int heaviest = -1;
  for (size_t i = 0; i < pixel.samples.size(); i++) {
    const Sample& s = pixel.samples[i];
    if (!counts(s)) continue;
    if (heaviest < 0 || s.w > pixel.samples[heaviest].w) heaviest = static_cast<int>(i);
  }
  if (heaviest < 0) return set.uncovered;
  if (!((set.cam_valid >> pixel.samples[heaviest].cam) & 1))
    return ((set.lane_base + pixel.col + pixel.line) & 16) ? set.hatch : 0;

  int64_t weight = 0, sy = 0, su = 0, sv = 0;
  for (const Sample& s : pixel.samples) {
    if (!counts(s) || !((set.cam_valid >> s.cam) & 1)) continue;
    std::array<int, 3> value = blend_values(s);
    int64_t wb = s.w >> 4;
    int yg = forced_yg >= 0 ? forced_yg : gain_product(value[0], set.gains[s.cam]);
    weight += wb;
    sy += wb * yg;
    su += wb * value[1];
    sv += wb * value[2];
  }
  return colour((sy / weight) << 4, (su / weight) << 4, (sv / weight) << 4);
}

inline MatchEvent match_event(const Pixel& pixel, const BlendSettings& set) {
  MatchEvent event;
  int counting = 0, adding = 0, camera[2] = {0, 0}, yg[2] = {0, 0};
  bool spoiled = false;
  for (const Sample& s : pixel.samples) {
    if (!counts(s)) continue;
    counting++;
    if (!((set.cam_valid >> s.cam) & 1)) continue;
    int yb = blend_values(s)[0];
    if (adding < 2) {
      camera[adding] = s.cam;
      yg[adding] = gain_product(yb, set.gains[s.cam]);
    }
    adding++;
    if (clipped(yb, set.gains[s.cam], set.clip_low, set.clip_high)) spoiled = true;
  }
  if (counting != 2 || adding != 2 || spoiled || camera[0] >= camera[1]) return event;
  event.valid = true;
  event.pair = pair_index(camera[0], camera[1]);
  event.y_lo = yg[0] >> 4;
  event.y_hi = yg[1] >> 4;
  event.col = pixel.col;
  event.line = pixel.line;
  return event;
}

// update unit

struct Setup {
  int step = 10, min_count = 2048, clip_low = 20, clip_high = 240, gain_min = 320, gain_max = 819;
};

struct PairEntry {
  uint64_t s_lo = 0, s_hi = 0, n = 0;
};

using Table = std::array<PairEntry, kPairs>;
using Gains = std::array<int, 4>;

struct Footprint {
  int x0 = 4095, x1 = 0, y0 = 4095, y1 = 0;
  bool contains(int xg, int line) const { return x0 <= xg && xg <= x1 && y0 <= line && line <= y1; }
  uint64_t word() const {
    return uint64_t(x0 & 0xfff) | uint64_t(x1 & 0xfff) << 12 | uint64_t(y0 & 0xfff) << 24 |
           uint64_t(y1 & 0xfff) << 36;
  }
};

// partner test: each side against the other camera's white level after
// that camera's gain in use
// A gain below GAIN_MIN (a manual gain, for example) is raised to it for the
// level. Otherwise a gain of 0 would drop every event of its pairs.
inline int white_level(int clip_high, int gain_min, int gain) {
  return std::min(255, (clip_high * std::max(gain, gain_min)) >> 9);
}

inline bool past_partner_white(int pair, int y_lo, int y_hi, const Gains& gains, const Setup& setup) {
  int i = kPairCameras[pair][0], j = kPairCameras[pair][1];
  return y_lo >= white_level(setup.clip_high, setup.gain_min, gains[j]) ||
         y_hi >= white_level(setup.clip_high, setup.gain_min, gains[i]);
}

// table entry after one event, with the widths of the specification
inline void add_event(Table& table, int pair, int y_lo, int y_hi) {
  PairEntry& e = table[pair];
  e.s_lo = (e.s_lo + y_lo) & ((uint64_t{1} << 29) - 1);
  e.s_hi = (e.s_hi + y_hi) & ((uint64_t{1} << 29) - 1);
  e.n = (e.n + 1) & ((uint64_t{1} << 21) - 1);
}

struct Result {
  Gains gains{kOne, kOne, kOne, kOne};
  bool held = false, no_pair = false, no_outline = false, split = false;
  std::array<int, kPairs> count{}, diff{};
  // for the cases that look at the arithmetic
  std::array<int64_t, 4> move{}, step{}, limit{};
  int64_t delta = 0;
};

inline int64_t round_move(int64_t m) { return m < 0 ? -((-m + 128) >> 8) : (m + 128) >> 8; }

// The move may instead be rounded to the nearest step, as an earlier form of
// the rule did. That form is only used to tell that miss from other misses.
inline Result update(const Table& table, unsigned valid, const Gains& gains, int mode, const Setup& setup,
                     const Gains& manual, bool outline, bool round_instead = false) {
  Result out;
  out.gains = gains;
  for (int p = 0; p < kPairs; p++) {
    const PairEntry& e = table[p];
    out.count[p] = static_cast<int>(std::min<uint64_t>(e.n, 65535));
    if (e.n == 0) continue;
    int64_t diff = 16 * (static_cast<int64_t>(e.s_hi) - static_cast<int64_t>(e.s_lo)) / static_cast<int64_t>(e.n);
    out.diff[p] = static_cast<int>(std::clamp<int64_t>(diff, -32768, 32767));
  }

  bool used[kPairs], has[4] = {false, false, false, false};
  for (int p = 0; p < kPairs; p++) {
    int i = kPairCameras[p][0], j = kPairCameras[p][1];
    used[p] = ((valid >> i) & 1) && ((valid >> j) & 1) && table[p].n >= static_cast<uint64_t>(setup.min_count);
    if (used[p]) has[i] = has[j] = true;
  }
  int members = 0;
  for (int c = 0; c < 4; c++)
    if ((valid >> c) & 1) {
      members++;
      if (!has[c]) out.no_pair = true;
    }
  out.no_outline = members > 0 && !outline;

  // groups of the cameras with a used pair, joined by used pairs
  int group[4] = {0, 1, 2, 3};
  for (int pass = 0; pass < 3; pass++)
    for (int p = 0; p < kPairs; p++)
      if (used[p]) {
        int low = std::min(group[kPairCameras[p][0]], group[kPairCameras[p][1]]);
        group[kPairCameras[p][0]] = group[kPairCameras[p][1]] = low;
      }
  int first_group = -1;
  for (int c = 0; c < 4; c++) {
    if (!has[c]) continue;
    if (first_group < 0) first_group = group[c];
    else if (group[c] != first_group) out.split = true;
  }
  out.held = out.no_pair || out.no_outline || out.split;

  if (mode == kOff) {
    out.gains = {kOne, kOne, kOne, kOne};
    return out;
  }
  if (mode == kFreeze) return out;
  if (mode == kManual) {
    out.gains = manual;
    return out;
  }
  if (out.held || members == 0) return out;

  int64_t target[4] = {0, 0, 0, 0};
  int64_t shift = 2048 * 256;
  for (int c = 0; c < 4; c++) {
    if (!((valid >> c) & 1)) {
      shift -= 256 * int64_t{gains[c]};
      continue;
    }
    int64_t own = 0, other = 0;
    for (int p = 0; p < kPairs; p++) {
      if (!used[p]) continue;
      const PairEntry& e = table[p];
      if (kPairCameras[p][0] == c) {
        own += e.s_lo;
        other += e.s_hi;
      } else if (kPairCameras[p][1] == c) {
        own += e.s_hi;
        other += e.s_lo;
      }
    }
    int64_t ratio = own == 0 ? (1 << 17) - 1 : std::min<int64_t>((1 << 17) - 1, ((own + other) << 15) / own);
    target[c] = (int64_t{gains[c]} * ratio) >> 8;
    shift -= target[c];
  }
  out.delta = shift / members;
  for (int c = 0; c < 4; c++) {
    if (!((valid >> c) & 1)) continue;
    int64_t m = target[c] + out.delta - 256 * int64_t{gains[c]};
    int64_t limit = (int64_t{gains[c]} * setup.step) >> 10;
    int64_t step = std::clamp(round_instead ? round_move(m) : m / 256, -limit, limit);
    out.move[c] = m;
    out.limit[c] = limit;
    out.step[c] = step;
    out.gains[c] = static_cast<int>(std::clamp<int64_t>(gains[c] + step, setup.gain_min, setup.gain_max));
  }
  return out;
}

// MATCH_STATUS: HELD, NO_PAIR, NO_OUTLINE, SPLIT, V and the update count, this update included
inline uint16_t status_word(const Result& r, unsigned valid, int update_count) {
  return static_cast<uint16_t>((r.held ? 1 : 0) | (r.no_pair ? 2 : 0) | (r.no_outline ? 4 : 0) | (r.split ? 8 : 0) |
                               (valid & 0xf) << 4 | (update_count & 0xff) << 8);
}

// named checks

struct Check {
  std::string name;
  long cases = 0, failures = 0;
  std::string first;
};

class Checks {
 public:
  Check& get(const std::string& name) {
    for (Check& c : list_)
      if (c.name == name) return c;
    list_.push_back({name});
    return list_.back();
  }

  // one case of a check, with the message of a miss
  template <typename... Args>
  bool expect(const std::string& name, bool ok, const char* format, Args... args) {
    Check& c = get(name);
    c.cases++;
    if (ok) return true;
    c.failures++;
    if (c.failures <= printed_) {
      char text[512];
      std::snprintf(text, sizeof text, format, args...);
      std::printf("FAIL %s: %s\n", name.c_str(), text);
      if (c.failures == 1) c.first = text;
    }
    return false;
  }

  void print_failures(long count) { printed_ = count; }

  // prints one line a check, and the verdict
  int report(const char* unit) const {
    int failed = 0;
    for (const Check& c : list_) {
      if (c.failures || c.cases == 0) failed++;
      if (c.cases == 0)
        std::printf("FAIL %s: no case ran\n", c.name.c_str());
      else if (c.failures)
        std::printf("FAIL %s: %ld of %ld cases\n", c.name.c_str(), c.failures, c.cases);
      else
        std::printf("PASS %s: %ld cases\n", c.name.c_str(), c.cases);
    }
    if (failed)
      std::printf("FAIL %s: %d of %zu checks failed\n", unit, failed, list_.size());
    else
      std::printf("PASS %s: %zu checks\n", unit, list_.size());
    return failed ? 1 : 0;
  }

 private:
  std::deque<Check> list_;
  long printed_ = 5;
};

}  // namespace reference
