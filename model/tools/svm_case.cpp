// Renders test cases with the bit-exact model and the reference, and checks the bars
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "../lane_pixel.hpp"
#include "../svm_geometry.hpp"
#include "../svm_scene.hpp"

using namespace svm;

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: svm_case [--out DIR] [--size CAM_W CAM_H LANE_W V_ACTIVE] [--min-psnr DB]\n"
               "                [--min-folded N] [--gains G0 G1 G2 G3] [--no-images] CASE.txt...\n");
  std::exit(2);
}

struct ConeCounts {
  long accepted = 0, misses = 0, folded = 0;
};

// Exact cone test against the pre-select on every pixel and enabled camera.
// A folded sample passes the pre-select and lands in the image but lies
// outside the cone, so only r2max keeps it from being drawn.
ConeCounts cone_counts(const FrameConstants& constants) {
  ConeCounts counts;
  for (int k = 0; k < 4; k++) {
    LaneConstants lane = unpack_lane(constants.lane[k]);
    for (int y = 0; y < lane.lines; y++) {
      for (int xl = 0; xl < lane.width; xl++) {
        for (int c = 0; c < 4; c++) {
          if (((lane.enable >> c) & 1) == 0) continue;
          int64_t x, yc, z;
          camera_coordinates(lane, c, xl, y, x, yc, z);
          if (z <= 0) continue;
          arith::Projection p = arith::project(x, yc, z, lane.cam[c], lane.cam_width, lane.cam_height);
          bool passed = arith::preselect(x, yc, z, lane.slope[c]);
          if (!p.in_cone) {
            counts.folded += passed && p.in_image;
            continue;
          }
          counts.accepted++;
          counts.misses += !passed;
        }
      }
    }
  }
  return counts;
}

// pixels that either renderer's outline covers
std::vector<uint8_t> overlay_mask(const RegisterFile& regs, const FrameConstants& constants, int width,
                                  int height) {
  std::vector<uint8_t> mask(static_cast<size_t>(width) * height, 0);
  auto mark = [&](int y, int first, int last) {
    if (y < 0 || y >= height) return;
    for (int x = std::max(first, 0); x <= std::min(last, width - 1); x++) mask[static_cast<size_t>(y) * width + x] = 1;
  };
  for (const Edge& edge : constants.edges) {
    if (!edge.en) continue;
    for (int y = edge.ys; y <= edge.ye; y++) {
      int first, last;
      arith::edge_span(edge.x0, edge.dx, edge.ys, y, first, last);
      mark(y, first, last);
    }
  }
  std::array<Segment, 16> segments;
  std::array<bool, 16> present = outline_segments(regs, segments);
  for (int e = 0; e < 16; e++) {
    if (!present[e]) continue;
    EdgeLines lines = edge_lines(segments[e], height);
    for (int y = lines.ys; lines.en && y <= lines.ye; y++) {
      double xc = lines.x0 + (y - lines.ys) * lines.dx;
      mark(y, static_cast<int>(std::floor(std::min(xc, xc + lines.dx))) - 1,
           static_cast<int>(std::floor(std::max(xc, xc + lines.dx))) + 1);
    }
  }
  return mask;
}

}  // namespace

int main(int argc, char** argv) {
  std::string out_dir = "build/model";
  SceneSize size;
  double min_psnr = 45.0;
  long min_folded = 0;
  bool images = true;
  Gains gains = kUnitGains;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--out" && i + 1 < argc) out_dir = argv[++i];
    else if (arg == "--size" && i + 4 < argc) {
      size.cam_width = std::atoi(argv[++i]);
      size.cam_height = std::atoi(argv[++i]);
      size.lane_width = std::atoi(argv[++i]);
      size.v_active = std::atoi(argv[++i]);
    } else if (arg == "--min-psnr" && i + 1 < argc) min_psnr = std::atof(argv[++i]);
    else if (arg == "--min-folded" && i + 1 < argc) min_folded = std::atol(argv[++i]);
    else if (arg == "--gains" && i + 4 < argc) {
      for (int c = 0; c < 4; c++) {
        gains[c] = std::atoi(argv[++i]);
        if (gains[c] < 0 || gains[c] > 1023) usage();
      }
    } else if (arg == "--no-images") images = false;
    else if (!arg.empty() && arg[0] == '-') usage();
    else cases.push_back(arg);
  }
  if (cases.empty()) usage();

  int failures = 0;
  std::printf("%-12s %5s %8s %8s %8s %9s %7s %8s %11s %11s %9s\n", "case", "frame", "psnr_dB", "left_dB",
              "right_dB", "no_ovl_dB", "max_err", "differ", "cone_accept", "presel_miss", "folded");
  for (const std::string& path : cases) {
    Scene scene;
    try {
      scene = make_scene(path, size);
    } catch (const std::exception& e) {
      std::fprintf(stderr, "svm_case: %s\n", e.what());
      return 1;
    }
    for (size_t f = 0; f < scene.frames.size(); f++) {
      const SceneFrame& frame = scene.frames[f];
      auto cams = frame.camera_pointers();
      FrameConstants constants = frame_setup(frame.regs);
      Image exact = render_frame(frame.regs, constants, cams, frame.cam_valid, gains);
      Image reference = render_reference(frame.regs, cams, frame.cam_valid, gains);
      Psnr quality = psnr(exact, reference);
      std::vector<uint8_t> mask = overlay_mask(frame.regs, constants, exact.width, exact.height);
      Psnr picture = psnr(exact, reference, &mask);
      ConeCounts cone = cone_counts(constants);

      bool pass = quality.whole >= min_psnr && cone.misses == 0 && cone.accepted > 0 && cone.folded >= min_folded;
      if (!pass) failures++;
      std::printf("%-12s %5zu %8.2f %8.2f %8.2f %9.2f %7.0f %8ld %11ld %11ld %9ld%s\n", scene.name.c_str(), f,
                  quality.whole, quality.left, quality.right, picture.whole, quality.max_error, quality.differing,
                  cone.accepted, cone.misses, cone.folded, pass ? "" : "  FAIL");

      if (images) {
        std::string stem = out_dir + "/" + scene.name + "_f" + std::to_string(f);
        write_ppm(stem + "_exact.ppm", exact);
        write_ppm(stem + "_reference.ppm", reference);
        if (f == 0) {
          int w = frame.regs.reg[reg::kCamWidth], h = frame.regs.reg[reg::kCamHeight];
          for (int c = 0; c < 4; c++)
            write_camera_pgm(out_dir + "/" + scene.name + "_cam" + std::to_string(c) + ".pgm", *frame.cams[c],
                             w, h);
        }
      }
    }
  }
  std::fflush(stdout);
  if (failures) std::fprintf(stderr, "svm_case: %d frame(s) below the bars\n", failures);
  return failures ? 1 : 0;
}
