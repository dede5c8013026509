// PPM and PGM files, PSNR
#include <cmath>
#include <fstream>
#include <stdexcept>

#include "svm_scene.hpp"

namespace svm {

void write_ppm(const std::string& path, const Image& image) {
  std::ofstream out(path, std::ios::binary);
  if (!out) throw std::runtime_error(path + ": cannot write");
  out << "P6\n" << image.width << " " << image.height << "\n255\n";
  out.write(reinterpret_cast<const char*>(image.rgb.data()), static_cast<std::streamsize>(image.rgb.size()));
  if (!out) throw std::runtime_error(path + ": write failed");
}

Image read_ppm(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error(path + ": cannot open");
  std::string magic;
  int maximum = 0;
  Image image;
  in >> magic >> image.width >> image.height >> maximum;
  if (magic != "P6" || maximum != 255 || image.width <= 0 || image.height <= 0)
    throw std::runtime_error(path + ": not an 8-bit binary PPM");
  in.get();
  image.rgb.resize(static_cast<size_t>(image.width) * image.height * 3);
  in.read(reinterpret_cast<char*>(image.rgb.data()), static_cast<std::streamsize>(image.rgb.size()));
  if (!in) throw std::runtime_error(path + ": short file");
  return image;
}

void write_camera_pgm(const std::string& path, const CameraWords& words, int width, int height) {
  std::ofstream out(path, std::ios::binary);
  if (!out) throw std::runtime_error(path + ": cannot write");
  out << "P5\n" << width << " " << height << "\n255\n";
  for (int j = 0; j < height; j++) {
    for (int i = 0; i < width; i++) {
      uint32_t w = words[static_cast<size_t>(j) * kRowStride + i / 2];
      out.put(static_cast<char>((i & 1) ? (w >> 8) & 0xFF : w >> 24));
    }
  }
}

namespace {

double to_db(double squared_error, double samples) {
  if (squared_error == 0) return 99.0;
  return 10 * std::log10(255.0 * 255.0 * samples / squared_error);
}

}  // namespace

Psnr psnr(const Image& a, const Image& b, const std::vector<uint8_t>* mask) {
  if (a.width != b.width || a.height != b.height || a.rgb.size() != b.rgb.size())
    throw std::runtime_error("psnr: image sizes differ");
  double whole = 0, left = 0, right = 0;
  double count = 0, left_count = 0;
  Psnr out;
  int half = a.width / 2;
  for (int y = 0; y < a.height; y++) {
    for (int x = 0; x < a.width; x++) {
      size_t pixel_index = static_cast<size_t>(y) * a.width + x;
      if (mask && (*mask)[pixel_index]) continue;
      count += 3;
      if (x < half) left_count += 3;
      size_t index = pixel_index * 3;
      double pixel = 0;
      for (int k = 0; k < 3; k++) {
        double d = double(a.rgb[index + k]) - double(b.rgb[index + k]);
        pixel += d * d;
        out.max_error = std::max(out.max_error, std::fabs(d));
      }
      if (pixel > 0) out.differing++;
      whole += pixel;
      (x < half ? left : right) += pixel;
    }
  }
  out.whole = to_db(whole, count);
  out.left = to_db(left, left_count);
  out.right = to_db(right, count - left_count);
  return out;
}

}  // namespace svm
