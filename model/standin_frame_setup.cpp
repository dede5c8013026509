// Stand-in frame_setup in double precision, linked only while model/frame_setup.cpp is absent
#include <cmath>

#include "lane_pixel.hpp"
#include "svm_geometry.hpp"
#include "svm_match.hpp"

namespace svm {

namespace {

int64_t fixed32(double value) {
  return arith::wrap48(static_cast<uint64_t>(std::llround(std::ldexp(value, 32))));
}

Vec3 in_camera(const Axes& axes, Vec3 v) { return {dot(axes.right, v), dot(axes.down, v), dot(axes.forward, v)}; }

void store_triplets(std::array<int64_t, 256>& words, int cam, int plane, Vec3 a, Vec3 b, Vec3 c) {
  Vec3 parts[3] = {a, b, c};
  for (int p = 0; p < 3; p++) {
    words[lc::triplet(cam, plane, 3 * p + 0)] = fixed32(parts[p].x);
    words[lc::triplet(cam, plane, 3 * p + 1)] = fixed32(parts[p].y);
    words[lc::triplet(cam, plane, 3 * p + 2)] = fixed32(parts[p].z);
  }
}

}  // namespace

FrameConstants frame_setup(const RegisterFile& regs) {
  FrameConstants out;
  ViewModel view = view_from_registers(regs);
  int lanes = view.lane_width;
  double lines = view.lines;
  std::array<CameraModel, 4> cams;
  for (int c = 0; c < 4; c++) cams[c] = camera_from_registers(regs, c);

  for (int k = 0; k < 4; k++) {
    auto& words = out.lane[k];
    int base = k * lanes;

    if (k < 2) {
      // ground point affine in the pixel
      double cr = std::cos(view.bev_rotation), sr = std::sin(view.bev_rotation);
      double s = view.bev_scale;
      Vec3 step_x{s * cr, s * sr, 0};
      Vec3 step_y{s * sr, -s * cr, 0};
      double a0 = (base + 0.5 - lanes) * s, b0 = (lines / 2 - 0.5) * s;
      Vec3 origin{view.bev_x + a0 * cr - b0 * sr, view.bev_y + a0 * sr + b0 * cr, 0};
      for (int c = 0; c < 4; c++) {
        const Axes& axes = cams[c].axes;
        Vec3 a = in_camera(axes, step_x), b = in_camera(axes, step_y);
        Vec3 offset = in_camera(axes, origin - cams[c].position);
        store_triplets(words, c, 0, a, b, offset);
        store_triplets(words, c, 1, a, b, offset);
      }
    } else {
      // Camera coordinates of the hit point times the plane's hit divisor, which is
      // linear in the ray. The ray is divided by the focal length to keep them small.
      const Axes& v = view.view_axes;
      double focal = std::max(view.focal, 1.0);
      Vec3 ray_x = (1.0 / focal) * v.right;
      Vec3 ray_y = (1.0 / focal) * v.down;
      Vec3 ray_0 = v.forward + ((base + 0.5 - 3.0 * lanes) / focal) * v.right +
                   ((0.5 - lines / 2) / focal) * v.down;
      Vec3 normal{-v.right.y, v.right.x, 0};
      Vec3 eye = view.eye;
      double distance = view.backdrop;

      auto ground = [&](Vec3 d, Vec3 offset) { return (-d.z) * offset + eye.z * d; };
      auto backdrop = [&](Vec3 d, Vec3 offset) { return dot(d, normal) * offset + distance * d; };
      for (int c = 0; c < 4; c++) {
        const Axes& axes = cams[c].axes;
        Vec3 offset = eye - cams[c].position;
        store_triplets(words, c, 0, in_camera(axes, ground(ray_x, offset)),
                       in_camera(axes, ground(ray_y, offset)), in_camera(axes, ground(ray_0, offset)));
        store_triplets(words, c, 1, in_camera(axes, backdrop(ray_x, offset)),
                       in_camera(axes, backdrop(ray_y, offset)), in_camera(axes, backdrop(ray_0, offset)));
      }
      auto selector = [&](Vec3 d) { return distance * (-d.z) - eye.z * dot(d, normal); };
      words[lc::kSelA] = fixed32(selector(ray_x));
      words[lc::kSelB] = fixed32(selector(ray_y));
      words[lc::kSelC] = fixed32(selector(ray_0));
    }

    // camera constants
    unsigned enable = 0;
    for (int c = 0; c < 4; c++) {
      words[lc::kSlope + c] = arith::slope_for(regs.reg[reg::cam(c, reg::kR2Max)]);
      if (cams[c].enabled) enable |= 1u << c;
      const int fields[8] = {reg::kFx, reg::kFy, reg::kCx, reg::kCy, reg::kK1, reg::kK2, reg::kK3, reg::kR2Max};
      for (int i = 0; i < 8; i++) {
        uint16_t raw = regs.reg[reg::cam(c, fields[i])];
        bool is_signed = i >= 4 && i <= 6;
        words[lc::kIntrinsics + c * 8 + i] = is_signed ? int64_t{static_cast<int16_t>(raw)} : int64_t{raw};
      }
    }
    words[lc::kEnable] = enable;
    words[lc::kHatch] = rgb_register(regs, reg::kHatchRg);
    words[lc::kUncovered] = rgb_register(regs, reg::kUncoveredRg);
    words[lc::kLaneBase] = base;
    words[lc::kLaneWidth] = lanes;
    words[lc::kVActive] = view.lines;
    words[lc::kCamWidth] = regs.reg[reg::kCamWidth];
    words[lc::kCamHeight] = regs.reg[reg::kCamHeight];
  }

  // outline edges with 16 fraction bits
  std::array<Segment, 16> segments;
  std::array<bool, 16> present = outline_segments(regs, segments);
  for (int e = 0; e < 16; e++) {
    if (!present[e]) continue;
    EdgeLines lines_of = edge_lines(segments[e], view.lines);
    Edge& edge = out.edges[e];
    edge.en = lines_of.en;
    edge.ys = lines_of.ys;
    edge.ye = lines_of.ye;
    edge.dx = static_cast<int32_t>(std::lround(lines_of.dx * 65536));
    edge.x0 = static_cast<int32_t>(std::lround(lines_of.x0 * 65536));
  }
  out.fill_rgb = rgb_register(regs, reg::kFillRg);
  out.outline_rgb = rgb_register(regs, reg::kOutlineRg);
  return out;
}

namespace match {

bool program_writes_footprint() { return false; }

Footprint outline_footprint(const RegisterFile& regs) {
  int count = std::min<int>(regs.reg[reg::kOutlineCount], 8);
  Footprint box;
  if (count == 0) return box;
  ViewModel view = view_from_registers(regs);
  double x_low = 1e9, x_high = -1e9, y_low = 1e9, y_high = -1e9;
  for (int i = 0; i < count; i++) {
    Vec3 vertex{decode_register(reg::kOutlineVertex + 2 * i, regs.reg[reg::kOutlineVertex + 2 * i]),
                decode_register(reg::kOutlineVertex + 2 * i + 1, regs.reg[reg::kOutlineVertex + 2 * i + 1]), 0};
    double x, y;
    bev_position(view, vertex, x, y);
    x_low = std::min(x_low, std::floor(x + 0.5));
    x_high = std::max(x_high, std::floor(x + 0.5));
    y_low = std::min(y_low, std::floor(y + 0.5));
    y_high = std::max(y_high, std::floor(y + 0.5));
  }
  const auto clamp = [](double value) { return static_cast<int>(std::min(std::max(value, 0.0), 4095.0)); };
  box.x0 = x_high < 0 ? 4095 : clamp(x_low);
  box.x1 = clamp(x_high);
  box.y0 = y_high < 0 ? 4095 : clamp(y_low);
  box.y1 = clamp(y_high);
  return box;
}

Footprint frame_footprint(const RegisterFile& regs, const FrameConstants& /*constants*/) {
  return outline_footprint(regs);
}

}  // namespace match

}  // namespace svm
