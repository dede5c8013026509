// Reference of the ray stepping, pre-select and projection formulas
#pragma once
#include <cstdint>
#include <cstdlib>

namespace front_ref {

inline int64_t sign48(uint64_t value) { return static_cast<int64_t>(value << 16) >> 16; }

// C + xl*A + y*B modulo 2**48
inline int64_t closed_form(int64_t c, int64_t a, int64_t b, int xl, int y) {
  uint64_t sum = static_cast<uint64_t>(c) + static_cast<uint64_t>(a) * static_cast<uint64_t>(xl) +
                 static_cast<uint64_t>(b) * static_cast<uint64_t>(y);
  return sign48(sum);
}

inline bool preselect(int64_t x, int64_t y, int64_t z, int slope) {
  if (z < (int64_t{1} << 24)) return false;
  int64_t xh = x >> 24, yh = y >> 24, zh = z >> 24;
  int64_t lim = ((zh + 1) * slope) >> 3;
  return std::llabs(xh) <= lim + 1 && std::llabs(yh) <= lim + 1;
}

inline int smallest_slope(unsigned r2max) {
  int m = 0;
  while (64u * static_cast<unsigned>(m * m) < r2max) m++;
  return m + 1;
}

struct Camera {
  int fx, fy, cx, cy;  // u16
  int k1, k2, k3;      // s16
  int r2max;           // u16
};

struct Result {
  bool in_cone, in_image, in_range;
  int64_t r2q, p, u, v;
  int ui, vi, fx, fy, w;
};

inline int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : value > high ? high : value;
}

inline int64_t floor_sqrt(uint64_t value) {
  uint64_t root = 0;
  for (int bit = 31; bit >= 0; bit--) {
    uint64_t trial = root | (uint64_t{1} << bit);
    if (trial * trial <= value) root = trial;
  }
  return static_cast<int64_t>(root);
}

// Z must be at least 2**24
inline Result project(int64_t x, int64_t y, int64_t z, const Camera& cam, int width, int height) {
  Result r{};
  int e = 63 - __builtin_clzll(static_cast<uint64_t>(z));
  int sh = e - 17;
  int64_t zm = z >> sh;
  int64_t xm = clamp(x >> sh, -(int64_t{1} << 21), (int64_t{1} << 21) - 1);
  int64_t ym = clamp(y >> sh, -(int64_t{1} << 21), (int64_t{1} << 21) - 1);
  int64_t recip = ((int64_t{1} << 35) - 1) / zm;
  int64_t xn = (xm * recip) >> 18;
  int64_t yn = (ym * recip) >> 18;
  int64_t xs = xn >> 3, ys = yn >> 3;
  r.r2q = (xs * xs + ys * ys) >> 13;
  r.in_cone = r.r2q <= (int64_t{cam.r2max} << 3);
  int64_t r2h = r.r2q >> 2;
  if (r2h > (int64_t{1} << 18) - 1) r2h = (int64_t{1} << 18) - 1;
  int64_t h2 = ((int64_t{cam.k3} * r2h) >> 11) + int64_t{cam.k2} * 16;
  int64_t h1 = ((h2 * r2h) >> 13) + int64_t{cam.k1} * 64;
  r.p = clamp(((((h1 * r2h) >> 13) + 8) >> 4) + 65536, 0, (int64_t{1} << 18) - 1);
  int64_t xd = (xn * r.p) >> 16, yd = (yn * r.p) >> 16;
  r.u = ((int64_t{cam.fx} * xd) >> 15) + int64_t{cam.cx} * 4;
  r.v = ((int64_t{cam.fy} * yd) >> 15) + int64_t{cam.cy} * 4;
  r.in_image = r.u >= 0 && r.u < (int64_t{width - 2} << 6) && r.v >= 0 &&
               r.v < (int64_t{height - 1} << 6);
  r.in_range = r.in_cone && r.in_image;
  r.ui = static_cast<int>((r.u >> 6) & 0x7FF);
  r.vi = static_cast<int>((r.v >> 6) & 0x3FF);
  r.fx = static_cast<int>(r.u & 63);
  r.fy = static_cast<int>(r.v & 63);
  int64_t rq = floor_sqrt(static_cast<uint64_t>(r.r2q) << 15);
  r.w = static_cast<int>((int64_t{1} << 26) / (rq > 2048 ? rq : 2048));
  return r;
}

}  // namespace front_ref
