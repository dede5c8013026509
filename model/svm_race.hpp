// Lane and display race: per-strip work, tile traffic and finish times
#pragma once
#include <array>
#include <string>
#include <vector>

#include "svm_model.hpp"

namespace svm {

struct CacheShape {
  int tile_words = 4;          // words across a tile (8 pixels)
  int tile_lines = 4;
  int capacity_words = 8192;   // 4 banks of 2,048 words
  int ways = 4;
  int misses_outstanding = 4;
  int parked_samples = 32;     // latency FIFO
  int fill_latency = 14;       // lane cycles from the last word leaving the queue to use
};

struct RaceClocks {
  double lane_hz = 0.75 * 90e6;
  double tile_words_per_second = 0.75 * 0.70 * 125e6;  // shared by the four lanes
  double pix_hz = 74.25e6;
  int h_total = 2200, event_lead = 16;
  double setup_seconds = 2000 / 90e6;  // frame_setup before the lanes start
};

struct StripRecord {
  int lane = 0, strip = 0;
  long samples = 0, passes = 0, in_range = 0, tile_words = 0, stall_cycles = 0;
  double start = 0, done = 0, deadline = 0;  // seconds from the frame event
  bool dropped = false;                      // shown as fill
};

struct RaceResult {
  int strip_lines = 8;
  std::vector<StripRecord> strips;
  long late_strips = 0;            // dropped or done after the deadline
  double worst_margin = 0;        // seconds, smallest deadline - done
  double strip_seconds = 0;       // display time of one strip
  long total_passes = 0;          // pre-select passes of the whole frame, dropped strips included
  long demand_words = 0;           // tile words of the frame with no strip dropped
  long demand_worst_strip = 0;     // the same for the worst strip index, four lanes
  long total_tile_words = 0;
  long worst_strip_words = 0;     // tile words of one strip index over the four lanes
  double worst_strip_busy = 0;    // lane cycles, done - start of the slowest strip
};

RaceResult run_race(const FrameConstants& constants, unsigned cam_valid, const CacheShape& cache,
                    const RaceClocks& clocks, int strip_lines);

}  // namespace svm
