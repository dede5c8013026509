// Lane and display race
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <deque>
#include <map>
#include <unordered_set>

#include "lane_pixel.hpp"
#include "svm_geometry.hpp"
#include "svm_race.hpp"

namespace svm {

namespace {

struct TileKey {
  int cam, x, y;
  bool operator==(const TileKey& o) const { return cam == o.cam && x == o.x && y == o.y; }
};

struct Line {
  bool valid = false;
  TileKey key{0, 0, 0};
  double ready = 0;       // fill complete
  double pinned = 0;      // last parked sample that uses it leaves the FIFO
};

// Set-associative tile store. The sets are split between the cameras and
// indexed by the low bits of tile row and column, as in the RTL. A miss takes
// an invalid way first, then the set's victim, then any other usable way. A
// way is usable once its fill is complete and no parked sample needs it.
class TileCache {
 public:
  explicit TileCache(const CacheShape& shape)
      : ways_(std::max(1, shape.ways)), sets_(std::max(1, shape.sets)),
        lines_(static_cast<size_t>(ways_) * sets_), victim_(sets_, 0) {
    per_camera_ = sets_ % 4 == 0 ? sets_ / 4 : sets_;
    columns_ = 1;
    while (columns_ * columns_ < per_camera_) columns_ *= 2;
    columns_ = std::min(columns_, per_camera_);
    rows_ = per_camera_ / columns_;
  }

  Line* find(const TileKey& key) {
    Line* set = set_of(key);
    for (int w = 0; w < ways_; w++)
      if (set[w].valid && set[w].key == key) return &set[w];
    return nullptr;
  }

  // way to allocate at time now, or nullptr with the time one becomes usable
  Line* allocate(const TileKey& key, double now, double& usable_at) {
    int index = set_index(key);
    Line* set = &lines_[static_cast<size_t>(index) * ways_];
    int chosen = -1;
    for (int w = 0; w < ways_ && chosen < 0; w++)
      if (!set[w].valid) chosen = w;
    usable_at = 1e30;
    for (int step = 0; step < ways_ && chosen < 0; step++) {
      int w = (victim_[index] + step) % ways_;
      double free_at = std::max(set[w].ready, set[w].pinned);
      if (free_at <= now) chosen = w;
      else usable_at = std::min(usable_at, free_at);
    }
    if (chosen < 0) return nullptr;
    victim_[index] = (chosen + 1) % ways_;
    Line* line = &set[chosen];
    line->valid = true;
    line->key = key;
    line->pinned = 0;
    return line;
  }

 private:
  int set_index(const TileKey& key) const {
    int row = ((key.y % rows_) + rows_) % rows_, column = ((key.x % columns_) + columns_) % columns_;
    int base = sets_ % 4 == 0 ? key.cam * per_camera_ : 0;
    return base + row * columns_ + column;
  }
  Line* set_of(const TileKey& key) { return &lines_[static_cast<size_t>(set_index(key)) * ways_]; }

  int ways_, sets_, per_camera_ = 1, columns_ = 1, rows_ = 1;
  std::vector<Line> lines_;
  std::vector<int> victim_;
};

struct Sample {
  int tiles = 0;
  TileKey keys[4];
  bool pass = false, in_range = false;
};

struct LaneState {
  LaneConstants constants;
  std::vector<std::vector<Sample>> strips;  // samples in walk order per strip
  int strip = 0;
  size_t index = 0;
  double now = 0;          // issue time of the next sample
  double last_retire = 0;
  std::deque<double> parked;  // retire times of samples still in the latency FIFO
  std::vector<double> outstanding;
  double fill_port_free = 0;  // the lane writes one fill word a cycle
  bool started = false;
};

}  // namespace

RaceResult run_race(const FrameConstants& constants, unsigned cam_valid, const CacheShape& cache,
                    const RaceClocks& clocks, int strip_lines) {
  RaceResult result;
  result.strip_lines = strip_lines;
  const double cycle = 1 / clocks.lane_hz;
  const double word_time = 1 / clocks.tile_words_per_second;
  const double line_time = clocks.h_total / clocks.pix_hz;
  const double line0 = clocks.event_lead * line_time;
  const int tile_size = cache.tile_words * cache.tile_lines;
  result.strip_seconds = strip_lines * line_time;

  // sample streams in walk order
  std::array<LaneState, 4> lanes;
  std::unordered_set<uint64_t> words_seen;
  std::map<int, long> floor_by_strip;
  for (int k = 0; k < 4; k++) {
    LaneState& lane = lanes[k];
    lane.constants = unpack_lane(constants.lane[k]);
    const LaneConstants& c = lane.constants;
    int strips = (c.lines + strip_lines - 1) / strip_lines;
    lane.strips.resize(strips);
    std::array<LaneSample, 4> samples;
    for (int s = 0; s < strips; s++) {
      for (int xl = 0; xl < c.width; xl++) {
        for (int y = s * strip_lines; y < std::min(c.lines, (s + 1) * strip_lines); y++) {
          int count = pixel_samples(c, xl, y, samples);
          for (int i = 0; i < count; i++) {
            Sample out;
            const LaneSample& in = samples[i];
            out.pass = !in.none;
            result.total_passes += out.pass;
            out.in_range = !in.none && in.proj.in_range;
            if (out.in_range && ((cam_valid >> in.cam) & 1)) {
              int wc = in.proj.ui >> 1, vi = in.proj.vi;
              for (int dy = 0; dy < 2; dy++) {
                for (int dx = 0; dx < 2; dx++) {
                  uint64_t word = uint64_t(k) << 40 | uint64_t(in.cam) << 32 | uint64_t(vi + dy) << 16 |
                                  uint64_t(wc + dx);
                  if (words_seen.insert(word).second) floor_by_strip[s]++;
                  TileKey key{in.cam, (wc + dx) / cache.tile_words, (vi + dy) / cache.tile_lines};
                  bool seen = false;
                  for (int t = 0; t < out.tiles; t++) seen = seen || out.keys[t] == key;
                  if (!seen) out.keys[out.tiles++] = key;
                }
              }
            }
            lane.strips[s].push_back(out);
          }
        }
      }
    }
  }

  // tile demand of the walk, independent of timing
  std::map<int, long> demand_by_strip;
  for (int k = 0; k < 4; k++) {
    TileCache store(cache);
    double unused = 0;
    for (size_t s = 0; s < lanes[k].strips.size(); s++) {
      for (const Sample& sample : lanes[k].strips[s]) {
        for (int t = 0; t < sample.tiles; t++) {
          if (store.find(sample.keys[t]) != nullptr) continue;
          store.allocate(sample.keys[t], 0, unused);
          demand_by_strip[static_cast<int>(s)] += tile_size;
        }
      }
    }
  }
  for (auto& [strip, words] : floor_by_strip) result.floor_worst_strip = std::max(result.floor_worst_strip, words);
  for (auto& [strip, words] : demand_by_strip) {
    result.demand_words += words;
    result.demand_worst_strip = std::max(result.demand_worst_strip, words);
  }

  // display timing; need n is the strip on display
  auto deadline_of = [&](int strip) { return line0 + strip * strip_lines * line_time; };
  auto strip_on_display = [&](double at) {
    return at < line0 + clocks.message_seconds
               ? 0
               : static_cast<int>(std::floor((at - line0 - clocks.message_seconds) / result.strip_seconds));
  };

  // lanes run side by side; the next event is always the lane with the earliest issue time
  std::array<TileCache, 4> caches = {TileCache(cache), TileCache(cache), TileCache(cache), TileCache(cache)};
  double server_free = 0;
  std::vector<StripRecord> records;
  std::map<std::pair<int, int>, StripRecord> open;
  for (int k = 0; k < 4; k++) lanes[k].now = clocks.setup_seconds;

  for (;;) {
    int next = -1;
    for (int k = 0; k < 4; k++) {
      if (lanes[k].strip >= static_cast<int>(lanes[k].strips.size())) continue;
      if (next < 0 || lanes[k].now < lanes[next].now) next = k;
    }
    if (next < 0) break;
    LaneState& lane = lanes[next];
    StripRecord& record = open[{next, lane.strip}];
    const int strips = static_cast<int>(lane.strips.size());

    // A strip starts once its ring slot is free (s <= n + 2). A lane that
    // has to wait only moves its clock and yields, so the shared SRAM queue
    // always sees requests in time order.
    if (lane.index == 0 && !lane.started) {
      lane.started = true;
      double slot_free = lane.strip >= 3 ? deadline_of(lane.strip - 2) + clocks.message_seconds : 0;
      lane.now = std::max(lane.now, slot_free);
      record.lane = next;
      record.strip = lane.strip;
      record.start = lane.now;
      record.deadline = deadline_of(lane.strip) - clocks.message_seconds;
      continue;
    }

    // A need with n > s drops the rest of strip s and seeks to n + 1.
    int shown = strip_on_display(lane.now);
    if (shown > lane.strip) {
      record.dropped = true;
      record.done = lane.now;
      records.push_back(record);
      open.erase({next, lane.strip});
      for (int skipped = lane.strip + 1; skipped <= shown && skipped < strips; skipped++) {
        StripRecord fill;
        fill.lane = next;
        fill.strip = skipped;
        fill.dropped = true;
        fill.start = fill.done = lane.now;
        fill.deadline = deadline_of(skipped) - clocks.message_seconds;
        records.push_back(fill);
      }
      lane.now += (shown + 1 + 3) * cycle;
      lane.strip = shown + 1;
      lane.index = 0;
      lane.started = false;
      continue;
    }

    auto stall_until = [&](double at) {
      record.stall_cycles += std::lround((at - lane.now) / cycle);
      lane.now = at;
    };

    // latency FIFO full
    while (!lane.parked.empty() && lane.parked.front() <= lane.now) lane.parked.pop_front();
    if (lane.parked.size() >= static_cast<size_t>(cache.parked_samples)) {
      stall_until(lane.parked.front());
      continue;
    }

    // Misses are allocated one a cycle in tap order. A sample that finds no
    // free miss slot or no usable way waits and is looked up again, keeping
    // the tiles it has already allocated.
    const Sample& sample = lane.strips[lane.strip][lane.index];
    lane.outstanding.erase(std::remove_if(lane.outstanding.begin(), lane.outstanding.end(),
                                          [&](double f) { return f <= lane.now; }),
                           lane.outstanding.end());
    Line* lines[4] = {nullptr, nullptr, nullptr, nullptr};
    int allocations = 0;
    double wait = 0;
    for (int t = 0; t < sample.tiles && wait == 0; t++) {
      double at = lane.now + allocations * cycle;
      lines[t] = caches[next].find(sample.keys[t]);
      if (lines[t] != nullptr) continue;
      if (lane.outstanding.size() >= static_cast<size_t>(cache.misses_outstanding)) {
        wait = std::max(at, *std::min_element(lane.outstanding.begin(), lane.outstanding.end()));
        break;
      }
      double usable_at = 0;
      lines[t] = caches[next].allocate(sample.keys[t], at, usable_at);
      if (lines[t] == nullptr) {
        wait = std::max(at + cycle, usable_at);
        break;
      }
      double start = std::max(at + cache.request_latency * cycle, server_free);
      server_free = start + tile_size * word_time;
      lines[t]->ready = std::max(server_free + cache.fill_latency * cycle,
                                 lane.fill_port_free + (tile_size + 1) * cycle);
      lane.fill_port_free = lines[t]->ready;
      lane.outstanding.push_back(lines[t]->ready);
      record.tile_words += tile_size;
      allocations++;
    }
    if (wait > 0) {
      stall_until(wait);
      continue;
    }

    double ready = lane.now + allocations * cycle;
    for (int t = 0; t < sample.tiles; t++) ready = std::max(ready, lines[t]->ready);
    double retire = std::max(lane.last_retire + cycle, ready);
    for (int t = 0; t < sample.tiles; t++) lines[t]->pinned = std::max(lines[t]->pinned, retire);
    lane.last_retire = retire;
    lane.parked.push_back(retire);
    record.samples++;
    record.passes += sample.pass;
    record.in_range += sample.in_range;
    lane.now += (1 + allocations) * cycle;

    if (++lane.index == lane.strips[lane.strip].size()) {
      record.done = lane.last_retire + cache.tail_cycles * cycle;
      records.push_back(record);
      open.erase({next, lane.strip});
      lane.strip++;
      lane.index = 0;
      lane.started = false;
    }
  }

  // summary
  std::map<int, long> words_by_strip;
  result.worst_margin = 1e9;
  for (const StripRecord& r : records) {
    double margin = r.deadline - r.done;
    result.worst_margin = std::min(result.worst_margin, margin);
    if (margin < 0 || r.dropped) result.late_strips++;
    result.total_tile_words += r.tile_words;
    words_by_strip[r.strip] += r.tile_words;
    result.worst_strip_busy = std::max(result.worst_strip_busy, (r.done - r.start) * clocks.lane_hz);
  }
  for (auto& [strip, words] : words_by_strip) result.worst_strip_words = std::max(result.worst_strip_words, words);
  std::sort(records.begin(), records.end(), [](const StripRecord& a, const StripRecord& b) {
    return a.strip != b.strip ? a.strip < b.strip : a.lane < b.lane;
  });
  result.strips = std::move(records);
  return result;
}

Latency output_latency(const RegisterFile& regs, double pix_hz) {
  const auto& r = regs.reg;
  double h_total = r[reg::kHTotal], v_total = r[reg::kVTotal];
  double lead = r[reg::kEventLead], v_active = r[reg::kVActive], width = 4.0 * r[reg::kLaneWidth];

  // The pixel enters the read bank at the next swap, a frame after it was
  // written. The lanes render from that event, and the last active pixel of
  // line V_ACTIVE - 1 leaves the pads 5 clocks after its count.
  double clocks = v_total * h_total + (lead + v_active - 1) * h_total + width + 5;
  double limit = 2 * v_total * h_total;
  Latency out;
  out.lines = clocks / h_total;
  out.seconds = clocks / pix_hz;
  out.limit_seconds = limit / pix_hz;
  out.margin_lines = (limit - clocks) / h_total;
  out.largest_lead = static_cast<int>(lead + std::floor(out.margin_lines));
  return out;
}

}  // namespace svm
