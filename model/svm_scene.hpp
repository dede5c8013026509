// Test scenes, double-precision reference renderer, images and PSNR
#pragma once
#include <array>
#include <memory>
#include <string>
#include <vector>

#include "svm_model.hpp"

namespace svm {

// double-precision rendering of the registers' geometry, rounded once to 8-bit RGB; Y of
// each sample is scaled by its camera's gain / 512 before the blend
Image render_reference(const RegisterFile& regs, const std::array<const CameraWords*, 4>& cams,
                       unsigned cam_valid, const Gains& gains = kUnitGains);

// What the cameras see beyond the registers: exposures, the paint marks,
// the machine's body (a box centred on the origin, none at zero height) and
// a sunlit disc on the ground. The default is the painted yard at unit
// exposure.
struct World {
  std::array<double, 4> exposure{1, 1, 1, 1};
  double paint = 1;
  double body_width = 0, body_length = 0, body_height = 0;
  double sun_x = 0, sun_y = 0, sun_radius = 0, sun_gain = 1;
  bool operator==(const World& other) const;
};

// one camera frame of the synthetic world, seen by camera c of the registers
CameraWords render_camera(const RegisterFile& regs, int c, const World& world = {});

// Y of a camera frame before the exposure and rounding, with its chroma
// already in the words, so that one trace serves several exposures
struct CameraPlanes {
  int width = 0, height = 0;
  std::vector<double> luma;
  CameraWords words;
};

CameraPlanes trace_camera(const RegisterFile& regs, int c, const World& world);
CameraWords expose_camera(const CameraPlanes& planes, double exposure);

// sizes that override a case, 0 keeps the case's own
struct SceneSize {
  int cam_width = 0, cam_height = 0;
  int lane_width = 0, v_active = 0;
};

struct SceneFrame {
  RegisterFile regs;
  unsigned cam_valid = 0xF;
  World world;
  std::array<std::shared_ptr<const CameraWords>, 4> cams;

  std::array<const CameraWords*, 4> camera_pointers() const {
    return {cams[0].get(), cams[1].get(), cams[2].get(), cams[3].get()};
  }
};

struct Scene {
  std::string name;
  std::vector<SceneFrame> frames;
};

// registers of every frame of a case file, sizes applied; throws std::runtime_error on a bad file
std::vector<std::pair<RegisterFile, unsigned>> read_case(const std::string& path,
                                                         const SceneSize& size = {});

// registers, valid masks and worlds of every frame of a case file
struct CaseFrame {
  RegisterFile regs;
  unsigned cam_valid = 0xF;
  World world;
};
std::vector<CaseFrame> read_case_frames(const std::string& path, const SceneSize& size = {});

// case file read and its camera frames rendered; camera frames are shared between
// frames whose camera registers and worlds are equal
Scene make_scene(const std::string& path, const SceneSize& size = {});

// images
void write_ppm(const std::string& path, const Image& image);
Image read_ppm(const std::string& path);
void write_camera_pgm(const std::string& path, const CameraWords& words, int width, int height);

struct Psnr {
  double whole = 0, left = 0, right = 0;  // dB, 99 when equal
  double max_error = 0;
  long differing = 0;
};

// mask, when given, excludes the pixels where it is nonzero
Psnr psnr(const Image& a, const Image& b, const std::vector<uint8_t>* mask = nullptr);

}  // namespace svm
