// Double-precision frame geometry for checking the frame setup constants
#include "fs_reference.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace svm::fs {

namespace {

struct Vec {
  double x = 0, y = 0, z = 0;
};

Vec operator+(Vec a, Vec b) { return {a.x + b.x, a.y + b.y, a.z + b.z}; }
Vec operator-(Vec a, Vec b) { return {a.x - b.x, a.y - b.y, a.z - b.z}; }
Vec operator*(double s, Vec a) { return {s * a.x, s * a.y, s * a.z}; }
double dot(Vec a, Vec b) { return a.x * b.x + a.y * b.y + a.z * b.z; }

struct Axes {
  Vec right, down, forward;
};

double angle(uint16_t reg) { return reg * 2.0 * M_PI / 65536.0; }
double s16(uint16_t reg) { return static_cast<int16_t>(reg); }

Axes axes(double yaw, double pitch, double roll) {
  const Vec f0{-std::sin(yaw) * std::cos(pitch), std::cos(yaw) * std::cos(pitch), -std::sin(pitch)};
  const Vec r0{std::cos(yaw), std::sin(yaw), 0};
  const Vec d0{f0.y * r0.z - f0.z * r0.y, f0.z * r0.x - f0.x * r0.z, f0.x * r0.y - f0.y * r0.x};
  return {std::cos(roll) * r0 + std::sin(roll) * d0, -std::sin(roll) * r0 + std::cos(roll) * d0, f0};
}

struct Camera {
  Axes axes;
  Vec pos;
  double fx, fy, cx, cy, k1, k2, k3, r2max;
  int width, height;

  bool project(Vec cam, double* u, double* v) const {
    if (cam.z <= 0) return false;
    const double xn = cam.x / cam.z, yn = cam.y / cam.z;
    const double r2 = xn * xn + yn * yn;
    if (r2 > r2max) return false;
    const double p = 1 + k1 * r2 + k2 * r2 * r2 + k3 * r2 * r2 * r2;
    *u = fx * xn * p + cx;
    *v = fy * yn * p + cy;
    return *u >= 0 && *u < width - 2 && *v >= 0 && *v < height - 1;
  }

  void distort(double xn, double yn, double* u, double* v) const {
    const double r2 = xn * xn + yn * yn;
    const double p = 1 + k1 * r2 + k2 * r2 * r2 + k3 * r2 * r2 * r2;
    *u = fx * xn * p + cx;
    *v = fy * yn * p + cy;
  }
};

struct View {
  int lane_width, lines;
  double scale, bx, by, rot_c, rot_s;
  Axes eye_axes;
  Vec eye, normal;
  double focal, backdrop;
};

int64_t wrap48(__int128 value) {
  const uint64_t v = static_cast<uint64_t>(value) & ((uint64_t{1} << 48) - 1);
  const uint64_t sign = uint64_t{1} << 47;
  return static_cast<int64_t>((v ^ sign) - sign);
}

// world point and plane of output pixel (xg, y)
Vec pixel_point(const View& w, int xg, int y, int* plane, double* selector) {
  const int l = w.lane_width;
  if (xg < 2 * l) {
    const double a = (xg + 0.5 - l) * w.scale, b = (w.lines / 2.0 - y - 0.5) * w.scale;
    *plane = 0;
    *selector = 1;
    return {w.bx + a * w.rot_c - b * w.rot_s, w.by + a * w.rot_s + b * w.rot_c, 0};
  }
  const Vec d = w.focal * w.eye_axes.forward + (xg + 0.5 - 3 * l) * w.eye_axes.right +
                (y + 0.5 - w.lines / 2.0) * w.eye_axes.down;
  const double dn = dot(d, w.normal);
  const double s = w.backdrop * -d.z - w.eye.z * dn;
  const double norm = std::sqrt(dot(d, d)) * (w.backdrop + std::fabs(w.eye.z));
  *selector = s / norm;
  if (s >= 0) {
    *plane = 0;
    return w.eye + (w.eye.z / -d.z) * d;
  }
  *plane = 1;
  return w.eye + (w.backdrop / dn) * d;
}

struct EdgeRef {
  bool en = false;
  double x1 = 0, y1 = 0, x2 = 0, y2 = 0;
};

// Liang-Barsky on inside functions, as the microprogram does it
bool clip(const std::vector<double>& fa, const std::vector<double>& fb, double* t0, double* t1) {
  *t0 = 0;
  *t1 = 1;
  for (size_t i = 0; i < fa.size(); ++i) {
    if (fa[i] < 0 && fb[i] < 0) return false;
    const double t = std::fabs(fa[i]) / (std::fabs(fa[i]) + std::fabs(fb[i]));
    if (fa[i] < 0) *t0 = std::max(*t0, t);
    if (fb[i] < 0) *t1 = std::min(*t1, t);
  }
  return *t0 < *t1;
}

}  // namespace

Precision compare_with_double(const RegisterFile& regs, const FrameConstants& k, int grid) {
  Precision r;
  r.min_visible_z = INFINITY;
  auto page = [&](int offset) { return regs.reg[0x100 + offset]; };
  auto error = [&](const char* text) {
    if (r.first_error.empty()) r.first_error = text;
  };

  View w;
  w.lane_width = regs.reg[0x010] & 0x1FF;
  w.lines = regs.reg[0x014] & 0x7FF;
  w.scale = page(0x82) / 65536.0;
  w.bx = s16(page(0x80)) / 256;
  w.by = s16(page(0x81)) / 256;
  w.rot_c = std::cos(angle(page(0x83)));
  w.rot_s = std::sin(angle(page(0x83)));
  const double view_yaw = angle(page(0x8B));
  w.eye_axes = axes(view_yaw, angle(page(0x8C)), 0);
  w.eye = {s16(page(0x88)) / 256, s16(page(0x89)) / 256, s16(page(0x8A)) / 256};
  w.normal = {-std::sin(view_yaw), std::cos(view_yaw), 0};
  w.focal = page(0x8D) / 16.0;
  w.backdrop = page(0x8E) / 256.0;
  const int l = w.lane_width, lines = w.lines;

  Camera cams[4];
  for (int c = 0; c < 4; ++c) {
    auto cam = [&](int offset) { return page(0x20 * c + offset); };
    Camera& m = cams[c];
    m.axes = axes(angle(cam(0)), angle(cam(1)), angle(cam(2)));
    m.pos = {s16(cam(3)) / 256, s16(cam(4)) / 256, s16(cam(5)) / 256};
    m.fx = cam(6) / 16.0;
    m.fy = cam(7) / 16.0;
    m.cx = cam(8) / 16.0;
    m.cy = cam(9) / 16.0;
    m.k1 = s16(cam(10)) / 16384.0;
    m.k2 = s16(cam(11)) / 65536.0;
    m.k3 = s16(cam(12)) / 262144.0;
    m.r2max = cam(13) / 4096.0;
    m.width = regs.reg[0x030] & 0x7FF;
    m.height = regs.reg[0x031] & 0x3FF;

    // pre-select slope
    const int r2 = cam(13);
    int smallest = 0;
    while (64 * smallest * smallest < r2) ++smallest;
    for (int lane = 0; lane < 4; ++lane)
      if (k.lane[lane][136 + c] != smallest + 1) {
        ++r.slope_errors;
        error("pre-select slope");
      }
  }

  // lane constants at a grid of pixels, corners included
  for (int lane = 0; lane < 4; ++lane) {
    const auto& lc = k.lane[lane];
    for (int gy = 0; gy <= grid; ++gy) {
      const int y = (lines - 1) * gy / grid;
      for (int gx = 0; gx <= grid; ++gx) {
        const int xl = (l - 1) * gx / grid;
        const int xg = lane * l + xl;
        int plane;
        double selector;
        const Vec point = pixel_point(w, xg, y, &plane, &selector);
        const int64_t sel = wrap48(static_cast<__int128>(lc[130]) + static_cast<__int128>(xl) * lc[128] +
                                   static_cast<__int128>(y) * lc[129]);
        const int model_plane = sel >= 0 ? 0 : 1;
        if (model_plane != plane) {
          if (std::fabs(selector) > 1e-6) {
            ++r.plane_mismatches;
            error("plane selection");
          }
          continue;
        }
        for (int c = 0; c < 4; ++c) {
          const Camera& m = cams[c];
          const Vec rel = point - m.pos;
          const Vec cam{dot(m.axes.right, rel), dot(m.axes.down, rel), dot(m.axes.forward, rel)};
          double u, v;
          if (!m.project(cam, &u, &v)) continue;
          const int base = c * 32 + plane * 16;
          int64_t q[3];
          for (int i = 0; i < 3; ++i)
            q[i] = wrap48(static_cast<__int128>(lc[base + 6 + i]) + static_cast<__int128>(xl) * lc[base + i] +
                          static_cast<__int128>(y) * lc[base + 3 + i]);
          ++r.samples;
          if (q[2] <= 0) {
            ++r.sign_mismatches;
            error("visible point with Z <= 0");
            continue;
          }
          r.min_visible_z = std::min(r.min_visible_z, static_cast<double>(q[2]));
          const double xn = static_cast<double>(q[0]) / q[2], yn = static_cast<double>(q[1]) / q[2];
          double um, vm;
          m.distort(xn, yn, &um, &vm);
          r.max_pixel_error = std::max(r.max_pixel_error, std::hypot(um - u, vm - v));
          const double scale = std::max(1.0, std::hypot(cam.x / cam.z, cam.y / cam.z));
          r.max_relative_error = std::max(r.max_relative_error,
                                          std::hypot(xn - cam.x / cam.z, yn - cam.y / cam.z) / scale);
        }
      }
    }
  }

  // outline edges
  const int count = std::min<int>(page(0x9F), 8);
  Vec verts[9];
  for (int i = 0; i < 8; ++i) {
    const int j = i < count ? i : 0;
    verts[i] = {s16(page(0xA0 + 2 * j)) / 256, s16(page(0xA1 + 2 * j)) / 256, 0};
  }
  verts[8] = verts[0];
  for (int view = 0; view < 2; ++view) {
    for (int i = 0; i < 8; ++i) {
      EdgeRef e;
      double t0, t1;
      bool visible;
      double p[2][2];
      if (view == 0) {
        double px[2], py[2];
        for (int n = 0; n < 2; ++n) {
          const Vec g = verts[i + n];
          const double rx = g.x - w.bx, ry = g.y - w.by;
          const double a = rx * w.rot_c + ry * w.rot_s, b = ry * w.rot_c - rx * w.rot_s;
          px[n] = l + a / w.scale;
          py[n] = lines / 2.0 - b / w.scale;
        }
        visible = clip({px[0], 2.0 * l - px[0], py[0], lines - py[0]},
                       {px[1], 2.0 * l - px[1], py[1], lines - py[1]}, &t0, &t1);
        for (int n = 0; n < 2; ++n) {
          const double t = n == 0 ? t0 : t1;
          p[n][0] = px[0] + t * (px[1] - px[0]);
          p[n][1] = py[0] + t * (py[1] - py[0]);
        }
      } else {
        Vec q[2];
        std::vector<double> f[2];
        for (int n = 0; n < 2; ++n) {
          const Vec rel = verts[i + n] - w.eye;
          q[n] = {dot(w.eye_axes.right, rel), dot(w.eye_axes.down, rel), dot(w.eye_axes.forward, rel)};
          const double fx = w.focal * q[n].x, fy = w.focal * q[n].y;
          f[n] = {q[n].z - 1.0 / 16, fx + l * q[n].z, l * q[n].z - fx, fy + lines / 2.0 * q[n].z,
                  lines / 2.0 * q[n].z - fy};
        }
        visible = clip(f[0], f[1], &t0, &t1);
        for (int n = 0; n < 2; ++n) {
          const Vec c = q[0] + (n == 0 ? t0 : t1) * (q[1] - q[0]);
          p[n][0] = 3.0 * l + w.focal * c.x / c.z;
          p[n][1] = lines / 2.0 + w.focal * c.y / c.z;
        }
      }
      visible = visible && i < count;
      const Edge& m = k.edges[view * 8 + i];
      if (!visible && !m.en) continue;
      // a visible piece shorter than 1/64 pixel may go either way
      const double length = std::hypot(p[1][0] - p[0][0], p[1][1] - p[0][1]);
      if (visible != m.en) {
        if (length > 1.0 / 64 && std::fabs(t1 - t0) > 1e-4) {
          ++r.edge_errors;
          error("edge enable");
        }
        continue;
      }
      // near-horizontal pieces may start from either end, and y rounding of 1/256 moves x by the slope
      const double rise = std::fabs(p[1][1] - p[0][1]);
      const double slope = rise > 1e-9 ? std::fabs(p[1][0] - p[0][0]) / rise : 1e9;
      const double tolerance = 0.05 + std::min(slope / 128, 1e6);
      bool matched = false;
      double best_x0 = INFINITY;
      for (int upper = 0; upper < 2 && !matched; ++upper) {
        if (upper == 1 && rise > 0.01) break;
        const int top = (p[0][1] <= p[1][1]) != (upper == 1) ? 0 : 1;
        const double ya = p[top][1], yb = p[1 - top][1];
        const int ys = std::clamp(static_cast<int>(std::floor(ya)), 0, lines - 1);
        const int ye = std::clamp(static_cast<int>(std::floor(yb)), 0, lines - 1);
        const double x0 = p[top][0];
        const double dx = (p[1 - top][0] - p[top][0]) / (ye - ys + 1);
        const bool near_line = std::fabs(ya - std::round(ya)) < 0.01 || std::fabs(yb - std::round(yb)) < 0.01;
        const double ex0 = std::fabs(m.x0 / 65536.0 - x0), edx = std::fabs(m.dx / 65536.0 - dx);
        best_x0 = std::min(best_x0, ex0);
        const bool lines_ok = near_line || (m.ys == std::min(ys, ye) && m.ye == std::max(ys, ye));
        matched = lines_ok && ex0 <= tolerance && (near_line || edx <= tolerance);
        if (matched && slope < 4) r.max_edge_error = std::max({r.max_edge_error, ex0, near_line ? 0.0 : edx});
      }
      if (!matched) {
        ++r.edge_errors;
        char text[200];
        std::snprintf(text, sizeof text, "edge %d: ys %d ye %d x0 %.3f dx %.3f, start column off by %.3f", view * 8 + i,
                      m.ys, m.ye, m.x0 / 65536.0, m.dx / 65536.0, best_x0);
        error(text);
      }
    }
  }
  return r;
}

}  // namespace svm::fs
