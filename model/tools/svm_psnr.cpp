// PSNR of two 8-bit RGB PPM files, whole frame and per half
#include <cstdio>
#include <cstdlib>
#include <exception>

#include "../svm_scene.hpp"

int main(int argc, char** argv) {
  if (argc < 3 || argc > 4) {
    std::fprintf(stderr, "usage: svm_psnr A.ppm B.ppm [MIN_DB]\n");
    return 2;
  }
  try {
    svm::Psnr quality = svm::psnr(svm::read_ppm(argv[1]), svm::read_ppm(argv[2]));
    std::printf("psnr %.2f dB, left %.2f dB, right %.2f dB, max error %.0f, %ld pixels differ\n", quality.whole,
                quality.left, quality.right, quality.max_error, quality.differing);
    if (argc == 4 && quality.whole < std::atof(argv[3])) {
      std::fprintf(stderr, "svm_psnr: below %s dB\n", argv[3]);
      return 1;
    }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "svm_psnr: %s\n", e.what());
    return 1;
  }
  return 0;
}
