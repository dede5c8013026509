// Gain product, clip flag and matching events of blend
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vblend_tb.h"
#include "lane_pixel.hpp"
#include "match_reference.hpp"
#include "verilated.h"

using reference::BlendSettings;
using reference::MatchEvent;
using reference::Pixel;
using reference::Sample;

namespace {

constexpr long kLatency = 22;

reference::Checks checks;

// The model's own blend of one pixel, with the taps placed in small camera
// frames at the sample's position.
uint32_t model_shade(const Pixel& pixel, const BlendSettings& set) {
  static std::array<svm::CameraWords, 4> frames;
  svm::LaneConstants lane{};
  lane.hatch = set.hatch;
  lane.uncovered = set.uncovered;
  lane.base = set.lane_base;
  std::array<svm::LaneSample, 4> samples{};
  std::array<const svm::CameraWords*, 4> cams{};
  int count = 0;
  for (const Sample& s : pixel.samples) {
    svm::LaneSample& m = samples[count++];
    m.cam = s.cam;
    m.none = s.none;
    m.proj.in_range = s.in_range;
    m.proj.ui = s.ui;
    m.proj.vi = 0;
    m.proj.fx = s.fx;
    m.proj.fy = s.fy;
    m.proj.u = (int64_t{s.ui} << 6) | s.fx;
    m.proj.w = s.w;
    svm::CameraWords& words = frames[s.cam];
    words.assign(2 * svm::kRowStride + 2, 0);
    int wc = s.ui >> 1;
    words[wc] = s.d00;
    words[wc + 1] = s.d01;
    words[svm::kRowStride + wc] = s.d10;
    words[svm::kRowStride + wc + 1] = s.d11;
    cams[s.cam] = &words;
  }
  svm::Gains gains{set.gains[0], set.gains[1], set.gains[2], set.gains[3]};
  return svm::shade_pixel(lane, pixel.col, pixel.line, samples, count, cams, set.cam_valid, gains);
}

struct Outstanding {
  std::string check;
  int col, line;
  uint32_t rgb;
  MatchEvent event;
  long last_cycle;
  bool event_seen = false;
  long output_cycle = -1;
};

class Bench {
 public:
  Bench(uint32_t seed, bool measure) : rng_(seed), measure_(measure) {
    top_.clk = 0;
    top_.por_n = 0;
    top_.rst_n = 0;
    top_.in_valid = 0;
    top_.eval();
    tick();
    tick();
    top_.por_n = 1;
    top_.rst_n = 1;
    tick();
  }

  std::mt19937& rng() { return rng_; }
  bool measure() const { return measure_; }
  const BlendSettings& settings() const { return set_; }

  // Settings change only with the pipeline empty, as between frames.
  void apply(const BlendSettings& set) {
    drain();
    set_ = set;
    top_.cam_valid = set.cam_valid;
    top_.hatch_rgb = set.hatch;
    top_.uncovered_rgb = set.uncovered;
    top_.lane_base = set.lane_base;
    top_.gains = 0;
    for (int c = 0; c < 4; c++) top_.gains |= static_cast<uint64_t>(set.gains[c] & 0x3ff) << (10 * c);
    top_.clip_low = set.clip_low;
    top_.clip_high = set.clip_high;
  }

  // Every pixel gets its own column and line, so that an event names its pixel.
  Pixel& place(Pixel& pixel) {
    pixel.col = next_position_ % 512;
    pixel.line = (next_position_ / 512) % 2048;
    next_position_++;
    return pixel;
  }

  void feed(const std::string& check, Pixel pixel, int max_gap, bool with_model = false) {
    place(pixel);
    long last_driven = 0;
    for (size_t i = 0; i < pixel.samples.size(); i++) {
      int gap = max_gap ? static_cast<int>(rng_() % (max_gap + 1)) : 0;
      for (int g = 0; g < gap; g++) tick();
      drive(pixel, i);
      last_driven = cycle_;
      tick();
      top_.in_valid = 0;
    }
    Outstanding o{check, pixel.col, pixel.line, reference::shade(pixel, set_),
                  measure_ ? reference::match_event(pixel, set_) : MatchEvent{}, last_driven};
    if (with_model) {
      uint32_t model = model_shade(pixel, set_);
      checks.expect("unit_gains_model", model == o.rgb,
                    "the model gives %06x where the blend formulas give %06x (col %d line %d)", model, o.rgb,
                    pixel.col, pixel.line);
    }
    pending_.push_back(o);
  }

  void drain() {
    for (int i = 0; i < kLatency + 8; i++) tick();
    for (const Outstanding& o : pending_)
      checks.expect(o.check, false, "pixel col %d line %d never came out", o.col, o.line);
    pending_.clear();
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++) tick();
  }

  long events() const { return events_; }
  long latency_min() const { return latency_min_; }
  long latency_max() const { return latency_max_; }

 private:
  void drive(const Pixel& pixel, size_t index) {
    const Sample& s = pixel.samples[index];
    top_.in_valid = 1;
    top_.cam = s.cam;
    top_.first = index == 0;
    top_.last = index + 1 == pixel.samples.size();
    top_.none = s.none;
    top_.col = pixel.col;
    top_.line = pixel.line;
    top_.in_range = s.in_range;
    top_.ui = s.ui;
    top_.vi = s.vi;
    top_.fx = s.fx;
    top_.fy = s.fy;
    top_.w = s.w;
    top_.d00 = s.d00;
    top_.d01 = s.d01;
    top_.d10 = s.d10;
    top_.d11 = s.d11;
  }

  void tick() {
    top_.clk = 1;
    top_.eval();
    cycle_++;
    if (top_.match_valid) on_event();
    if (top_.out_valid) on_pixel();
    retire();
    top_.clk = 0;
    top_.eval();
  }

  void on_pixel() {
    Outstanding* o = nullptr;
    for (Outstanding& p : pending_)
      if (p.output_cycle < 0) {
        o = &p;
        break;
      }
    if (!o) {
      checks.expect("blend_order", false, "pixel col %d line %d with nothing outstanding", top_.out_col,
                    top_.out_line);
      return;
    }
    o->output_cycle = cycle_;
    checks.expect(o->check,
                  top_.out_col == static_cast<unsigned>(o->col) && top_.out_line == static_cast<unsigned>(o->line) &&
                      top_.out_rgb == o->rgb,
                  "pixel col %d line %d: got col %d line %d rgb %06x, expected %06x", o->col, o->line, top_.out_col,
                  top_.out_line, top_.out_rgb, o->rgb);
    checks.expect("blend_latency", cycle_ - o->last_cycle == kLatency, "pixel col %d line %d after %ld cycles",
                  o->col, o->line, cycle_ - o->last_cycle);
  }

  void on_event() {
    events_++;
    if (!measure_) {
      checks.expect("no_events_without_measure", false, "match event from a blend with MEASURE 0");
      return;
    }
    checks.expect("match_spacing", cycle_ - last_event_ >= 2, "match events %ld cycles apart",
                  cycle_ - last_event_);
    last_event_ = cycle_;

    // the oldest pixel that still owes an event
    Outstanding* owed = nullptr;
    for (Outstanding& p : pending_)
      if (p.event.valid && !p.event_seen) {
        owed = &p;
        break;
      }
    Outstanding* named = nullptr;
    for (Outstanding& p : pending_)
      if (p.col == static_cast<int>(top_.match_col) && p.line == static_cast<int>(top_.match_line) &&
          !p.event_seen) {
        named = &p;
        break;
      }
    if (!named) {
      checks.expect(owed ? owed->check : std::string("match_random"), false,
                    "event pair %d y %d %d at col %d line %d names no pixel in flight", top_.match_pair,
                    top_.match_y_lo, top_.match_y_hi, top_.match_col, top_.match_line);
      return;
    }
    named->event_seen = true;
    if (!named->event.valid) {
      checks.expect(named->check, false, "event pair %d y %d %d for pixel col %d line %d, which does not match",
                    top_.match_pair, top_.match_y_lo, top_.match_y_hi, named->col, named->line);
      return;
    }
    const MatchEvent& e = named->event;
    checks.expect(named->check,
                  top_.match_pair == static_cast<unsigned>(e.pair) && top_.match_y_lo == static_cast<unsigned>(e.y_lo) &&
                      top_.match_y_hi == static_cast<unsigned>(e.y_hi),
                  "event of pixel col %d line %d: pair %d y %d %d, expected pair %d y %d %d", e.col, e.line,
                  top_.match_pair, top_.match_y_lo, top_.match_y_hi, e.pair, e.y_lo, e.y_hi);
    checks.expect("match_order", named == owed, "event of pixel col %d line %d ahead of col %d line %d", e.col,
                  e.line, owed ? owed->col : -1, owed ? owed->line : -1);
    long latency = cycle_ - named->last_cycle;
    latency_min_ = std::min(latency_min_, latency);
    latency_max_ = std::max(latency_max_, latency);
  }

  // A pixel leaves the list a few cycles after its output, with its event or without.
  void retire() {
    while (!pending_.empty() && pending_.front().output_cycle >= 0 && cycle_ - pending_.front().output_cycle > 4) {
      const Outstanding& o = pending_.front();
      if (o.event.valid && !o.event_seen)
        checks.expect(o.check, false, "no event for pixel col %d line %d (pair %d y %d %d)", o.col, o.line,
                      o.event.pair, o.event.y_lo, o.event.y_hi);
      pending_.pop_front();
    }
  }

  Vblend_tb top_;
  std::mt19937 rng_;
  bool measure_;
  BlendSettings set_;
  std::deque<Outstanding> pending_;
  long cycle_ = 0, last_event_ = -100, events_ = 0;
  long latency_min_ = 1 << 30, latency_max_ = 0;
  long next_position_ = 0;
};

// pixel makers

uint32_t word(int y0, int u, int y1, int v) {
  return static_cast<uint32_t>(y0) << 24 | static_cast<uint32_t>(u) << 16 | static_cast<uint32_t>(y1) << 8 |
         static_cast<uint32_t>(v);
}

int random_weight(std::mt19937& rng) {
  static const int kTies[] = {512, 1000, 1001, 4096, 32767, 32768};
  if (rng() % 4 == 0) return kTies[rng() % 6];
  return 512 + static_cast<int>(rng() % (32768 - 512 + 1));
}

Sample random_sample(std::mt19937& rng, int cam) {
  Sample s;
  s.cam = cam;
  s.in_range = rng() % 10 < 8;
  s.w = s.in_range ? random_weight(rng) : static_cast<int>(rng() & 0xffff);
  s.ui = rng() % 1280;
  s.vi = rng() % 1024;
  s.fx = rng() % 64;
  s.fy = rng() % 64;
  s.d00 = rng();
  s.d01 = rng();
  s.d10 = rng();
  s.d11 = rng();
  return s;
}

// Samples of a pixel come in camera order, one a camera, or a single one
// flagged none where no camera passes.
Pixel random_pixel(std::mt19937& rng, int max_samples) {
  Pixel p;
  if (rng() % 12 == 0) {
    Sample s;
    s.none = true;
    s.in_range = rng() % 2;
    s.cam = rng() % 4;
    s.w = static_cast<int>(rng() & 0xffff);
    p.samples.push_back(s);
    return p;
  }
  int count = 1 + rng() % max_samples;
  std::vector<int> cams = {0, 1, 2, 3};
  while (static_cast<int>(cams.size()) > count) cams.erase(cams.begin() + rng() % cams.size());
  for (int cam : cams) p.samples.push_back(random_sample(rng, cam));
  return p;
}

// In-range sample with exactly the given Yb (0 to 4080). With equal taps
// along each line the fraction fy alone sets the low four bits, and the
// chroma taps are free.
Sample sample_with_yb(std::mt19937& rng, int cam, int yb) {
  Sample s;
  s.cam = cam;
  s.in_range = true;
  s.w = random_weight(rng);
  int y0 = yb >> 4, rest = yb & 15;
  int y1 = rest ? y0 + 1 : y0;
  s.fy = rest ? 4 * rest : static_cast<int>(rng() % 64);
  s.fx = rng() % 64;
  s.ui = 2 * (rng() % 640);
  s.vi = rng() % 1024;
  int u_top = rng() % 256, u_bottom = rng() % 256, v_top = rng() % 256, v_bottom = rng() % 256;
  s.d00 = word(y0, u_top, y0, v_top);
  s.d01 = word(rng() % 256, u_top, rng() % 256, v_top);
  s.d10 = word(y1, u_bottom, y1, v_bottom);
  s.d11 = word(rng() % 256, u_bottom, rng() % 256, v_bottom);
  if (reference::blend_values(s)[0] != yb) {
    std::printf("FAIL sample maker: Yb %d came out as %d\n", yb, reference::blend_values(s)[0]);
    std::exit(1);
  }
  return s;
}

BlendSettings settings_with(unsigned valid, std::array<int, 4> gains, int clip_low = 20, int clip_high = 240) {
  BlendSettings set;
  set.cam_valid = valid;
  set.hatch = 0x12ab34;
  set.uncovered = 0x5c6d7e;
  set.lane_base = 0;
  set.gains = gains;
  set.clip_low = clip_low;
  set.clip_high = clip_high;
  return set;
}

// gain product

// Single-sample pixels of one Yb and gain, with random chroma, until the
// colour of the set rules out every other Yg.
void gain_corner(Bench& bench, const char* check, int yb, int gain) {
  std::mt19937& rng = bench.rng();
  BlendSettings set = bench.settings();
  int cam = rng() % 4;
  set.gains[cam] = gain;
  set.cam_valid = 0xf;
  bench.apply(set);
  int expected = reference::gain_product(yb, gain);
  std::vector<Pixel> pixels;
  std::vector<bool> alive(4096, true);
  alive[expected] = false;
  int left = 4095;
  while (left > 0 && pixels.size() < 600) {
    Pixel p;
    p.samples.push_back(sample_with_yb(rng, cam, yb));
    uint32_t rgb = reference::shade(p, set);
    for (int other = 0; other < 4096; other++)
      if (alive[other] && reference::shade(p, set, other) != rgb) {
        alive[other] = false;
        left--;
      }
    pixels.push_back(p);
  }
  checks.expect(check, left == 0, "Yb %d gain %d: %d other values of Yg give the same colours", yb, gain, left);
  for (Pixel& p : pixels) bench.feed(check, p, 0);
  bench.drain();
}

void gain_product_checks(Bench& bench) {
  bench.apply(settings_with(0xf, {512, 512, 512, 512}));
  for (int yb : {0, 4080, 1, 15, 16, 2048, 3003})
    for (int gain : {0, 1, 511, 512, 513, 1023}) gain_corner(bench, "gain_product_corners", yb, gain);

  // largest products below and above 4095, and the product's saturation
  std::mt19937& rng = bench.rng();
  int found_at = 0, found_over = 0;
  for (int gain = 513; gain < 1024 && (found_at < 4 || found_over < 4); gain += 1 + rng() % 23)
    for (int yb = 2048; yb <= 4080; yb++) {
      int64_t product = (int64_t{yb} * gain) >> 9;
      if (product == 4095 && found_at < 4) {
        gain_corner(bench, "gain_product_saturation", yb, gain);
        found_at++;
      }
      if (product == 4096 && found_over < 4) {
        gain_corner(bench, "gain_product_saturation", yb, gain);
        found_over++;
      }
    }
  gain_corner(bench, "gain_product_saturation", 4080, 1023);
  gain_corner(bench, "gain_product_saturation", 4080, 514);

  // random gains and Yb, alone and blended
  for (int round = 0; round < 40; round++) {
    int yb = rng() % 4081, gain = rng() % 1024;
    gain_corner(bench, "gain_product_random", yb, gain);
  }
  for (int round = 0; round < 6; round++) {
    std::array<int, 4> gains;
    for (int& g : gains) g = rng() % 1024;
    bench.apply(settings_with(0xf, gains));
    for (int i = 0; i < 1500; i++) bench.feed("gain_product_random", random_pixel(rng, 4), round % 3);
  }
  bench.drain();
}

// With every gain at one the blend must give the picture of the design
// without matching, which the model draws at unit gains.
void unit_gain_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  for (int round = 0; round < 6; round++) {
    BlendSettings set = settings_with(round == 0 ? 0xf : rng() % 16, {512, 512, 512, 512}, rng() % 40,
                                      200 + rng() % 56);
    set.lane_base = (rng() % 4) * 480;
    set.hatch = rng() & 0xffffff;
    set.uncovered = rng() & 0xffffff;
    bench.apply(set);
    for (int i = 0; i < 1500; i++) bench.feed("unit_gains_model", random_pixel(rng, 4), round % 3, true);
  }
  bench.drain();
}

// clip flag

// Two valid cameras, one sample at the level under test and the other well
// inside the levels, in either order.
void clip_case(Bench& bench, const char* check, int test_yb, int test_gain, int other_yb) {
  std::mt19937& rng = bench.rng();
  int i = rng() % 3, j = i + 1 + rng() % (3 - i);
  bool test_first = rng() % 2;
  BlendSettings set = bench.settings();
  set.gains[test_first ? i : j] = test_gain;
  set.gains[test_first ? j : i] = 480 + rng() % 64;
  set.cam_valid = 0xf;
  bench.apply(set);
  Pixel p;
  p.samples.push_back(sample_with_yb(rng, i, test_first ? test_yb : other_yb));
  p.samples.push_back(sample_with_yb(rng, j, test_first ? other_yb : test_yb));
  bool expect_event = !reference::clipped(test_yb, test_gain, set.clip_low, set.clip_high);
  checks.expect(check, reference::match_event(p, set).valid == expect_event, "case maker: Yb %d gain %d", test_yb,
                test_gain);
  bench.feed(check, p, rng() % 2);
}

void clip_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  const int levels[][2] = {{20, 240}, {0, 255}, {1, 254}, {100, 102}, {60, 200}};
  for (int round = 0; round < 8; round++) {
    int low = round < 5 ? levels[round][0] : 1 + rng() % 120;
    int high = round < 5 ? levels[round][1] : low + 2 + rng() % (254 - low);
    bench.apply(settings_with(0xf, {512, 512, 512, 512}, low, high));
    int middle = ((low + high) / 2) << 4;
    for (int repeat = 0; repeat < 4; repeat++)
      for (int level : {low, low + 1, high - 1, high}) {
        if (level < 0 || level > 255) continue;
        int yb = (level << 4) | static_cast<int>(rng() % 16);
        if (level == 255) yb = 4080;
        // Gains below and above one show that the levels test Yb before the gain.
        for (int gain : {512, 300, 700})
          if (((int64_t{yb} * gain) >> 9) <= 4095) clip_case(bench, "clip_levels", yb, gain, middle);
      }
  }

  // saturation after the gain with Yb inside the levels
  bench.apply(settings_with(0xf, {512, 512, 512, 512}, 20, 255));
  int at = 0, over = 0;
  for (int gain = 1023; gain > 512 && (at < 6 || over < 6); gain -= 1 + rng() % 17)
    for (int yb = 2048; yb < 4080; yb++) {
      int64_t product = (int64_t{yb} * gain) >> 9;
      if (product == 4095 && at < 6) {
        clip_case(bench, "clip_saturation", yb, gain, 1600);
        at++;
      }
      if (product == 4096 && over < 6) {
        clip_case(bench, "clip_saturation", yb, gain, 1600);
        over++;
      }
    }
  bench.apply(settings_with(0xf, {512, 512, 512, 512}, 20, 240));
  for (int i = 0; i < 30; i++) clip_case(bench, "clip_saturation", 3000 + rng() % 800, 900 + rng() % 124, 1600);
  bench.drain();
}

// matching pixels

Pixel pixel_of(std::mt19937& rng, std::vector<int> cams, int low, int high) {
  Pixel p;
  for (int cam : cams) p.samples.push_back(sample_with_yb(rng, cam, ((low + 1) << 4) + rng() % ((high - low - 1) << 4)));
  return p;
}

void matching_checks(Bench& bench) {
  std::mt19937& rng = bench.rng();
  std::array<int, 4> gains{512, 512, 512, 512};
  bench.apply(settings_with(0xf, gains));
  const int low = 20, high = 240;

  // each pair, with gains other than one
  for (int repeat = 0; repeat < 20; repeat++) {
    for (int& g : gains) g = 400 + rng() % 300;
    bench.apply(settings_with(0xf, gains));
    for (int p = 0; p < reference::kPairs; p++) {
      int i = reference::kPairCameras[p][0], j = reference::kPairCameras[p][1];
      Pixel pixel = pixel_of(rng, {i, j}, 40, 180);
      bench.feed("match_pair_index", pixel, rng() % 2);
      // same pixel with a third camera out of range still matches
      int third = rng() % 4;
      if (third != i && third != j) {
        Sample s = random_sample(rng, third);
        s.in_range = false;
        pixel.samples.push_back(s);
        std::sort(pixel.samples.begin(), pixel.samples.end(),
                  [](const Sample& a, const Sample& b) { return a.cam < b.cam; });
        bench.feed("match_out_of_range_third", pixel, 1);
      }
    }
  }

  // y values across the range after random gains
  for (int repeat = 0; repeat < 200; repeat++) {
    for (int& g : gains) g = rng() % 1024;
    bench.apply(settings_with(0xf, gains));
    int i = rng() % 3, j = i + 1 + rng() % (3 - i);
    bench.feed("match_y_after_gain", pixel_of(rng, {i, j}, low, high), 0);
  }

  bench.apply(settings_with(0xf, {512, 520, 500, 530}));
  for (int repeat = 0; repeat < 40; repeat++) {
    int i = rng() % 3, j = i + 1 + rng() % (3 - i);
    bench.feed("match_two_cameras", pixel_of(rng, {i, j}, low, high), rng() % 3);

    std::vector<int> cams = {0, 1, 2, 3};
    cams.erase(cams.begin() + rng() % 4);
    bench.feed("match_three_cameras", pixel_of(rng, cams, low, high), 0);
    bench.feed("match_three_cameras", pixel_of(rng, {0, 1, 2, 3}, low, high), 0);

    Pixel single = pixel_of(rng, {static_cast<int>(rng() % 4)}, low, high);
    bench.feed("match_single_camera", single, 0);

    Pixel uncovered;
    Sample none;
    none.none = true;
    none.cam = rng() % 4;
    none.w = rng() & 0xffff;
    none.in_range = rng() % 2;
    uncovered.samples.push_back(none);
    bench.feed("match_uncovered", uncovered, 0);
    Pixel outside = pixel_of(rng, {i, j}, low, high);
    for (Sample& s : outside.samples) s.in_range = false;
    bench.feed("match_uncovered", outside, 0);

    Pixel clipped = pixel_of(rng, {i, j}, low, high);
    int spoiled = rng() % 2;
    clipped.samples[spoiled] = sample_with_yb(rng, clipped.samples[spoiled].cam, (rng() % 2) ? 4080 : 5);
    bench.feed("match_one_clipped", clipped, 0);
  }

  // invalid cameras: beside two valid ones, as one of two, and heaviest (hatch)
  for (int repeat = 0; repeat < 40; repeat++) {
    int invalid = rng() % 4;
    bench.apply(settings_with(0xf & ~(1u << invalid), {512, 512, 512, 512}));
    std::vector<int> cams = {0, 1, 2, 3};
    cams.erase(cams.begin() + (invalid + 1 + rng() % 3) % 4);
    bench.feed("match_invalid_camera", pixel_of(rng, cams, low, high), 0);
    int other = (invalid + 1 + rng() % 3) % 4;
    Pixel two = pixel_of(rng, {std::min(invalid, other), std::max(invalid, other)}, low, high);
    for (Sample& s : two.samples) s.w = s.cam == invalid ? 1000 : 20000;
    bench.feed("match_invalid_camera", two, 0);
    for (Sample& s : two.samples) s.w = s.cam == invalid ? 20000 : 1000;
    bench.feed("match_hatch", two, 0);
  }

  // random stream at full rate and with gaps
  for (int round = 0; round < 8; round++) {
    for (int& g : gains) g = rng() % 3 ? 350 + rng() % 400 : rng() % 1024;
    BlendSettings set = settings_with(round < 4 ? 0xf : rng() % 16, gains, 10 + rng() % 30, 200 + rng() % 50);
    bench.apply(set);
    for (int i = 0; i < 2500; i++) {
      Pixel p = rng() % 2 ? random_pixel(rng, 4) : pixel_of(rng, {0, 1, 2, 3}, 0, 255);
      if (p.samples.size() == 4 && rng() % 2) p.samples.erase(p.samples.begin() + rng() % 4, p.samples.begin() + 3);
      bench.feed("match_random", p, round % 2);
    }
  }

  // Two-sample pixels back to back give an event every other cycle.
  bench.apply(settings_with(0xf, {512, 512, 512, 512}));
  for (int i = 0; i < 400; i++) {
    int a = rng() % 3, b = a + 1 + rng() % (3 - a);
    bench.feed("match_random", pixel_of(rng, {a, b}, low, high), 0);
  }
  bench.drain();
}

}  // namespace

int main(int argc, char** argv) {
  // Lines go out at once, so that an assertion of the RTL, which ends the
  // run, loses none of the checks printed before it.
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  if (const char* s = Verilated::commandArgsPlusMatch("seed=")) {
    if (*s) seed = static_cast<uint32_t>(std::strtoul(s + 6, nullptr, 0));
  }
  if (const char* s = Verilated::commandArgsPlusMatch("failures=")) {
    if (*s) checks.print_failures(std::strtol(s + 10, nullptr, 0));
  }
  bool measure = true;
  if (const char* s = Verilated::commandArgsPlusMatch("measure=")) {
    if (*s) measure = std::strtoul(s + 9, nullptr, 0) != 0;
  }

  Bench bench(seed, measure);
  gain_product_checks(bench);
  unit_gain_checks(bench);
  if (measure) {
    clip_checks(bench);
    matching_checks(bench);
    std::printf("events %ld, %ld to %ld cycles after the last sample\n", bench.events(), bench.latency_min(),
                bench.latency_max());
    checks.expect("match_events_seen", bench.events() > 5000, "only %ld events in the run", bench.events());
  } else {
    std::mt19937& rng = bench.rng();
    bench.apply(settings_with(0xf, {512, 512, 512, 512}));
    for (int i = 0; i < 2000; i++) bench.feed("no_events_without_measure", pixel_of(rng, {0, 2}, 20, 240), 0);
    bench.drain();
  }
  return checks.report(measure ? "blend matching, MEASURE 1" : "blend matching, MEASURE 0");
}
