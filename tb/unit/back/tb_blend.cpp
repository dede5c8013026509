// blend against the specification's blend formulas, random and corner samples
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vtb_blend.h"
#include "verilated.h"

namespace {

struct Sample {
  int cam = 0;
  bool none = false, in_range = false;
  int ui = 0, vi = 0, fx = 0, fy = 0, w = 0;
  uint32_t d00 = 0, d01 = 0, d10 = 0, d11 = 0;
};

struct Pixel {
  int col = 0, line = 0;
  std::vector<Sample> samples;
};

struct Config {
  unsigned cam_valid = 0xf;
  uint32_t hatch = 0, uncovered = 0;
  int lane_base = 0;
  int gain[4] = {512, 512, 512, 512};
};

struct Expected {
  int col, line;
  uint32_t rgb;
  long cycle;  // cycle in which the last sample was driven
};

constexpr long kLatency = 22;

// reference

int byte_of(uint32_t word, int index) { return (word >> (8 * index)) & 0xff; }

int64_t bil(int a, int b, int c, int d, int fx, int fy) {
  int64_t top = a * 64 + (b - a) * fx;
  int64_t bot = c * 64 + (d - c) * fx;
  return (top * 64 + (bot - top) * fy) >> 4;
}

// Yb times its camera gain (unsigned, 9 fraction bits), saturated at 12 bits
int64_t gained(int64_t yb, int gain) {
  int64_t y = (yb * gain) >> 9;
  return y > 4095 ? 4095 : y;
}

int clamp_channel(int64_t value) {
  int64_t c = (value + 128) >> 8;
  return c < 0 ? 0 : (c > 255 ? 255 : static_cast<int>(c));
}

uint32_t shade(const Pixel& pixel, const Config& config) {
  int heaviest = -1;
  for (size_t i = 0; i < pixel.samples.size(); i++) {
    const Sample& s = pixel.samples[i];
    if (!s.in_range || s.none) continue;
    if (heaviest < 0 || s.w > pixel.samples[heaviest].w) heaviest = static_cast<int>(i);
  }
  if (heaviest < 0) return config.uncovered;
  if (!((config.cam_valid >> pixel.samples[heaviest].cam) & 1)) {
    int xg = config.lane_base + pixel.col;
    return ((xg + pixel.line) & 16) ? config.hatch : 0;
  }
  // the heaviest is chosen on all 16 bits of w, the sums use wb = w >> 4 and
  // values with 4 fraction bits
  int64_t weight = 0, sy = 0, su = 0, sv = 0;
  for (const Sample& s : pixel.samples) {
    if (!s.in_range || s.none || !((config.cam_valid >> s.cam) & 1)) continue;
    int64_t y;
    if ((s.ui & 1) == 0)
      y = bil(byte_of(s.d00, 3), byte_of(s.d00, 1), byte_of(s.d10, 3), byte_of(s.d10, 1), s.fx, s.fy);
    else
      y = bil(byte_of(s.d00, 1), byte_of(s.d01, 3), byte_of(s.d10, 1), byte_of(s.d11, 3), s.fx, s.fy);
    int u_full = ((s.ui << 6) | s.fx) & 127;
    int fc = u_full >> 1;
    int64_t u = bil(byte_of(s.d00, 2), byte_of(s.d01, 2), byte_of(s.d10, 2), byte_of(s.d11, 2), fc, s.fy);
    int64_t v = bil(byte_of(s.d00, 0), byte_of(s.d01, 0), byte_of(s.d10, 0), byte_of(s.d11, 0), fc, s.fy);
    int64_t wb = s.w >> 4;
    weight += wb;
    sy += wb * gained(y >> 4, config.gain[s.cam]);
    su += wb * (u >> 4);
    sv += wb * (v >> 4);
  }
  int64_t yn = (sy / weight) << 4, un = (su / weight) << 4, vn = (sv / weight) << 4;
  int64_t du = un - 32768, dv = vn - 32768;
  int64_t r = yn + ((5743 * dv) >> 12);
  int64_t g = yn - ((1410 * du + 2925 * dv) >> 12);
  int64_t b = yn + ((7258 * du) >> 12);
  return (static_cast<uint32_t>(clamp_channel(r)) << 16) |
         (static_cast<uint32_t>(clamp_channel(g)) << 8) | static_cast<uint32_t>(clamp_channel(b));
}

// harness

class Bench {
 public:
  explicit Bench(uint32_t seed) : rng_(seed) {
    top_.por_n = 0;
    top_.rst_n = 0;
    top_.in_valid = 0;
    top_.clk = 0;
    top_.eval();
    tick();
    tick();
    top_.por_n = 1;
    top_.rst_n = 1;
  }

  void apply(const Config& config) {
    config_ = config;
    top_.cam_valid = config.cam_valid;
    top_.hatch_rgb = config.hatch;
    top_.uncovered_rgb = config.uncovered;
    top_.lane_base = config.lane_base;
    top_.gains = 0;
    for (int c = 0; c < 4; c++) top_.gains |= static_cast<uint64_t>(config.gain[c] & 0x3ff) << (10 * c);
    top_.clip_low = 20;
    top_.clip_high = 240;
  }

  // feed one pixel, with up to max_gap idle cycles before each sample
  void feed(const Pixel& pixel, int max_gap, bool expect = true) {
    for (size_t i = 0; i < pixel.samples.size(); i++) {
      int gap = max_gap ? static_cast<int>(rng_() % (max_gap + 1)) : 0;
      for (int g = 0; g < gap; g++) tick();
      drive(pixel, i);
      last_driven_ = cycle_;
      tick();
      top_.in_valid = 0;
    }
    if (expect) expected_.push_back({pixel.col, pixel.line, shade(pixel, config_), last_driven_});
  }

  // samples [start, end) of a pixel, flags as in the whole pixel
  void feed_part(const Pixel& pixel, size_t start, size_t end) {
    for (size_t i = start; i < end; i++) {
      drive(pixel, i);
      tick();
      top_.in_valid = 0;
    }
  }

  void reset(int cycles) {
    top_.rst_n = 0;
    top_.in_valid = 0;
    for (int i = 0; i < cycles; i++) tick();
    expected_.clear();
    top_.rst_n = 1;
  }

  void drain() {
    for (int i = 0; i < 64; i++) tick();
    if (!expected_.empty()) fail("%zu pixels never came out", expected_.size());
  }

  long checked() const { return checked_; }
  long requests() const { return requests_; }
  long tight_requests() const { return tight_requests_; }
  std::mt19937& rng() { return rng_; }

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
    if (top_.slot_clash) fail("division request while divider 0 holds the V of the previous one");
    if (top_.division_request) {
      if (cycle_ - last_request_ == 2) tight_requests_++;
      last_request_ = cycle_;
      requests_++;
    }
    if (top_.out_valid && top_.rst_n) check();
    if (top_.match_valid && !top_.measure) fail("match event from a blend without measurement");
    top_.clk = 0;
    top_.eval();
  }

  void check() {
    if (expected_.empty()) fail("unexpected pixel col %d line %d", top_.out_col, top_.out_line);
    Expected e = expected_.front();
    expected_.pop_front();
    if (top_.out_col != static_cast<unsigned>(e.col) || top_.out_line != static_cast<unsigned>(e.line) ||
        top_.out_rgb != e.rgb)
      fail("pixel col %d line %d: got col %d line %d rgb %06x, expected rgb %06x", e.col, e.line,
           top_.out_col, top_.out_line, top_.out_rgb, e.rgb);
    if (cycle_ - e.cycle != kLatency) fail("latency %ld cycles, expected %ld", cycle_ - e.cycle, kLatency);
    checked_++;
  }

  template <typename... Args>
  [[noreturn]] void fail(const char* format, Args... args) {
    std::printf("FAIL tb_blend cycle %ld: ", cycle_);
    std::printf(format, args...);
    std::printf("\n");
    std::exit(1);
  }

  Vtb_blend top_;
  std::mt19937 rng_;
  Config config_;
  std::deque<Expected> expected_;
  long cycle_ = 0;
  long last_driven_ = 0;
  long checked_ = 0;
  long requests_ = 0, tight_requests_ = 0, last_request_ = -100;
};

// An in-range sample has 512 <= w <= 32768. The short list gives ties, and
// pairs such as 1000 and 1001 that tie only in wb = w >> 4.
int random_weight(std::mt19937& rng, bool in_range) {
  static const int kTies[] = {512, 1000, 1001, 4096, 32767, 32768};
  if (!in_range) return static_cast<int>(rng() & 0xffff);
  if (rng() % 4 == 0) return kTies[rng() % 6];
  return 512 + static_cast<int>(rng() % (32768 - 512 + 1));
}

uint32_t random_word(std::mt19937& rng, int mode) {
  switch (mode) {
    case 0: return 0;
    case 1: return 0xffffffffu;
    default: return rng();
  }
}

Sample random_sample(std::mt19937& rng, int cam, bool corner) {
  Sample s;
  s.cam = cam;
  s.in_range = rng() % 10 < 8;
  s.w = random_weight(rng, s.in_range);
  s.ui = rng() % 2048;
  s.vi = rng() % 1024;
  s.fx = corner ? (rng() % 2) * 63 : rng() % 64;
  s.fy = corner ? (rng() % 2) * 63 : rng() % 64;
  int mode = corner ? rng() % 3 : 2;
  s.d00 = random_word(rng, mode);
  s.d01 = random_word(rng, corner ? rng() % 3 : 2);
  s.d10 = random_word(rng, corner ? rng() % 3 : 2);
  s.d11 = random_word(rng, corner ? rng() % 3 : 2);
  return s;
}

Pixel random_pixel(std::mt19937& rng, int max_samples, bool corner) {
  Pixel p;
  p.col = rng() % 480;
  p.line = rng() % 1080;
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
  for (int cam : cams) p.samples.push_back(random_sample(rng, cam, corner));
  return p;
}

// Gains are one in a quarter of the configurations, else random with the
// ends of the range and one among them.
Config random_config(std::mt19937& rng) {
  static const int kGains[] = {0, 1, 511, 512, 513, 1023};
  Config c;
  c.cam_valid = rng() % 16;
  c.hatch = rng() & 0xffffff;
  c.uncovered = rng() & 0xffffff;
  c.lane_base = (rng() % 4) * 480;
  if (rng() % 4 != 0)
    for (int& g : c.gain) g = rng() % 3 == 0 ? kGains[rng() % 6] : static_cast<int>(rng() % 1024);
  return c;
}

[[noreturn]] void bench_fail(const char* format, long value) {
  std::printf("FAIL tb_blend: ");
  std::printf(format, value);
  std::printf("\n");
  std::exit(1);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  if (const char* s = Verilated::commandArgsPlusMatch("seed=")) {
    if (*s) seed = static_cast<uint32_t>(std::strtoul(s + 6, nullptr, 0));
  }
  Bench bench(seed);
  std::mt19937& rng = bench.rng();

  // random mix with gaps
  for (int round = 0; round < 8; round++) {
    Config config = random_config(rng);
    if (round == 0)
      for (int& g : config.gain) g = 512;
    bench.apply(config);
    for (int i = 0; i < 2500; i++) bench.feed(random_pixel(rng, 4, false), 2);
    bench.drain();
  }

  // full rate, one sample a pixel
  Config all_valid = random_config(rng);
  all_valid.cam_valid = 0xf;
  bench.apply(all_valid);
  for (int i = 0; i < 4000; i++) bench.feed(random_pixel(rng, 1, false), 0);
  bench.drain();

  // full rate, four samples a pixel, corner taps and fractions
  for (int round = 0; round < 4; round++) {
    bench.apply(random_config(rng));
    for (int i = 0; i < 2000; i++) bench.feed(random_pixel(rng, 4, true), 0);
    bench.drain();
  }

  // Worst case for the dividers: every pixel has two contributing samples, at
  // full rate, so a request comes every other cycle. Then one-sample pixels in
  // between, which never divide.
  long before = bench.tight_requests();
  Config valid = random_config(rng);
  valid.cam_valid = 0xf;
  bench.apply(valid);
  for (int i = 0; i < 3000; i++) {
    Pixel p = random_pixel(rng, 4, i % 2);
    if (p.samples.size() < 2) continue;
    p.samples.resize(2);
    for (Sample& s : p.samples) {
      s.none = false;
      s.in_range = true;
      s.w = random_weight(rng, true);
    }
    bench.feed(p, 0);
    if (i % 500 > 400) {
      Pixel single = random_pixel(rng, 1, false);
      single.samples[0].none = false;
      bench.feed(single, 0);
    }
  }
  bench.drain();
  if (bench.tight_requests() - before < 1000)
    bench_fail("only %ld division requests two cycles apart", bench.tight_requests() - before);

  // reset in mid-traffic, a pixel cut by it, and a sample in the first cycle after
  for (int round = 0; round < 20; round++) {
    bench.apply(random_config(rng));
    for (int i = 0; i < 100; i++) bench.feed(random_pixel(rng, 4, false), 1);
    Pixel cut = random_pixel(rng, 4, false);
    while (cut.samples.size() < 3) cut = random_pixel(rng, 4, false);
    bench.feed_part(cut, 0, 2);
    bench.reset(1 + rng() % 4);
    if (round % 2) bench.feed_part(cut, 2, cut.samples.size());
    for (int i = 0; i < 100; i++) bench.feed(random_pixel(rng, 4, false), round % 3);
    bench.drain();
  }

  std::printf("PASS tb_blend seed %u: %ld pixels checked, %ld divisions, %ld two cycles apart\n", seed,
              bench.checked(), bench.requests(), bench.tight_requests());
  return 0;
}
