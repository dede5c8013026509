// One lane's constants and the bit-exact work for one output pixel
#pragma once
#include <array>
#include <cstdint>

#include "svm_arith.hpp"
#include "svm_model.hpp"

namespace svm {

// lane constant map, as in rtl/svm_pkg.sv
namespace lc {
constexpr int kSelA = 128, kSelB = 129, kSelC = 130, kSlope = 136, kEnable = 140;
constexpr int kHatch = 141, kUncovered = 142, kLaneBase = 143, kLaneWidth = 144;
constexpr int kVActive = 145, kCamWidth = 146, kCamHeight = 147, kIntrinsics = 160;
constexpr int triplet(int cam, int plane, int element) { return cam * 32 + plane * 16 + element; }
}  // namespace lc

struct LaneConstants {
  int64_t a[4][2][3], b[4][2][3], c[4][2][3];
  int64_t sel_a = 0, sel_b = 0, sel_c = 0;
  int slope[4] = {0, 0, 0, 0};
  unsigned enable = 0;
  uint32_t hatch = 0, uncovered = 0;
  int base = 0, width = 0, lines = 0, cam_width = 0, cam_height = 0;
  arith::Intrinsics cam[4];
};

LaneConstants unpack_lane(const std::array<int64_t, 256>& words);

struct LaneSample {
  int cam = 0;
  bool none = false;
  int64_t x = 0, y = 0, z = 0;
  arith::Projection proj;
};

// samples that ray_gen issues for the pixel, in camera order; one flagged none if no camera passes
int pixel_samples(const LaneConstants& lane, int xl, int y, std::array<LaneSample, 4>& out);

// camera coordinates of camera c at the pixel on the selected plane
void camera_coordinates(const LaneConstants& lane, int cam, int xl, int y, int64_t& x, int64_t& yc,
                        int64_t& z);

// word d[line][column] of an in-range sample, zero outside the stored frame
uint32_t tap_word(const CameraWords* words, int line, int word_column);

// Y of an in-range sample after the bilinear stage, 12 bits with 4 fraction bits
int sample_luma(const LaneSample& sample, const std::array<const CameraWords*, 4>& cams);

uint32_t shade_pixel(const LaneConstants& lane, int xl, int y, const std::array<LaneSample, 4>& samples,
                     int count, const std::array<const CameraWords*, 4>& cams, unsigned cam_valid,
                     const Gains& gains = kUnitGains);

}  // namespace svm
