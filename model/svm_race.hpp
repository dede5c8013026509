// Lane and display race: per-strip work, tile traffic and finish times
#pragma once
#include <array>
#include <string>
#include <vector>

#include "svm_model.hpp"

namespace svm {

// Defaults are the organisation of rtl/tile_cache.sv.
struct CacheShape {
  int tile_words = 8;          // words across a tile (16 pixels)
  int tile_lines = 8;
  int sets = 64;               // a quarter of them per camera
  int ways = 2;
  int misses_outstanding = 4;
  int parked_samples = 128;    // latency FIFO
  int request_latency = 6;     // lane cycles from allocation until the tile server can start the tile
  int fill_latency = 14;       // lane cycles from the last word leaving the SRAM queue to use
  int tail_cycles = 32;        // last sample out of the cache to its pixel in the ring
};

struct RaceClocks {
  double lane_hz = 0.75 * 90e6;
  double tile_words_per_second = 0.75 * 0.70 * 125e6;  // shared by the four lanes
  double pix_hz = 74.25e6;
  int h_total = 2200, event_lead = 16;
  double setup_seconds = 3983 / (0.75 * 90e6);  // go to lane_start in frame_setup
  double message_seconds = 0.2e-6;              // a done or need message through its handshake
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
  long floor_worst_strip = 0;      // tap words first needed in a strip, worst strip index: no cache does better
  long total_tile_words = 0;
  long worst_strip_words = 0;     // tile words of one strip index over the four lanes
  double worst_strip_busy = 0;    // lane cycles, done - start of the slowest strip
};

RaceResult run_race(const FrameConstants& constants, unsigned cam_valid, const CacheShape& cache,
                    const RaceClocks& clocks, int strip_lines);

// Worst latency from a camera pixel written just after the swap to the end of
// the last active line that can use it, in display lines and seconds.
struct Latency {
  double lines = 0, seconds = 0, limit_seconds = 0, margin_lines = 0;
  int largest_lead = 0;  // EVENT_LEAD that still meets the limit
};

Latency output_latency(const RegisterFile& regs, double pix_hz);

}  // namespace svm
