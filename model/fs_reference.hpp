// Frame setup constants against a double-precision computation of the same geometry
#pragma once
#include <string>

#include "svm_model.hpp"

namespace svm::fs {

struct Precision {
  int samples = 0;                 // pixel and camera pairs compared
  double max_pixel_error = 0;      // source position error in camera pixels
  double max_relative_error = 0;   // |model - double| / |double| of X/Z and Y/Z
  int plane_mismatches = 0;        // ground or backdrop chosen differently, away from the horizon
  int sign_mismatches = 0;         // Z of a visible point not positive in the constants
  double min_visible_z = 0;        // smallest Z of a visible sample, in constant LSBs
  int slope_errors = 0;            // pre-select slope not as specified
  int edge_errors = 0;             // outline edges off by more than the tolerance
  double max_edge_error = 0;       // columns
  std::string first_error;
};

Precision compare_with_double(const RegisterFile& regs, const FrameConstants& k, int grid);

}  // namespace svm::fs
