// Register map and double-precision geometry
#include <algorithm>
#include <cmath>
#include <map>

#include "svm_geometry.hpp"

namespace svm {

RegisterFile default_registers() {
  RegisterFile regs;
  auto& r = regs.reg;
  r[reg::kId] = 0x5356;
  r[reg::kLaneWidth] = 480;
  r[reg::kHTotal] = 2200;
  r[reg::kHSyncStart] = 2008;
  r[reg::kHSyncEnd] = 2052;
  r[reg::kVActive] = 1080;
  r[reg::kVTotal] = 1125;
  r[reg::kVSyncStart] = 1084;
  r[reg::kVSyncEnd] = 1089;
  r[reg::kEventLead] = 16;
  r[reg::kSyncPolarity] = 3;
  for (int c = 0; c < 4; c++) {
    r[reg::kTriggerLine + c] = 1109;
    r[reg::kTriggerWidth + c] = 64;
  }
  r[reg::kTriggerPolarity] = 0xF;
  r[reg::kCamWidth] = 1280;
  r[reg::kCamHeight] = 800;
  r[reg::kMatchStep] = 10;
  r[reg::kMatchMinCount] = 2048;
  r[reg::kMatchClipLow] = 20;
  r[reg::kMatchClipHigh] = 240;
  r[reg::kMatchGainMin] = 320;
  r[reg::kMatchGainMax] = 819;
  return regs;
}

namespace {

const std::map<std::string, int>& name_table() {
  static const std::map<std::string, int> table = [] {
    std::map<std::string, int> t = {
        {"ID", reg::kId},
        {"CONTROL", reg::kControl},
        {"LANE_WIDTH", reg::kLaneWidth},
        {"H_TOTAL", reg::kHTotal},
        {"H_SYNC_START", reg::kHSyncStart},
        {"H_SYNC_END", reg::kHSyncEnd},
        {"V_ACTIVE", reg::kVActive},
        {"V_TOTAL", reg::kVTotal},
        {"V_SYNC_START", reg::kVSyncStart},
        {"V_SYNC_END", reg::kVSyncEnd},
        {"EVENT_LEAD", reg::kEventLead},
        {"SYNC_POLARITY", reg::kSyncPolarity},
        {"TRIGGER_POLARITY", reg::kTriggerPolarity},
        {"CAM_WIDTH", reg::kCamWidth},
        {"CAM_HEIGHT", reg::kCamHeight},
        {"MATCH_CONTROL", reg::kMatchControl},
        {"MATCH_STEP", reg::kMatchStep},
        {"MATCH_MIN_COUNT", reg::kMatchMinCount},
        {"MATCH_CLIP_LOW", reg::kMatchClipLow},
        {"MATCH_CLIP_HIGH", reg::kMatchClipHigh},
        {"MATCH_GAIN_MIN", reg::kMatchGainMin},
        {"MATCH_GAIN_MAX", reg::kMatchGainMax},
        {"BEV_X", reg::kBevX},
        {"BEV_Y", reg::kBevY},
        {"BEV_SCALE", reg::kBevScale},
        {"BEV_ROTATION", reg::kBevRotation},
        {"EYE_X", reg::kEyeX},
        {"EYE_Y", reg::kEyeY},
        {"EYE_Z", reg::kEyeZ},
        {"VIEW_YAW", reg::kViewYaw},
        {"VIEW_PITCH", reg::kViewPitch},
        {"VIEW_FOCAL", reg::kViewFocal},
        {"BACKDROP", reg::kBackdrop},
        {"FILL_RG", reg::kFillRg},
        {"FILL_B", reg::kFillB},
        {"HATCH_RG", reg::kHatchRg},
        {"HATCH_B", reg::kHatchB},
        {"UNCOVERED_RG", reg::kUncoveredRg},
        {"UNCOVERED_B", reg::kUncoveredB},
        {"OUTLINE_RG", reg::kOutlineRg},
        {"OUTLINE_B", reg::kOutlineB},
        {"OUTLINE_COUNT", reg::kOutlineCount},
    };
    const char* fields[] = {"YAW", "PITCH", "ROLL", "POS_X", "POS_Y", "POS_Z", "FX", "FY",
                            "CX",  "CY",    "K1",   "K2",    "K3",    "R2MAX", "ENABLE"};
    for (int c = 0; c < 4; c++) {
      for (int f = 0; f < 15; f++) t["CAM" + std::to_string(c) + "." + fields[f]] = reg::cam(c, f);
      t["TRIGGER_LINE" + std::to_string(c)] = reg::kTriggerLine + c;
      t["TRIGGER_WIDTH" + std::to_string(c)] = reg::kTriggerWidth + c;
      t["MANUAL_GAIN" + std::to_string(c)] = reg::kManualGain + c;
    }
    for (int i = 0; i < 8; i++) {
      t["OUTLINE_X" + std::to_string(i)] = reg::kOutlineVertex + 2 * i;
      t["OUTLINE_Y" + std::to_string(i)] = reg::kOutlineVertex + 2 * i + 1;
    }
    return t;
  }();
  return table;
}

enum class Format { kRaw, kAngle, kSigned8, kUnsigned4, kK1, kK2, kK3, kR2Max, kScale, kDistance };

Format register_format(int address) {
  if (address >= reg::kCamBlock && address < reg::kCamBlock + 4 * reg::kCamStride) {
    switch ((address - reg::kCamBlock) % reg::kCamStride) {
      case reg::kYaw:
      case reg::kPitch:
      case reg::kRoll: return Format::kAngle;
      case reg::kPosX:
      case reg::kPosY:
      case reg::kPosZ: return Format::kSigned8;
      case reg::kFx:
      case reg::kFy:
      case reg::kCx:
      case reg::kCy: return Format::kUnsigned4;
      case reg::kK1: return Format::kK1;
      case reg::kK2: return Format::kK2;
      case reg::kK3: return Format::kK3;
      case reg::kR2Max: return Format::kR2Max;
      default: return Format::kRaw;
    }
  }
  switch (address) {
    case reg::kBevX:
    case reg::kBevY:
    case reg::kEyeX:
    case reg::kEyeY:
    case reg::kEyeZ: return Format::kSigned8;
    case reg::kBevRotation:
    case reg::kViewYaw:
    case reg::kViewPitch: return Format::kAngle;
    case reg::kBevScale: return Format::kScale;
    case reg::kViewFocal: return Format::kUnsigned4;
    case reg::kBackdrop: return Format::kDistance;
    default: break;
  }
  if (address >= reg::kOutlineVertex && address < reg::kOutlineVertex + 16) return Format::kSigned8;
  return Format::kRaw;
}

double format_unit(Format format) {
  switch (format) {
    case Format::kAngle: return 360.0 / 65536.0;
    case Format::kSigned8: return 1.0 / 256;
    case Format::kUnsigned4: return 1.0 / 16;
    case Format::kK1: return 1.0 / 16384;
    case Format::kK2: return 1.0 / 65536;
    case Format::kK3: return 1.0 / 262144;
    case Format::kR2Max: return 1.0 / 4096;
    case Format::kScale: return 1.0 / 65536;
    case Format::kDistance: return 1.0 / 256;
    default: return 1.0;
  }
}

bool format_signed(Format format) {
  return format == Format::kSigned8 || format == Format::kK1 || format == Format::kK2 ||
         format == Format::kK3;
}

}  // namespace

int register_address(const std::string& name) {
  auto it = name_table().find(name);
  return it == name_table().end() ? -1 : it->second;
}

uint16_t encode_register(int address, double value) {
  Format format = register_format(address);
  long raw = std::lround(value / format_unit(format));
  if (format == Format::kAngle) return static_cast<uint16_t>(raw & 0xFFFF);
  if (format_signed(format)) raw = std::clamp(raw, -32768L, 32767L);
  else raw = std::clamp(raw, 0L, 65535L);
  return static_cast<uint16_t>(raw & 0xFFFF);
}

double decode_register(int address, uint16_t raw) {
  Format format = register_format(address);
  double value = format_signed(format) ? static_cast<int16_t>(raw) : raw;
  return value * format_unit(format);
}

double angle_radians(uint16_t raw) { return raw * (2.0 * M_PI / 65536.0); }

Axes make_axes(uint16_t yaw, uint16_t pitch, uint16_t roll) {
  double psi = angle_radians(yaw), theta = angle_radians(pitch), phi = angle_radians(roll);
  Vec3 f0{-std::sin(psi) * std::cos(theta), std::cos(psi) * std::cos(theta), -std::sin(theta)};
  Vec3 r0{std::cos(psi), std::sin(psi), 0};
  Vec3 d0 = cross(f0, r0);
  Axes axes;
  axes.forward = f0;
  axes.right = std::cos(phi) * r0 + std::sin(phi) * d0;
  axes.down = (-std::sin(phi)) * r0 + std::cos(phi) * d0;
  return axes;
}

CameraModel camera_from_registers(const RegisterFile& regs, int c) {
  auto value = [&](int field) { return decode_register(reg::cam(c, field), regs.reg[reg::cam(c, field)]); };
  CameraModel cam;
  cam.axes = make_axes(regs.reg[reg::cam(c, reg::kYaw)], regs.reg[reg::cam(c, reg::kPitch)],
                       regs.reg[reg::cam(c, reg::kRoll)]);
  cam.position = {value(reg::kPosX), value(reg::kPosY), value(reg::kPosZ)};
  cam.fx = value(reg::kFx);
  cam.fy = value(reg::kFy);
  cam.cx = value(reg::kCx);
  cam.cy = value(reg::kCy);
  cam.k1 = value(reg::kK1);
  cam.k2 = value(reg::kK2);
  cam.k3 = value(reg::kK3);
  cam.r2max = value(reg::kR2Max);
  cam.enabled = (regs.reg[reg::cam(c, reg::kEnable)] & 1) != 0;
  return cam;
}

ViewModel view_from_registers(const RegisterFile& regs) {
  auto value = [&](int address) { return decode_register(address, regs.reg[address]); };
  ViewModel view;
  view.lane_width = regs.reg[reg::kLaneWidth];
  view.lines = regs.reg[reg::kVActive];
  view.bev_x = value(reg::kBevX);
  view.bev_y = value(reg::kBevY);
  view.bev_scale = value(reg::kBevScale);
  view.bev_rotation = angle_radians(regs.reg[reg::kBevRotation]);
  view.eye = {value(reg::kEyeX), value(reg::kEyeY), value(reg::kEyeZ)};
  view.view_axes = make_axes(regs.reg[reg::kViewYaw], regs.reg[reg::kViewPitch], 0);
  view.focal = value(reg::kViewFocal);
  view.backdrop = value(reg::kBackdrop);
  return view;
}

ViewPoint view_point(const ViewModel& view, double xg, double y) {
  double lanes = view.lane_width;
  ViewPoint out;
  if (xg < 2 * lanes) {
    double a = (xg + 0.5 - lanes) * view.bev_scale;
    double b = (view.lines / 2.0 - y - 0.5) * view.bev_scale;
    double c = std::cos(view.bev_rotation), s = std::sin(view.bev_rotation);
    out.point = {view.bev_x + a * c - b * s, view.bev_y + a * s + b * c, 0};
    return out;
  }

  const Axes& axes = view.view_axes;
  Vec3 d = view.focal * axes.forward + (xg + 0.5 - 3 * lanes) * axes.right +
           (y + 0.5 - view.lines / 2.0) * axes.down;
  Vec3 normal{-axes.right.y, axes.right.x, 0};
  double along = dot(d, normal);
  double selector = view.backdrop * (-d.z) - view.eye.z * along;
  if (selector >= 0) {
    out.plane = 0;
    out.valid = -d.z > 0;
    out.point = view.eye + (view.eye.z / -d.z) * d;
  } else {
    out.plane = 1;
    out.valid = along > 0;
    out.point = view.eye + (view.backdrop / along) * d;
  }
  return out;
}

bool bev_position(const ViewModel& view, Vec3 ground, double& xg, double& y) {
  double dx = ground.x - view.bev_x, dy = ground.y - view.bev_y;
  double c = std::cos(view.bev_rotation), s = std::sin(view.bev_rotation);
  double a = dx * c + dy * s, b = -dx * s + dy * c;
  xg = a / view.bev_scale + view.lane_width - 0.5;
  y = view.lines / 2.0 - 0.5 - b / view.bev_scale;
  return view.bev_scale > 0;
}

uint32_t rgb_register(const RegisterFile& regs, int rg_address) {
  return (static_cast<uint32_t>(regs.reg[rg_address]) << 8) | (regs.reg[rg_address + 1] & 0xFF);
}

namespace {

// Liang-Barsky clip of a segment to a box
bool clip(Segment& s, double x_low, double x_high, double y_low, double y_high) {
  double t0 = 0, t1 = 1;
  double dx = s.xb - s.xa, dy = s.yb - s.ya;
  double p[4] = {-dx, dx, -dy, dy};
  double q[4] = {s.xa - x_low, x_high - s.xa, s.ya - y_low, y_high - s.ya};
  for (int i = 0; i < 4; i++) {
    if (p[i] == 0) {
      if (q[i] < 0) return false;
      continue;
    }
    double t = q[i] / p[i];
    if (p[i] < 0) t0 = std::max(t0, t);
    else t1 = std::min(t1, t);
  }
  if (t0 > t1) return false;
  Segment out{s.xa + t0 * dx, s.ya + t0 * dy, s.xa + t1 * dx, s.ya + t1 * dy};
  s = out;
  return true;
}

}  // namespace

// Positions here are pixel-edge coordinates: pixel (x, y) spans [x, x + 1)
// and [y, y + 1), so floor gives the pixel, as in the overlay rule.
std::array<bool, 16> outline_segments(const RegisterFile& regs, std::array<Segment, 16>& out) {
  std::array<bool, 16> present{};
  ViewModel view = view_from_registers(regs);
  int count = std::min<int>(regs.reg[reg::kOutlineCount], 8);
  if (count < 1) return present;

  std::array<Vec3, 8> vertex;
  for (int i = 0; i < count; i++) {
    int address = reg::kOutlineVertex + 2 * i;
    vertex[i] = {decode_register(address, regs.reg[address]),
                 decode_register(address + 1, regs.reg[address + 1]), 0};
  }
  double lanes = view.lane_width, lines = view.lines;
  const double near = 1.0 / 16;

  for (int e = 0; e < count; e++) {
    Vec3 a = vertex[e], b = vertex[(e + 1) % count];

    // bird's-eye half
    Segment s;
    bev_position(view, a, s.xa, s.ya);
    bev_position(view, b, s.xb, s.yb);
    s = {s.xa + 0.5, s.ya + 0.5, s.xb + 0.5, s.yb + 0.5};
    if (clip(s, 0, 2 * lanes, 0, lines)) {
      out[e] = s;
      present[e] = true;
    }

    // perspective half, clipped 1/16 m in front of the eye first
    const Axes& axes = view.view_axes;
    Vec3 va = a - view.eye, vb = b - view.eye;
    double za = dot(axes.forward, va), zb = dot(axes.forward, vb);
    if (za < near && zb < near) continue;
    if (za < near) {
      va = va + ((near - za) / (zb - za)) * (vb - va);
      za = near;
    } else if (zb < near) {
      vb = vb + ((near - zb) / (za - zb)) * (va - vb);
      zb = near;
    }
    Segment p{view.focal * dot(axes.right, va) / za + 3 * lanes, view.focal * dot(axes.down, va) / za + lines / 2,
              view.focal * dot(axes.right, vb) / zb + 3 * lanes, view.focal * dot(axes.down, vb) / zb + lines / 2};
    if (clip(p, 2 * lanes, 4 * lanes, 0, lines)) {
      out[8 + e] = p;
      present[8 + e] = true;
    }
  }
  return present;
}

EdgeLines edge_lines(const Segment& segment, int lines) {
  Segment s = segment;
  if (s.ya > s.yb) s = {segment.xb, segment.yb, segment.xa, segment.ya};
  EdgeLines out;
  out.ys = std::clamp(static_cast<int>(std::floor(s.ya)), 0, lines - 1);
  out.ye = std::clamp(static_cast<int>(std::floor(s.yb)), 0, lines - 1);
  out.x0 = s.xa;
  out.dx = (s.xb - s.xa) / (out.ye - out.ys + 1);
  out.en = true;
  return out;
}

}  // namespace svm
