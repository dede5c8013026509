// Bit-exact model interface
#pragma once
#include <array>
#include <cstdint>
#include <vector>

namespace svm {

constexpr int kRegisters = 0x200;
constexpr int kRowStride = 640;
constexpr int kCamWordsMax = 800 * kRowStride;

// register file by word address, control, setup and page registers
struct RegisterFile {
  std::array<uint16_t, kRegisters> reg{};
};

struct Edge {
  bool en = false;
  int ys = 0, ye = 0;
  int32_t x0 = 0, dx = 0;  // global columns, 16 fraction bits
};

// what frame_setup loads, per lane by the lane constant map of svm_pkg
struct FrameConstants {
  std::array<std::array<int64_t, 256>, 4> lane{};  // 48-bit values, sign-extended
  std::array<Edge, 16> edges{};
  uint32_t fill_rgb = 0, outline_rgb = 0;
};

FrameConstants frame_setup(const RegisterFile& regs);

// camera frame as SRAM data words, line * kRowStride + word, parity not included
using CameraWords = std::vector<uint32_t>;

struct Image {
  int width = 0, height = 0;
  std::vector<uint8_t> rgb;  // 3 bytes a pixel, row major
};

// gains in use of cameras 0 to 3, 10 bits, 512 is one
using Gains = std::array<int, 4>;
constexpr Gains kUnitGains{512, 512, 512, 512};

// one output frame with no underflow; bit c of cam_valid marks camera c complete
Image render_frame(const RegisterFile& regs, const FrameConstants& constants,
                   const std::array<const CameraWords*, 4>& cams, unsigned cam_valid,
                   const Gains& gains = kUnitGains);

}  // namespace svm
