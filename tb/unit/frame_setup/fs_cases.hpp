// Register sets for the frame setup tests
#pragma once
#include <cmath>
#include <cstdint>
#include <random>

#include "svm_model.hpp"

namespace fs_cases {

inline uint16_t degrees(double d) { return static_cast<uint16_t>(std::lround(d / 360.0 * 65536.0) & 0xFFFF); }
inline uint16_t q(double value, int fraction) { return static_cast<uint16_t>(std::lround(std::ldexp(value, fraction)) & 0xFFFF); }

// four cameras on a 3 m by 7 m machine, a 19 m by 21 m bird's-eye view, the eye behind and above
inline svm::RegisterFile standard_view(int lane_width = 480, int lines = 1080) {
  svm::RegisterFile r;
  r.reg[0x010] = lane_width;
  r.reg[0x014] = lines;
  r.reg[0x030] = 1280;
  r.reg[0x031] = 800;
  const double pos[4][3] = {{0, 3.5, 2.5}, {-1.5, 0, 2.8}, {0, -3.5, 2.5}, {1.5, 0, 2.8}};
  const double yaw[4] = {0, 90, 180, 270}, pitch[4] = {40, 45, 40, 45};
  for (int c = 0; c < 4; ++c) {
    uint16_t* cam = &r.reg[0x100 + 0x20 * c];
    cam[0] = degrees(yaw[c]);
    cam[1] = degrees(pitch[c]);
    cam[2] = 0;
    for (int i = 0; i < 3; ++i) cam[3 + i] = q(pos[c][i], 8);
    cam[6] = q(330, 4);
    cam[7] = q(330, 4);
    cam[8] = q(640, 4);
    cam[9] = q(400, 4);
    cam[10] = q(-0.30, 14);
    cam[11] = q(0.05, 16);
    cam[12] = q(-0.003, 18);
    cam[13] = q(6.0, 12);
    cam[14] = 1;
  }
  uint16_t* page = &r.reg[0x100];
  page[0x82] = q(0.02, 16);
  page[0x88] = q(0, 8);
  page[0x89] = q(-12, 8);
  page[0x8A] = q(6, 8);
  page[0x8B] = 0;
  page[0x8C] = degrees(20);
  page[0x8D] = q(700, 4);
  page[0x8E] = q(25, 8);
  page[0x90] = 0x1020;
  page[0x91] = 0x30;
  page[0x92] = 0xC0C0;
  page[0x93] = 0x00;
  page[0x94] = 0x2828;
  page[0x95] = 0x28;
  page[0x96] = 0xFFD0;
  page[0x97] = 0x00;
  const double outline[4][2] = {{-1.5, -3.5}, {1.5, -3.5}, {1.5, 3.5}, {-1.5, 3.5}};
  page[0x9F] = 4;
  for (int i = 0; i < 4; ++i) {
    page[0xA0 + 2 * i] = q(outline[i][0], 8);
    page[0xA1 + 2 * i] = q(outline[i][1], 8);
  }
  return r;
}

// the standard rig moved, turned and recalibrated at random within sensible limits
inline svm::RegisterFile random_view(std::mt19937& rng) {
  auto uniform = [&](double lo, double hi) { return std::uniform_real_distribution<double>(lo, hi)(rng); };
  auto chance = [&](double p) { return uniform(0, 1) < p; };
  int lane_width = 480, lines = 1080;
  if (chance(0.5)) {
    lane_width = 2 * static_cast<int>(uniform(4, 240.99));
    lines = 8 * static_cast<int>(uniform(1, 135.99));
  }
  svm::RegisterFile r = standard_view(lane_width, lines);
  if (chance(0.3)) {
    r.reg[0x030] = 2 * static_cast<int>(uniform(160, 640.99));
    r.reg[0x031] = static_cast<int>(uniform(200, 800.99));
  }
  const double base_yaw[4] = {0, 90, 180, 270};
  for (int c = 0; c < 4; ++c) {
    uint16_t* cam = &r.reg[0x100 + 0x20 * c];
    cam[0] = degrees(base_yaw[c] + uniform(-20, 20));
    cam[1] = degrees(uniform(25, 65));
    cam[2] = degrees(uniform(-6, 6));
    for (int i = 0; i < 3; ++i)
      cam[3 + i] = static_cast<uint16_t>(static_cast<int16_t>(cam[3 + i]) + static_cast<int>(uniform(-128, 128)));
    const double focal = uniform(280, 420);
    cam[6] = q(focal, 4);
    cam[7] = q(focal * uniform(0.98, 1.02), 4);
    cam[8] = q(r.reg[0x030] / 2.0 + uniform(-20, 20), 4);
    cam[9] = q(r.reg[0x031] / 2.0 + uniform(-20, 20), 4);
    cam[10] = q(uniform(-0.35, -0.2), 14);
    cam[11] = q(uniform(0.02, 0.08), 16);
    cam[12] = q(uniform(-0.006, 0), 18);
    cam[13] = q(uniform(2.0, 7.0), 12);
    cam[14] = chance(0.85) ? 1 : 0;
  }
  uint16_t* page = &r.reg[0x100];
  page[0x80] = q(uniform(-3, 3), 8);
  page[0x81] = q(uniform(-3, 3), 8);
  page[0x82] = q(uniform(0.008, 0.05), 16);
  page[0x83] = static_cast<uint16_t>(rng());
  page[0x88] = q(uniform(-8, 8), 8);
  page[0x89] = q(uniform(-25, -4), 8);
  page[0x8A] = q(uniform(1.5, 12), 8);
  page[0x8B] = static_cast<uint16_t>(rng());
  page[0x8C] = degrees(uniform(-5, 50));
  page[0x8D] = q(uniform(350, 1400), 4);
  page[0x8E] = q(uniform(8, 80), 8);
  for (int i = 0x90; i < 0x98; ++i) page[i] = static_cast<uint16_t>(rng());
  page[0x9F] = static_cast<uint16_t>(uniform(0, 9.99));
  for (int i = 0; i < 8; ++i) {
    page[0xA0 + 2 * i] = q(uniform(-10, 10), 8);
    page[0xA1 + 2 * i] = q(uniform(-12, 12), 8);
  }
  return r;
}

}  // namespace fs_cases
