// Lane and display race
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <deque>
#include <map>

#include "lane_pixel.hpp"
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
  double ready = 0;
  long used = 0;
};

// set-associative tile store with LRU replacement
class TileCache {
 public:
  TileCache(const CacheShape& shape)
      : ways_(shape.ways), sets_(std::max(1, shape.capacity_words / (shape.tile_words * shape.tile_lines) / shape.ways)),
        lines_(static_cast<size_t>(ways_) * sets_) {}

  Line* find(const TileKey& key) {
    Line* set = &lines_[static_cast<size_t>(set_of(key)) * ways_];
    for (int w = 0; w < ways_; w++)
      if (set[w].valid && set[w].key == key) return &set[w];
    return nullptr;
  }

  Line* victim(const TileKey& key) {
    Line* set = &lines_[static_cast<size_t>(set_of(key)) * ways_];
    Line* best = &set[0];
    for (int w = 0; w < ways_; w++) {
      if (!set[w].valid) return &set[w];
      if (set[w].used < best->used) best = &set[w];
    }
    return best;
  }

 private:
  int set_of(const TileKey& key) const { return (key.x + 3 * key.y + 11 * key.cam) % sets_; }

  int ways_, sets_;
  std::vector<Line> lines_;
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
  long use_counter = 0;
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
  result.strip_seconds = strip_lines * line_time;

  // sample streams in walk order
  std::array<LaneState, 4> lanes;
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
    long counter = 0;
    for (size_t s = 0; s < lanes[k].strips.size(); s++) {
      for (const Sample& sample : lanes[k].strips[s]) {
        for (int t = 0; t < sample.tiles; t++) {
          Line* line = store.find(sample.keys[t]);
          if (line == nullptr) {
            line = store.victim(sample.keys[t]);
            line->valid = true;
            line->key = sample.keys[t];
            demand_by_strip[static_cast<int>(s)] += cache.tile_words * cache.tile_lines;
          }
          line->used = ++counter;
        }
      }
    }
  }
  for (auto& [strip, words] : demand_by_strip) {
    result.demand_words += words;
    result.demand_worst_strip = std::max(result.demand_worst_strip, words);
  }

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
    const LaneConstants& c = lane.constants;
    StripRecord& record = open[{next, lane.strip}];

    // A strip starts once its ring slot is free, three strips behind the
    // display. A lane that has to wait only moves its clock and yields, so
    // the shared SRAM queue always sees requests in time order.
    if (lane.index == 0 && !lane.started) {
      lane.started = true;
      double slot_free = lane.strip >= 3 ? line0 + (lane.strip - 2) * strip_lines * line_time : 0;
      lane.now = std::max(lane.now, slot_free);
      record.lane = next;
      record.strip = lane.strip;
      record.start = lane.now;
      record.deadline = line0 + lane.strip * strip_lines * line_time + c.base / clocks.pix_hz;
      continue;
    }

    // The display has passed this strip, so the lane drops it and jumps to
    // the strip on display next, as the RTL does on a newer need.
    if (lane.now > record.deadline) {
      record.dropped = true;
      record.done = lane.now;
      records.push_back(record);
      open.erase({next, lane.strip});
      int strips = static_cast<int>(lane.strips.size());
      int jump = lane.strip + 1;
      while (jump < strips && line0 + jump * strip_lines * line_time + c.base / clocks.pix_hz < lane.now) {
        StripRecord skipped;
        skipped.lane = next;
        skipped.strip = jump;
        skipped.dropped = true;
        skipped.start = skipped.done = lane.now;
        skipped.deadline = line0 + jump * strip_lines * line_time + c.base / clocks.pix_hz;
        records.push_back(skipped);
        jump++;
      }
      lane.strip = jump;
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

    // misses, one slot each; a sample that finds no free slot waits and is looked up again
    const Sample& sample = lane.strips[lane.strip][lane.index];
    lane.outstanding.erase(std::remove_if(lane.outstanding.begin(), lane.outstanding.end(),
                                          [&](double f) { return f <= lane.now; }),
                           lane.outstanding.end());
    double ready = lane.now + cycle;
    bool waiting = false;
    for (int t = 0; t < sample.tiles && !waiting; t++) {
      Line* line = caches[next].find(sample.keys[t]);
      if (line == nullptr) {
        if (lane.outstanding.size() >= static_cast<size_t>(cache.misses_outstanding)) {
          waiting = true;
          break;
        }
        int words = cache.tile_words * cache.tile_lines;
        double start = std::max(lane.now, server_free);
        server_free = start + words * word_time;
        line = caches[next].victim(sample.keys[t]);
        line->valid = true;
        line->key = sample.keys[t];
        line->ready = server_free + cache.fill_latency * cycle;
        lane.outstanding.push_back(line->ready);
        record.tile_words += words;
      }
      line->used = ++lane.use_counter;
      ready = std::max(ready, line->ready);
    }
    if (waiting) {
      stall_until(*std::min_element(lane.outstanding.begin(), lane.outstanding.end()));
      continue;
    }

    double retire = std::max(lane.last_retire + cycle, ready);
    lane.last_retire = retire;
    lane.parked.push_back(retire);
    record.samples++;
    record.passes += sample.pass;
    record.in_range += sample.in_range;
    lane.now += cycle;

    if (++lane.index == lane.strips[lane.strip].size()) {
      record.done = lane.last_retire;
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

}  // namespace svm
