// Lane and display race: per-strip work, tile traffic and finish times
#pragma once
#include <array>
#include <string>
#include <vector>

#include "fs_program.hpp"
#include "svm_model.hpp"

namespace svm {

// order in which the tile server takes the lanes' requests
enum class ReadOrder { kArrival, kRoundRobin, kUrgentFirst, kEarliestStrip };

// Defaults are the organisation of rtl/tile_cache.sv and the stages around it.
struct CacheShape {
  int tile_words = 2;          // words across a tile (4 pixels)
  int tile_lines = 4;
  int sets = 64;               // in each of the 4 classes (tile row and column parity)
  int ways = 4;
  // sram_clk cycles that tile_server spends on a tile beside its reads: 2 in
  // release 2.2 (the pick and the header), 1 with reads back to back and the
  // header as its own queue entry, 0 with the header beside the first word
  int server_extra_cycles = 0;
  int misses_outstanding = 8;
  int parked_samples = 128;    // latency FIFO
  int request_latency = 9;     // lane cycles from allocation until the tile server can start the tile
  int fill_latency = 18;       // lane cycles from the last word leaving the SRAM queue to the pop it allows
  int front_cycles = 43;       // ray_gen issue to C2 after a start, a seek or a held strip
  int tail_cycles = 27;        // pop from the latency FIFO to the ring write
  int front_queue = 4;         // samples that project holds ahead of C2
  std::array<int, 4> fill_words = {2, 2, 2, 2};  // fill words a lane writes in a cycle
  ReadOrder read_order = ReadOrder::kUrgentFirst;
  bool set_rotation = true;    // a rotation for every set, else one for every class
  bool urgent_level = true;    // a lane's level makes its queued requests urgent too
  bool drop_shown = true;      // a lane drops a strip that is on display, else once it has passed
  int drop_seek = 2;           // strips past the one on display that a drop seeks to, 2 stopping at the last
  bool hold_report = true;     // the done of a seek's strip t waits for the need of t - 1
  bool seek_urgent = false;    // a strip sought to is urgent at once, else once it is at most n + 1
  // A second need message at line 0 marks strip 0 on display, so a lane still
  // on it drops it there instead of at n = 1 (line 8).
  bool drop_strip0_at_line0 = false;
};

// lane cycles lost at the start of one lane-strip, to force a drop
struct StripStall {
  int lane = 0, strip = 0;
  double cycles = 0;
};

struct RaceClocks {
  double lane_hz = 0.75 * 90e6;
  // The margin is taken on the sram_clk cycles of tile_server, which reads a
  // tile in its words and server_extra_cycles more, as server-test measures.
  double sram_hz = 0.75 * 125e6;
  double tile_words_per_second = 0;  // shared by the four lanes; 0 takes it from sram_hz and the tile's cycles
  double pix_hz = 74.25e6;
  int h_total = 2200, event_lead = 16;  // svm_race takes both from each frame's registers
  // go to lane_start: one slot a cycle and 13 cycles of drain and start
  double setup_seconds = (fs::kProgramSlots + 13) / (0.75 * 90e6);
  // A pending flip copies the shadow page before go (256 reg_clk cycles), and
  // the event and go each cross one toggle handshake.
  double flip_seconds = 256 / 25e6 + 2 * 0.2e-6;
  double message_seconds = 0.2e-6;              // a done or need message through its handshake
  // ray_gen counts of "Ray stepping", which its strip test measures: start to
  // the first sample 21V + 11 with V values, last pixel of a strip to the
  // first of the next, and a seek to strip t in 2t + 13
  std::array<int, 4> table_cycles = {263, 263, 536, 536};
  std::array<int, 4> strip_change_cycles = {4, 4, 4, 4};
  std::array<int, 4> seek_cycles = {13, 13, 13, 13};
  int pixel_cycles = 2;  // ray_gen issues a pixel at most every this many cycles
  std::vector<StripStall> stalls;
};

struct StripRecord {
  int lane = 0, strip = 0;
  long samples = 0, passes = 0, in_range = 0, tile_words = 0, stall_cycles = 0;
  double lane_cycles = 0;                    // lane term of the supported range
  double share_cycles = 0;                   // the part of it that waits for other lanes' tiles add
  long demand_words = 0;                     // tile words of the lane-strip with nothing dropped
  double start = 0, done = 0, deadline = 0;  // seconds from the frame event
  double report = 0;                         // the done message leaves the lane
  bool dropped = false;                      // dropped or sought past by the lane
  bool fill = false;                         // the display chose fill
  bool stale = false;                        // the display showed a slot that holds another strip
};

struct RaceResult {
  int strip_lines = 8;
  std::vector<StripRecord> strips;
  long late_strips = 0;            // dropped or reported after the deadline
  long stale_strips = 0;           // shown from a slot that holds another strip
  double worst_margin = 0;        // seconds, smallest deadline - done
  double strip_seconds = 0;       // display time of one strip
  long total_passes = 0;          // pre-select passes of the whole frame, dropped strips included
  long demand_words = 0;           // tile words of the frame with no strip dropped
  long demand_worst_strip = 0;     // the same for the worst strip index, four lanes
  long lane_demand_worst_strip = 0;  // the same for one lane's part of a strip, worst lane and strip
  double lane_cycles_worst_strip = 0;  // lane term of the supported range, worst lane and strip
  int lane_cycles_lane = 0, lane_cycles_strip = 0;  // where it is
  long floor_worst_strip = 0;      // tap words first needed in a strip, worst strip index: no cache does better
  double ring_load = 0;            // tile words over the reads that the ring allows, worst run of strips
  int ring_first = 0, ring_last = 0;  // that run
  long total_tile_words = 0;
  long worst_strip_words = 0;     // tile words of one strip index over the four lanes
  double worst_strip_busy = 0;    // lane cycles, done - start of the slowest strip
  long victim_stalls = 0;         // lane cycles a sample waited in C2 because every way was pinned
  long slot_stalls = 0;           // the same for a free miss slot
};

// The supported view range depends on the view registers and the cache alone,
// so its rates are fixed here and not taken from a run's clocks.
struct ViewRange {
  double words_per_second = 320e6 / 4;  // the requirements' tile reads
  double lane_hz = 0.75 * 90e6;        // the bar's lane clock
  int event_lead_min = 11;             // lines, the interface's lower bound on EVENT_LEAD
  bool block_pixels = false;           // blocks of the latency FIFO's depth in pixels, else in samples
  bool share_every_strip = true;       // waits for the other lanes on every strip, else on strip 0 alone
};

// tile words a second that the read queue gives the four lanes
double read_rate(const CacheShape& cache, const RaceClocks& clocks);

// the organisation of release 2.2: 16-word tiles in 18 cycles, lanes 2 and 3 one fill word a cycle
CacheShape release22_shape();

RaceResult run_race(const FrameConstants& constants, unsigned cam_valid, const CacheShape& cache,
                    const RaceClocks& clocks, int strip_lines, const ViewRange& range = ViewRange());

// limits of the supported view range that a view is beyond, 0 for a view inside
enum RangeExcess : unsigned { kOverWords = 1, kOverLaneTerm = 2, kUnderEventLead = 4 };
unsigned range_excess(const RaceResult& result, const ViewRange& range, int event_lead);
std::string range_excess_name(unsigned excess);

// Seconds to spare at line 0 for a strip 0 at the range's lane limit when
// EVENT_LEAD is at its lower bound
double strip0_spare(const CacheShape& cache, const RaceClocks& clocks, const ViewRange& range, int lane,
                    int strip_lines = 8);

// Tile row and column in tiles, camera
struct TileKey {
  int cam = 0, x = 0, y = 0;
  bool operator==(const TileKey& o) const { return cam == o.cam && x == o.x && y == o.y; }
};

// Tags and replacement of one lane's cache. A tile's class is its row and
// column parity, each class has its own sets, and each set a 2-bit rotation
// that moves to the way after the one it last allocated.
class TileStore {
 public:
  struct Way {
    bool valid = false;
    TileKey key;
    long pin = -1;  // pin generation of the last sample that parked with it, -1 for none
  };

  explicit TileStore(const CacheShape& shape);
  static int class_of(const TileKey& key) { return 2 * (key.y & 1) + (key.x & 1); }
  int set_of(const TileKey& key) const;
  Way* ways_of(const TileKey& key);
  int find(const TileKey& key);
  // lowest invalid way, else the first way not in pinned counting from the rotation, else -1
  int victim(const TileKey& key, unsigned pinned) const;
  void install(const TileKey& key, int way);
  int ways() const { return ways_; }

 private:
  int ways_, sets_;
  bool set_rotation_;
  std::vector<Way> lines_;
  std::vector<int> rotation_;
};

// Worst latency from a camera pixel written just after the swap to the end of
// the last active line that can use it, in display lines and seconds.
struct Latency {
  double lines = 0, seconds = 0, limit_seconds = 0, margin_lines = 0;
  int largest_lead = 0;  // EVENT_LEAD that still meets the limit
};

Latency output_latency(const RegisterFile& regs, double pix_hz);

}  // namespace svm
