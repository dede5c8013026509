// Synthetic world, camera frames and case files
#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <vector>

#include "svm_geometry.hpp"
#include "svm_scene.hpp"

namespace svm {

namespace {

// world: ground z = 0 inside a walled yard, sky above the walls
constexpr double kWallX = 14.0, kWallY = 20.0, kWallHeight = 5.0;

struct Rgb {
  double r = 0, g = 0, b = 0;
};

struct Wave {
  double wavelength, direction, phase, r, g, b;
};

const Wave kGroundWaves[] = {
    {5.3, 0.3, 0.1, 18, 14, 10},  {2.9, 1.9, 1.3, 12, 16, 9},  {1.7, 2.7, 2.2, 10, 8, 14},
    {0.93, 0.8, 0.7, 9, 9, 7},    {0.61, 2.2, 4.1, 7, 6, 8},   {0.41, 1.2, 5.3, 6, 6, 5},
};

const Wave kWallWaves[] = {
    {3.1, 0.2, 0.4, 14, 12, 10}, {1.3, 1.4, 2.9, 9, 10, 12}, {0.7, 2.6, 1.1, 6, 5, 6},
};

// attenuation of a sinusoid seen through a footprint of the given size
double band_limit(double wavelength, double footprint) {
  double sigma = footprint / 2;
  double a = M_PI * sigma / wavelength;
  return std::exp(-2 * a * a);
}

double smooth_band(double distance, double half_width, double blur) {
  double t = (half_width - std::fabs(distance)) / blur + 0.5;
  t = std::min(1.0, std::max(0.0, t));
  return t * t * (3 - 2 * t);
}

double periodic_distance(double x, double period) { return x - period * std::floor(x / period + 0.5); }

Rgb add_waves(Rgb base, const Wave* waves, int count, double s, double t, double footprint) {
  for (int i = 0; i < count; i++) {
    const Wave& w = waves[i];
    double k = 2 * M_PI / w.wavelength;
    double value = std::sin(k * (s * std::cos(w.direction) + t * std::sin(w.direction)) + w.phase) *
                   band_limit(w.wavelength, footprint);
    base.r += w.r * value;
    base.g += w.g * value;
    base.b += w.b * value;
  }
  return base;
}

Rgb mix(Rgb a, Rgb b, double t) { return {a.r + (b.r - a.r) * t, a.g + (b.g - a.g) * t, a.b + (b.b - a.b) * t}; }

constexpr Rgb kGroundBase{122, 112, 96};

Rgb ground_colour(double x, double y, double footprint, bool paint) {
  Rgb c = add_waves(kGroundBase, kGroundWaves, 6, x, y, footprint);
  if (!paint) return c;

  // paint marks: yellow lanes every 2.5 m east, white bars every 4 m north, a red ring
  double blur = std::max(0.03, footprint);
  double lane = smooth_band(periodic_distance(x, 2.5), 0.06, blur);
  double bar = smooth_band(periodic_distance(y, 4.0), 0.08, blur);
  double ring = smooth_band(std::hypot(x - 5.0, y + 7.0) - 1.5, 0.15, blur);
  c = mix(c, {225, 195, 45}, 0.85 * lane);
  c = mix(c, {235, 235, 230}, 0.8 * bar * (1 - lane));
  c = mix(c, {200, 40, 35}, 0.9 * ring);
  return c;
}

Rgb wall_colour(int wall, double s, double z, double footprint) {
  static const Rgb tints[4] = {{150, 85, 60}, {95, 115, 140}, {120, 130, 80}, {140, 120, 130}};
  Rgb c = add_waves(tints[wall], kWallWaves, 3, s, z, footprint);

  // brick courses 0.3 m high, bricks 0.6 m long in running bond
  double blur = std::max(0.02, footprint);
  double course = std::floor(z / 0.3);
  double shift = std::fmod(course, 2.0) * 0.3;
  double mortar = std::max(smooth_band(periodic_distance(z, 0.3), 0.02, blur),
                           smooth_band(periodic_distance(s + shift, 0.6), 0.02, blur));
  c = mix(c, {190, 185, 175}, 0.7 * mortar);
  double stripe = smooth_band(z - 1.0, 0.12, blur);
  return mix(c, {240, 240, 240}, 0.8 * stripe);
}

Rgb sky_colour(Vec3 d) {
  double up = std::max(0.0, d.z / std::sqrt(dot(d, d)));
  return mix({185, 205, 225}, {90, 140, 210}, std::min(1.0, up * 2));
}

// Entry distance of a ray into the body, with the face it enters by:
// 0 front, 1 rear, 2 left, 3 right, 4 top. False on a miss.
bool body_hit(const World& world, Vec3 origin, Vec3 d, double& t_hit, int& face) {
  if (world.body_height <= 0) return false;
  double low[3] = {-world.body_width / 2, -world.body_length / 2, 0};
  double high[3] = {world.body_width / 2, world.body_length / 2, world.body_height};
  double o[3] = {origin.x, origin.y, origin.z}, v[3] = {d.x, d.y, d.z};
  double t_in = -1e30, t_out = 1e30;
  int axis_in = -1;
  for (int a = 0; a < 3; a++) {
    if (v[a] == 0) {
      if (o[a] < low[a] || o[a] > high[a]) return false;
      continue;
    }
    double t0 = (low[a] - o[a]) / v[a], t1 = (high[a] - o[a]) / v[a];
    if (t0 > t1) std::swap(t0, t1);
    if (t0 > t_in) {
      t_in = t0;
      axis_in = a;
    }
    t_out = std::min(t_out, t1);
  }
  if (axis_in < 0 || t_in > t_out || t_in <= 0) return false;
  t_hit = t_in;
  static const int faces[3][2] = {{3, 2}, {0, 1}, {4, 4}};
  face = faces[axis_in][v[axis_in] < 0 ? 0 : 1];
  return true;
}

// colour seen along a ray, with the footprint of one pixel at unit distance
Rgb trace(Vec3 origin, Vec3 d, double spread, const World& world) {
  double length = std::sqrt(dot(d, d));
  double t_wall = 1e30;
  int wall = -1;
  auto try_wall = [&](double position, double origin_c, double d_c, int index) {
    if (d_c == 0) return;
    double t = (position - origin_c) / d_c;
    if (t > 0 && t < t_wall) {
      t_wall = t;
      wall = index;
    }
  };
  try_wall(kWallX, origin.x, d.x, 0);
  try_wall(-kWallX, origin.x, d.x, 1);
  try_wall(kWallY, origin.y, d.y, 2);
  try_wall(-kWallY, origin.y, d.y, 3);

  double t_ground = d.z < 0 ? -origin.z / d.z : 1e30;

  // body faces in flat greys, front dark and left bright as a bumper and a panel
  double t_body;
  int face;
  if (body_hit(world, origin, d, t_body, face) && t_body < std::min(t_ground, t_wall)) {
    static const double greys[5] = {40, 80, 170, 130, 110};
    return {greys[face], greys[face], greys[face]};
  }

  if (t_ground < t_wall) {
    Vec3 p = origin + t_ground * d;
    double incidence = std::max(0.05, -d.z / length);
    double footprint = spread * t_ground * length / incidence;
    Rgb c = ground_colour(p.x, p.y, footprint, world.paint != 0);
    // a sunlit concrete pad, plain at SUN_GAIN times the ground's base colour
    if (world.sun_radius > 0) {
      double sun = smooth_band(std::hypot(p.x - world.sun_x, p.y - world.sun_y), world.sun_radius,
                               std::max(0.05, footprint));
      double g = world.sun_gain;
      c = mix(c, {kGroundBase.r * g, kGroundBase.g * g, kGroundBase.b * g}, sun);
    }
    return c;
  }
  if (wall < 0) return sky_colour(d);
  Vec3 p = origin + t_wall * d;
  if (p.z > kWallHeight) return sky_colour(d);
  double normal_part = std::fabs(wall < 2 ? d.x : d.y) / length;
  double s = wall < 2 ? p.y : p.x;
  return wall_colour(wall, s, p.z, spread * t_wall * length / std::max(0.05, normal_part));
}

int to_byte(double value) { return static_cast<int>(std::min(255.0, std::max(0.0, std::floor(value + 0.5)))); }

// Inverse of rd = r * poly(r**2) up to its highest peak. Where the polynomial
// dips before that peak, the innermost ray is imaged, so a few pixels of the
// ring carry rays from several angles, as the model's forward mapping implies.
struct Lens {
  double k1 = 0, k2 = 0, k3 = 0, r_peak = 0, rd_peak = 0;
  std::vector<double> radius, envelope;

  double poly(double r2) const { return 1 + k1 * r2 + k2 * r2 * r2 + k3 * r2 * r2 * r2; }
  double image_radius(double r) const { return r * poly(r * r); }
  double slope(double r) const {
    double r2 = r * r;
    return 1 + 3 * k1 * r2 + 5 * k2 * r2 * r2 + 7 * k3 * r2 * r2 * r2;
  }

  double invert(double rd) const {
    if (rd > rd_peak) return -1;
    auto it = std::lower_bound(envelope.begin(), envelope.end(), rd);
    size_t i = static_cast<size_t>(it - envelope.begin());
    if (i == 0) return 0;
    double low = radius[i - 1], high = radius[i];
    for (int step = 0; step < 40; step++) {
      double mid = (low + high) / 2;
      if (image_radius(mid) < rd) low = mid;
      else high = mid;
    }
    return (low + high) / 2;
  }
};

Lens make_lens(double k1, double k2, double k3) {
  Lens lens;
  lens.k1 = k1;
  lens.k2 = k2;
  lens.k3 = k3;
  const double step = 1.0 / 4096, limit = 8.0;
  double best = 0;
  for (double r = 0; r < limit; r += step) {
    double rd = lens.image_radius(r);
    if (rd < 0.5 * best) break;
    if (rd > best) {
      best = rd;
      lens.r_peak = r;
    }
  }
  lens.rd_peak = best;
  double running = 0;
  for (double r = 0; r <= lens.r_peak; r += step) {
    running = std::max(running, lens.image_radius(r));
    lens.radius.push_back(r);
    lens.envelope.push_back(running);
  }
  return lens;
}

}  // namespace

bool World::operator==(const World& other) const {
  return exposure == other.exposure && paint == other.paint && body_width == other.body_width && body_length == other.body_length &&
         body_height == other.body_height && sun_x == other.sun_x && sun_y == other.sun_y &&
         sun_radius == other.sun_radius && sun_gain == other.sun_gain;
}

CameraPlanes trace_camera(const RegisterFile& regs, int c, const World& world) {
  CameraModel cam = camera_from_registers(regs, c);
  int width = regs.reg[reg::kCamWidth], height = regs.reg[reg::kCamHeight];
  width = std::min(width, 2 * kRowStride);
  height = std::min(height, kCamWordsMax / kRowStride);
  Lens lens = make_lens(cam.k1, cam.k2, cam.k3);
  CameraPlanes planes;
  planes.width = width;
  planes.height = height;
  planes.words.assign(kCamWordsMax, 0);
  planes.luma.assign(static_cast<size_t>(width) * height, 0.0);
  CameraWords& words = planes.words;
  if (cam.fx <= 0 || cam.fy <= 0) return planes;

  std::vector<double> y(width), u(width), v(width);
  for (int j = 0; j < height; j++) {
    for (int i = 0; i < width; i++) {
      double xd = (i - cam.cx) / cam.fx, yd = (j - cam.cy) / cam.fy;
      double rd = std::hypot(xd, yd);
      double r = lens.invert(rd);
      Rgb colour{0, 0, 0};
      if (r >= 0) {
        double scale = rd > 0 ? r / rd : 1 / lens.poly(0);
        Vec3 d = cam.axes.forward + (xd * scale) * cam.axes.right + (yd * scale) * cam.axes.down;
        double spread = 1.0 / (std::min(cam.fx, cam.fy) * std::max(0.05, lens.slope(r)));
        colour = trace(cam.position, d, spread, world);
      }
      y[i] = 0.299 * colour.r + 0.587 * colour.g + 0.114 * colour.b;
      u[i] = 128 - 0.168736 * colour.r - 0.331264 * colour.g + 0.5 * colour.b;
      v[i] = 128 + 0.5 * colour.r - 0.418688 * colour.g - 0.081312 * colour.b;
    }

    // chroma co-sited with the even pixel, filtered 1/4 1/2 1/4
    for (int w = 0; w < width / 2; w++) {
      int left = std::max(2 * w - 1, 0), centre = 2 * w, right = std::min(2 * w + 1, width - 1);
      double cu = 0.25 * u[left] + 0.5 * u[centre] + 0.25 * u[right];
      double cv = 0.25 * v[left] + 0.5 * v[centre] + 0.25 * v[right];
      words[static_cast<size_t>(j) * kRowStride + w] =
          (static_cast<uint32_t>(to_byte(cu)) << 16) | static_cast<uint32_t>(to_byte(cv));
    }
    std::copy(y.begin(), y.end(), planes.luma.begin() + static_cast<size_t>(j) * width);
  }
  return planes;
}

// Y scaled by the exposure, then rounded and clipped at 255 as a sensor
// would; chroma is left as it is
CameraWords expose_camera(const CameraPlanes& planes, double exposure) {
  CameraWords words = planes.words;
  for (int j = 0; j < planes.height; j++) {
    const double* y = &planes.luma[static_cast<size_t>(j) * planes.width];
    for (int w = 0; w < planes.width / 2; w++)
      words[static_cast<size_t>(j) * kRowStride + w] |= (static_cast<uint32_t>(to_byte(exposure * y[2 * w])) << 24) |
                                                        (static_cast<uint32_t>(to_byte(exposure * y[2 * w + 1])) << 8);
  }
  return words;
}

CameraWords render_camera(const RegisterFile& regs, int c, const World& world) {
  return expose_camera(trace_camera(regs, c, world), world.exposure[c]);
}

namespace {

[[noreturn]] void fail(const std::string& path, int line, const std::string& what) {
  throw std::runtime_error(path + ":" + std::to_string(line) + ": " + what);
}

long parse_integer(const std::string& text, bool& ok) {
  try {
    size_t used = 0;
    long value = std::stol(text, &used, 0);
    ok = used == text.size();
    return value;
  } catch (...) {
    ok = false;
    return 0;
  }
}

// an integer is a raw value; a number with a point or a unit (deg, m, px) is physical
bool parse_value(int address, std::string text, uint16_t& raw) {
  bool ok = false;
  long integer = parse_integer(text, ok);
  if (ok) {
    if (integer < -32768 || integer > 65535) return false;
    raw = static_cast<uint16_t>(integer & 0xFFFF);
    return true;
  }
  for (const char* unit : {"deg", "px", "m"}) {
    std::string u(unit);
    if (text.size() > u.size() && text.compare(text.size() - u.size(), u.size(), u) == 0) {
      text.resize(text.size() - u.size());
      break;
    }
  }
  try {
    size_t used = 0;
    double value = std::stod(text, &used);
    if (used != text.size()) return false;
    raw = encode_register(address, value);
    return true;
  } catch (...) {
    return false;
  }
}

struct CaseState {
  std::vector<CaseFrame> frames;
};

// a physical value with an optional unit, for the world lines
bool parse_physical(std::string text, double& value) {
  for (const char* unit : {"deg", "px", "m"}) {
    std::string u(unit);
    if (text.size() > u.size() && text.compare(text.size() - u.size(), u.size(), u) == 0) {
      text.resize(text.size() - u.size());
      break;
    }
  }
  try {
    size_t used = 0;
    value = std::stod(text, &used);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

// world lines, not registers; false if the key is not one
bool world_line(const std::string& key, double value, World& world) {
  static const char* const fields[] = {"GROUND_PAINT", "BODY_WIDTH", "BODY_LENGTH", "BODY_HEIGHT",
                                       "SUN_X",        "SUN_Y",      "SUN_RADIUS",  "SUN_GAIN"};
  double* targets[] = {&world.paint, &world.body_width, &world.body_length, &world.body_height,
                       &world.sun_x, &world.sun_y,      &world.sun_radius,  &world.sun_gain};
  for (int i = 0; i < 8; i++) {
    if (key == fields[i]) {
      *targets[i] = value;
      return true;
    }
  }
  for (int c = 0; c < 4; c++) {
    if (key == "CAM" + std::to_string(c) + ".EXPOSURE") {
      world.exposure[c] = value;
      return true;
    }
  }
  return false;
}

bool is_world_key(const std::string& key) {
  World scratch;
  return world_line(key, 1.0, scratch);
}

void read_lines(const std::string& path, CaseState& state, int depth) {
  if (depth > 8) throw std::runtime_error(path + ": includes nest too deep");
  std::ifstream in(path);
  if (!in) throw std::runtime_error(path + ": cannot open");
  std::string directory = path.substr(0, path.find_last_of('/') + 1);
  if (path.find('/') == std::string::npos) directory.clear();

  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    number++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream words(text);
    std::string key, value, extra;
    if (!(words >> key)) continue;
    words >> value;
    if (words >> extra) fail(path, number, "more than one value");

    auto& current = state.frames.back();
    if (key == "frame") {
      long repeat = 1;
      if (!value.empty()) {
        bool ok = false;
        repeat = parse_integer(value, ok);
        if (!ok || repeat < 1 || repeat > 100000) fail(path, number, "bad frame count " + value);
      }
      auto copy = current;
      for (long i = 1; i < repeat; i++) state.frames.push_back(copy);
      state.frames.push_back(copy);
      continue;
    }
    if (value.empty()) fail(path, number, "missing value for " + key);
    if (key == "include") {
      read_lines(value[0] == '/' ? value : directory + value, state, depth + 1);
      continue;
    }
    if (key == "valid") {
      bool ok = false;
      long mask = parse_integer(value, ok);
      if (!ok || mask < 0 || mask > 15) fail(path, number, "bad camera mask " + value);
      current.cam_valid = static_cast<unsigned>(mask);
      continue;
    }
    if (is_world_key(key)) {
      double number_value = 0;
      if (!parse_physical(value, number_value) || number_value < -1000 || number_value > 1000)
        fail(path, number, "bad value " + value + " for " + key);
      world_line(key, number_value, current.world);
      continue;
    }
    if (key.size() > 4 && key.compare(key.size() - 4, 4, "_RGB") == 0) {
      int address = register_address(key.substr(0, key.size() - 1));
      bool ok = false;
      long rgb = parse_integer(value, ok);
      if (address < 0 || !ok || rgb < 0 || rgb > 0xFFFFFF) fail(path, number, "bad colour " + key);
      current.regs.reg[address] = static_cast<uint16_t>(rgb >> 8);
      current.regs.reg[address + 1] = static_cast<uint16_t>(rgb & 0xFF);
      continue;
    }
    int address = register_address(key);
    if (address < 0) fail(path, number, "unknown register " + key);
    uint16_t raw = 0;
    if (!parse_value(address, value, raw)) fail(path, number, "bad value " + value + " for " + key);
    current.regs.reg[address] = raw;
  }
}

void apply_size(RegisterFile& regs, const SceneSize& size) {
  auto& r = regs.reg;
  auto scaled = [](uint16_t raw, double factor) {
    return static_cast<uint16_t>(std::min(65535L, std::lround(raw * factor)));
  };
  if (size.cam_width > 0) {
    double factor = double(size.cam_width) / r[reg::kCamWidth];
    for (int c = 0; c < 4; c++) {
      r[reg::cam(c, reg::kFx)] = scaled(r[reg::cam(c, reg::kFx)], factor);
      r[reg::cam(c, reg::kCx)] = scaled(r[reg::cam(c, reg::kCx)], factor);
    }
    r[reg::kCamWidth] = static_cast<uint16_t>(size.cam_width);
  }
  if (size.cam_height > 0) {
    double factor = double(size.cam_height) / r[reg::kCamHeight];
    for (int c = 0; c < 4; c++) {
      r[reg::cam(c, reg::kFy)] = scaled(r[reg::cam(c, reg::kFy)], factor);
      r[reg::cam(c, reg::kCy)] = scaled(r[reg::cam(c, reg::kCy)], factor);
    }
    r[reg::kCamHeight] = static_cast<uint16_t>(size.cam_height);
  }
  if (size.v_active > 0) {
    double factor = double(size.v_active) / r[reg::kVActive];
    r[reg::kBevScale] = scaled(r[reg::kBevScale], 1 / factor);
    r[reg::kViewFocal] = scaled(r[reg::kViewFocal], factor);
    r[reg::kVActive] = static_cast<uint16_t>(size.v_active);
  }
  if (size.lane_width > 0) r[reg::kLaneWidth] = static_cast<uint16_t>(size.lane_width);
}

bool same_cameras(const RegisterFile& a, const RegisterFile& b) {
  if (a.reg[reg::kCamWidth] != b.reg[reg::kCamWidth] || a.reg[reg::kCamHeight] != b.reg[reg::kCamHeight])
    return false;
  for (int i = reg::kCamBlock; i < reg::kCamBlock + 4 * reg::kCamStride; i++)
    if (a.reg[i] != b.reg[i]) return false;
  return true;
}

}  // namespace

std::vector<CaseFrame> read_case_frames(const std::string& path, const SceneSize& size) {
  CaseState state;
  state.frames.push_back({default_registers(), 0xF, World{}});
  read_lines(path, state, 0);
  for (auto& frame : state.frames) apply_size(frame.regs, size);
  return state.frames;
}

std::vector<std::pair<RegisterFile, unsigned>> read_case(const std::string& path, const SceneSize& size) {
  std::vector<std::pair<RegisterFile, unsigned>> frames;
  for (const CaseFrame& frame : read_case_frames(path, size)) frames.push_back({frame.regs, frame.cam_valid});
  return frames;
}

Scene make_scene(const std::string& path, const SceneSize& size) {
  Scene scene;
  size_t slash = path.find_last_of('/');
  scene.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (scene.name.size() > 4 && scene.name.compare(scene.name.size() - 4, 4, ".txt") == 0)
    scene.name.resize(scene.name.size() - 4);

  for (const CaseFrame& read : read_case_frames(path, size)) {
    SceneFrame frame;
    frame.regs = read.regs;
    frame.cam_valid = read.cam_valid;
    frame.world = read.world;
    if (!scene.frames.empty() && same_cameras(scene.frames.back().regs, read.regs) &&
        scene.frames.back().world == read.world) {
      frame.cams = scene.frames.back().cams;
    } else {
      for (int c = 0; c < 4; c++)
        frame.cams[c] = std::make_shared<const CameraWords>(render_camera(read.regs, c, read.world));
    }
    scene.frames.push_back(std::move(frame));
  }
  return scene;
}

}  // namespace svm
