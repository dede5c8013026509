// Bit-exact frame renderer
#include "lane_pixel.hpp"
#include "svm_match.hpp"

namespace svm {

using namespace arith;

LaneConstants unpack_lane(const std::array<int64_t, 256>& words) {
  LaneConstants lane;
  for (int cam = 0; cam < 4; cam++) {
    for (int plane = 0; plane < 2; plane++) {
      for (int axis = 0; axis < 3; axis++) {
        lane.a[cam][plane][axis] = wrap48(words[lc::triplet(cam, plane, axis)]);
        lane.b[cam][plane][axis] = wrap48(words[lc::triplet(cam, plane, 3 + axis)]);
        lane.c[cam][plane][axis] = wrap48(words[lc::triplet(cam, plane, 6 + axis)]);
      }
    }
    lane.slope[cam] = static_cast<int>(words[lc::kSlope + cam] & 63);
    const int64_t* in = &words[lc::kIntrinsics + cam * 8];
    Intrinsics& k = lane.cam[cam];
    k.fx = static_cast<int>(in[0] & 0xFFFF);
    k.fy = static_cast<int>(in[1] & 0xFFFF);
    k.cx = static_cast<int>(in[2] & 0xFFFF);
    k.cy = static_cast<int>(in[3] & 0xFFFF);
    k.k1 = static_cast<int16_t>(in[4] & 0xFFFF);
    k.k2 = static_cast<int16_t>(in[5] & 0xFFFF);
    k.k3 = static_cast<int16_t>(in[6] & 0xFFFF);
    k.r2max = static_cast<unsigned>(in[7] & 0xFFFF);
  }
  lane.sel_a = wrap48(words[lc::kSelA]);
  lane.sel_b = wrap48(words[lc::kSelB]);
  lane.sel_c = wrap48(words[lc::kSelC]);
  lane.enable = static_cast<unsigned>(words[lc::kEnable] & 15);
  lane.hatch = static_cast<uint32_t>(words[lc::kHatch] & 0xFFFFFF);
  lane.uncovered = static_cast<uint32_t>(words[lc::kUncovered] & 0xFFFFFF);
  lane.base = static_cast<int>(words[lc::kLaneBase] & 0x7FF);
  lane.width = static_cast<int>(words[lc::kLaneWidth] & 0x1FF);
  lane.lines = static_cast<int>(words[lc::kVActive] & 0x7FF);
  lane.cam_width = static_cast<int>(words[lc::kCamWidth] & 0x7FF);
  lane.cam_height = static_cast<int>(words[lc::kCamHeight] & 0x3FF);
  return lane;
}

void camera_coordinates(const LaneConstants& lane, int cam, int xl, int y, int64_t& x, int64_t& yc,
                        int64_t& z) {
  int plane = step48(lane.sel_c, lane.sel_a, lane.sel_b, xl, y) >= 0 ? 0 : 1;
  x = step48(lane.c[cam][plane][0], lane.a[cam][plane][0], lane.b[cam][plane][0], xl, y);
  yc = step48(lane.c[cam][plane][1], lane.a[cam][plane][1], lane.b[cam][plane][1], xl, y);
  z = step48(lane.c[cam][plane][2], lane.a[cam][plane][2], lane.b[cam][plane][2], xl, y);
}

int pixel_samples(const LaneConstants& lane, int xl, int y, std::array<LaneSample, 4>& out) {
  int count = 0;
  for (int cam = 0; cam < 4; cam++) {
    if (((lane.enable >> cam) & 1) == 0) continue;
    LaneSample s;
    s.cam = cam;
    camera_coordinates(lane, cam, xl, y, s.x, s.y, s.z);
    if (!preselect(s.x, s.y, s.z, lane.slope[cam])) continue;
    s.proj = project(s.x, s.y, s.z, lane.cam[cam], lane.cam_width, lane.cam_height);
    out[count++] = s;
  }
  if (count == 0) {
    out[0] = LaneSample{};
    out[0].none = true;
    count = 1;
  }
  return count;
}

uint32_t tap_word(const CameraWords* words, int line, int word_column) {
  if (words == nullptr) return 0;
  size_t index = static_cast<size_t>(line) * kRowStride + static_cast<size_t>(word_column);
  return index < words->size() ? (*words)[index] : 0;
}

int sample_luma(const LaneSample& sample, const std::array<const CameraWords*, 4>& cams) {
  const Projection& p = sample.proj;
  const CameraWords* words = cams[sample.cam];
  int wc = p.ui >> 1;
  Yuv16 value = sample_taps(tap_word(words, p.vi, wc), tap_word(words, p.vi, wc + 1), tap_word(words, p.vi + 1, wc),
                            tap_word(words, p.vi + 1, wc + 1), p.ui, p.fx, p.fy, static_cast<int>(p.u & 127));
  return blend_value(value.y);
}

uint32_t shade_pixel(const LaneConstants& lane, int xl, int y, const std::array<LaneSample, 4>& samples,
                     int count, const std::array<const CameraWords*, 4>& cams, unsigned cam_valid,
                     const Gains& gains) {
  int heaviest = -1;
  for (int i = 0; i < count; i++) {
    const LaneSample& s = samples[i];
    if (s.none || !s.proj.in_range) continue;
    if (heaviest < 0 || s.proj.w > samples[heaviest].proj.w) heaviest = i;
  }
  if (heaviest < 0) return lane.uncovered;

  int xg = lane.base + xl;
  if (((cam_valid >> samples[heaviest].cam) & 1) == 0) return hatch_on(xg, y) ? lane.hatch : 0;

  int64_t total_w = 0, sum_y = 0, sum_u = 0, sum_v = 0;
  for (int i = 0; i < count; i++) {
    const LaneSample& s = samples[i];
    if (s.none || !s.proj.in_range || ((cam_valid >> s.cam) & 1) == 0) continue;
    const Projection& p = s.proj;
    const CameraWords* words = cams[s.cam];
    int wc = p.ui >> 1;
    Yuv16 value = sample_taps(tap_word(words, p.vi, wc), tap_word(words, p.vi, wc + 1),
                              tap_word(words, p.vi + 1, wc), tap_word(words, p.vi + 1, wc + 1), p.ui,
                              p.fx, p.fy, static_cast<int>(p.u & 127));
    int64_t weight = blend_weight(p.w);
    total_w += weight;
    int yb = blend_value(value.y);
    sum_y += weight * match::gain_product(yb, gains[s.cam]);
    sum_u += weight * blend_value(value.u);
    sum_v += weight * blend_value(value.v);
  }
  return yuv_to_rgb(blend_mean(sum_y, total_w), blend_mean(sum_u, total_w), blend_mean(sum_v, total_w));
}

namespace {

void put_pixel(Image& image, int x, int y, uint32_t rgb) {
  uint8_t* p = &image.rgb[(static_cast<size_t>(y) * image.width + x) * 3];
  p[0] = static_cast<uint8_t>(rgb >> 16);
  p[1] = static_cast<uint8_t>(rgb >> 8);
  p[2] = static_cast<uint8_t>(rgb);
}

}  // namespace

Image render_frame(const RegisterFile& /*regs*/, const FrameConstants& constants,
                   const std::array<const CameraWords*, 4>& cams, unsigned cam_valid, const Gains& gains) {
  std::array<LaneConstants, 4> lanes;
  for (int k = 0; k < 4; k++) lanes[k] = unpack_lane(constants.lane[k]);

  Image image;
  image.width = 4 * lanes[0].width;
  image.height = lanes[0].lines;
  image.rgb.assign(static_cast<size_t>(image.width) * image.height * 3, 0);

  // lanes
  std::array<LaneSample, 4> samples;
  for (int k = 0; k < 4; k++) {
    const LaneConstants& lane = lanes[k];
    for (int y = 0; y < image.height; y++) {
      for (int xl = 0; xl < lane.width; xl++) {
        int xg = lane.base + xl;
        if (xg < 0 || xg >= image.width) continue;
        int count = pixel_samples(lane, xl, y, samples);
        put_pixel(image, xg, y, shade_pixel(lane, xl, y, samples, count, cams, cam_valid, gains));
      }
    }
  }

  // outline overlay
  int half = 2 * lanes[0].width;
  for (int e = 0; e < 16; e++) {
    const Edge& edge = constants.edges[e];
    if (!edge.en) continue;
    int low = e < 8 ? 0 : half, high = e < 8 ? half - 1 : image.width - 1;
    for (int y = std::max(edge.ys, 0); y <= std::min(edge.ye, image.height - 1); y++) {
      int first, last;
      edge_span(edge.x0, edge.dx, edge.ys, y, first, last);
      for (int x = std::max(first, low); x <= std::min(last, high); x++)
        put_pixel(image, x, y, constants.outline_rgb);
    }
  }
  return image;
}

}  // namespace svm
