// Lane and display race
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <deque>
#include <map>
#include <stdexcept>
#include <unordered_set>

#include "lane_pixel.hpp"
#include "svm_geometry.hpp"
#include "svm_race.hpp"

namespace svm {

TileStore::TileStore(const CacheShape& shape)
    : ways_(std::clamp(shape.ways, 1, 32)), sets_(std::max(1, shape.sets)), set_rotation_(shape.set_rotation),
      lines_(static_cast<size_t>(4) * sets_ * ways_), rotation_(static_cast<size_t>(4) * sets_) {}

int TileStore::set_of(const TileKey& key) const { return (key.x / 2 + 3 * (key.y / 2) + 11 * key.cam) % sets_; }

TileStore::Way* TileStore::ways_of(const TileKey& key) {
  return &lines_[(static_cast<size_t>(class_of(key)) * sets_ + set_of(key)) * ways_];
}

int TileStore::find(const TileKey& key) {
  const Way* set = ways_of(key);
  for (int w = 0; w < ways_; w++)
    if (set[w].valid && set[w].key == key) return w;
  return -1;
}

int TileStore::victim(const TileKey& key, unsigned pinned) const {
  const Way* set = &lines_[(static_cast<size_t>(class_of(key)) * sets_ + set_of(key)) * ways_];
  for (int w = 0; w < ways_; w++)
    if (!set[w].valid) return w;
  int rotation = rotation_[class_of(key) * sets_ + (set_rotation_ ? set_of(key) : 0)];
  for (int step = 0; step < ways_; step++) {
    int w = (rotation + step) % ways_;
    if (!((pinned >> w) & 1)) return w;
  }
  return -1;
}

void TileStore::install(const TileKey& key, int way) {
  Way& line = ways_of(key)[way];
  line.valid = true;
  line.key = key;
  line.pin = -1;
  if (set_rotation_) rotation_[class_of(key) * sets_ + set_of(key)] = (way + 1) % ways_;
  else rotation_[class_of(key) * sets_] = (rotation_[class_of(key) * sets_] + 1) % ways_;
}

double read_rate(const CacheShape& cache, const RaceClocks& clocks) {
  if (clocks.tile_words_per_second > 0) return clocks.tile_words_per_second;
  double words = cache.tile_words * cache.tile_lines;
  return clocks.sram_hz * words / (words + cache.server_extra_cycles);
}

CacheShape release22_shape() {
  CacheShape shape;
  shape.tile_words = 4;
  shape.sets = 32;
  shape.server_extra_cycles = 2;
  shape.fill_words = {2, 2, 1, 1};
  return shape;
}

namespace {

struct Sample {
  int tiles = 0;
  TileKey keys[4];
  bool pass = false, in_range = false, fetch = false;
  bool first = false;  // first sample of its pixel
};

struct Parked {
  double enter = 0;
  int need = -1;  // the fill that the sample waits for, -1 for none
  double pop = 0;
};

struct LaneState {
  LaneConstants constants;
  std::vector<std::vector<Sample>> strips;  // samples in walk order per strip
  int strip = 0;
  size_t index = 0;
  bool started = false;      // the current strip has begun
  bool in_c2 = false;        // the current sample sits in C2
  double arrival = 0;        // its first cycle there
  double pixel_issue = -1e30;  // the first sample of the current pixel left ray_gen
  double issue_last = -1e30;   // the previous sample left ray_gen
  bool restarted = true;       // ray_gen starts afresh at lane.now: a start, a seek or a held strip
  double hold_until = 0;       // a done message leaves no sooner
  int sought = -1;             // the strip of the last seek after a drop
  std::deque<double> entries;  // C2 entries of the samples still counted against the queue
  int allocations = 0;       // its allocations so far
  double now = 0;            // next event of this lane
  double fill_port_free = 0;  // the lane writes fill_words words a cycle and a header cycle a tile
  std::vector<int> slots;     // fills held by the busy miss slots

  // Fills in allocation order. A fill's time is known once the read queue has
  // started its tile, which the queue decides in time order.
  std::vector<double> fill_done;

  // Latency FIFO. A pop is known once the fill it waits for is, and pops are
  // resolved in order; pop_chain is the latest resolved pop.
  std::deque<Parked> parked;
  long parked_front = 0;      // sequence number of parked.front()
  long parked_next = 0;       // sequence number of the next sample to park
  long resolved_next = 0;     // first sample whose pop is unknown
  double pop_chain = -1e30;
  std::deque<std::pair<long, size_t>> open_done;  // strip records that wait for a pop

  // pin generation in effect from gen_start, and the cycle of the next turn,
  // unknown while gen_wait is the sample whose pop it waits for
  long generation = 0;
  double gen_start = 0, gen_end = 0;
  long gen_wait = -1;

  // A lane waits while its next step needs a fill or pop that is unknown.
  bool waiting = false;
  int wait_fill = -1;
  long wait_pop = -1;
};

// a tile request in a lane's queue to the tile server
struct ReadRequest {
  double arrival = 0;
  bool urgent = false;
  int strip = 0;
  int fill = 0;
};

}  // namespace

RaceResult run_race(const FrameConstants& constants, unsigned cam_valid, const CacheShape& cache,
                    const RaceClocks& clocks, int strip_lines, const ViewRange& range) {
  RaceResult result;
  result.strip_lines = strip_lines;
  const double cycle = 1 / clocks.lane_hz;
  const double eps = 0.01 * cycle;
  const double word_time = 1 / read_rate(cache, clocks);
  const double line_time = clocks.h_total / clocks.pix_hz;
  const double line0 = clocks.event_lead * line_time;
  const int tile_size = cache.tile_words * cache.tile_lines;
  result.strip_seconds = strip_lines * line_time;

  // sample streams in walk order, tiles in class order as C2 allocates them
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
            out.first = i == 0;
            out.pass = !in.none;
            result.total_passes += out.pass;
            out.in_range = !in.none && in.proj.in_range;
            out.fetch = out.in_range && ((cam_valid >> in.cam) & 1);
            if (out.fetch) {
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
              // the tiles of a sample form a 2x2 block, one in each class at most
              TileKey ordered[4];
              int count_ordered = 0;
              for (int cls = 0; cls < 4; cls++)
                for (int t = 0; t < out.tiles; t++)
                  if (TileStore::class_of(out.keys[t]) == cls) ordered[count_ordered++] = out.keys[t];
              std::copy(ordered, ordered + count_ordered, out.keys);
            }
            lane.strips[s].push_back(out);
          }
        }
      }
    }
  }

  // Tile demand of the walk and the lane term, independent of timing. A lane
  // overlaps its fills with the pixel pace only as far as its latency FIFO
  // reaches, so we split the strip into blocks of that many samples and let
  // each block take the longer of the two. A tile costs its header and data
  // cycles on the fill port, and never less than the range's read rate allows.
  struct Block {
    long tiles = 0, pace = 0;
  };
  std::map<int, long> demand_by_strip;
  std::array<std::vector<double>, 4> lane_cycles;
  std::array<std::vector<std::vector<Block>>, 4> blocks;
  std::array<std::vector<long>, 4> strip_tiles;
  std::array<double, 4> tile_cycles = {0, 0, 0, 0};
  const double read_cycles = tile_size / range.words_per_second * range.lane_hz;
  for (int k = 0; k < 4; k++) {
    TileStore store(cache);
    const int port_cycles = (tile_size + cache.fill_words[k] - 1) / cache.fill_words[k] + 1;
    tile_cycles[k] = std::max<double>(port_cycles, read_cycles);
    for (size_t s = 0; s < lanes[k].strips.size(); s++) {
      std::vector<Block> strip_blocks(1);
      long tiles = 0, pixels = 0, samples = 0;
      int pixel_samples = 0;
      for (const Sample& sample : lanes[k].strips[s]) {
        bool full = range.block_pixels ? sample.first && pixels > 0 && pixels % cache.parked_samples == 0
                                       : samples > 0 && samples % cache.parked_samples == 0;
        if (full) strip_blocks.emplace_back();
        Block& block = strip_blocks.back();
        samples++;
        if (sample.first) {
          pixels++;
          pixel_samples = 0;
          block.pace += clocks.pixel_cycles;
        }
        if (++pixel_samples > clocks.pixel_cycles) block.pace++;
        for (int t = 0; t < sample.tiles; t++) {
          if (store.find(sample.keys[t]) >= 0) continue;
          store.install(sample.keys[t], store.victim(sample.keys[t], 0));
          block.tiles++;
          tiles++;
        }
      }
      double cycles = 0;
      for (const Block& block : strip_blocks)
        cycles += std::max(block.tiles * tile_cycles[k], static_cast<double>(block.pace));
      lane_cycles[k].push_back(cycles);
      blocks[k].push_back(std::move(strip_blocks));
      strip_tiles[k].push_back(tiles);
      demand_by_strip[static_cast<int>(s)] += tiles * tile_size;
      result.lane_demand_worst_strip = std::max(result.lane_demand_worst_strip, tiles * tile_size);
    }
  }

  // Reads of the other lanes. A lane whose strip is due shares the tile
  // server round robin with the other lanes that are due, so each of its
  // tiles can wait for one tile of each of them. After line 0 those are the
  // lanes on the same strip. Before line 8 strips 0 and 1 are both due, and
  // strip 0 must end by line 0, so its share counts the others' tiles of
  // both. We place the waits in the blocks where they cost most: a block
  // takes one more tile time for each wait beyond its slack, the amount by
  // which its own term exceeds its tiles at the read rate.
  std::array<std::vector<double>, 4> share_cycles;
  for (int k = 0; k < 4; k++) {
    for (size_t s = 0; s < lane_cycles[k].size(); s++) {
      long own = strip_tiles[k][s], waits = 0;
      int sharing = 0;
      for (int j = 0; j < 4 && (s == 0 || range.share_every_strip); j++) {
        if (j == k) continue;
        long other = s < strip_tiles[j].size() ? strip_tiles[j][s] : 0;
        if (s == 0 && range.share_every_strip && strip_tiles[j].size() > 1) other += strip_tiles[j][1];
        waits += std::min(other, own);
        sharing += other > 0;
      }
      double share = 0;
      if (!range.share_every_strip) {
        share = waits * read_cycles;
      } else {
        // fractional fill of each block up to one wait per own tile per lane
        std::vector<std::pair<double, double>> room;  // cost of a wait, waits that fit
        for (const Block& block : blocks[k][s]) {
          if (!block.tiles || !sharing) continue;
          double fit = static_cast<double>(sharing) * block.tiles;
          double own_cycles = std::max(block.tiles * tile_cycles[k], static_cast<double>(block.pace));
          double gain = std::max(0.0, (block.tiles + fit) * read_cycles - own_cycles);
          if (gain > 0) room.emplace_back(gain / fit, fit);
        }
        std::sort(room.begin(), room.end(), std::greater<>());
        double left = static_cast<double>(waits);
        for (auto& [cost, fit] : room) {
          double used = std::min(fit, left);
          share += cost * used;
          left -= used;
          if (left <= 0) break;
        }
      }
      share_cycles[k].push_back(share);
      lane_cycles[k][s] += share;
    }
  }
  for (int k = 0; k < 4; k++) {
    for (size_t s = 0; s < lane_cycles[k].size(); s++) {
      if (lane_cycles[k][s] <= result.lane_cycles_worst_strip) continue;
      result.lane_cycles_worst_strip = lane_cycles[k][s];
      result.lane_cycles_lane = k;
      result.lane_cycles_strip = static_cast<int>(s);
    }
  }
  for (auto& [strip, words] : floor_by_strip) result.floor_worst_strip = std::max(result.floor_worst_strip, words);
  for (auto& [strip, words] : demand_by_strip) {
    result.demand_words += words;
    result.demand_worst_strip = std::max(result.demand_worst_strip, words);
  }

  // display timing; need n is the strip on display
  auto deadline_of = [&](int strip) { return line0 + strip * strip_lines * line_time; };

  // Ring bound. Every strip from a to b starts once strip a - 2 is on display
  // and must end by the deadline of b, so their tile words must fit the reads
  // of that time, whatever the read order. A load above 1 cannot meet the bar.
  int last_strip = demand_by_strip.empty() ? -1 : demand_by_strip.rbegin()->first;
  for (int a = 0; a <= last_strip; a++) {
    double start = a >= 3 ? deadline_of(a - 2) + clocks.message_seconds : clocks.flip_seconds + clocks.setup_seconds;
    long words = 0;
    for (int b = a; b <= last_strip; b++) {
      auto it = demand_by_strip.find(b);
      words += it == demand_by_strip.end() ? 0 : it->second;
      double reads = (deadline_of(b) - clocks.message_seconds - start) * read_rate(cache, clocks);
      double load = words / reads;
      if (load > result.ring_load) {
        result.ring_load = load;
        result.ring_first = a;
        result.ring_last = b;
      }
    }
  }
  auto strip_on_display = [&](double at) {
    return at < line0 + clocks.message_seconds
               ? 0
               : static_cast<int>(std::floor((at - line0 - clocks.message_seconds) / result.strip_seconds));
  };

  // Pin generations. A generation turns over once every sample parked
  // before the last turn has left, and in every cycle while none is waiting.
  // With no sample parking in between, the turn after next is one cycle
  // after the next, so a gap of any length is stepped over at once. While the
  // youngest pop is unknown the turn waits for it, which is later than any
  // cycle that a lane can ask about.
  const double unknown = 1e300;
  auto youngest_pop = [&](const LaneState& lane) {
    return lane.resolved_next == lane.parked_next ? lane.pop_chain : unknown;
  };
  auto advance_generation = [&](LaneState& lane, double at) {
    if (at + eps < lane.gen_end) return;
    lane.generation++;
    lane.gen_start = lane.gen_end;
    double young = youngest_pop(lane);
    if (young >= unknown) {
      lane.gen_end = unknown;
      lane.gen_wait = lane.parked_next - 1;
      return;
    }
    lane.gen_end = std::max(lane.gen_start, young) + cycle;
    if (at + eps < lane.gen_end) return;
    long turns = static_cast<long>(std::floor((at - lane.gen_end) / cycle + 0.01)) + 1;
    lane.generation += turns;
    lane.gen_start = lane.gen_end + (turns - 1) * cycle;
    lane.gen_end = lane.gen_start + cycle;
  };

  // A 4-bit stamp pins its way while it equals the generation or the one
  // before. It aliases after 16 turns, which pins a way for a while longer.
  auto is_pinned = [](long stamp, long generation) {
    return stamp >= 0 && ((generation - stamp) & 15) <= 1;
  };

  std::array<TileStore, 4> caches = {TileStore(cache), TileStore(cache), TileStore(cache), TileStore(cache)};
  std::vector<StripRecord> records;
  std::map<std::pair<int, int>, StripRecord> open;
  for (int k = 0; k < 4; k++) {
    LaneState& lane = lanes[k];
    double go = clocks.flip_seconds + clocks.setup_seconds;
    lane.now = go + (clocks.table_cycles[k] + cache.front_cycles) * cycle;
    lane.gen_start = go;
    lane.gen_end = lane.gen_start + cycle;
  }

  // Pops in order, as far as the fills allow, and whatever waited for them
  bool woken = false;
  auto resolve_pops = [&](LaneState& lane) {
    while (lane.resolved_next < lane.parked_next) {
      Parked& entry = lane.parked[lane.resolved_next - lane.parked_front];
      double fill = entry.need >= 0 ? lane.fill_done[entry.need] : -1e30;
      if (fill < 0 && entry.need >= 0) break;
      entry.pop = std::max({lane.pop_chain + cycle, entry.enter + 4 * cycle, fill});
      lane.pop_chain = entry.pop;
      if (lane.gen_wait == lane.resolved_next) {
        lane.gen_end = std::max(lane.gen_start, entry.pop) + cycle;
        lane.gen_wait = -1;
      }
      while (!lane.open_done.empty() && lane.open_done.front().first == lane.resolved_next) {
        records[lane.open_done.front().second].done = entry.pop + cache.tail_cycles * cycle;
        lane.open_done.pop_front();
      }
      lane.resolved_next++;
    }
    if (lane.waiting && ((lane.wait_fill >= 0 && lane.fill_done[lane.wait_fill] >= 0) ||
                         (lane.wait_pop >= 0 && lane.wait_pop < lane.resolved_next))) {
      lane.waiting = false;
      woken = true;
      lane.wait_fill = -1;
      lane.wait_pop = -1;
    }
  };
  auto wait_for_fill = [&](LaneState& lane, int fill) {
    lane.waiting = true;
    lane.wait_fill = fill;
  };
  auto wait_for_pop = [&](LaneState& lane, long seq) {
    lane.waiting = true;
    lane.wait_pop = seq;
  };
  auto pop_of = [&](const LaneState& lane, long seq) {
    return seq < lane.resolved_next ? lane.parked[seq - lane.parked_front].pop : unknown;
  };

  // The read queue. The tile server starts a tile once it is free and a lane
  // has a request; it takes urgent requests first, then the lanes round
  // robin, or every request in arrival order for the model's first form. A
  // choice is made only once no lane can still send a request that arrives
  // before it.
  std::array<std::deque<ReadRequest>, 4> read_queue;
  double server_free = 0;
  int server_last = 3;
  // It stops when a lane wakes, because that lane may send requests again.
  auto serve = [&](double horizon) {
    woken = false;
    while (!woken) {
      double first = unknown;
      for (int k = 0; k < 4; k++)
        if (!read_queue[k].empty()) first = std::min(first, read_queue[k].front().arrival);
      if (first >= unknown) return;
      double start = std::max(server_free, first);
      if (start > horizon - eps) return;
      unsigned ready = 0, urgent = 0;
      for (int k = 0; k < 4; k++) {
        if (read_queue[k].empty() || read_queue[k].front().arrival > start + eps) continue;
        ready |= 1u << k;
        // the request's own flag, or the lane's level at the choice
        bool due = lanes[k].strip < static_cast<int>(lanes[k].strips.size()) &&
                   (lanes[k].strip <= strip_on_display(start) + 1 ||
                    (cache.seek_urgent && lanes[k].strip == lanes[k].sought));
        if (read_queue[k].front().urgent || (cache.urgent_level && due)) urgent |= 1u << k;
      }
      int pick = -1;
      if (cache.read_order == ReadOrder::kArrival) {
        for (int k = 0; k < 4; k++)
          if (((ready >> k) & 1) && (pick < 0 || read_queue[k].front().arrival < read_queue[pick].front().arrival))
            pick = k;
      } else {
        unsigned mask = cache.read_order == ReadOrder::kUrgentFirst && urgent ? urgent : ready;
        if (cache.read_order == ReadOrder::kEarliestStrip) {
          int first_strip = 1 << 30;
          for (int k = 0; k < 4; k++)
            if ((ready >> k) & 1) first_strip = std::min(first_strip, read_queue[k].front().strip);
          mask = 0;
          for (int k = 0; k < 4; k++)
            if (((ready >> k) & 1) && read_queue[k].front().strip == first_strip) mask |= 1u << k;
        }
        for (int step = 1; step <= 4 && pick < 0; step++)
          if ((mask >> ((server_last + step) & 3)) & 1) pick = (server_last + step) & 3;
      }
      server_last = pick;
      LaneState& lane = lanes[pick];
      ReadRequest request = read_queue[pick].front();
      read_queue[pick].pop_front();
      server_free = start + tile_size * word_time;
      int port_cycles = (tile_size + cache.fill_words[pick] - 1) / cache.fill_words[pick] + 1;
      double done = std::max(server_free + cache.fill_latency * cycle, lane.fill_port_free + port_cycles * cycle);
      lane.fill_port_free = done;
      lane.fill_done[request.fill] = done;
      resolve_pops(lane);
    }
  };

  // Lanes run side by side and the next event is always the lane with the
  // earliest time. Before it, the read queue decides every tile that can no
  // longer change.
  for (;;) {
    int next = -1;
    bool active = false;
    for (int k = 0; k < 4; k++) {
      if (lanes[k].strip >= static_cast<int>(lanes[k].strips.size())) continue;
      active = true;
      if (lanes[k].waiting) continue;
      if (next < 0 || lanes[k].now < lanes[next].now) next = k;
    }
    if (!active) break;
    double horizon = next < 0 ? unknown : lanes[next].now + cache.request_latency * cycle;
    size_t queued = 0;
    for (auto& q : read_queue) queued += q.size();
    serve(horizon);
    if (next < 0 || lanes[next].waiting) {
      size_t left = 0;
      for (auto& q : read_queue) left += q.size();
      if (next < 0 && left == queued) throw std::runtime_error("race: every lane waits and no tile is queued");
      continue;
    }
    bool woke = false;
    for (int k = 0; k < 4; k++)
      if (k != next && !lanes[k].waiting && lanes[k].strip < static_cast<int>(lanes[k].strips.size()) &&
          lanes[k].now < lanes[next].now)
        woke = true;
    if (woke) continue;

    LaneState& lane = lanes[next];
    StripRecord& record = open[{next, lane.strip}];
    const int strips = static_cast<int>(lane.strips.size());

    // A strip starts once its ring slot is free (s <= n + 2). A lane that
    // has to wait only moves its clock and yields, so the shared SRAM queue
    // always sees requests in time order.
    if (!lane.started) {
      lane.started = true;
      double slot_free = lane.strip >= 3 ? deadline_of(lane.strip - 2) + clocks.message_seconds : 0;
      if (slot_free > lane.now) {
        lane.now = slot_free + cache.front_cycles * cycle;
        lane.restarted = true;
      }
      for (const StripStall& stall : clocks.stalls) {
        if (stall.lane != next || stall.strip != lane.strip) continue;
        lane.now += stall.cycles * cycle;
        lane.restarted = true;
      }
      record.lane = next;
      record.strip = lane.strip;
      record.start = lane.now;
      record.deadline = deadline_of(lane.strip) - clocks.message_seconds;
      record.report = lane.hold_until;
      continue;
    }

    // A need with n > s, or n = s > 0, drops the rest of strip s and seeks
    // to n + 2, or to the last strip, and stops only at n = last. Strip 0 is
    // dropped only at n = 1, because the message with n = 0 comes at the
    // frame event, before strip 0 is on display. The line-0 option adds a
    // message there that drops it too. The seek option 1 gives the former
    // seek to n + 1.
    int shown = strip_on_display(lane.now);
    bool on_display = lane.now >= line0 + clocks.message_seconds;
    bool drop_on_display = lane.strip > 0 || cache.drop_strip0_at_line0;
    if (!lane.in_c2 &&
        (shown > lane.strip || (cache.drop_shown && on_display && shown == lane.strip && drop_on_display))) {
      record.dropped = true;
      record.done = lane.now;
      records.push_back(record);
      open.erase({next, lane.strip});
      int target = shown + 1;
      if (cache.drop_seek >= 2) target = shown >= strips - 1 ? strips : std::min(shown + 2, strips - 1);
      for (int skipped = lane.strip + 1; skipped < target && skipped < strips; skipped++) {
        StripRecord fill;
        fill.lane = next;
        fill.strip = skipped;
        fill.dropped = true;
        fill.start = fill.done = lane.now;
        fill.deadline = deadline_of(skipped) - clocks.message_seconds;
        records.push_back(fill);
      }
      lane.now += (2 * target + clocks.seek_cycles[next] + cache.front_cycles) * cycle;

      // The slot of the skipped strip t - 1 holds strip t - 4, or a strip of
      // the previous frame, so the display must have chosen fill for t - 1
      // before it hears of t. The lane sends the done of t only once the need
      // for t - 1 has arrived, which video_out sends after that choice.
      if (cache.hold_report) lane.hold_until = deadline_of(target - 1) + clocks.message_seconds;
      lane.strip = target;
      lane.sought = target;
      lane.index = 0;
      lane.started = false;
      lane.restarted = true;
      continue;
    }

    const Sample& sample = lane.strips[lane.strip][lane.index];
    if (!lane.in_c2) {
      // ray_gen paces its pixels and runs ahead of C2 by the output queue
      double issue = std::max(lane.issue_last + cycle, lane.restarted ? lane.now : -1e30);
      int pace = lane.index == 0 ? clocks.strip_change_cycles[next] : clocks.pixel_cycles;
      if (sample.first) issue = std::max(issue, lane.pixel_issue + pace * cycle);
      if (static_cast<int>(lane.entries.size()) >= cache.front_queue)
        issue = std::max(issue, lane.entries[lane.entries.size() - cache.front_queue]);
      if (lane.now < issue - eps) {
        lane.now = issue;
        continue;
      }
      lane.issue_last = issue;
      lane.restarted = false;
      if (sample.first) lane.pixel_issue = issue;
      lane.entries.push_back(lane.now);
      while (static_cast<int>(lane.entries.size()) > cache.front_queue) lane.entries.pop_front();
      lane.in_c2 = true;
      lane.arrival = lane.now;
      lane.allocations = 0;
    }

    // One allocation a cycle from the third cycle in C2, lowest class first.
    // A sample that finds no free miss slot or no unpinned way waits there
    // and keeps what it has allocated.
    TileStore& store = caches[next];
    bool blocked = false;
    for (int t = 0; t < sample.tiles && !blocked; t++) {
      const TileKey& key = sample.keys[t];
      if (store.find(key) >= 0) continue;
      double at = std::max(lane.now, lane.arrival + 2 * cycle);

      // fills complete in allocation order, so the oldest slot frees first
      lane.slots.erase(std::remove_if(lane.slots.begin(), lane.slots.end(),
                                      [&](int f) { return lane.fill_done[f] >= 0 && lane.fill_done[f] <= at + eps; }),
                       lane.slots.end());
      if (lane.slots.size() >= static_cast<size_t>(cache.misses_outstanding)) {
        int oldest = *std::min_element(lane.slots.begin(), lane.slots.end());
        if (lane.fill_done[oldest] < 0) {
          wait_for_fill(lane, oldest);
          blocked = true;
          break;
        }
        double free_at = lane.fill_done[oldest];
        result.slot_stalls += std::lround((free_at - at) / cycle);
        lane.now = free_at;
        blocked = true;
        break;
      }

      // the victim sees the generation of three cycles before, through the stamp and candidate registers
      advance_generation(lane, at - 3 * cycle);
      TileStore::Way* ways = store.ways_of(key);
      unsigned pinned = 0;
      for (int w = 0; w < store.ways(); w++)
        if (ways[w].valid && is_pinned(ways[w].pin, lane.generation)) pinned |= 1u << w;
      int way = store.victim(key, pinned);
      if (way < 0) {
        // each stamp frees its way one or two turns on
        int turns = 2;
        for (int w = 0; w < store.ways(); w++)
          turns = std::min(turns, ((lane.generation - ways[w].pin) & 15) == 1 ? 1 : 2);
        double young = youngest_pop(lane);
        if (lane.gen_end >= unknown || (turns == 2 && young >= unknown)) {
          wait_for_pop(lane, lane.gen_end >= unknown ? lane.gen_wait : lane.parked_next - 1);
          blocked = true;
          break;
        }
        double turn = turns == 1 ? lane.gen_end : std::max(lane.gen_end, young) + cycle;
        double free_at = std::max(turn + 3 * cycle, at + cycle);
        result.victim_stalls += std::lround((free_at - at) / cycle);
        lane.now = free_at;
        blocked = true;
        break;
      }
      store.install(key, way);

      // the request carries whether its strip is the next one on display
      ReadRequest request;
      request.arrival = at + cache.request_latency * cycle;
      request.urgent = lane.strip <= strip_on_display(at) + 1 || (cache.seek_urgent && lane.strip == lane.sought);
      request.strip = lane.strip;
      request.fill = static_cast<int>(lane.fill_done.size());
      lane.fill_done.push_back(-1);
      read_queue[next].push_back(request);
      lane.slots.push_back(request.fill);
      record.tile_words += tile_size;
      lane.allocations++;
      lane.now = at + cycle;
    }
    if (blocked) continue;

    // park in the cycle after the last allocation, or in the first cycle on a hit
    double enter = lane.now;
    while (!lane.parked.empty() && lane.parked_front < lane.resolved_next &&
           lane.parked.front().pop + cycle <= enter + eps) {
      lane.parked.pop_front();
      lane.parked_front++;
    }
    if (lane.parked.size() >= static_cast<size_t>(cache.parked_samples)) {
      if (lane.parked_front >= lane.resolved_next) {
        wait_for_pop(lane, lane.parked_front);
        continue;
      }
      lane.now = lane.parked.front().pop + cycle;
      continue;
    }
    advance_generation(lane, enter);
    Parked entry;
    entry.enter = enter;
    entry.need = sample.fetch && !lane.fill_done.empty() ? static_cast<int>(lane.fill_done.size()) - 1 : -1;
    lane.parked.push_back(entry);
    lane.parked_next++;
    resolve_pops(lane);
    for (int t = 0; t < sample.tiles; t++) store.ways_of(sample.keys[t])[store.find(sample.keys[t])].pin = lane.generation;

    int nominal = lane.allocations ? lane.allocations + 2 : 0;
    record.stall_cycles += std::lround((enter - lane.arrival) / cycle) - nominal;
    record.samples++;
    record.passes += sample.pass;
    record.in_range += sample.in_range;
    lane.in_c2 = false;
    lane.now = enter + cycle;

    if (++lane.index == lane.strips[lane.strip].size()) {
      records.push_back(record);
      long youngest = lane.parked_next - 1;
      if (youngest < lane.resolved_next) records.back().done = pop_of(lane, youngest) + cache.tail_cycles * cycle;
      else lane.open_done.emplace_back(youngest, records.size() - 1);
      open.erase({next, lane.strip});
      lane.strip++;
      lane.index = 0;
      lane.started = false;
    }
  }

  // the tiles still queued, and the pops and strip ends that wait for them
  for (size_t queued = 1; queued;) {
    serve(unknown);
    queued = 0;
    for (auto& q : read_queue) queued += q.size();
  }
  for (int k = 0; k < 4; k++)
    if (!lanes[k].open_done.empty()) throw std::runtime_error("race: a strip end was never resolved");

  // summary
  std::map<int, long> words_by_strip;
  result.worst_margin = 1e9;
  for (StripRecord& r : records) {
    if (r.strip < static_cast<int>(lane_cycles[r.lane].size())) r.lane_cycles = lane_cycles[r.lane][r.strip];
    if (r.strip < static_cast<int>(share_cycles[r.lane].size())) {
      r.share_cycles = share_cycles[r.lane][r.strip];
      r.demand_words = strip_tiles[r.lane][r.strip] * tile_size;
    }
    r.report = r.dropped ? r.done : std::max(r.report, r.done);
    double margin = r.deadline - r.report;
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

  // The display at the start of each strip n: the ring if the lane's last
  // done message that has arrived is at least n, else fill. The slot then
  // holds the last strip rendered into it, or one of the previous frame.
  // Every late strip must be fill or stale, and every other strip shown.
  bool consistent = true;
  for (int k = 0; k < 4; k++) {
    std::vector<StripRecord*> lane_records;
    for (StripRecord& r : records)
      if (r.lane == k) lane_records.push_back(&r);
    for (StripRecord* shown : lane_records) {
      int reported = -1, in_slot = -1;
      for (const StripRecord* r : lane_records) {
        if (r->dropped) continue;
        if (r->report <= shown->deadline) reported = std::max(reported, r->strip);
        if (r->strip <= shown->strip && r->strip % 3 == shown->strip % 3) in_slot = std::max(in_slot, r->strip);
      }
      shown->fill = reported < shown->strip;
      shown->stale = !shown->fill && in_slot != shown->strip;
      result.stale_strips += shown->stale;
      bool late = shown->dropped || shown->report > shown->deadline;
      consistent = consistent && late == (shown->fill || shown->stale);
    }
  }
  if (!consistent) throw std::runtime_error("race: the display's choice differs from the lane's late strips");
  result.strips = std::move(records);
  return result;
}

unsigned range_excess(const RaceResult& result, const ViewRange& range, int event_lead) {
  unsigned excess = 0;
  if (result.demand_worst_strip > result.strip_seconds * range.words_per_second) excess |= kOverWords;
  if (result.lane_cycles_worst_strip > result.strip_seconds * range.lane_hz) excess |= kOverLaneTerm;
  if (event_lead < range.event_lead_min) excess |= kUnderEventLead;
  return excess;
}

std::string range_excess_name(unsigned excess) {
  std::string name;
  if (excess & kOverWords) name += ",words";
  if (excess & kOverLaneTerm) name += ",lane";
  if (excess & kUnderEventLead) name += ",lead";
  return name.empty() ? "-" : name.substr(1);
}

double strip0_spare(const CacheShape& cache, const RaceClocks& clocks, const ViewRange& range, int lane,
                    int strip_lines) {
  double line_time = clocks.h_total / clocks.pix_hz;
  double limit_cycles = strip_lines * line_time * range.lane_hz;
  double lane_cycles = clocks.table_cycles[lane] + cache.front_cycles + limit_cycles + cache.tail_cycles;
  double used = clocks.flip_seconds + clocks.setup_seconds + lane_cycles / clocks.lane_hz + clocks.message_seconds;
  return range.event_lead_min * line_time - used;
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
