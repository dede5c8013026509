// Unit test of ray_gen and project against the reference formulas
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

#include "Vfront_tb.h"
#include "front_ref.hpp"
#include "verilated.h"

namespace {

using front_ref::Camera;
using front_ref::Result;

constexpr int kCamWidth = 1280, kCamHeight = 800;
constexpr int kSelA = 128, kSlope = 136, kEnable = 140, kLaneWidth = 144, kVActive = 145;
constexpr int kCamWidthAddr = 146, kCamHeightAddr = 147, kIntrinsics = 160;

int failures = 0;

#define CHECK(cond, ...)                                  \
  do {                                                    \
    if (!(cond)) {                                        \
      if (failures < 20) {                                \
        std::printf("FAIL %s:%d: ", __FILE__, __LINE__);  \
        std::printf(__VA_ARGS__);                         \
        std::printf("\n");                                \
      }                                                   \
      failures++;                                         \
    }                                                     \
  } while (0)

struct Lane {
  int64_t a[4][2][3], b[4][2][3], c[4][2][3];
  int64_t sel_a, sel_b, sel_c;
  int slope[4];
  unsigned enable;
  int width, lines;
  Camera cam[4];
};

struct RaySample {
  int cam;
  bool first, last, none;
  int col, line;
  int64_t x, y, z;
};

struct Bench {
  Vfront_tb* top;
  std::mt19937_64 rng{12345};
  uint64_t cycle = 0;

  explicit Bench(Vfront_tb* t) : top(t) {}

  void tick() {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    cycle++;
  }

  void reset() {
    top->rst_n = 0;
    top->const_we = 0;
    top->start = 0;
    top->need_known = 0;
    top->direct = 0;
    top->direct_valid = 0;
    top->proj_ready = 1;
    top->clk = 0;
    top->eval();
    tick();
    tick();
    top->rst_n = 1;
    tick();
  }

  void write_const(int addr, int64_t value) {
    top->const_we = 1;
    top->const_addr = addr;
    top->const_data = static_cast<uint64_t>(value) & 0xFFFFFFFFFFFFull;
    tick();
    top->const_we = 0;
  }

  void load(const Lane& lane) {
    for (int c = 0; c < 4; c++)
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < 3; k++) {
          write_const(c * 32 + q * 16 + k, lane.a[c][q][k]);
          write_const(c * 32 + q * 16 + 3 + k, lane.b[c][q][k]);
          write_const(c * 32 + q * 16 + 6 + k, lane.c[c][q][k]);
        }
    write_const(kSelA, lane.sel_a);
    write_const(kSelA + 1, lane.sel_b);
    write_const(kSelA + 2, lane.sel_c);
    for (int c = 0; c < 4; c++) write_const(kSlope + c, lane.slope[c]);
    write_const(kEnable, lane.enable);
    write_const(kLaneWidth, lane.width);
    write_const(kVActive, lane.lines);
    write_const(kCamWidthAddr, kCamWidth);
    write_const(kCamHeightAddr, kCamHeight);
    for (int c = 0; c < 4; c++) {
      const Camera& k = lane.cam[c];
      int values[8] = {k.fx, k.fy, k.cx, k.cy, k.k1 & 0xFFFF, k.k2 & 0xFFFF, k.k3 & 0xFFFF, k.r2max};
      for (int i = 0; i < 8; i++) write_const(kIntrinsics + c * 8 + i, values[i]);
    }
  }

  double uniform(double low, double high) {
    return std::uniform_real_distribution<double>(low, high)(rng);
  }
};

int64_t fixed32(double value) { return static_cast<int64_t>(value * 4294967296.0); }

// A one-plane ray_gen (bird's-eye lanes) ignores the selector and plane 1.
#ifndef FRONT_PLANES
#define FRONT_PLANES 2
#endif
constexpr int kPlanes = FRONT_PLANES;

// samples that ray_gen should issue for one pixel
std::vector<RaySample> pixel_samples(const Lane& lane, int col, int line) {
  std::vector<RaySample> out;
  int64_t s = front_ref::closed_form(lane.sel_c, lane.sel_a, lane.sel_b, col, line);
  int plane = kPlanes == 1 || s >= 0 ? 0 : 1;
  for (int c = 0; c < 4; c++) {
    int64_t v[3];
    for (int k = 0; k < 3; k++)
      v[k] = front_ref::closed_form(lane.c[c][plane][k], lane.a[c][plane][k], lane.b[c][plane][k],
                                    col, line);
    if (!((lane.enable >> c) & 1)) continue;
    if (!front_ref::preselect(v[0], v[1], v[2], lane.slope[c])) continue;
    out.push_back({c, false, false, false, col, line, v[0], v[1], v[2]});
  }
  if (out.empty()) out.push_back({0, false, false, true, col, line, 0, 0, 0});
  out.front().first = true;
  out.back().last = true;
  return out;
}

// projection checks shared by both modes
struct ProjectionChecker {
  const Lane* lane = nullptr;
  std::deque<RaySample> pending;
  long checked = 0, in_cone = 0, in_range = 0;

  void accept(const RaySample& s) { pending.push_back(s); }

  void output(Vfront_tb* top) {
    CHECK(!pending.empty(), "project output without input");
    if (pending.empty()) return;
    RaySample s = pending.front();
    pending.pop_front();
    checked++;
    CHECK(top->proj_cam == s.cam && top->proj_first == s.first && top->proj_last == s.last &&
              top->proj_none == s.none && top->proj_col == s.col && top->proj_line == s.line,
          "project side fields at col %d line %d", s.col, s.line);
    if (s.none) {
      CHECK(!top->proj_in_range, "none sample in range");
      return;
    }
    Result r = front_ref::project(s.x, s.y, s.z, lane->cam[s.cam], kCamWidth, kCamHeight);
    CHECK(top->proj_in_range == r.in_range,
          "in_range %d, expected %d (x %" PRId64 " y %" PRId64 " z %" PRId64 " cam %d r2q %" PRId64 ")",
          top->proj_in_range, r.in_range, s.x, s.y, s.z, s.cam, r.r2q);
    if (r.in_cone) {
      in_cone++;
      CHECK(top->proj_ui == r.ui && top->proj_vi == r.vi && top->proj_fx == r.fx &&
                top->proj_fy == r.fy && top->proj_w == r.w,
            "position/weight ui %d/%d vi %d/%d fx %d/%d fy %d/%d w %d/%d (x %" PRId64 " y %" PRId64
            " z %" PRId64 " cam %d)",
            top->proj_ui, r.ui, top->proj_vi, r.vi, top->proj_fx, r.fx, top->proj_fy, r.fy,
            top->proj_w, r.w, s.x, s.y, s.z, s.cam);
    }
    if (r.in_range) in_range++;
  }
};

Camera typical_camera(Bench& bench) {
  Camera k;
  k.fx = static_cast<int>(bench.uniform(250, 450) * 16);
  k.fy = k.fx + static_cast<int>(bench.uniform(-40, 40));
  k.cx = static_cast<int>(bench.uniform(620, 660) * 16);
  k.cy = static_cast<int>(bench.uniform(380, 420) * 16);
  k.k1 = static_cast<int>(bench.uniform(-0.35, 0.1) * 16384);
  k.k2 = static_cast<int>(bench.uniform(-0.05, 0.08) * 65536);
  k.k3 = static_cast<int>(bench.uniform(-0.01, 0.01) * 262144);
  k.r2max = static_cast<int>(bench.uniform(0.5, 8.0) * 4096);
  return k;
}

// project fed directly: random and corner samples
void test_project(Bench& bench) {
  Vfront_tb* top = bench.top;
  Lane lane{};
  lane.cam[0] = typical_camera(bench);
  lane.cam[1] = typical_camera(bench);
  lane.cam[1].r2max = 65535;
  lane.cam[2] = {4000, 4000, 10240, 6400, 32767, 32767, 32767, 65535};
  lane.cam[3] = {4000, 4000, 10240, 6400, -32768, -32768, -32768, 65535};
  lane.width = 16;
  lane.lines = 16;
  bench.load(lane);

  struct Input { int cam; bool none; int64_t x, y, z; };
  std::vector<Input> inputs;
  const int64_t one = int64_t{1} << 32;

  // corner values
  for (int c = 0; c < 4; c++) {
    inputs.push_back({c, false, 0, 0, int64_t{1} << 24});
    inputs.push_back({c, false, int64_t{1} << 22, -(int64_t{1} << 22), int64_t{1} << 24});
    inputs.push_back({c, false, int64_t{1} << 46, int64_t{1} << 20, int64_t{1} << 24});
    inputs.push_back({c, false, -(int64_t{1} << 47), 5, int64_t{1} << 24});
    inputs.push_back({c, false, 7, (int64_t{1} << 47) - 1, (int64_t{1} << 47) - 1});
    inputs.push_back({c, false, 0, 0, (int64_t{1} << 47) - 1});
    inputs.push_back({c, true, 0, 0, 0});
    // Xm and Ym just inside and just outside saturation, e the leading one of Z
    for (int e = 24; e <= 43; e += 19 - c) {
      int64_t z = (int64_t{1} << e) + 3 * c;
      int64_t edge = int64_t{1} << (e + 4);
      for (int64_t d = -1; d <= 0; d++) {
        inputs.push_back({c, false, edge + d, 0, z});
        inputs.push_back({c, false, -edge + d, 0, z});
        inputs.push_back({c, false, 0, edge + d, z});
        inputs.push_back({c, false, 0, -edge + d, z});
      }
    }
  }

  // boundary of a predicate along x (or y), found by bisection
  auto boundary = [&](int c, bool along_y, int64_t z, int64_t other, auto predicate) {
    int64_t low = 0, high = 3 * z;
    auto eval = [&](int64_t t) {
      Result r = along_y ? front_ref::project(other, t, z, lane.cam[c], kCamWidth, kCamHeight)
                         : front_ref::project(t, other, z, lane.cam[c], kCamWidth, kCamHeight);
      return predicate(r);
    };
    if (eval(low) == eval(high)) return;
    bool start = eval(low);
    while (high - low > 1) {
      int64_t mid = low + (high - low) / 2;
      (eval(mid) == start ? low : high) = mid;
    }
    for (int64_t t = low - 2; t <= low + 3; t++) {
      if (along_y) inputs.push_back({c, false, other, t, z});
      else inputs.push_back({c, false, t, other, z});
      if (along_y) inputs.push_back({c, false, other, -t, z});
      else inputs.push_back({c, false, -t, other, z});
    }
  };

  for (int trial = 0; trial < 60; trial++) {
    int c = trial % 4;
    int64_t z = static_cast<int64_t>(bench.uniform(0.02, 40.0) * one);
    if (trial % 7 == 0) z = (int64_t{1} << 24) + trial;
    int64_t other = static_cast<int64_t>(bench.uniform(-0.3, 0.3) * z);
    bool along_y = trial % 2;
    int r2limit = lane.cam[c].r2max << 3;
    boundary(c, along_y, z, other, [&](const Result& r) { return r.r2q <= r2limit; });
    boundary(c, along_y, z, other, [](const Result& r) { return r.u >= 0; });
    boundary(c, along_y, z, other, [](const Result& r) { return r.v >= 0; });
    boundary(c, along_y, z, other,
             [](const Result& r) { return r.u < (int64_t{kCamWidth - 2} << 6); });
    boundary(c, along_y, z, other,
             [](const Result& r) { return r.v < (int64_t{kCamHeight - 1} << 6); });
    boundary(c, along_y, z, other, [](const Result& r) { return r.p > 0; });
    boundary(c, along_y, z, other, [](const Result& r) { return r.p < (1 << 18) - 1; });
  }

  // r2q exactly at the cone limit, with Z = 2**24 so that xn = Xm - 1
  for (int c = 0; c < 4; c++) {
    int64_t target = int64_t{lane.cam[c].r2max} << 3;
    int64_t root = front_ref::floor_sqrt(static_cast<uint64_t>(target) << 13);
    for (int64_t xs = root - 40; xs <= root; xs++) {
      int64_t rest = (target << 13) - xs * xs;
      if (rest < 0) continue;
      int64_t ys = front_ref::floor_sqrt(static_cast<uint64_t>(rest));
      if (ys * ys < rest) ys++;
      for (int64_t dx = -1; dx <= 1; dx++)
        inputs.push_back({c, false, (8 * xs + 1 + dx) * 128, (8 * ys + 1) * 128, int64_t{1} << 24});
    }
  }

  // random values
  for (int i = 0; i < 20000; i++) {
    int c = static_cast<int>(bench.rng() % 4);
    double scale = std::pow(2.0, bench.uniform(24.0, 46.5));
    int64_t z = static_cast<int64_t>(scale);
    if (z < (int64_t{1} << 24)) z = int64_t{1} << 24;
    int64_t x = static_cast<int64_t>(bench.uniform(-2.5, 2.5) * z);
    int64_t y = static_cast<int64_t>(bench.uniform(-2.5, 2.5) * z);
    if (i % 50 == 0) x = static_cast<int64_t>(bench.rng() >> 16) - (int64_t{1} << 47);
    const int64_t top48 = (int64_t{1} << 47) - 1;
    x = front_ref::clamp(x, -top48, top48);
    y = front_ref::clamp(y, -top48, top48);
    inputs.push_back({c, i % 97 == 0, x, y, z});
  }

  // coverage of the corner classes
  long at_limit = 0, p_high = 0, p_low = 0, u_edge = 0, z_min = 0, saturated = 0, sat_edge = 0;
  long w_top = 0;
  for (const Input& in : inputs) {
    if (in.none) continue;
    Result r = front_ref::project(in.x, in.y, in.z, lane.cam[in.cam], kCamWidth, kCamHeight);
    at_limit += r.r2q == (int64_t{lane.cam[in.cam].r2max} << 3);
    p_high += r.in_cone && r.p == (1 << 18) - 1;
    p_low += r.in_cone && r.p == 0;
    u_edge += r.in_cone && (r.u == 0 || r.u == (int64_t{kCamWidth - 2} << 6) - 1 ||
                            r.u == (int64_t{kCamWidth - 2} << 6));
    z_min += in.z == (int64_t{1} << 24);
    int sh = 63 - __builtin_clzll(static_cast<uint64_t>(in.z)) - 17;
    saturated += (in.x >> sh) >= (int64_t{1} << 21) || (in.x >> sh) < -(int64_t{1} << 21);
    sat_edge += (in.x >> sh) == (int64_t{1} << 21) || (in.x >> sh) == (int64_t{1} << 21) - 1 ||
                (in.x >> sh) == -(int64_t{1} << 21) || (in.x >> sh) == -(int64_t{1} << 21) - 1;
    w_top += r.in_cone && r.w == (1 << 15);
  }
  std::printf("project corner inputs: r2q at limit %ld, p saturated high %ld low %ld, u at edge %ld, "
              "Z = 2**24 %ld, Xm saturated %ld, Xm at saturation edge %ld, w = 2**15 %ld\n",
              at_limit, p_high, p_low, u_edge, z_min, saturated, sat_edge, w_top);
  CHECK(at_limit > 0 && p_high > 0 && p_low > 0 && u_edge > 0 && z_min > 0 && saturated > 0 &&
            sat_edge > 0 && w_top > 0,
        "a corner class has no input");

  ProjectionChecker checker;
  checker.lane = &lane;
  top->direct = 1;
  size_t next = 0;
  uint64_t limit = bench.cycle + 20 * inputs.size() + 1000;
  while ((next < inputs.size() || !checker.pending.empty()) && bench.cycle < limit) {
    bool offer = next < inputs.size() && (bench.rng() % 4 != 0);
    if (offer) {
      const Input& in = inputs[next];
      top->direct_valid = 1;
      top->direct_cam = in.cam;
      top->direct_none = in.none;
      top->direct_col = static_cast<int>(next % 480);
      top->direct_line = static_cast<int>(next % 1080);
      top->direct_x = static_cast<uint64_t>(in.x) & 0xFFFFFFFFFFFFull;
      top->direct_y = static_cast<uint64_t>(in.y) & 0xFFFFFFFFFFFFull;
      top->direct_z = static_cast<uint64_t>(in.z) & 0xFFFFFFFFFFFFull;
    } else {
      top->direct_valid = 0;
    }
    top->proj_ready = (bench.rng() % 3) != 0;
    top->eval();
    if (top->direct_valid && top->ray_ready) {
      const Input& in = inputs[next];
      checker.accept({in.cam, true, true, in.none, static_cast<int>(next % 480),
                      static_cast<int>(next % 1080), in.x, in.y, in.z});
      next++;
    }
    if (top->proj_valid && top->proj_ready) checker.output(top);
    bench.tick();
  }
  top->direct_valid = 0;
  top->direct = 0;
  top->proj_ready = 1;
  CHECK(next == inputs.size() && checker.pending.empty(), "project test timed out");
  std::printf("project: %ld samples checked, %ld in cone, %ld in range\n", checker.checked,
              checker.in_cone, checker.in_range);
}

Lane random_lane(Bench& bench, int width, int lines, unsigned enable) {
  Lane lane{};
  for (int c = 0; c < 4; c++) {
    lane.cam[c] = typical_camera(bench);
    lane.slope[c] = front_ref::smallest_slope(static_cast<unsigned>(lane.cam[c].r2max));
    for (int q = 0; q < 2; q++) {
      for (int k = 0; k < 2; k++) {
        lane.c[c][q][k] = fixed32(bench.uniform(-2.0, 2.0));
        lane.a[c][q][k] = fixed32(bench.uniform(-0.08, 0.08));
        lane.b[c][q][k] = fixed32(bench.uniform(-0.08, 0.08));
      }
      lane.c[c][q][2] = fixed32(bench.uniform(-0.5, 3.0));
      lane.a[c][q][2] = fixed32(bench.uniform(-0.03, 0.03));
      lane.b[c][q][2] = fixed32(bench.uniform(-0.03, 0.03));
    }
  }
  // camera 3 wraps its Z modulo 2**48 and passes on a wide slope
  for (int q = 0; q < 2; q++) {
    lane.a[3][q][2] = front_ref::sign48(bench.rng());
    lane.b[3][q][2] = front_ref::sign48(bench.rng());
    lane.c[3][q][2] = front_ref::sign48(bench.rng());
  }
  lane.slope[3] = 63;
  lane.sel_a = front_ref::sign48(bench.rng()) >> 6;
  lane.sel_b = front_ref::sign48(bench.rng()) >> 6;
  lane.sel_c = front_ref::sign48(bench.rng()) >> 2;
  lane.enable = enable;
  lane.width = width;
  lane.lines = lines;
  return lane;
}

// constants that sweep the pre-select limits across a small frame
Lane edge_lane(Bench& bench) {
  Lane lane = random_lane(bench, 16, 16, 0xF);
  const int64_t unit = int64_t{1} << 24;
  for (int c = 0; c < 4; c++)
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < 3; k++) lane.a[c][q][k] = lane.b[c][q][k] = lane.c[c][q][k] = 0;
  for (int q = 0; q < 2; q++) {
    // (Zh + 1) * M = 520 = 8 * 65, so |Xh| = 66 passes on equality and 67 fails
    lane.c[0][q][2] = 103 * unit + 12345;
    lane.c[0][q][0] = 55 * unit;
    lane.a[0][q][0] = unit;
    lane.c[0][q][1] = 60 * unit;
    lane.b[0][q][1] = unit;
    lane.c[1][q][2] = 103 * unit;
    lane.c[1][q][0] = -55 * unit - 1;
    lane.a[1][q][0] = -unit;
    lane.c[1][q][1] = -62 * unit;
    lane.b[1][q][1] = -unit;
    // Z crosses 2**24 inside the strip
    lane.c[2][q][2] = unit - 4;
    lane.b[2][q][2] = 1;
    lane.a[2][q][2] = 1;
    lane.c[3][q][2] = 2 * unit;
    lane.c[3][q][0] = -2 * unit;
    lane.a[3][q][0] = unit / 4;
  }
  lane.slope[0] = lane.slope[1] = 5;
  lane.slope[2] = 1;
  lane.slope[3] = 1;
  lane.sel_a = lane.sel_b = 0;
  lane.sel_c = 1;
  return lane;
}

// pre-select limits with Zh above 2**18, where Zh*M leaves the multiplier
Lane far_edge_lane(Bench& bench) {
  Lane lane = edge_lane(bench);
  const int64_t unit = int64_t{1} << 24;
  for (int q = 0; q < 2; q++) {
    // (Zh + 1) * 5 >> 3 = 655363 with Zh = 2**20 + 5, so |Xh| = 655364 passes and 655365 fails
    lane.c[0][q][2] = ((int64_t{1} << 20) + 5) * unit + 999;
    lane.c[0][q][0] = 655360 * unit;
    lane.c[0][q][1] = 655358 * unit;
    // (Zh + 1) * 1 >> 3 = 524288 with Zh = 2**22 + 3
    lane.c[1][q][2] = ((int64_t{1} << 22) + 3) * unit;
    lane.c[1][q][0] = -524280 * unit - 1;
    lane.c[1][q][1] = -524285 * unit;
  }
  lane.slope[1] = 1;
  return lane;
}

struct Event {
  uint64_t at_pixel;   // pixels seen before the event is applied
  bool restart;        // new start
  int need;            // need strip to force, or -1
  bool hold = false;   // display stops following the lane until the next event
  int idle = 0;        // and then waits until no sample has come for this many cycles
};

// A strip on display is dropped too, except strip 0, whose message comes at
// the frame event before it is shown.
bool drops(int need, int strip) { return need >= strip && need > 0; }

// strip that a drop at need n seeks to, or -1 when the lane stops
int seek_strip(int need, int strips) {
  int last = strips - 1;
  if (need >= last) return -1;
  return need + 2 <= last ? need + 2 : last;
}

// frame counts of the last test_chain run
struct ChainStats {
  long hold_cycles = 0, hold_checked = 0;
  int last_strip_seen = -1;
};
ChainStats chain_stats;

// chained run of one or more frames with optional drops and restarts
void test_chain(Bench& bench, const Lane& lane, std::vector<Event> events, const char* name) {
  Vfront_tb* top = bench.top;
  bench.load(lane);
  ProjectionChecker checker;
  checker.lane = &lane;

  int strips = lane.lines / 8;
  auto successor = [&](int col, int line, int& next_col, int& next_line) {
    next_col = col;
    next_line = line + 1;
    if (next_line % 8 == 0) {
      next_line -= 8;
      next_col++;
      if (next_col == lane.width) {
        next_col = 0;
        next_line += 8;
      }
    }
  };

  top->start = 1;
  top->need_known = 0;
  top->need_strip = 0;
  bench.tick();
  top->start = 0;

  int need = -1;
  int expect_col = 0, expect_line = 0;
  int jump_col = -1, jump_line = -1;
  std::vector<RaySample> current;
  size_t sample_index = 0;
  uint64_t pixels = 0, samples = 0, jumps = 0;
  size_t event = 0;
  bool finished = false, pending_change = false, ended = false, follow = true;
  uint64_t limit = bench.cycle + 400000, idle = 0;
  int change_cycles = 0;
  // A seek to t that skipped t - 1 holds the done reports until need >= t - 1.
  int hold_target = -1;
  bool hold_expected = false;
  int hold_stable = 0;
  int quiet = 0;
  chain_stats = ChainStats{};

  while (bench.cycle < limit) {
    top->proj_ready = (bench.rng() % 4) != 0;
    top->start = 0;
    // the lane reacts to a need message within two cycles
    pending_change = change_cycles > 0;
    if (change_cycles > 0) change_cycles--;
    if (event < events.size() && pixels >= events[event].at_pixel && quiet >= events[event].idle) {
      const Event& e = events[event++];
      if (e.restart) {
        top->start = 1;
        need = -1;
        jump_col = 0;
        jump_line = 0;
        ended = false;
        follow = true;
        hold_target = -1;
      } else {
        need = e.need;
        follow = !e.hold;
        jump_col = jump_line = -1;
        // strip being rendered, or the next to begin
        if (drops(need, expect_line / 8)) {
          int target = seek_strip(need, strips);
          hold_target = target == need + 2 ? target : -1;
          if (target < 0) {
            ended = true;
          } else {
            jump_col = 0;
            jump_line = 8 * target;
          }
        }
      }
      pending_change = true;
      change_cycles = 2;
    }
    top->need_known = need >= 0;
    top->need_strip = need < 0 ? 0 : need;
    top->eval();

    // the hold follows the model within a few cycles of every change
    bool hold_now = hold_target >= 0 && need < hold_target - 1;
    hold_stable = hold_now == hold_expected ? hold_stable + 1 : 0;
    hold_expected = hold_now;
    if (hold_stable > 5) {
      CHECK(bool(top->ray_hold) == hold_expected, "%s: report hold %d, expected %d (need %d, seek %d)",
            name, top->ray_hold, hold_expected, need, hold_target);
      chain_stats.hold_checked++;
    }
    chain_stats.hold_cycles += top->ray_hold;

    quiet = top->ray_valid ? 0 : quiet + 1;
    if (top->ray_valid && top->ray_ready) {
      RaySample s{top->ray_cam, bool(top->ray_first), bool(top->ray_last), bool(top->ray_none),
                  top->ray_col, top->ray_line,
                  front_ref::sign48(top->ray_x), front_ref::sign48(top->ray_y),
                  front_ref::sign48(top->ray_z)};
      samples++;
      if (s.first) {
        CHECK(sample_index == current.size(), "%s: pixel cut short at col %d line %d", name, s.col,
              s.line);
        bool at_expected = s.col == expect_col && s.line == expect_line;
        bool at_jump = jump_col >= 0 && s.col == jump_col && s.line == jump_line;
        bool ok = pending_change ? at_expected : ended ? false : jump_col >= 0 ? at_jump : at_expected;
        CHECK(ok, "%s: pixel col %d line %d, expected col %d line %d, jump col %d line %d", name,
              s.col, s.line, expect_col, expect_line, jump_col, jump_line);
        if (at_jump && !pending_change) {
          jumps++;
          jump_col = jump_line = -1;
        }
        current = pixel_samples(lane, s.col, s.line);
        sample_index = 0;
        pixels++;
        chain_stats.last_strip_seen = s.line / 8;
        successor(s.col, s.line, expect_col, expect_line);
      }
      // project is checked on the exact closed-form coordinates
      RaySample exact = s;
      if (sample_index < current.size()) {
        const RaySample& e = current[sample_index];
        if (!e.none) {
          exact.x = e.x;
          exact.y = e.y;
          exact.z = e.z;
        }
        CHECK(s.cam == e.cam && s.first == e.first && s.last == e.last && s.none == e.none &&
                  s.col == e.col && s.line == e.line,
              "%s: sample flags at col %d line %d cam %d/%d first %d/%d last %d/%d none %d/%d", name,
              s.col, s.line, s.cam, e.cam, s.first, e.first, s.last, e.last, s.none, e.none);
        // ray_gen carries bits 47:7 and zeros below
        if (!e.none)
          CHECK(s.x == (e.x & ~int64_t{127}) && s.y == (e.y & ~int64_t{127}) &&
                    s.z == (e.z & ~int64_t{127}),
                "%s: coordinates at col %d line %d cam %d", name, s.col, s.line, s.cam);
      }
      sample_index++;
      checker.accept(exact);
      // display follows one strip behind the lane
      int strip = s.line / 8;
      if (follow && jump_col < 0 && !ended && strip - 1 > need) {
        need = strip - 1;
        hold_stable = 0;
      }
    }
    if (top->proj_valid && top->proj_ready) checker.output(top);

    bench.tick();
    if (!top->ray_busy && checker.pending.empty() && event >= events.size()) {
      if (++idle > 50) {
        finished = true;
        break;
      }
    } else {
      idle = 0;
    }
  }
  CHECK(finished, "%s: did not finish", name);
  CHECK(sample_index == current.size(), "%s: last pixel incomplete", name);
  CHECK(ended || (expect_col == 0 && expect_line == 8 * strips),
        "%s: stopped before col %d line %d", name, expect_col, expect_line);
  CHECK(jump_col < 0, "%s: jump to col %d line %d never seen", name, jump_col, jump_line);
  std::printf("%s: %" PRIu64 " pixels, %" PRIu64 " samples, %" PRIu64 " jumps, %ld projected, "
              "%ld in range, %ld cycles held\n", name, pixels, samples, jumps, checker.checked,
              checker.in_range, chain_stats.hold_cycles);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vfront_tb;
  Bench bench(top);
  bench.reset();

  test_project(bench);

  test_chain(bench, edge_lane(bench), {}, "pre-select edges");
  test_chain(bench, far_edge_lane(bench), {}, "pre-select edges, far");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {}, "frame 16x48");
  test_chain(bench, random_lane(bench, 8, 32, 0x5), {}, "frame 8x32");
  test_chain(bench, random_lane(bench, 24, 16, 0x0), {}, "all disabled");
  test_chain(bench, random_lane(bench, 16, 64, 0xF), {{200, false, 3}}, "drop in strip 1");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{200, false, 1}}, "need equals strip");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{300, false, 2}}, "need equals strip 2");
  test_chain(bench, random_lane(bench, 16, 32, 0xF), {{400, false, 3}}, "need equals last strip");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{50, false, 1}}, "need 1 in strip 0");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{50, false, 0}}, "need 0 in strip 0");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{0, false, 0, true}, {300, false, 1}},
             "need one below strip");
  test_chain(bench, random_lane(bench, 16, 48, 0xB), {{500, true, -1}}, "restart");
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{100, false, 5}}, "drop past end");

  top->final();
  delete top;
  std::printf("%s: %d failures\n", failures ? "FAILED" : "PASSED", failures);
  return failures ? 1 : 0;
}
