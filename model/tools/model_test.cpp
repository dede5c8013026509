// Unit tests of the bit-exact arithmetic, the case reader, the reference geometry and the race cache
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <stdexcept>
#include <string>

#include "../lane_pixel.hpp"
#include "../svm_arith.hpp"
#include "../svm_geometry.hpp"
#include "../svm_match.hpp"
#include "../svm_race.hpp"
#include "../svm_scene.hpp"

using namespace svm;
using namespace svm::arith;

namespace {

int failures = 0, checks = 0;

void expect(bool condition, const std::string& what) {
  checks++;
  if (!condition) {
    failures++;
    std::printf("FAIL %s\n", what.c_str());
  }
}

void expect_eq(int64_t got, int64_t want, const std::string& what) {
  expect(got == want, what + ": got " + std::to_string(got) + ", want " + std::to_string(want));
}

// calibration of the test rig in register units
Intrinsics rig_lens(unsigned r2max) {
  Intrinsics k;
  k.fx = 8960;
  k.fy = 8960;
  k.cx = 10232;
  k.cy = 6392;
  k.k1 = -4915;
  k.k2 = 3277;
  k.k3 = -786;
  k.r2max = r2max;
  return k;
}

void test_stepping() {
  const int64_t top = (int64_t{1} << 47) - 1;
  expect_eq(wrap48(static_cast<uint64_t>(top)), top, "wrap48 keeps the largest value");
  expect_eq(wrap48(static_cast<uint64_t>(top) + 1), -(int64_t{1} << 47), "wrap48 wraps past the top");
  expect_eq(step48(top, 1, 0, 1, 0), -(int64_t{1} << 47), "step48 wraps modulo 2**48");
  expect_eq(step48(100, -3, 7, 479, 1079), 100 - 3 * 479 + 7 * 1079, "step48 closed form");
  expect_eq(step48(-5, 0, 0, 0, 0), -5, "step48 negative constant");
  expect_eq(int64_t{-5} >> 1, -3, "signed shift floors");
}

void test_isqrt_and_weight() {
  expect_eq(isqrt(0), 0, "isqrt 0");
  expect_eq(isqrt(15), 3, "isqrt 15");
  expect_eq(isqrt(16), 4, "isqrt 16");
  expect_eq(isqrt(uint64_t{1} << 62), int64_t{1} << 31, "isqrt 2**62");
  expect_eq(isqrt(~uint64_t{0}), 0xFFFFFFFFLL, "isqrt 2**64 - 1");
  expect_eq(weight(0), 32768, "weight at the axis takes the 1/16 floor");
  expect_eq(weight(32768), 2048, "weight at r = 1");
  expect_eq(weight(4 * 32768), 1024, "weight at r = 2");
  expect_eq(weight(32768 / 256), 32768, "weight at r = 1/16");
  expect_eq(weight(8 * 65535), 512, "weight at the widest cone");
  expect_eq(blend_weight(weight(8 * 65535)), 32, "blend weight at the widest cone");
  expect_eq(blend_weight(weight(0)), 2048, "blend weight at the axis");
}

void test_preselect() {
  expect_eq(slope_for(0), 1, "slope for r2max 0");
  expect_eq(slope_for(20480), 19, "slope for r2max 5.0");
  expect_eq(slope_for(25805), 22, "slope for r2max 6.30");
  expect_eq(slope_for(9270), 14, "slope for r2max 2.263");
  expect_eq(slope_for(65535), 33, "slope for the largest r2max");
  const int64_t unit = int64_t{1} << 24;
  expect(!preselect(0, 0, unit - 1, 8), "pre-select rejects Z below 2**24");
  expect(preselect(0, 0, unit, 8), "pre-select passes Z at 2**24");
  expect(preselect(6 * unit, 0, 4 * unit, 8), "pre-select passes |Xh| = lim + 1");
  expect(!preselect(7 * unit, 0, 4 * unit, 8), "pre-select rejects |Xh| = lim + 2");
  expect(preselect(-6 * unit, 0, 4 * unit, 8), "pre-select passes Xh = -(lim + 1)");
  expect(!preselect(-6 * unit - 1, 0, 4 * unit, 8), "pre-select floors a negative X");
  expect(!preselect(0, 7 * unit, 4 * unit, 8), "pre-select checks Y");
}

void test_normalize() {
  Normalized n = normalize(3LL << 40, -(1LL << 45), 1LL << 40);
  expect_eq(n.zm, 1 << 17, "normalize Zm");
  expect_eq(n.xm, 3 << 17, "normalize Xm");
  expect_eq(n.ym, -(1 << 21), "normalize saturates Ym low");
  n = normalize(1LL << 46, 0, 1LL << 30);
  expect_eq(n.xm, (1 << 21) - 1, "normalize saturates Xm high");
  expect_eq(reciprocal(1 << 17), (1 << 18) - 1, "reciprocal of the smallest Zm");
  expect_eq(reciprocal((1 << 18) - 1), 131072, "reciprocal of the largest Zm");
}

struct ProjectionCase {
  int64_t x, y, z;
  unsigned r2max;
  int64_t xn_r2q, p, u, v;
  bool in_cone;
  int w;
};

void test_projection() {
  // values worked with unbounded integers, outside this code
  const ProjectionCase cases[] = {
      {0, 0, 8589934592LL, 9270, 0, 65536, 40928, 25568, true, 32768},
      {8589934592LL, 0, 8589934592LL, 9270, 32764, 48958, 67701, 25568, true, 2048},
      {-3221225472LL, 2684354560LL, 6442463289LL, 9270, 13879, 57783, 25127, 38734, true, 3146},
      {12884901888LL, 0, 4294967296LL, 9270, 294900, 10787, 58625, 25568, false, 682},
      {2283674619LL, 0, 4294967296LL, 9270, 9262, 60237, 58443, 25568, true, 3852},
      {123456789012LL, -98765432109LL, 234567890123LL, 9270, 14886, 57264, 57409, 12381, true, 3038},
      {6461348800LL, 0, 4294967296LL, 9270, 74154, 35550, 70175, 25568, true, 1361},
      {6463925780LL, 0, 4294967296LL, 9270, 74214, 35536, 70175, 25568, false, 1360},
  };
  int index = 0;
  for (const ProjectionCase& c : cases) {
    std::string name = "projection case " + std::to_string(index++);
    Intrinsics lens = rig_lens(c.r2max);
    Projection p = project(c.x, c.y, c.z, lens, 1280, 800);
    expect_eq(p.r2q, c.xn_r2q, name + " r2q");
    expect_eq(radial_poly(p.r2q, lens.k1, lens.k2, lens.k3), c.p, name + " poly");
    expect_eq(p.u, c.u, name + " u");
    expect_eq(p.v, c.v, name + " v");
    expect(p.in_cone == c.in_cone, name + " in_cone");
    expect_eq(p.w, c.w, name + " weight");
    expect_eq(p.ui, c.u >> 6, name + " ui");
    expect_eq(p.fx, c.u & 63, name + " fx");
  }

  // Rays past the first maximum of r * poly(r) land on the pixel of a ray nearer the
  // axis: 71.6 degrees on the 28.3 degree ray, and r = 1.7 in the dip on r = 1.375.
  Projection far = project(12884901888LL, 0, 4294967296LL, rig_lens(9270), 1280, 800);
  Projection near = project(2312306688LL, 0, 4294967296LL, rig_lens(9270), 1280, 800);
  expect(far.u == near.u && !far.in_cone && near.in_cone, "fold ghost rejected by r2max");
  Projection dip = project(7301444403LL, 0, 4294967296LL, rig_lens(9270), 1280, 800);
  Projection inner = project(5906071552LL, 0, 4294967296LL, rig_lens(9270), 1280, 800);
  expect(dip.u == inner.u && !dip.in_cone && inner.in_cone, "dip ghost rejected by r2max");

  // image bounds: u must stay below (W - 2) << 6
  Intrinsics centre = rig_lens(20480);
  centre.cx = (1278 << 4);
  expect(!project(0, 0, 1LL << 33, centre, 1280, 800).in_image, "u at W - 2 is outside");
  centre.cx = (1278 << 4) - 1;
  expect(project(0, 0, 1LL << 33, centre, 1280, 800).in_image, "u just below W - 2 is inside");
  centre.cx = 0;
  expect(project(0, 0, 1LL << 33, centre, 1280, 800).in_image, "u at 0 is inside");
  centre.cy = (799 << 4);
  expect(!project(0, 0, 1LL << 33, centre, 1280, 800).in_image, "v at H - 1 is outside");
}

void test_blend() {
  expect_eq(bilinear(10, 200, 30, 70, 17, 45), 11908, "bilinear worked value");
  expect_eq(bilinear(255, 0, 0, 255, 63, 63), 63271, "bilinear corner weights");
  expect_eq(bilinear(0, 255, 0, 255, 32, 0), 32640, "bilinear half way");
  expect_eq(bilinear(77, 1, 2, 3, 0, 0), 77 * 256, "bilinear at the first tap");

  uint32_t d00 = 0x10203040, d01 = 0x50607080, d10 = 0x11213141, d11 = 0x51617181;
  Yuv16 even = sample_taps(d00, d01, d10, d11, 100, 0, 0, 0);
  expect_eq(even.y, 0x10 * 256, "even column takes Y0");
  Yuv16 odd = sample_taps(d00, d01, d10, d11, 101, 0, 0, 64);
  expect_eq(odd.y, 0x30 * 256, "odd column takes Y1");
  expect_eq(odd.u, bilinear(0x20, 0x60, 0x21, 0x61, 32, 0), "chroma fraction from u & 127");
  Yuv16 right = sample_taps(d00, d01, d10, d11, 101, 63, 0, 127);
  expect_eq(right.y, bilinear(0x30, 0x50, 0x31, 0x51, 63, 0), "odd column right tap is Y0 of d01");

  auto rgb = [](uint32_t value) { return std::to_string(value >> 16) + "," + std::to_string((value >> 8) & 255) + "," + std::to_string(value & 255); };
  expect(yuv_to_rgb(20000, 30000, 40000) == (118u << 16 | 62u << 8 | 59u), "BT.601 worked value " + rgb(yuv_to_rgb(20000, 30000, 40000)));
  expect(yuv_to_rgb(60000, 10000, 60000) == (255u << 16 | 189u << 8 | 77u), "BT.601 clamps high");
  expect(yuv_to_rgb(128 * 256, 32768, 32768) == 0x808080u, "grey stays grey");

  // each vector sits on a rounding step of at least one coefficient
  const int conversions[][6] = {{35007, 37349, 16309, 47, 177, 168}, {25009, 41306, 24063, 50, 110, 157},
                                {53486, 2945, 11142, 90, 255, 3},    {60612, 13367, 4969, 85, 255, 102},
                                {22546, 51036, 60774, 241, 0, 215}};
  for (const auto& c : conversions) {
    uint32_t want = uint32_t(c[3]) << 16 | uint32_t(c[4]) << 8 | uint32_t(c[5]);
    expect(yuv_to_rgb(c[0], c[1], c[2]) == want, "BT.601 step vector " + rgb(yuv_to_rgb(c[0], c[1], c[2])));
  }
  expect_eq(clamp_channel(-1000), 0, "channel clamps low");
  expect_eq(clamp_channel(127), 0, "channel rounds 127/256 down");
  expect_eq(clamp_channel(128), 1, "channel rounds 128/256 up");

  expect(hatch_on(16, 0) && !hatch_on(15, 0) && hatch_on(0, 31) && !hatch_on(32, 0), "hatch period 32");
}

void test_overlay_span() {
  int first = 0, last = 0;
  edge_span(100 << 16, 1 << 15, 10, 12, first, last);
  expect(first == 100 && last == 102, "edge span, slope 0.5");
  edge_span(100 << 16, -(2 << 16), 10, 10, first, last);
  expect(first == 97 && last == 101, "edge span, slope -2");
  edge_span(-(300 << 8), 0, 0, 0, first, last);
  expect(first == -3 && last == -1, "edge span floors negative columns");
  edge_span((100 << 16) - 500, 1, 0, 500, first, last);
  expect(first == 99 && last == 101, "edge span, 16 fraction bits reach the column");
  edge_span((100 << 16) - 500, 1, 0, 499, first, last);
  expect(first == 98 && last == 101, "edge span, one step short of the column");
}

void test_geometry() {
  Axes north = make_axes(0, 0, 0);
  expect(std::fabs(north.forward.y - 1) < 1e-12 && std::fabs(north.right.x - 1) < 1e-12 &&
             std::fabs(north.down.z + 1) < 1e-12,
         "yaw 0 looks north, right is east, down is down");
  Axes left = make_axes(16384, 0, 0);
  expect(std::fabs(left.forward.x + 1) < 1e-12, "yaw 90 degrees looks west");
  Axes down = make_axes(0, 8192, 0);
  expect(std::fabs(down.forward.z + std::sqrt(0.5)) < 1e-12, "pitch 45 degrees looks down");

  expect_eq(encode_register(reg::cam(0, reg::kK1), -0.30), static_cast<uint16_t>(-4915), "K1 format");
  expect_eq(encode_register(reg::cam(0, reg::kR2Max), 5.0), 20480, "R2MAX format");
  expect_eq(encode_register(reg::kViewYaw, 180.0), 32768, "angle format");
  expect_eq(encode_register(reg::kBevScale, 0.0185), 1212, "BEV scale format");
}

void test_case_reader() {
  std::string dir = std::string(std::getenv("TMPDIR") ? std::getenv("TMPDIR") : "/tmp");
  auto write = [&](const std::string& name, const std::string& text) {
    std::ofstream(dir + "/" + name) << text;
    return dir + "/" + name;
  };
  auto throws = [](const std::string& path) {
    try {
      read_case(path);
    } catch (const std::runtime_error&) {
      return true;
    }
    return false;
  };
  expect(throws(write("model_test_bad1.txt", "CAM9.YAW 1\n")), "unknown register is an error");
  expect(throws(write("model_test_bad2.txt", "CAM0.YAW 1.5x\n")), "bad value is an error");
  expect(throws(write("model_test_bad3.txt", "CAM0.YAW\n")), "missing value is an error");
  expect(throws(write("model_test_bad4.txt", "valid 0x1F\n")), "camera mask over 4 bits is an error");
  expect(throws(dir + "/model_test_missing.txt"), "missing file is an error");

  auto frames = read_case(write("model_test_good.txt",
                                "CAM1.PITCH 40deg\nHATCH_RGB 0x123456\nvalid 0x5\nframe\nVIEW_YAW 0x4000\n"));
  expect(frames.size() == 2, "frame starts a second register set");
  expect_eq(frames[0].first.reg[reg::cam(1, reg::kPitch)], 7282, "angle in degrees");
  expect_eq(frames[0].first.reg[reg::kHatchRg], 0x1234, "colour pair RG");
  expect_eq(frames[0].first.reg[reg::kHatchB], 0x56, "colour pair B");
  expect_eq(frames[0].second, 5, "valid mask");
  expect_eq(frames[1].first.reg[reg::kViewYaw], 0x4000, "raw hex value");
  expect_eq(frames[1].first.reg[reg::cam(1, reg::kPitch)], 7282, "later frame keeps earlier registers");
  expect_eq(frames[1].first.reg[reg::kLaneWidth], 480, "reset values by default");

  SceneSize size{320, 200, 64, 144};
  auto scaled = read_case(write("model_test_size.txt", "CAM0.FX 560.0px\nCAM0.CX 639.5px\nBEV_SCALE 0.0185\n"), size);
  expect_eq(scaled[0].first.reg[reg::cam(0, reg::kFx)], 2240, "focal length follows the camera width");
  expect_eq(scaled[0].first.reg[reg::kVActive], 144, "V_ACTIVE override");
  expect_eq(scaled[0].first.reg[reg::kBevScale], std::lround(1212 * 1080.0 / 144), "BEV scale follows V_ACTIVE");
}

// render_frame against the per-pixel functions on one hand-built lane
void test_render_lane() {
  FrameConstants constants;
  for (int k = 0; k < 4; k++) {
    auto& words = constants.lane[k];
    words[lc::kLaneWidth] = 8;
    words[lc::kVActive] = 8;
    words[lc::kLaneBase] = 8 * k;
    words[lc::kCamWidth] = 64;
    words[lc::kCamHeight] = 40;
    words[lc::kUncovered] = 0x102030;
    words[lc::kHatch] = 0xFFFF00;
  }
  // lane 1, camera 2 only: X = xl/8 + 0.25, Y = y/8, Z = 1 (32 fraction bits)
  auto& words = constants.lane[1];
  words[lc::kEnable] = 4;
  words[lc::kSlope + 2] = 33;
  words[lc::triplet(2, 0, 0)] = int64_t{1} << 29;
  words[lc::triplet(2, 0, 4)] = int64_t{1} << 29;
  words[lc::triplet(2, 0, 6)] = int64_t{1} << 30;
  words[lc::triplet(2, 0, 8)] = int64_t{1} << 32;
  int64_t* lens = &words[lc::kIntrinsics + 2 * 8];
  lens[0] = 16 * 16;  // FX 16 px
  lens[1] = 16 * 16;
  lens[2] = 8 * 16;   // CX 8
  lens[3] = 4 * 16;   // CY 4
  lens[7] = 4096 * 4;

  CameraWords camera(kCamWordsMax, 0);
  for (int line = 0; line < 40; line++)
    for (int w = 0; w < 32; w++)
      camera[line * kRowStride + w] = (uint32_t(4 * w) << 24) | (0x80u << 16) | (uint32_t(4 * w + 2) << 8) | 0x80u;
  std::array<const CameraWords*, 4> cams = {nullptr, nullptr, &camera, nullptr};

  Image image = render_frame(RegisterFile{}, constants, cams, 0xF);
  expect(image.width == 32 && image.height == 8, "image size from the lane constants");
  expect(image.rgb[0] == 0x10 && image.rgb[1] == 0x20 && image.rgb[2] == 0x30, "lane 0 has no camera, uncovered");

  // pixel (xl 2, y 0): X = 0.5, Y = 0 so xn = 0.5, u = 8 + 16 * 0.5 * p
  LaneConstants lane = unpack_lane(constants.lane[1]);
  std::array<LaneSample, 4> samples;
  int count = pixel_samples(lane, 2, 0, samples);
  expect(count == 1 && samples[0].cam == 2 && samples[0].proj.in_range, "one in-range sample for camera 2");
  int64_t p = radial_poly(samples[0].proj.r2q, 0, 0, 0);
  expect_eq(p, 65536, "no distortion with zero coefficients");
  // the reciprocal of 2**35 - 1 leaves exact ratios one step short
  expect_eq(samples[0].proj.u, (8 << 6) + 16 * 32 - 1, "u of the hand-built lane");
  // luma ramps 2 per column, so Y at u = 16 is 32 and the output is grey 32
  const uint8_t* pixel = &image.rgb[(0 * 32 + 8 + 2) * 3];
  expect(pixel[0] == 32 && pixel[1] == 32 && pixel[2] == 32, "render_frame grey ramp value");

  Image hatched = render_frame(RegisterFile{}, constants, cams, 0xB);
  const uint8_t* hatch_pixel = &hatched.rgb[(0 * 32 + 8 + 2) * 3];
  expect(hatch_pixel[0] == 0 && hatch_pixel[2] == 0, "invalid heaviest camera draws black off the hatch");
  const uint8_t* hatch_on_pixel = &hatched.rgb[(7 * 32 + 8 + 2) * 3];
  expect(hatch_on_pixel[0] == 0xFF && hatch_on_pixel[1] == 0xFF && hatch_on_pixel[2] == 0, "hatch colour where (xg + y) & 16");
}

// heaviest sample on the full weight, sums on the blend weight
void test_shade_weights() {
  LaneConstants lane{};
  lane.hatch = 0xFFB000;
  lane.uncovered = 0x303030;
  CameraWords dark(kCamWordsMax, 0x00800080u), bright(kCamWordsMax, 0xFF80FF80u);
  std::array<const CameraWords*, 4> cams = {&dark, &bright, nullptr, nullptr};

  std::array<LaneSample, 4> samples{};
  for (int i = 0; i < 2; i++) {
    samples[i].cam = i;
    samples[i].proj.in_range = true;
  }
  samples[0].proj.w = 512;
  samples[1].proj.w = 527;

  // both blend weights are 32, so the mean is exactly half; full weights would give 129
  expect(shade_pixel(lane, 0, 0, samples, 2, cams, 0x3) == 0x808080u, "sums use w >> 4");
  // camera 1 is heavier only in the low bits of w, and invalid
  expect(shade_pixel(lane, 16, 0, samples, 2, cams, 0x1) == 0xFFB000u, "heaviest on all 16 bits of w");
  samples[1].proj.w = 512;
  expect(shade_pixel(lane, 16, 0, samples, 2, cams, 0x1) == 0x000000u, "a tie goes to the first, valid sample");
  samples[0].proj.in_range = false;
  samples[1].proj.in_range = false;
  expect(shade_pixel(lane, 16, 0, samples, 2, cams, 0x3) == 0x303030u, "no in-range sample, uncovered");
}

// classes, set hash and round-robin victims of the race's tile cache
void test_tile_store() {
  TileStore store{CacheShape{}};
  TileKey upper{0, 4, 2}, lower{0, 4, 3};
  expect_eq(TileStore::class_of(upper), 0, "tile (2, 4) is in class 0");
  expect_eq(TileStore::class_of(lower), 2, "tile (3, 4) is in class 2");
  expect_eq(store.set_of(upper), 5, "set of tile (2, 4), camera 0");
  expect_eq(store.set_of(TileKey{1, 4, 3}), 16, "set of tile (3, 4), camera 1");
  expect_eq(store.set_of(TileKey{3, 80, 1}), 9, "set hash wraps at 64");
  expect_eq(store.set_of(TileKey{0, 128, 0}), 0, "tile column 128 shares set 0 with column 0");

  // ui 37, vi 11: word columns 18 and 19 of lines 11 and 12, tile column 9
  TileKey top{2, 9, 2}, bottom{2, 9, 3};
  expect_eq(TileStore::class_of(top), 1, "tile (9, 2) is in class 1");
  expect_eq(TileStore::class_of(bottom), 3, "tile (9, 3) is in class 3");
  expect_eq(store.set_of(top), 29, "set of tile (9, 2), camera 2");

  // five tiles on set 0 of class 0
  TileKey keys[7];
  for (int i = 0; i < 7; i++) keys[i] = TileKey{0, 128 * i, 0};
  for (int i = 0; i < 4; i++) {
    int way = store.victim(keys[i], 0);
    expect_eq(way, i, "an invalid way goes first, lowest number first");
    store.install(keys[i], way);
  }
  expect_eq(store.find(keys[2]), 2, "installed tile is found");
  expect_eq(store.victim(keys[4], 0), 0, "rotation stepped on the four fills of invalid ways");
  store.install(keys[4], 0);
  expect_eq(store.find(keys[0]), -1, "the victim's tile is gone");
  expect_eq(store.victim(keys[5], 0x2), 2, "a pinned way is passed over");
  store.install(keys[5], 2);
  expect_eq(store.victim(keys[6], 0xF), -1, "no victim while every way is pinned");

  // the rotation belongs to the class, not to the set
  store.install(TileKey{0, 2, 0}, store.victim(TileKey{0, 2, 0}, 0));
  expect_eq(store.victim(keys[6], 0), 3, "allocation in another set of the class steps the rotation");
  store.install(TileKey{0, 1, 0}, store.victim(TileKey{0, 1, 0}, 0));
  expect_eq(store.victim(keys[6], 0), 3, "allocation in another class leaves it");
}

// Display outcome in lane 2 of a frame with no camera, 64-column lanes and a
// stall at the start of one strip: the strips drawn as fill and those shown
// from a slot that held another strip.
std::string drop_outcome(const CacheShape& cache, int strip, double stall_cycles) {
  RegisterFile regs = default_registers();
  regs.reg[reg::kLaneWidth] = 64;
  RaceClocks clocks;
  clocks.stalls.push_back(StripStall{2, strip, stall_cycles});
  RaceResult result = run_race(frame_setup(regs), 0, cache, clocks, 8);
  std::string fill, stale;
  for (const StripRecord& record : result.strips) {
    if (record.lane != 2) continue;
    if (record.fill) fill += " " + std::to_string(record.strip);
    if (record.stale) stale += " " + std::to_string(record.strip);
  }
  return "fill" + (fill.empty() ? " none" : fill) + ", stale" + (stale.empty() ? " none" : stale);
}

// seek after a drop and the held done message
void test_drop_seek() {
  // A stall of 2.5 strip times from the start of strip s, two strips ahead,
  // ends while s is on display, and a stall from the start of strip 0 of
  // 51,000 cycles ends while strip 1 is on display.
  CacheShape seek;
  CacheShape former;
  former.drop_seek = 1;
  CacheShape no_hold;
  no_hold.hold_report = false;
  const double late = 40000;

  // drop of 40, then light strips
  expect(drop_outcome(seek, 40, late) == "fill 40 41, stale none", "drop on 40 seeks to 42: " + drop_outcome(seek, 40, late));
  expect(drop_outcome(former, 40, late) == "fill 40, stale none", "former seek to 41: " + drop_outcome(former, 40, late));
  expect(drop_outcome(no_hold, 40, late) == "fill 40, stale 41",
         "without the hold strip 41 shows strip 38: " + drop_outcome(no_hold, 40, late));

  // drop of strip 0, whose skipped strip 2 holds the previous frame
  expect(drop_outcome(seek, 0, 51000) == "fill 0 1 2, stale none", "drop of strip 0 seeks to 3: " + drop_outcome(seek, 0, 51000));
  expect(drop_outcome(no_hold, 0, 51000) == "fill 0 1, stale 2",
         "without the hold strip 2 shows the previous frame: " + drop_outcome(no_hold, 0, 51000));

  // the last strips of 135
  expect(drop_outcome(seek, 133, late) == "fill 133, stale none", "drop on 133 seeks to 134: " + drop_outcome(seek, 133, late));
  expect(drop_outcome(seek, 134, late) == "fill 134, stale none", "drop on 134 stops: " + drop_outcome(seek, 134, late));
}

// the lower bound of EVENT_LEAD against the lane start of the race
void test_strip0_bound() {
  CacheShape cache;
  RaceClocks clocks;
  ViewRange range;
  for (int lane = 0; lane < 4; lane++) {
    double spare = strip0_spare(cache, clocks, range, lane);
    expect(spare > 0, "strip 0 of lane " + std::to_string(lane) + " at the lane limit fits EVENT_LEAD " +
                          std::to_string(range.event_lead_min) + ": " + std::to_string(spare * 1e6) + " us to spare");
  }
}

// each limit of the supported view range on both sides
void test_range_limits() {
  ViewRange range;
  RaceResult view;
  view.strip_seconds = 8 * 2200 / 74.25e6;
  view.demand_worst_strip = 18960;
  view.lane_cycles_worst_strip = 16000;
  expect_eq(range_excess(view, range, 11), 0, "18,960 words, 16,000 lane cycles and EVENT_LEAD 11 are inside");

  // one tile more than 18,960 words is over 237.0 us at 80 Mword/s
  view.demand_worst_strip = 18968;
  expect(range_excess(view, range, 11) == kOverWords, "18,968 words are over the words alone");
  view.demand_worst_strip = 18960;
  view.lane_cycles_worst_strip = 16000.5;
  expect(range_excess(view, range, 11) == kOverLaneTerm, "16,000.5 lane cycles are over the lane term alone");
  view.lane_cycles_worst_strip = 16000;
  expect(range_excess(view, range, 10) == kUnderEventLead, "EVENT_LEAD 10 is under its bound alone");
  expect(range_excess_name(kOverWords | kUnderEventLead) == "words,lead", "names of two limits");
}

// gain product and clip flag
void test_gain_arithmetic() {
  expect_eq(match::gain_product(1600, 512), 1600, "unit gain keeps Yb");
  expect_eq(match::gain_product(1601, 511), 1597, "product truncates");
  expect_eq(match::gain_product(4080, 1023), 4095, "product saturates at 4095");
  expect_eq(match::gain_product(2049, 1023), 4093, "largest gain below the top");

  const int low = 20, high = 240;
  expect(match::clipped(low * 16 + 15, 512, low, high), "Y at CLIP_LOW is clipped");
  expect(!match::clipped((low + 1) * 16, 512, low, high), "Y above CLIP_LOW counts");
  expect(!match::clipped(high * 16 - 1, 512, low, high), "Y below CLIP_HIGH counts");
  expect(match::clipped(high * 16, 512, low, high), "Y at CLIP_HIGH is clipped");
  expect(!match::clipped(3075, 682, low, high), "product of 4095 at gain 682 counts");
  expect(match::clipped(3076, 682, low, high), "product of 4097 is clipped");
  expect(!match::clipped(3070, 683, low, high), "product of 4095 counts");
  expect(match::clipped(3071, 683, low, high), "product of 4096 is clipped");
  // the raw black level is tested before the gain
  expect(match::clipped(16 * 16, 700, low, high), "raw 16 at gain 1.37 is clipped");

  // partner test: pair (0, 2) at gains 411 and 626 puts the white levels at 192 and 255
  const Gains sunlit{411, 512, 626, 512};
  match::Setup setup;
  expect_eq(match::white_after_gain(setup, 411), 192, "white level after gain 411");
  expect_eq(match::white_after_gain(setup, 626), 255, "white level saturates at 255");
  expect_eq(match::white_after_gain(setup, 512), high, "white level at unit gain");
  expect_eq(match::white_after_gain(setup, 0), 150, "white level of a gain below GAIN_MIN");
  const int p02 = match::pair_index(0, 2);
  expect(!match::past_partner_white(p02, 191, 191, sunlit, setup), "both below the other's level count");
  expect(match::past_partner_white(p02, 100, 192, sunlit, setup), "camera 2 at camera 0's level is left out");
  expect(!match::past_partner_white(p02, 254, 100, sunlit, setup), "camera 0 below camera 2's level counts");
  expect(match::past_partner_white(p02, 255, 100, sunlit, setup), "camera 0 at camera 2's level is left out");
}

// shading with gains: the weighted sum and a single sample both take Yg
void test_shade_gains() {
  LaneConstants lane{};
  CameraWords dark(kCamWordsMax, 0x00800080u), bright(kCamWordsMax, 0xFF80FF80u);
  std::array<const CameraWords*, 4> cams = {&dark, &bright, nullptr, nullptr};
  std::array<LaneSample, 4> samples{};
  for (int i = 0; i < 2; i++) {
    samples[i].cam = i;
    samples[i].proj.in_range = true;
    samples[i].proj.w = 512;
  }
  expect(shade_pixel(lane, 0, 0, samples, 2, cams, 0x3, Gains{512, 256, 512, 512}) == 0x404040u,
         "gain one half on the bright sample");
  expect(shade_pixel(lane, 0, 0, samples, 2, cams, 0x3, Gains{512, 1023, 512, 512}) == 0x808080u,
         "bright sample saturates at 4095 before the weighting");
  expect(shade_pixel(lane, 0, 0, samples, 1, cams, 0x3, Gains{1023, 512, 512, 512}) == 0x000000u,
         "black stays black at any gain");
  samples[0].cam = 1;
  expect(shade_pixel(lane, 0, 0, samples, 1, cams, 0x3, Gains{512, 300, 512, 512}) == 0x959595u,
         "single sample keeps Yg");
}

// two cameras with the same geometry on lanes 0 and 1, 8 by 8 pixels each
FrameConstants twin_lanes() {
  FrameConstants constants;
  for (int k = 0; k < 4; k++) {
    auto& words = constants.lane[k];
    words[lc::kLaneWidth] = 8;
    words[lc::kVActive] = 8;
    words[lc::kLaneBase] = 8 * k;
    words[lc::kCamWidth] = 64;
    words[lc::kCamHeight] = 40;
    if (k >= 2) continue;
    words[lc::kEnable] = 3;
    for (int c = 0; c < 2; c++) {
      words[lc::kSlope + c] = 33;
      words[lc::triplet(c, 0, 0)] = int64_t{1} << 29;
      words[lc::triplet(c, 0, 4)] = int64_t{1} << 29;
      words[lc::triplet(c, 0, 6)] = int64_t{1} << 30;
      words[lc::triplet(c, 0, 8)] = int64_t{1} << 32;
      int64_t* lens = &words[lc::kIntrinsics + c * 8];
      lens[0] = lens[1] = 16 * 16;
      lens[2] = 8 * 16;
      lens[3] = 4 * 16;
      lens[7] = 4096 * 4;
    }
  }
  return constants;
}

void test_measurement() {
  FrameConstants constants = twin_lanes();
  CameraWords grey(kCamWordsMax, 0x64806480u), light(kCamWordsMax, 0x78807880u), white(kCamWordsMax, 0xFA80FA80u);
  std::array<const CameraWords*, 4> cams = {&grey, &light, nullptr, nullptr};
  match::Setup setup;
  match::Footprint none;

  std::vector<match::Event> events = match::frame_events(constants, cams, 0xF, kUnitGains, setup);
  expect_eq(static_cast<int64_t>(events.size()), 128, "every pixel of lanes 0 and 1 matches");
  expect(events.front().lane == 0 && events.back().lane == 1 && events.back().col == 7 && events.back().line == 7,
         "events lane by lane in raster order");
  expect(events.front().pair == 0 && events.front().y_lo == 100 && events.front().y_hi == 120, "event of pair 0");

  // lane 1's columns 2 and 3 of lines 2 and 3 are inside the box
  match::Footprint box{10, 11, 2, 3};
  match::PairTable table = match::measure_frame(constants, cams, 0xF, kUnitGains, setup, box);
  expect(table.pair[0].n == 124 && table.pair[0].s_lo == 124 * 100 && table.pair[0].s_hi == 124 * 120,
         "footprint on the global column");
  for (int p = 1; p < match::kPairs; p++) expect(table.pair[p].n == 0, "only pair 0 has pixels");

  table = match::measure_frame(constants, cams, 0xF, Gains{600, 400, 512, 512}, setup, none);
  expect(table.pair[0].s_lo == 128 * 117 && table.pair[0].s_hi == 128 * 93, "sums after the gains");
  expect(match::measure_frame(constants, cams, 0x1, kUnitGains, setup, none).pair[0].n == 0,
         "an invalid camera's sample does not add");
  cams[1] = &white;
  expect(match::measure_frame(constants, cams, 0xF, kUnitGains, setup, none).pair[0].n == 0,
         "a clipped sample drops the pixel");
  setup.clip_high = 251;
  expect(match::measure_frame(constants, cams, 0xF, kUnitGains, setup, none).pair[0].n == 128,
         "CLIP_HIGH above the value lets it count");

  // widths of the table
  match::PairTable wide;
  wide.pair[2].s_lo = (uint64_t{1} << 29) - 10;
  wide.pair[2].n = (uint64_t{1} << 21) - 1;
  wide.add(2, 20, 7);
  expect(wide.pair[2].s_lo == 10 && wide.pair[2].s_hi == 7 && wide.pair[2].n == 0, "sums wrap at 29 bits, n at 21");
}

// Table of hand-made pixels in the pairs set in the mask. Pixel k of a pair
// has Yb lum * (1 + (k % 128) / 256) in both cameras, so the means are not
// held to whole steps of Y.
match::PairTable pair_table(const std::array<int, 4>& lum, const Gains& gains, unsigned pairs, int n = 10000) {
  match::PairTable table;
  for (int p = 0; p < match::kPairs; p++) {
    if (((pairs >> p) & 1) == 0) continue;
    auto cams = match::pair_cameras(p);
    for (int k = 0; k < n; k++) {
      int spread = 256 + k % 128;
      table.add(p, match::gain_product(lum[cams[0]] * spread / 256, gains[cams[0]]) >> 4,
                match::gain_product(lum[cams[1]] * spread / 256, gains[cams[1]]) >> 4);
    }
  }
  return table;
}

constexpr unsigned kRingPairs = 0x1E;  // (0,2), (0,3), (1,2), (1,3)

bool moves_within_step(const Gains& before, const Gains& after, int step) {
  for (int c = 0; c < 4; c++)
    if (std::abs(after[c] - before[c]) > ((before[c] * step) >> 10)) return false;
  return true;
}

// step in a zone of pair p relative to its mean, from the table
double zone_step(const match::PairTable& table, int p) {
  const match::PairSums& e = table.pair[p];
  return e.n == 0 ? 0 : 2.0 * (double(e.s_hi) - double(e.s_lo)) / (double(e.s_hi) + double(e.s_lo));
}

// The update through the generated program against the C++ rule. The program runs on the
// registers of bev_rear with the manual gains put into its page.
const RegisterFile& program_registers() {
  static const RegisterFile regs = read_case("tests/cases/bev_rear.txt")[0].first;
  return regs;
}

std::string update_difference(const match::Update& want, const match::Update& got) {
  if (!got.fault.empty()) return "program: " + got.fault;
  std::string text;
  auto field = [&](const std::string& name, int64_t a, int64_t b) {
    if (a != b && text.empty()) text = name + " " + std::to_string(b) + ", want " + std::to_string(a);
  };
  for (int c = 0; c < 4; c++) {
    field("gain " + std::to_string(c), want.gains[c], got.gains[c]);
    field("white " + std::to_string(c), want.white[c], got.white[c]);
  }
  for (int p = 0; p < match::kPairs; p++) {
    field("COUNT " + std::to_string(p), want.count[p], got.count[p]);
    field("DIFF " + std::to_string(p), want.diff[p], got.diff[p]);
  }
  field("HELD", want.held, got.held);
  field("NO_PAIR", want.no_pair, got.no_pair);
  field("NO_OUTLINE", want.no_outline, got.no_outline);
  field("SPLIT", want.split, got.split);
  return text;
}

match::Update program_update(const match::PairTable& table, unsigned valid, const Gains& gains, int mode,
                             const match::Setup& setup, const Gains& manual, bool outline) {
  RegisterFile regs = program_registers();
  for (int c = 0; c < 4; c++) regs.reg[match::kManualGainAddress + c] = static_cast<uint16_t>(manual[c]);
  return match::update_by_program(regs, table, valid, gains, mode, setup, outline);
}

// the rule's result, checked against the program's
match::Update both_paths(const match::PairTable& table, unsigned valid, const Gains& gains, int mode,
                         const match::Setup& setup, const Gains& manual, bool outline = true) {
  match::Update want = match::update(table, valid, gains, mode, setup, manual, outline);
  std::string difference = update_difference(want, program_update(table, valid, gains, mode, setup, manual, outline));
  expect(difference.empty(), "program path equals the rule (V " + std::to_string(valid) + ", mode " +
                                 std::to_string(mode) + "): " + difference);
  return want;
}

void test_update_rule() {
  match::Setup setup;
  const Gains unit = kUnitGains, manual{400, 500, 600, 700};

  // status
  match::PairTable table;
  table.pair[0] = {300, 100, 3};
  table.pair[1] = {0, 70000, 70000};
  table.pair[2] = {0, 1u << 28, 1};
  match::Update result = both_paths(table, 0xF, unit, match::kFreeze, setup, manual);
  expect_eq(result.diff[0], -1066, "DIFF truncates toward zero");
  expect_eq(result.count[1], 65535, "COUNT saturates");
  expect_eq(result.diff[2], 32767, "DIFF saturates");
  expect_eq(result.diff[3], 0, "DIFF of an empty pair");

  // front and rear 1% above left and right: the half move balances them in one frame
  std::array<int, 4> b1{1616, 1616, 1600, 1600};
  result = both_paths(pair_table(b1, unit, kRingPairs), 0xF, unit, match::kAuto, setup, manual);
  expect(result.gains == Gains{510, 510, 514, 514} && !result.held, "half move of the alternating case");
  expect(zone_step(pair_table(b1, result.gains, kRingPairs), 1) < 0, "the zone keeps its sign");

  // The same case with a full move swaps the sides every frame. The variant
  // differs from the rule only in the ratio, B/A instead of (A+B)/2A.
  auto full_move = [&](const match::PairTable& t, const Gains& g) {
    Gains out = g;
    int64_t target[4], rest = 2048 * 256;
    for (int c = 0; c < 4; c++) {
      int64_t own = 0, other = 0;
      for (int p = 0; p < match::kPairs; p++) {
        auto cams = match::pair_cameras(p);
        if (t.pair[p].n < 2048u) continue;
        if (cams[0] == c) own += t.pair[p].s_lo, other += t.pair[p].s_hi;
        if (cams[1] == c) own += t.pair[p].s_hi, other += t.pair[p].s_lo;
      }
      target[c] = (int64_t{g[c]} * ((other << 16) / own)) >> 8;
      rest -= target[c];
    }
    for (int c = 0; c < 4; c++) {
      int64_t limit = (g[c] * 10) >> 10;
      out[c] = g[c] + static_cast<int>(std::clamp<int64_t>((target[c] + rest / 4 - 256 * g[c]) / 256, -limit, limit));
    }
    return out;
  };
  // A flip is a sign change of a zone step over 0.1%. With moves truncated
  // to whole gain steps the full move decays to one step (0.2%) but still
  // swaps the sides every frame.
  Gains full = unit, half = unit;
  int full_flips = 0, half_flips = 0, half_over = 0;
  double last_full = zone_step(pair_table(b1, full, kRingPairs), 1), last_half = last_full;
  for (int frame = 0; frame < 40; frame++) {
    full = full_move(pair_table(b1, full, kRingPairs), full);
    Gains next = both_paths(pair_table(b1, half, kRingPairs), 0xF, half, match::kAuto, setup, manual).gains;
    expect(moves_within_step(half, next, setup.step), "alternating case moves within the step");
    half = next;
    double step_full = zone_step(pair_table(b1, full, kRingPairs), 1);
    double step_half = zone_step(pair_table(b1, half, kRingPairs), 1);
    full_flips += std::fabs(step_full) > 0.001 && (step_full > 0) != (last_full > 0);
    half_flips += std::fabs(step_half) > 0.001 && (step_half > 0) != (last_half > 0);
    half_over += std::fabs(step_half) >= 0.01;
    last_full = step_full;
    last_half = step_half;
  }
  expect(full_flips == 40, "a full move flips the zone (" + std::to_string(full_flips) + " flips in 40 frames)");
  expect(half_flips == 0 && half_over == 0, "the half move settles below 1% at once and stays");

  // B2: shift the targets first, then clamp the move
  std::array<int, 4> b2{2000, 1280, 2000, 2000};
  result = both_paths(pair_table(b2, unit, kRingPairs), 0xF, unit, match::kAuto, setup, manual);
  expect(result.gains == Gains{507, 517, 507, 507}, "clamp after the shift, rear moves by the step");
  std::array<int, 4> b2b{2000, 1280, 1920, 1920};
  result = both_paths(pair_table(b2b, unit, kRingPairs), 0xF, unit, match::kAuto, setup, manual);
  expect(result.gains == Gains{507, 517, 507, 507}, "second case of the shift, within the step");

  // a camera outside V keeps its gain exactly and takes no part in the shift
  Gains start{512, 530, 500, 512};
  result = both_paths(pair_table(b2b, start, kRingPairs), 0xB, start, match::kAuto, setup, manual);
  expect(result.gains == Gains{507, 535, 500, 507} && !result.held, "held camera outside V");
  expect(moves_within_step(start, result.gains, setup.step), "held case within the step");

  // a valid camera without a used pair holds all four
  result = both_paths(pair_table({1600, 1280, 1600, 1600}, unit, 0x18), 0xF, unit, match::kAuto, setup, manual);
  expect(result.held && result.gains == unit, "rear zones only: HELD, no move");
  table = pair_table(b1, unit, kRingPairs, 2047);
  expect(both_paths(table, 0xF, unit, match::kAuto, setup, manual).held, "a pair below MIN_COUNT is not used");
  table = pair_table(b1, unit, kRingPairs, 2048);
  expect(!both_paths(table, 0xF, unit, match::kAuto, setup, manual).held, "a pair at MIN_COUNT is used");
  expect(!both_paths(table, 0x0, unit, match::kAuto, setup, manual).held, "no valid camera: not held");

  // other modes
  table = pair_table(b2, unit, 0x18);
  result = both_paths(table, 0xF, start, match::kOff, setup, manual);
  expect(result.gains == unit && result.held, "off sets one, HELD still reported");
  expect(both_paths(table, 0xF, start, match::kFreeze, setup, manual).gains == start, "freeze keeps the gains");
  expect(both_paths(table, 0xF, start, match::kManual, setup, manual).gains == manual, "manual takes the page");

  // range clamp and the ratio limit
  match::Setup narrow = setup;
  narrow.gain_min = 511;
  narrow.gain_max = 513;
  result = both_paths(pair_table(b1, unit, kRingPairs), 0xF, unit, match::kAuto, narrow, manual);
  expect(result.gains == Gains{511, 511, 513, 513}, "gains stop at GAIN_MIN and GAIN_MAX");
  match::PairTable dark;
  dark.pair[1] = {0, 5000, 2048};
  dark.pair[2] = {0, 5000, 2048};
  dark.pair[3] = {5000, 5000, 2048};
  dark.pair[4] = {5000, 5000, 2048};
  expect(both_paths(dark, 0xF, unit, match::kAuto, setup, manual).gains[0] == 517, "A = 0 takes the largest ratio");

  expect_eq(match::status_word(result, 0xB, 300), 0x2CB0, "MATCH_STATUS fields");
  expect_eq(match::pack_gains({1, 2, 3, 1023}), (int64_t{1023} << 30) | (3 << 20) | (2 << 10) | 1, "LC_GAIN_MANUAL");
  expect(match::unpack_gains(match::pack_gains(manual)) == manual, "gains unpack");
}

// the holds of release 2.2 on both paths
void test_update_holds() {
  match::Setup setup;
  const Gains unit = kUnitGains, manual{400, 500, 600, 700};
  std::array<int, 4> b1{1616, 1616, 1600, 1600};
  match::PairTable ring = pair_table(b1, unit, kRingPairs);

  match::Update result = both_paths(ring, 0xF, unit, match::kAuto, setup, manual, false);
  expect(result.held && result.no_outline && !result.no_pair && !result.split && result.gains == unit,
         "no outline in the measured frame: NO_OUTLINE, gains hold");
  expect_eq(match::status_word(result, 0xF, 3), 0x3F5, "MATCH_STATUS of NO_OUTLINE");
  result = both_paths(ring, 0xF, unit, match::kManual, setup, manual, false);
  expect(result.no_outline && result.gains == manual, "manual ignores NO_OUTLINE");
  result = both_paths(ring, 0x0, unit, match::kAuto, setup, manual, false);
  expect(!result.held && !result.no_outline, "no valid camera and no outline: not held");

  // two opposite zones, each pair alone, and the same with a third pair that joins them
  const unsigned opposite[3] = {0x21, 0x12, 0x0C};
  for (unsigned pairs : opposite) {
    result = both_paths(pair_table({1600, 1400, 1800, 1500}, unit, pairs), 0xF, unit, match::kAuto, setup, manual);
    expect(result.held && result.split && !result.no_pair && !result.no_outline && result.gains == unit,
           "pairs " + std::to_string(pairs) + " join two groups: SPLIT, gains hold");
  }
  result = both_paths(pair_table({1600, 1400, 1800, 1500}, unit, 0x23), 0xF, unit, match::kAuto, setup, manual);
  expect(!result.held && !result.split && !(result.gains == unit), "a third pair joins the groups, gains move");
  expect_eq(match::status_word(both_paths(pair_table({1600, 1400, 1800, 1500}, unit, 0x21), 0xF, unit,
                                          match::kAuto, setup, manual), 0xF, 0), 0xF9, "MATCH_STATUS of SPLIT");
  result = both_paths(pair_table({1600, 1400, 1800, 1500}, unit, 0x21), 0xF, unit, match::kOff, setup, manual);
  expect(result.split && result.gains == unit, "off ignores SPLIT");

  // a single camera has no pair, and two valid cameras with their pair move
  result = both_paths(ring, 0x1, unit, match::kAuto, setup, manual);
  expect(result.held && result.no_pair && !result.split, "single camera: NO_PAIR");
  result = both_paths(pair_table({1600, 1400, 1800, 1500}, unit, 0x02), 0x5, unit, match::kAuto, setup, manual);
  expect(!result.held && result.gains[0] != 512 && result.gains[1] == 512, "cameras 0 and 2 alone move");

  // the comparison must see every planted difference
  match::Update want = match::update(ring, 0xF, unit, match::kAuto, setup, manual);
  match::Update bad = want;
  bad.gains[2] += 1;
  expect(!update_difference(want, bad).empty(), "comparison catches a planted gain");
  bad = want;
  bad.diff[5] -= 1;
  expect(!update_difference(want, bad).empty(), "comparison catches a planted DIFF");
  bad = want;
  bad.split = true;
  expect(!update_difference(want, bad).empty(), "comparison catches a planted SPLIT");
  bad = want;
  bad.no_outline = true;
  expect(!update_difference(want, bad).empty(), "comparison catches a planted NO_OUTLINE");
  bad = want;
  bad.white[0] -= 1;
  expect(!update_difference(want, bad).empty(), "comparison catches a planted white level");
  bad = want;
  bad.fault = "planted";
  expect(!update_difference(want, bad).empty(), "comparison catches a program fault");
}

// random tables, gains, V, modes and setups on both paths
void test_update_random(int cases) {
  std::mt19937 rng(22);
  auto pick = [&](int64_t low, int64_t high) { return std::uniform_int_distribution<int64_t>(low, high)(rng); };
  int mismatches = 0, moved = 0, held[3] = {}, saturated = 0, empty_pairs = 0, dark = 0, single = 0, none = 0;
  std::string first;
  for (int i = 0; i < cases; i++) {
    match::Setup setup;
    if (pick(0, 3) == 0) {
      setup.step = static_cast<int>(pick(0, 255));
      setup.min_count = static_cast<int>(pick(0, 3) == 0 ? pick(0, 65535) : pick(0, 4096));
      setup.gain_min = static_cast<int>(pick(0, 1023));
      setup.gain_max = static_cast<int>(pick(0, 1023));
      setup.clip_high = static_cast<int>(pick(0, 255));
    }
    Gains gains;
    for (int c = 0; c < 4; c++) gains[c] = static_cast<int>(pick(0, 1) ? pick(300, 800) : pick(0, 1023));
    const unsigned valid = pick(0, 2) ? 0xF : static_cast<unsigned>(pick(0, 15));
    const int mode = pick(0, 2) ? match::kAuto : static_cast<int>(pick(0, 3));
    const bool outline = pick(0, 7) != 0;
    // mostly rig-like tables, with empty, dark, saturated, full-width and opposite-zone entries
    const unsigned opposite[3] = {0x21, 0x12, 0x0C};
    const unsigned present = pick(0, 4) == 0 ? opposite[pick(0, 2)] : static_cast<unsigned>(pick(0, 63));
    match::PairTable table;
    for (int p = 0; p < match::kPairs; p++) {
      match::PairSums& e = table.pair[p];
      if (((present >> p) & 1) == 0) continue;
      switch (pick(0, 5)) {
        case 0: e.n = pick(0, (1 << 21) - 1), e.s_lo = pick(0, (1 << 29) - 1), e.s_hi = pick(0, (1 << 29) - 1); break;
        case 1: e.n = pick(1, 8), e.s_lo = pick(0, 255 * 8), e.s_hi = pick(0, (1 << 29) - 1); break;
        case 2: e.n = pick(2048, 200000), e.s_lo = 0, e.s_hi = 0; break;
        default: {
          e.n = pick(1, 400000);
          const int64_t lo = pick(10, 250), hi = std::clamp<int64_t>(lo + pick(-30, 30), 0, 255);
          e.s_lo = (e.n * lo) & ((1 << 29) - 1);
          e.s_hi = (e.n * hi) & ((1 << 29) - 1);
        }
      }
    }
    RegisterFile regs = program_registers();
    for (int c = 0; c < 4; c++) regs.reg[match::kManualGainAddress + c] = static_cast<uint16_t>(rng());
    const Gains manual = match::manual_gains(regs);
    const match::Update want = match::update(table, valid, gains, mode, setup, manual, outline);
    const match::Update got = match::update_by_program(regs, table, valid, gains, mode, setup, outline);
    const std::string difference = update_difference(want, got);
    if (!difference.empty() && mismatches++ == 0) first = "case " + std::to_string(i) + ": " + difference;

    // coverage of the cases that the rule treats apart
    moved += mode == match::kAuto && !want.held && want.gains != gains;
    held[0] += want.no_pair, held[1] += want.no_outline, held[2] += want.split;
    for (int p = 0; p < match::kPairs; p++) {
      saturated += want.diff[p] == 32767 || want.diff[p] == -32768;
      empty_pairs += table.pair[p].n == 0;
      dark += table.pair[p].n >= static_cast<uint64_t>(setup.min_count) && table.pair[p].s_lo == 0;
    }
    single += __builtin_popcount(valid) == 1;
    none += valid == 0;
  }
  std::printf("update on both paths: %d random cases, %d differ; %d moved, NO_PAIR %d, NO_OUTLINE %d, SPLIT %d, "
              "%d saturated DIFF, %d empty pairs, %d pairs with a zero sum, %d single-camera V, %d empty V\n",
              cases, mismatches, moved, held[0], held[1], held[2], saturated, empty_pairs, dark, single, none);
  expect(mismatches == 0, "program path equals the rule on random cases, first difference " + first);
  expect(moved > cases / 10 && held[1] > 0 && held[2] > 0 && saturated > 0 && dark > 0 && single > 0 && none > 0,
         "random cases cover moves, holds, saturation, zero sums and small V");
}

// footprint of the outline against the double-precision positions
void test_footprint() {
  match::Footprint box{1, 2, 3, 4};
  expect_eq(match::pack_footprint(box), (int64_t{4} << 36) | (int64_t{3} << 24) | (2 << 12) | 1, "LC_FOOTPRINT");
  expect(match::unpack_footprint(match::pack_footprint(box)) == box, "footprint unpacks");

  auto frames = read_case("tests/cases/bev_rear.txt");
  RegisterFile regs = frames[0].first;
  match::Footprint outline = match::outline_footprint(regs);
  ViewModel view = view_from_registers(regs);
  double x0, y0, x1, y1;
  bev_position(view, {-1.75, 3.5, 0}, x0, y0);
  bev_position(view, {1.75, -3.5, 0}, x1, y1);
  expect(std::abs(outline.x0 - std::floor(x0 + 0.5)) <= 1 && std::abs(outline.x1 - std::floor(x1 + 0.5)) <= 1 &&
             std::abs(outline.y0 - std::floor(y0 + 0.5)) <= 1 && std::abs(outline.y1 - std::floor(y1 + 0.5)) <= 1,
         "footprint of bev_rear within a pixel of the double-precision box (" + std::to_string(outline.x0) + " " +
             std::to_string(outline.x1) + " " + std::to_string(outline.y0) + " " + std::to_string(outline.y1) + ")");
  if (match::program_writes_footprint()) {
    expect(match::frame_footprint(regs, frame_setup(regs)) == outline, "LC_FOOTPRINT equals the outline box");

    // the program's box against the model's on views whose outline lies outside the bird's-eye view
    for (const char* name : {"overview", "due_pair", "lane_late", "one_lane"}) {
      RegisterFile other = read_case(std::string("tests/cases/") + name + ".txt")[0].first;
      expect(match::frame_footprint(other, frame_setup(other)) == match::outline_footprint(other),
             std::string("LC_FOOTPRINT equals the outline box on ") + name);
    }
  } else {
    std::printf("note: frame_setup writes no LC_FOOTPRINT, the model takes the box from the outline\n");
  }

  // an outline far to the left of the view gives an empty box, not a wrapped one
  RegisterFile left = regs;
  for (int i = 0; i < 8; i++) left.reg[reg::kOutlineVertex + 2 * i] = static_cast<uint16_t>(-120 * 256);
  match::Footprint gone = match::outline_footprint(left);
  expect(gone.x0 > gone.x1 && !gone.contains(0, 0),
         "outline left of the view, empty box (" + std::to_string(gone.x0) + " " + std::to_string(gone.x1) + ")");
  regs.reg[reg::kOutlineCount] = 0;
  match::Footprint empty = match::outline_footprint(regs);
  expect(empty.x0 == 4095 && empty.x1 == 0 && !empty.contains(0, 0), "no outline, empty box");
}

}  // namespace

int main() {
  test_stepping();
  test_isqrt_and_weight();
  test_preselect();
  test_normalize();
  test_projection();
  test_blend();
  test_overlay_span();
  test_geometry();
  test_case_reader();
  test_render_lane();
  test_shade_weights();
  test_tile_store();
  test_drop_seek();
  test_strip0_bound();
  test_range_limits();
  test_gain_arithmetic();
  test_shade_gains();
  test_measurement();
  test_update_rule();
  test_update_holds();
  test_update_random(4000);
  test_footprint();
  std::printf("%d checks, %d failed\n", checks, failures);
  return failures ? 1 : 0;
}
