// Register map and double-precision geometry of the cameras and views
#pragma once
#include <array>
#include <cmath>
#include <cstdint>
#include <string>

#include "svm_model.hpp"

namespace svm {

namespace reg {
constexpr int kId = 0x000, kControl = 0x001;
constexpr int kLaneWidth = 0x010, kHTotal = 0x011, kHSyncStart = 0x012, kHSyncEnd = 0x013;
constexpr int kVActive = 0x014, kVTotal = 0x015, kVSyncStart = 0x016, kVSyncEnd = 0x017;
constexpr int kEventLead = 0x018, kSyncPolarity = 0x019;
constexpr int kTriggerLine = 0x020, kTriggerWidth = 0x024, kTriggerPolarity = 0x028;
constexpr int kCamWidth = 0x030, kCamHeight = 0x031;
constexpr int kMatchControl = 0x00A, kMatchStep = 0x038, kMatchMinCount = 0x039, kMatchClipLow = 0x03A;
constexpr int kMatchClipHigh = 0x03B, kMatchGainMin = 0x03C, kMatchGainMax = 0x03D;

constexpr int kCamBlock = 0x100, kCamStride = 0x20;
constexpr int kYaw = 0x00, kPitch = 0x01, kRoll = 0x02, kPosX = 0x03, kPosY = 0x04, kPosZ = 0x05;
constexpr int kFx = 0x06, kFy = 0x07, kCx = 0x08, kCy = 0x09, kK1 = 0x0A, kK2 = 0x0B, kK3 = 0x0C;
constexpr int kR2Max = 0x0D, kEnable = 0x0E;

constexpr int kBevX = 0x180, kBevY = 0x181, kBevScale = 0x182, kBevRotation = 0x183;
constexpr int kEyeX = 0x188, kEyeY = 0x189, kEyeZ = 0x18A, kViewYaw = 0x18B, kViewPitch = 0x18C;
constexpr int kViewFocal = 0x18D, kBackdrop = 0x18E;
constexpr int kFillRg = 0x190, kFillB = 0x191, kHatchRg = 0x192, kHatchB = 0x193;
constexpr int kUncoveredRg = 0x194, kUncoveredB = 0x195, kOutlineRg = 0x196, kOutlineB = 0x197;
constexpr int kManualGain = 0x198, kOutlineCount = 0x19F, kOutlineVertex = 0x1A0;

constexpr int cam(int c, int field) { return kCamBlock + kCamStride * c + field; }
}  // namespace reg

// register file with every register at its reset value
RegisterFile default_registers();

// named register lookup for case files, -1 if unknown
int register_address(const std::string& name);

// value of a physical quantity in the register's own format; angles in degrees
uint16_t encode_register(int address, double value);
double decode_register(int address, uint16_t raw);

struct Vec3 {
  double x = 0, y = 0, z = 0;
};

inline Vec3 operator+(Vec3 a, Vec3 b) { return {a.x + b.x, a.y + b.y, a.z + b.z}; }
inline Vec3 operator-(Vec3 a, Vec3 b) { return {a.x - b.x, a.y - b.y, a.z - b.z}; }
inline Vec3 operator*(double s, Vec3 a) { return {s * a.x, s * a.y, s * a.z}; }
inline double dot(Vec3 a, Vec3 b) { return a.x * b.x + a.y * b.y + a.z * b.z; }
inline Vec3 cross(Vec3 a, Vec3 b) {
  return {a.y * b.z - a.z * b.y, a.z * b.x - a.x * b.z, a.x * b.y - a.y * b.x};
}

double angle_radians(uint16_t raw);

struct Axes {
  Vec3 right, down, forward;
};

Axes make_axes(uint16_t yaw, uint16_t pitch, uint16_t roll);

struct CameraModel {
  Axes axes;
  Vec3 position;
  double fx = 0, fy = 0, cx = 0, cy = 0, k1 = 0, k2 = 0, k3 = 0, r2max = 0;
  bool enabled = false;
};

CameraModel camera_from_registers(const RegisterFile& regs, int c);

struct ViewModel {
  int lane_width = 0, lines = 0;
  double bev_x = 0, bev_y = 0, bev_scale = 0, bev_rotation = 0;
  Vec3 eye;
  Axes view_axes;
  double focal = 0, backdrop = 0;
};

ViewModel view_from_registers(const RegisterFile& regs);

// world point seen at global column xg and line y, plane 0 ground, 1 backdrop
struct ViewPoint {
  Vec3 point;
  int plane = 0;
  bool valid = true;
};

ViewPoint view_point(const ViewModel& view, double xg, double y);

// continuous output coordinates of a ground point in each view
bool bev_position(const ViewModel& view, Vec3 ground, double& xg, double& y);

uint32_t rgb_register(const RegisterFile& regs, int rg_address);

// outline segments of one view in continuous output coordinates
struct Segment {
  double xa = 0, ya = 0, xb = 0, yb = 0;
};

// edges 0 to 7 bird's-eye, 8 to 15 perspective; false where absent
std::array<bool, 16> outline_segments(const RegisterFile& regs, std::array<Segment, 16>& out);

// Lines an edge covers, its column on line ys and its columns a line. The
// edge is split evenly over the lines it touches, from its upper end.
struct EdgeLines {
  bool en = false;
  int ys = 0, ye = 0;
  double x0 = 0, dx = 0;
};

EdgeLines edge_lines(const Segment& segment, int lines);

}  // namespace svm
