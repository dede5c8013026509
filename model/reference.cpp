// Double-precision renderer of the same geometry
#include <algorithm>
#include <cmath>

#include "svm_geometry.hpp"
#include "svm_scene.hpp"

namespace svm {

namespace {

struct Yuv {
  double y = 0, u = 0, v = 0;
};

uint32_t word_at(const CameraWords* words, int line, int column) {
  size_t index = static_cast<size_t>(line) * kRowStride + static_cast<size_t>(column);
  return (words && index < words->size()) ? (*words)[index] : 0;
}

double luma_at(const CameraWords* words, int line, int pixel) {
  uint32_t w = word_at(words, line, pixel >> 1);
  return (pixel & 1) ? (w >> 8) & 0xFF : (w >> 24) & 0xFF;
}

double lerp(double a, double b, double t) { return a + (b - a) * t; }

// bilinear on 4:2:2, chroma of word w sits on luma column 2w
Yuv sample(const CameraWords* words, double u, double v) {
  int i = static_cast<int>(std::floor(u)), j = static_cast<int>(std::floor(v));
  double fu = u - i, fv = v - j;
  Yuv out;
  out.y = lerp(lerp(luma_at(words, j, i), luma_at(words, j, i + 1), fu),
               lerp(luma_at(words, j + 1, i), luma_at(words, j + 1, i + 1), fu), fv);
  double cu = u / 2;
  int w = static_cast<int>(std::floor(cu));
  double fc = cu - w;
  auto chroma = [&](int shift) {
    auto at = [&](int line, int column) { return double((word_at(words, line, column) >> shift) & 0xFF); };
    return lerp(lerp(at(j, w), at(j, w + 1), fc), lerp(at(j + 1, w), at(j + 1, w + 1), fc), fv);
  };
  out.u = chroma(16);
  out.v = chroma(0);
  return out;
}

int channel(double value) {
  double r = std::floor(value + 0.5);
  return static_cast<int>(std::min(255.0, std::max(0.0, r)));
}

uint32_t to_rgb(Yuv c) {
  double du = c.u - 128, dv = c.v - 128;
  double r = c.y + 1.402 * dv;
  double g = c.y - 0.344136 * du - 0.714136 * dv;
  double b = c.y + 1.772 * du;
  return (channel(r) << 16) | (channel(g) << 8) | channel(b);
}

void put(Image& image, int x, int y, uint32_t rgb) {
  uint8_t* p = &image.rgb[(static_cast<size_t>(y) * image.width + x) * 3];
  p[0] = static_cast<uint8_t>(rgb >> 16);
  p[1] = static_cast<uint8_t>(rgb >> 8);
  p[2] = static_cast<uint8_t>(rgb);
}

}  // namespace

Image render_reference(const RegisterFile& regs, const std::array<const CameraWords*, 4>& cams,
                       unsigned cam_valid, const Gains& gains) {
  ViewModel view = view_from_registers(regs);
  std::array<CameraModel, 4> cameras;
  for (int c = 0; c < 4; c++) cameras[c] = camera_from_registers(regs, c);
  int cam_width = regs.reg[reg::kCamWidth], cam_height = regs.reg[reg::kCamHeight];
  uint32_t hatch = rgb_register(regs, reg::kHatchRg);
  uint32_t uncovered = rgb_register(regs, reg::kUncoveredRg);

  Image image;
  image.width = 4 * view.lane_width;
  image.height = view.lines;
  image.rgb.assign(static_cast<size_t>(image.width) * image.height * 3, 0);

  for (int y = 0; y < image.height; y++) {
    for (int x = 0; x < image.width; x++) {
      ViewPoint hit = view_point(view, x, y);
      int heaviest = -1;
      double heaviest_weight = 0;
      double weights[4] = {0, 0, 0, 0};
      double us[4], vs[4];
      for (int c = 0; hit.valid && c < 4; c++) {
        const CameraModel& cam = cameras[c];
        if (!cam.enabled) continue;
        Vec3 rel = hit.point - cam.position;
        double zc = dot(cam.axes.forward, rel);
        if (zc <= 0) continue;
        double xn = dot(cam.axes.right, rel) / zc, yn = dot(cam.axes.down, rel) / zc;
        double r2 = xn * xn + yn * yn;
        if (r2 > cam.r2max) continue;
        double p = 1 + cam.k1 * r2 + cam.k2 * r2 * r2 + cam.k3 * r2 * r2 * r2;
        double u = cam.fx * xn * p + cam.cx, v = cam.fy * yn * p + cam.cy;
        if (!(u >= 0 && u < cam_width - 2 && v >= 0 && v < cam_height - 1)) continue;
        weights[c] = 1.0 / std::max(std::sqrt(r2), 1.0 / 16);
        us[c] = u;
        vs[c] = v;
        if (heaviest < 0 || weights[c] > heaviest_weight) {
          heaviest = c;
          heaviest_weight = weights[c];
        }
      }

      uint32_t rgb;
      if (heaviest < 0) {
        rgb = uncovered;
      } else if (((cam_valid >> heaviest) & 1) == 0) {
        rgb = ((x + y) & 16) ? hatch : 0;
      } else {
        Yuv sum;
        double total = 0;
        for (int c = 0; c < 4; c++) {
          if (weights[c] == 0 || ((cam_valid >> c) & 1) == 0) continue;
          Yuv s = sample(cams[c], us[c], vs[c]);
          // the gained sample saturates at the top of the blend's 12-bit value
          sum.y += weights[c] * std::min(s.y * gains[c] / 512.0, 4095.0 / 16);
          sum.u += weights[c] * s.u;
          sum.v += weights[c] * s.v;
          total += weights[c];
        }
        rgb = to_rgb({sum.y / total, sum.u / total, sum.v / total});
      }
      put(image, x, y, rgb);
    }
  }

  // outline overlay
  std::array<Segment, 16> segments;
  std::array<bool, 16> present = outline_segments(regs, segments);
  uint32_t outline = rgb_register(regs, reg::kOutlineRg);
  int half = 2 * view.lane_width;
  for (int e = 0; e < 16; e++) {
    if (!present[e]) continue;
    EdgeLines edge = edge_lines(segments[e], view.lines);
    if (!edge.en) continue;
    int low = e < 8 ? 0 : half, high = e < 8 ? half - 1 : image.width - 1;
    for (int y = edge.ys; y <= edge.ye; y++) {
      double xc = edge.x0 + (y - edge.ys) * edge.dx;
      int first = static_cast<int>(std::floor(std::min(xc, xc + edge.dx))) - 1;
      int last = static_cast<int>(std::floor(std::max(xc, xc + edge.dx))) + 1;
      for (int x = std::max(first, low); x <= std::min(last, high); x++) put(image, x, y, outline);
    }
  }
  return image;
}

}  // namespace svm
