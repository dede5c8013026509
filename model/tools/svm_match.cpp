// Brightness matching loop on static scenes, frame by frame, against the bars of the specification
#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

#include "../lane_pixel.hpp"
#include "../svm_geometry.hpp"
#include "../svm_match.hpp"
#include "../svm_scene.hpp"

using namespace svm;

namespace {

constexpr int kFrames = 260;
constexpr int kSettleBar = 60;
constexpr double kStepBar = 0.01;
constexpr double kMoveBar = 0.01;
constexpr double kExposures[3] = {0.8, 1.0, 1.25};

void usage() {
  std::fprintf(stderr,
               "usage: svm_match [--size CAM_W CAM_H LANE_W V_ACTIVE] [--cases DIR] [--threads N] [--unused-share N] CHECK...\n"
               "checks: match_mixes match_alternating match_body match_sunlit match_reversing match_rejoin\n"
               "        match_no_outline match_split\n");
  std::exit(2);
}

// A pixel of lanes 0 and 1 outside the footprint with exactly two
// counting samples. Only these can match, and their Yb depend on the
// camera frames alone, so a static scene is measured from them.
struct Candidate {
  uint8_t lane = 0, pair = 0, cam[2] = {0, 0};
  uint16_t col = 0, line = 0;
  LaneSample sample[2];
};

struct Geometry {
  RegisterFile regs;
  FrameConstants constants;
  match::Footprint box;
  match::Setup setup;
  std::vector<Candidate> candidates;
  long inside = 0;  // two-sample pixels inside the footprint
};

Geometry make_geometry(const RegisterFile& regs) {
  Geometry g;
  g.regs = regs;
  g.constants = frame_setup(regs);
  g.box = match::frame_footprint(regs, g.constants);
  g.setup = match::setup_from_registers(regs);
  std::array<LaneSample, 4> samples;
  for (int k = 0; k < 2; k++) {
    LaneConstants lane = unpack_lane(g.constants.lane[k]);
    for (int y = 0; y < lane.lines; y++) {
      for (int xl = 0; xl < lane.width; xl++) {
        int count = pixel_samples(lane, xl, y, samples);
        Candidate c;
        int counting = 0;
        for (int i = 0; i < count; i++) {
          if (samples[i].none || !samples[i].proj.in_range) continue;
          if (counting < 2) {
            c.sample[counting] = samples[i];
            c.cam[counting] = static_cast<uint8_t>(samples[i].cam);
          }
          counting++;
        }
        if (counting != 2) continue;
        if (g.box.contains(lane.base + xl, y)) {
          g.inside++;
          continue;
        }
        c.lane = static_cast<uint8_t>(k);
        c.pair = static_cast<uint8_t>(match::pair_index(c.cam[0], c.cam[1]));
        c.col = static_cast<uint16_t>(xl);
        c.line = static_cast<uint16_t>(y);
        g.candidates.push_back(c);
      }
    }
  }
  return g;
}

// Yb of both samples of every candidate for one set of camera frames
struct Lumas {
  std::vector<uint16_t> low, high;
};

Lumas lumas(const Geometry& g, const std::array<const CameraWords*, 4>& cams) {
  Lumas out;
  out.low.resize(g.candidates.size());
  out.high.resize(g.candidates.size());
  for (size_t k = 0; k < g.candidates.size(); k++) {
    out.low[k] = static_cast<uint16_t>(sample_luma(g.candidates[k].sample[0], cams));
    out.high[k] = static_cast<uint16_t>(sample_luma(g.candidates[k].sample[1], cams));
  }
  return out;
}

// --unused-share N, an option of the model only: the update leaves out a pair
// when more than N/16 of its candidates with both cameras valid are left out
// of its sums. 0, the default, is the design.
int unused_share = 0;

// The sums of a frame, and in *unused the pairs that the option leaves out
match::PairTable measure(const Geometry& g, const Lumas& y, unsigned valid, const Gains& gains,
                         unsigned* unused = nullptr) {
  match::PairTable table;
  std::array<long, match::kPairs> candidates{};
  for (size_t k = 0; k < g.candidates.size(); k++) {
    const Candidate& c = g.candidates[k];
    if (((valid >> c.cam[0]) & 1) == 0 || ((valid >> c.cam[1]) & 1) == 0) continue;
    candidates[c.pair]++;
    int g0 = gains[c.cam[0]], g1 = gains[c.cam[1]];
    if (match::clipped(y.low[k], g0, g.setup.clip_low, g.setup.clip_high) ||
        match::clipped(y.high[k], g1, g.setup.clip_low, g.setup.clip_high))
      continue;
    int y_lo = match::gain_product(y.low[k], g0) >> 4, y_hi = match::gain_product(y.high[k], g1) >> 4;
    if (match::past_partner_white(c.pair, y_lo, y_hi, gains, g.setup)) continue;
    table.add(c.pair, y_lo, y_hi);
  }
  if (unused != nullptr) {
    *unused = 0;
    for (int p = 0; p < match::kPairs; p++)
      if (unused_share > 0 && (candidates[p] - static_cast<long>(table.pair[p].n)) * 16 > candidates[p] * unused_share)
        *unused |= 1u << p;
  }
  return table;
}

// the full model path on the same frame must give the same table
void confirm(const Geometry& g, const Lumas& y, const std::array<const CameraWords*, 4>& cams, unsigned valid,
             const Gains& gains, const std::string& what) {
  match::PairTable fast = measure(g, y, valid, gains);
  match::PairTable full = match::measure_frame(g.constants, cams, valid, gains, g.setup, g.box);
  if (!(fast == full)) throw std::runtime_error(what + ": cached measurement differs from measure_frame");
}

double zone_step(const match::PairSums& e) {
  return 2.0 * (double(e.s_hi) - double(e.s_lo)) / (double(e.s_hi) + double(e.s_lo));
}

struct Run {
  std::vector<Gains> gains;             // in use in frame n
  std::vector<match::PairTable> tables;  // measured in frame n
  std::vector<match::Update> updates;    // after frame n
  std::vector<unsigned> valid;
  int settle = -1;           // first frame from which every zone stays below the bar
  double worst_after = 0;    // largest zone step from the settling frame on
  double largest_move = 0;   // largest |g(n+1) - g(n)| / g(n)
  int zone_frames = 0;       // frames with at least one zone
  int flips = 0;             // zone step sign changes over 0.1%
};

// The loop: measure frame n with the gains in use, update, use the new
// gains from frame n+1. A zone is a pair used in that frame's update.
Run run_loop(const Geometry& g, const std::function<const Lumas&(int)>& frame_lumas,
             const std::function<unsigned(int)>& frame_valid, int mode = match::kAuto) {
  Run run;
  Gains gains = kUnitGains;
  std::array<double, match::kPairs> last{};
  int last_over = -1;
  for (int n = 0; n < kFrames; n++) {
    unsigned valid = frame_valid(n);
    unsigned unused = 0;
    match::PairTable table = measure(g, frame_lumas(n), valid, gains, &unused);
    // the zone steps below are judged on every pair, used or not
    match::PairTable used = table;
    for (int p = 0; p < match::kPairs; p++)
      if ((unused >> p) & 1) used.pair[p] = match::PairSums{};
    // the update runs through the frame-setup program, and the C++ rule must agree with it
    const bool outline = g.regs.reg[match::kOutlineCountAddress] > 0;
    match::Update result = match::update_by_program(g.regs, used, valid, gains, mode, g.setup, outline);
    if (!result.fault.empty()) throw std::runtime_error("frame " + std::to_string(n) + ": " + result.fault);
    match::Update rule = match::update(used, valid, gains, mode, g.setup, match::manual_gains(g.regs), outline);
    if (!(rule.gains == result.gains) || rule.held != result.held || rule.no_pair != result.no_pair ||
        rule.no_outline != result.no_outline || rule.split != result.split)
      throw std::runtime_error("frame " + std::to_string(n) + ": the program and the C++ rule differ");
    run.gains.push_back(gains);
    run.tables.push_back(table);
    run.updates.push_back(result);
    run.valid.push_back(valid);

    bool zone = false;
    for (int p = 0; p < match::kPairs; p++) {
      auto cams = match::pair_cameras(p);
      const match::PairSums& e = table.pair[p];
      if (((valid >> cams[0]) & 1) == 0 || ((valid >> cams[1]) & 1) == 0 ||
          e.n < static_cast<uint64_t>(g.setup.min_count))
        continue;
      zone = true;
      double step = zone_step(e);
      if (std::fabs(step) >= kStepBar) last_over = n;
      if (std::fabs(step) > 0.001 && std::fabs(last[p]) > 0.001 && (step > 0) != (last[p] > 0)) run.flips++;
      last[p] = step;
    }
    run.zone_frames += zone;
    for (int c = 0; c < 4; c++)
      run.largest_move = std::max(run.largest_move, std::fabs(result.gains[c] - gains[c]) / double(gains[c]));
    gains = result.gains;
  }
  run.settle = last_over + 1;
  for (int n = run.settle; n < kFrames; n++) {
    const match::PairTable& table = run.tables[n];
    for (int p = 0; p < match::kPairs; p++) {
      auto cams = match::pair_cameras(p);
      if (((run.valid[n] >> cams[0]) & 1) && ((run.valid[n] >> cams[1]) & 1) &&
          table.pair[p].n >= static_cast<uint64_t>(g.setup.min_count))
        run.worst_after = std::max(run.worst_after, std::fabs(zone_step(table.pair[p])));
    }
  }
  return run;
}

std::string gains_text(const Gains& g) {
  char text[64];
  std::snprintf(text, sizeof text, "%d %d %d %d", g[0], g[1], g[2], g[3]);
  return text;
}

struct Context {
  SceneSize size;
  std::string cases = "tests/cases";
  int threads = 4;
};

struct Verdict {
  bool pass = true;
  std::string text;
  void require(bool condition, const std::string& what) {
    if (!condition) {
      pass = false;
      text += (text.empty() ? "" : "; ") + what;
    }
  }
};

// camera frames of one case frame's world
std::array<CameraWords, 4> expose_all(const std::array<CameraPlanes, 4>& planes, const World& world) {
  std::array<CameraWords, 4> words;
  for (int c = 0; c < 4; c++) words[c] = expose_camera(planes[c], world.exposure[c]);
  return words;
}

std::array<CameraPlanes, 4> trace_all(const RegisterFile& regs, const World& world) {
  std::array<CameraPlanes, 4> planes;
  std::vector<std::thread> workers;
  for (int c = 0; c < 4; c++) workers.emplace_back([&, c] { planes[c] = trace_camera(regs, c, world); });
  for (auto& w : workers) w.join();
  return planes;
}

std::array<const CameraWords*, 4> pointers(const std::array<CameraWords, 4>& words) {
  return {&words[0], &words[1], &words[2], &words[3]};
}

// zone steps in percent, pairs 0 to 5, a dash where the pair is not used
std::string steps_text(const match::PairTable& table, unsigned valid, int min_count) {
  std::string text;
  for (int p = 0; p < match::kPairs; p++) {
    auto cams = match::pair_cameras(p);
    char item[16];
    if (((valid >> cams[0]) & 1) && ((valid >> cams[1]) & 1) && table.pair[p].n >= static_cast<uint64_t>(min_count))
      std::snprintf(item, sizeof item, " %+5.2f", 100 * zone_step(table.pair[p]));
    else
      std::snprintf(item, sizeof item, " %5s", "-");
    text += item;
  }
  return text;
}

void print_run_line(const char* label, const Run& run, int min_count) {
  std::printf("  %-22s settle %3d  step_after %5.2f%%  largest_move %5.3f%%  flips %3d  final gains %s  HELD %d"
              "  steps first%s  last%s\n",
              label, run.settle, 100 * run.worst_after, 100 * run.largest_move, run.flips,
              gains_text(run.gains.back()).c_str(), run.updates.back().held ? 1 : 0,
              steps_text(run.tables.front(), run.valid.front(), min_count).c_str(),
              steps_text(run.tables.back(), run.valid.back(), min_count).c_str());
}

void judge_settling(Verdict& v, const Run& run) {
  v.require(run.zone_frames == kFrames, "a frame without any zone");
  v.require(run.settle <= kSettleBar, "settles at frame " + std::to_string(run.settle));
  v.require(run.worst_after < kStepBar, "zone step after settling over the bar");
  v.require(run.largest_move <= kMoveBar, "a gain moved more than 1% in a frame");
}

// every mix of 0.8, 1.0 and 1.25 over the four cameras
Verdict check_mixes(const Context& context) {
  Verdict v;
  auto frames = read_case_frames(context.cases + "/match_mixes.txt", context.size);
  const CaseFrame& base = frames.at(0);
  Geometry g = make_geometry(base.regs);
  std::array<CameraPlanes, 4> planes = trace_all(base.regs, base.world);

  // Yb of each sample under each exposure of its camera
  std::array<std::array<CameraWords, 4>, 3> exposed;
  std::array<Lumas, 3> by_exposure;
  for (int e = 0; e < 3; e++) {
    for (int c = 0; c < 4; c++) exposed[e][c] = expose_camera(planes[c], kExposures[e]);
    by_exposure[e] = lumas(g, pointers(exposed[e]));
  }

  std::vector<Run> runs(81);
  std::vector<Lumas> mix_lumas(81);
  std::atomic<int> next{0};
  std::vector<std::thread> workers;
  for (int t = 0; t < context.threads; t++) {
    workers.emplace_back([&] {
      for (int m = next++; m < 81; m = next++) {
        int e[4] = {m % 3, m / 3 % 3, m / 9 % 3, m / 27};
        Lumas& y = mix_lumas[m];
        y.low.resize(g.candidates.size());
        y.high.resize(g.candidates.size());
        for (size_t k = 0; k < g.candidates.size(); k++) {
          y.low[k] = by_exposure[e[g.candidates[k].cam[0]]].low[k];
          y.high[k] = by_exposure[e[g.candidates[k].cam[1]]].high[k];
        }
        runs[m] = run_loop(g, [&](int) -> const Lumas& { return y; }, [](int) { return 0xFu; });
      }
    });
  }
  for (auto& w : workers) w.join();

  std::printf("match_mixes: %zu candidate pixels, footprint %d..%d x %d..%d, %d frames a mix\n", g.candidates.size(),
              g.box.x0, g.box.x1, g.box.y0, g.box.y1, kFrames);
  int settle_worst = 0;
  double after_worst = 0, move_worst = 0;
  int flips = 0;
  for (int m = 0; m < 81; m++) {
    int e[4] = {m % 3, m / 3 % 3, m / 9 % 3, m / 27};
    char label[40];
    std::snprintf(label, sizeof label, "%.2f %.2f %.2f %.2f", kExposures[e[0]], kExposures[e[1]], kExposures[e[2]],
                  kExposures[e[3]]);
    print_run_line(label, runs[m], g.setup.min_count);
    Verdict one;
    judge_settling(one, runs[m]);
    if (!one.pass) v.require(false, std::string(label) + ": " + one.text);
    settle_worst = std::max(settle_worst, runs[m].settle);
    after_worst = std::max(after_worst, runs[m].worst_after);
    move_worst = std::max(move_worst, runs[m].largest_move);
    flips += runs[m].flips;
  }

  // the cache against the full model path on the extreme mix, first and last frame
  int extreme = 2 + 0 * 3 + 2 * 9 + 0 * 27;
  std::array<CameraWords, 4> words;
  for (int c = 0; c < 4; c++) words[c] = exposed[c % 2 == 0 ? 2 : 0][c];
  confirm(g, mix_lumas[extreme], pointers(words), 0xF, runs[extreme].gains.front(), "match_mixes frame 0");
  confirm(g, mix_lumas[extreme], pointers(words), 0xF, runs[extreme].gains.back(), "match_mixes last frame");

  char text[200];
  std::snprintf(text, sizeof text,
                "81 mixes: latest settling frame %d (bar %d), largest step after settling %.3f%% (bar 1%%), "
                "largest move %.3f%% (bar 1%%), zone sign flips %d",
                settle_worst, kSettleBar, 100 * after_worst, 100 * move_worst, flips);
  std::printf("  %s\n", text);
  if (v.pass) v.text = text;
  return v;
}

// one static case: its frames give the valid masks, the last one repeats
struct CaseRun {
  Geometry geometry;
  std::vector<CaseFrame> frames;
  std::array<CameraWords, 4> words;
  Lumas lumas;
  Run run;
};

CaseRun run_case(const Context& context, const std::string& name) {
  CaseRun r;
  r.frames = read_case_frames(context.cases + "/" + name + ".txt", context.size);
  const CaseFrame& first = r.frames.at(0);
  for (const CaseFrame& f : r.frames)
    if (!(f.world == first.world) || f.regs.reg != first.regs.reg)
      throw std::runtime_error(name + ": only the valid mask may change between frames of a matching scene");
  r.geometry = make_geometry(first.regs);
  r.words = expose_all(trace_all(first.regs, first.world), first.world);
  r.lumas = lumas(r.geometry, pointers(r.words));
  const auto& frames = r.frames;
  r.run = run_loop(r.geometry, [&](int) -> const Lumas& { return r.lumas; },
                   [&](int n) { return frames[std::min<size_t>(n, frames.size() - 1)].cam_valid; });
  confirm(r.geometry, r.lumas, pointers(r.words), r.run.valid.front(), r.run.gains.front(), name + " frame 0");
  confirm(r.geometry, r.lumas, pointers(r.words), r.run.valid.back(), r.run.gains.back(), name + " last frame");
  std::printf("%s: %zu candidate pixels, %ld inside the footprint %d..%d x %d..%d\n", name.c_str(),
              r.geometry.candidates.size(), r.geometry.inside, r.geometry.box.x0, r.geometry.box.x1,
              r.geometry.box.y0, r.geometry.box.y1);
  print_run_line(name.c_str(), r.run, r.geometry.setup.min_count);
  return r;
}

Verdict check_alternating(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_alternating");
  judge_settling(v, r.run);
  v.require(r.run.flips == 0, std::to_string(r.run.flips) + " zone sign flips");
  if (v.pass) {
    char text[160];
    std::snprintf(text, sizeof text, "settles at frame %d, step after %.3f%%, largest move %.3f%%, no flips",
                  r.run.settle, 100 * r.run.worst_after, 100 * r.run.largest_move);
    v.text = text;
  }
  return v;
}

// The body must be in view of matching pixels inside the footprint and of
// none outside it; the same scene without the body tells them apart.
Verdict check_body(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_body");
  World bare = r.frames[0].world;
  bare.body_height = 0;
  std::array<CameraWords, 4> bare_words = expose_all(trace_all(r.frames[0].regs, bare), bare);
  Lumas bare_lumas = lumas(r.geometry, pointers(bare_words));
  long outside = 0;
  for (size_t k = 0; k < r.geometry.candidates.size(); k++)
    outside += bare_lumas.low[k] != r.lumas.low[k] || bare_lumas.high[k] != r.lumas.high[k];

  // two-sample pixels inside the box that see the body
  long seen_inside = 0;
  std::array<LaneSample, 4> samples;
  auto body_cams = pointers(r.words), bare_cams = pointers(bare_words);
  for (int k = 0; k < 2; k++) {
    LaneConstants lane = unpack_lane(r.geometry.constants.lane[k]);
    for (int y = 0; y < lane.lines; y++) {
      for (int xl = 0; xl < lane.width; xl++) {
        if (!r.geometry.box.contains(lane.base + xl, y)) continue;
        int count = pixel_samples(lane, xl, y, samples);
        int counting = 0;
        bool differs = false;
        for (int i = 0; i < count; i++) {
          if (samples[i].none || !samples[i].proj.in_range) continue;
          counting++;
          differs |= sample_luma(samples[i], body_cams) != sample_luma(samples[i], bare_cams);
        }
        seen_inside += counting == 2 && differs;
      }
    }
  }

  int worst = 0;
  for (const Gains& g : r.run.gains)
    for (int c = 0; c < 4; c++) worst = std::max(worst, std::abs(g[c] - match::kOne));
  int limit = (match::kOne * r.geometry.setup.step) >> 10;
  for (const match::Update& u : r.run.updates)
    for (int c = 0; c < 4; c++) worst = std::max(worst, std::abs(u.gains[c] - match::kOne));
  std::printf("  two-sample pixels seeing the body: %ld inside the footprint, %ld outside\n", seen_inside, outside);
  v.require(seen_inside >= 100, "the body is not in view of two-sample pixels inside the footprint");
  v.require(outside == 0, "the body is seen by matching pixels outside the footprint");
  int held = 0;
  for (const match::Update& u : r.run.updates) held += u.held;
  v.require(held == 0, "HELD in " + std::to_string(held) + " frames, so the gains were not matched");
  v.require(worst <= limit, "a gain left 512 by " + std::to_string(worst) + ", more than " + std::to_string(limit));
  if (v.pass) {
    char text[200];
    std::snprintf(text, sizeof text,
                  "largest distance from 512 is %d (bar %d), body seen by %ld two-sample pixels inside the "
                  "footprint and 0 outside",
                  worst, limit, seen_inside);
    v.text = text;
  }
  return v;
}

// The sunlit zone lies between cameras 0 (exposure 1.25) and 2 (0.8), and
// saturates camera 0 there. Matched on its unclipped pixels the gain ratio
// g0 / g2 is 0.8 / 1.25 = 0.64; on the clipped ones it would drift toward
// 255 over what camera 2 reads. The bar is 2% of 0.64.
Verdict check_sunlit(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_sunlit");
  const World& world = r.frames[0].world;
  double expected = world.exposure[2] / world.exposure[0];
  long zone = 0, saturated = 0;
  const int pair = match::pair_index(0, 2);
  for (size_t k = 0; k < r.geometry.candidates.size(); k++) {
    if (r.geometry.candidates[k].pair != pair) continue;
    zone++;
    saturated += (r.lumas.low[k] >> 4) >= 255;
  }
  const Gains& last = r.run.gains.back();
  double ratio = double(last[0]) / last[2];
  std::printf("  zone (0, 2): %ld candidate pixels, %ld with camera 0 at 255; gain ratio g0/g2 %.4f, expected %.4f\n",
              zone, saturated, ratio, expected);
  judge_settling(v, r.run);
  v.require(zone > 0 && saturated * 4 >= zone, "camera 0 saturates on less than a quarter of zone (0, 2)");
  v.require(std::fabs(ratio / expected - 1) <= 0.02, "gain ratio more than 2% from the exposure ratio");
  if (v.pass) {
    char text[200];
    std::snprintf(text, sizeof text,
                  "gain ratio %.4f against %.4f (bar 2%%), camera 0 at 255 on %.0f%% of the zone, settles at frame %d",
                  ratio, expected, 100.0 * saturated / zone, r.run.settle);
    v.text = text;
  }
  return v;
}

Verdict check_reversing(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_reversing");
  int held = 0, moved = 0;
  for (int n = 0; n < kFrames; n++) {
    held += r.run.updates[n].held;
    moved += !(r.run.updates[n].gains == kUnitGains);
  }
  long front = r.run.tables[0].pair[match::pair_index(0, 2)].n + r.run.tables[0].pair[match::pair_index(0, 3)].n;
  long rear = r.run.tables[0].pair[match::pair_index(1, 2)].n + r.run.tables[0].pair[match::pair_index(1, 3)].n;
  std::printf("  front zones %ld, rear zones %ld matching pixels in frame 0; HELD in %d of %d frames\n", front, rear,
              held, kFrames);
  v.require(rear >= 2 * r.geometry.setup.min_count, "the rear zones are not both in view");
  v.require(held == kFrames, "HELD missing in " + std::to_string(kFrames - held) + " frames");
  v.require(moved == 0, "gains moved in " + std::to_string(moved) + " updates");
  if (v.pass)
    v.text = "HELD in all " + std::to_string(kFrames) + " frames, gains stay 512, rear zones " + std::to_string(rear) +
             " pixels, front zones " + std::to_string(front);
  return v;
}

// frames in which the update set each status bit, and frames whose gains left 512
struct Holds {
  int held = 0, no_pair = 0, no_outline = 0, split = 0, moved = 0;
};

Holds count_holds(const Run& run) {
  Holds h;
  for (size_t n = 0; n < run.updates.size(); n++) {
    const match::Update& u = run.updates[n];
    h.held += u.held, h.no_pair += u.no_pair, h.no_outline += u.no_outline, h.split += u.split;
    h.moved += !(u.gains == kUnitGains);
  }
  return h;
}

std::string holds_text(const Holds& h) {
  return "HELD " + std::to_string(h.held) + ", NO_PAIR " + std::to_string(h.no_pair) + ", NO_OUTLINE " +
         std::to_string(h.no_outline) + ", SPLIT " + std::to_string(h.split) + " of " + std::to_string(kFrames) +
         " frames, gains moved in " + std::to_string(h.moved);
}

// Without an outline the body would count as ground, so the gains hold. The same table with the
// outline bit set must move them, or the scene does not test the hold.
Verdict check_no_outline(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_no_outline");
  const Holds h = count_holds(r.run);
  const match::Update free = match::update(r.run.tables[0], r.run.valid[0], kUnitGains, match::kAuto,
                                           r.geometry.setup, match::manual_gains(r.geometry.regs), true);
  std::printf("  %s; with an outline frame 0 would give %s\n", holds_text(h).c_str(), gains_text(free.gains).c_str());
  v.require(r.geometry.regs.reg[match::kOutlineCountAddress] == 0, "the scene has an outline");
  v.require(h.no_outline == kFrames && h.held == kFrames, "NO_OUTLINE missing in " +
                                                              std::to_string(kFrames - h.no_outline) + " frames");
  v.require(h.no_pair == 0 && h.split == 0, "another hold is set");
  v.require(h.moved == 0, "gains moved in " + std::to_string(h.moved) + " updates");
  v.require(!free.held && !(free.gains == kUnitGains), "the scene would not move the gains with an outline");
  if (v.pass) v.text = holds_text(h) + ", " + gains_text(free.gains) + " with an outline";
  return v;
}

// Only the front-left and rear-right zones are in use, so the cameras fall into {0, 2} and
// {1, 3} and the gains hold, although zone (0, 2) is off by far more than the bar.
Verdict check_split(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_split");
  const Holds h = count_holds(r.run);
  const match::PairTable& first = r.run.tables[0];
  const uint64_t min_count = static_cast<uint64_t>(r.geometry.setup.min_count);
  std::string counts;
  unsigned used = 0;
  for (int p = 0; p < match::kPairs; p++) {
    counts += (p ? " " : "") + std::to_string(first.pair[p].n);
    used |= (first.pair[p].n >= min_count ? 1u : 0u) << p;
  }
  const double step = zone_step(first.pair[match::pair_index(0, 2)]);
  std::printf("  %s; frame 0 pair counts %s, zone (0, 2) step %+.2f%%\n", holds_text(h).c_str(), counts.c_str(),
              100 * step);
  v.require(used == ((1u << match::pair_index(0, 2)) | (1u << match::pair_index(1, 3))),
            "the used pairs are not (0, 2) and (1, 3) alone");
  v.require(h.split == kFrames && h.held == kFrames, "SPLIT missing in " + std::to_string(kFrames - h.split) +
                                                         " frames");
  v.require(h.no_pair == 0 && h.no_outline == 0, "another hold is set");
  v.require(h.moved == 0, "gains moved in " + std::to_string(h.moved) + " updates");
  v.require(std::fabs(step) >= kStepBar, "zone (0, 2) is within the bar, so the hold is not tested");
  if (v.pass) {
    char text[120];
    std::snprintf(text, sizeof text, ", pair counts %s, zone (0, 2) at %+.2f%%", counts.c_str(), 100 * step);
    v.text = holds_text(h) + text;
  }
  return v;
}

// A camera lost during matching keeps its gain exactly, and the pairs
// with it measure nothing while it is out.
Verdict check_rejoin(const Context& context) {
  Verdict v;
  CaseRun r = run_case(context, "match_rejoin");
  const Run& run = r.run;
  int lost = -1, first_out = -1, rejoin = -1;
  for (int n = 0; n < kFrames; n++) {
    unsigned valid = run.valid[n];
    if (valid != 0xF && first_out < 0) {
      first_out = n;
      lost = __builtin_ctz(~valid & 0xF);
    }
    if (first_out >= 0 && rejoin < 0 && valid == 0xF) rejoin = n;
  }
  v.require(first_out > 0 && rejoin > first_out, "the case loses no camera and takes it back");
  if (!v.pass) return v;

  int held_gain = run.gains[first_out][lost];
  bool exact = true, other_pairs = true;
  for (int n = first_out; n <= rejoin; n++) exact &= run.gains[n][lost] == held_gain;
  for (int n = first_out; n < rejoin; n++)
    for (int p = 0; p < match::kPairs; p++) {
      auto cams = match::pair_cameras(p);
      if (cams[0] == lost || cams[1] == lost) other_pairs &= run.tables[n].pair[p].n == 0;
    }
  bool others_moved = false;
  for (int n = first_out; n < rejoin; n++)
    for (int c = 0; c < 4; c++) others_moved |= c != lost && run.gains[n + 1][c] != run.gains[n][c];

  std::printf("  camera %d out in frames %d to %d, gain held at %d, rejoins at %d with %d; others moved: %s\n", lost,
              first_out, rejoin - 1, held_gain, rejoin, run.gains[rejoin][lost], others_moved ? "yes" : "no");
  v.require(exact, "the lost camera's gain changed while it was out");
  v.require(other_pairs, "a pair with the lost camera measured pixels");
  v.require(others_moved, "the other cameras did not move on their own pairs");
  v.require(run.largest_move <= kMoveBar, "a gain moved more than 1% in a frame");
  v.require(run.settle <= kFrames - 1, "does not settle by the end of the run");
  if (v.pass) {
    char text[200];
    std::snprintf(text, sizeof text,
                  "camera %d held at %d for %d frames and rejoined from it, largest move %.3f%%, settled from frame %d",
                  lost, held_gain, rejoin - first_out, 100 * run.largest_move, run.settle);
    v.text = text;
  }
  return v;
}

}  // namespace

int main(int argc, char** argv) {
  Context context;
  std::vector<std::string> checks;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--size" && i + 4 < argc) {
      context.size.cam_width = std::atoi(argv[++i]);
      context.size.cam_height = std::atoi(argv[++i]);
      context.size.lane_width = std::atoi(argv[++i]);
      context.size.v_active = std::atoi(argv[++i]);
    } else if (arg == "--cases" && i + 1 < argc) context.cases = argv[++i];
    else if (arg == "--threads" && i + 1 < argc) context.threads = std::max(1, std::atoi(argv[++i]));
    else if (arg == "--unused-share" && i + 1 < argc) {
      unused_share = std::atoi(argv[++i]);
      if (unused_share < 0 || unused_share > 16) usage();
    }
    else if (!arg.empty() && arg[0] == '-') usage();
    else checks.push_back(arg);
  }
  if (checks.empty()) usage();

  const std::map<std::string, Verdict (*)(const Context&)> table = {
      {"match_mixes", check_mixes},     {"match_alternating", check_alternating},
      {"match_body", check_body},       {"match_sunlit", check_sunlit},
      {"match_reversing", check_reversing}, {"match_rejoin", check_rejoin},
      {"match_no_outline", check_no_outline}, {"match_split", check_split}};
  std::vector<std::pair<std::string, Verdict>> results;
  for (const std::string& name : checks) {
    auto it = table.find(name);
    Verdict verdict;
    if (it == table.end()) {
      verdict.require(false, "unknown check");
    } else {
      try {
        verdict = it->second(context);
      } catch (const std::exception& e) {
        verdict = Verdict{};
        verdict.require(false, std::string("cannot be computed: ") + e.what());
      }
    }
    std::fflush(stdout);
    results.push_back({name, verdict});
  }

  int failures = 0;
  std::printf("\n%-18s %-6s %s\n", "check", "result", "figures");
  for (const auto& [name, verdict] : results) {
    std::printf("%-18s %-6s %s\n", name.c_str(), verdict.pass ? "pass" : "FAIL", verdict.text.c_str());
    failures += !verdict.pass;
  }
  if (failures) std::fprintf(stderr, "svm_match: %d check(s) failed\n", failures);
  return failures ? 1 : 0;
}
