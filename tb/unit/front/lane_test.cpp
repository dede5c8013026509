// Lane wrapper test with stand-ins for tile_cache and blend: ring writes, done messages, restart
#include <cstdio>
#include <random>
#include <set>
#include <vector>

#include "Vlane.h"
#include "Vlane___024root.h"
#include "verilated.h"

namespace {

int failures = 0;

#define CHECK(cond, ...)                                 \
  do {                                                   \
    if (!(cond)) {                                       \
      if (failures < 20) {                               \
        std::printf("FAIL %s:%d: ", __FILE__, __LINE__); \
        std::printf(__VA_ARGS__);                        \
        std::printf("\n");                               \
      }                                                  \
      failures++;                                        \
    }                                                    \
  } while (0)

#ifndef LANE_INDEX
#define LANE_INDEX 2
#endif

constexpr int kLane = LANE_INDEX, kWidth = 16, kLines = 48, kBase = 960;
constexpr int kWriteStages = 2;
int tail_writes = 0;
long ray_samples = 0, ray_waits = 0;

struct Bench {
  Vlane* top;
  std::mt19937 rng{7};
  bool project_moved = true;
  void tick() {
    top->eval();
    project_moved = top->rootp->lane__DOT__held_ready;
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  }
  void write(int addr, int64_t value, int lanes = 1 << kLane) {
    top->const_we = 1;
    top->const_lanes = lanes;
    top->const_addr = addr;
    top->const_data = static_cast<uint64_t>(value) & 0xFFFFFFFFFFFFull;
    tick();
    top->const_we = 0;
  }
};

// runs one frame from start, returns the strips reported done
std::vector<int> run_frame(Bench& b, int tag, int restart_after_writes, int& writes_seen) {
  Vlane* top = b.top;
  top->start = 1;
  top->frame_tag = tag;
  top->cam_valid = 0xF;
  b.tick();
  top->start = 0;

  std::vector<int> done;
  std::set<int> written;
  int need = -1, busy_count = 0, idle = 0;
  writes_seen = 0;
  for (int cycle = 0; cycle < 200000; cycle++) {
    if (restart_after_writes >= 0 && writes_seen == restart_after_writes) return done;
    // The display shows the last done strip, so its need stays below the
    // strip being rendered and never drops it.
    top->need_valid = 0;
    int want = done.empty() ? 0 : done.back();
    if (want > need && b.rng() % 8 == 0) {
      need = want;
      top->need_valid = 1;
      top->need = (tag << 8) | need;
    }
    top->done_busy = busy_count > 0;
    top->eval();

    // ray_gen may only wait when project held its enable low the cycle before
    const auto* root = top->rootp;
    if (root->lane__DOT__ray_valid) {
      if (root->lane__DOT__ray_ready) ray_samples++;
      else ray_waits++;
      CHECK(root->lane__DOT__ray_ready || !b.project_moved, "ray_gen held while project moved");
    }
    if (top->ring_we) {
      int line = (top->ring_data >> 16) & 0xFF, col = (top->ring_data >> 8) & 0xFF;
      int address = ((line / 8) % 3) * 3840 + (line % 8) * 480 + col;
      CHECK(static_cast<int>(top->ring_addr) == address, "ring address %d for col %d line %d",
            top->ring_addr, col, line);
      CHECK((top->ring_data & 0xFF) == (kBase & 0xFF), "lane base");
      // The two ring write stages still empty out pixels of the frame before.
      if (cycle < kWriteStages) {
        tail_writes++;
      } else {
        CHECK(written.insert(line * kWidth + col).second, "pixel col %d line %d written twice",
              col, line);
        writes_seen++;
      }
    }
    if (top->done_send) {
      CHECK(busy_count == 0, "done sent while busy");
      int msg_tag = (top->done >> 8) & 0xF, strip = top->done & 0xFF;
      CHECK(msg_tag == tag, "done tag %d, expected %d", msg_tag, tag);
      for (int line = 8 * strip; line < 8 * strip + 8; line++)
        for (int col = 0; col < kWidth; col++)
          CHECK(written.count(line * kWidth + col), "done %d before col %d line %d", strip, col, line);
      done.push_back(strip);
      busy_count = 3 + b.rng() % 12;
    } else if (busy_count > 0) {
      busy_count--;
    }
    b.tick();
    idle = top->busy ? 0 : idle + 1;
    if (idle > 100 && busy_count == 0 && !top->done_send) break;
  }
  CHECK(static_cast<int>(written.size()) == kWidth * kLines, "%zu pixels written", written.size());
  return done;
}

// One frame against a model of the display. The display decides strip s
// (picture or fill) before it sends need s, and shows the ring only if the
// last done of this frame is at least s, so the ring must then hold all of
// strip s. It follows the lane until the lane has written two pixels of
// strip on_strip, then decides every strip up to need_strip at once and
// sends that need. It then stays there until the lane has been quiet for a
// while, so that a strip sought to is finished before the skipped strip is
// decided. Returns the strips shown in fill.
std::set<int> run_seek(Bench& b, int tag, int lines, int on_strip, int need_strip,
                       std::set<int> expect_written_none, bool expect_stop) {
  Vlane* top = b.top;
  const int strips = lines / 8;
  b.write(145, lines);
  top->start = 1;
  top->frame_tag = tag;
  top->cam_valid = 0xF;
  b.tick();
  top->start = 0;

  std::set<int> written, fill;
  int decided = -1, last_done = -1, busy_count = 0, quiet = 0, on_strip_writes = 0;
  bool forced = false, waiting = false, need_zero = true, finished = false;
  int pending_need = -1;
  std::vector<int> done;

  auto decide = [&](int strip) {
    bool shown = last_done >= strip;
    if (shown) {
      int count = 0;
      for (int pixel = 8 * kWidth * strip; pixel < 8 * kWidth * (strip + 1); pixel++)
        count += written.count(pixel);
      CHECK(count == 8 * kWidth, "lines %d, seek: strip %d shown with %d of %d pixels in the ring "
            "(last done %d)", lines, strip, count, 8 * kWidth, last_done);
    } else {
      fill.insert(strip);
    }
    decided = strip;
    if (strip >= 1) pending_need = strip;
  };

  for (int cycle = 0; cycle < 400000; cycle++) {
    top->need_valid = 0;
    if (need_zero) {
      top->need_valid = 1;
      top->need = tag << 8;
      need_zero = false;
    } else if (pending_need >= 0) {
      top->need_valid = 1;
      top->need = (tag << 8) | pending_need;
      pending_need = -1;
    }
    top->done_busy = busy_count > 0;
    top->eval();

    if (top->ring_we) {
      int line = (top->ring_data >> 16) & 0xFF, col = (top->ring_data >> 8) & 0xFF;
      // The stand-in blend carries line bits 7:0 only, and the lane writes
      // within a few strips of the one on display.
      while (line + 128 < 8 * (decided + 1)) line += 256;
      int address = ((line / 8) % 3) * 3840 + (line % 8) * 480 + col;
      CHECK(static_cast<int>(top->ring_addr) == address, "lines %d: ring address %d for col %d line %d", lines,
            top->ring_addr, col, line);
      if (cycle >= kWriteStages) {
        CHECK(written.insert(line * kWidth + col).second, "lines %d, seek: col %d line %d written twice",
              lines, col, line);
        on_strip_writes += line / 8 == on_strip;
      }
      quiet = 0;
    } else {
      quiet++;
    }
    if (top->done_send) {
      CHECK(busy_count == 0, "done sent while busy");
      int strip = top->done & 0xFF;
      CHECK(((top->done >> 8) & 0xF) == tag, "done tag");
      CHECK(done.empty() || strip > done.back(), "done %d after %d", strip, done.empty() ? -1 : done.back());
      done.push_back(strip);
      last_done = strip;
      busy_count = 3 + b.rng() % 12;
    } else if (busy_count > 0) {
      busy_count--;
    }

    // display
    if (!forced && on_strip_writes >= 2) {
      for (int strip = decided + 1; strip <= need_strip; strip++) decide(strip);
      forced = waiting = true;
    } else if (waiting) {
      waiting = quiet < 1500;
    } else if (decided + 1 < strips && pending_need < 0) {
      int next = decided + 1;
      if (last_done >= next && b.rng() % 8 == 0) {
        decide(next);
      } else if (quiet >= 1500) {
        decide(next);
        quiet = 0;
      }
    }

    b.tick();
    if (decided == strips - 1 && !top->busy && quiet > 100 && busy_count == 0) {
      finished = true;
      break;
    }
  }
  CHECK(finished, "lines %d, seek: lane still busy at the end of the frame (display at strip %d)", lines,
        decided);

  // the dropped strip keeps a prefix of its walk, column by column
  int kept = 0;
  for (int col = 0; col < kWidth; col++)
    for (int line = 8 * on_strip; line < 8 * on_strip + 8; line++) {
      bool seen = written.count(line * kWidth + col);
      CHECK(!seen || kept == col * 8 + line % 8, "dropped strip %d: col %d line %d written after a gap",
            on_strip, col, line);
      kept += seen;
    }
  CHECK(kept > 0 && kept < 8 * kWidth, "dropped strip %d kept %d of %d pixels", on_strip, kept, 8 * kWidth);
  for (int strip = 0; strip < strips; strip++) {
    if (strip == on_strip) continue;
    int count = 0;
    for (int pixel = 8 * kWidth * strip; pixel < 8 * kWidth * (strip + 1); pixel++)
      count += written.count(pixel);
    bool none = expect_written_none.count(strip) || (expect_stop && strip > on_strip);
    CHECK(count == (none ? 0 : 8 * kWidth), "lines %d, need %d on strip %d: strip %d has %d pixels in the ring",
          lines, need_strip, on_strip, strip, count);
  }
  std::printf("lines %d, need %d on strip %d: %zu done, last %d, fill", lines, need_strip, on_strip,
              done.size(), last_done);
  for (int strip : fill) std::printf(" %d", strip);
  std::printf("\n");
  b.write(145, kLines);
  return fill;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench b{new Vlane};
  Vlane* top = b.top;
  top->rst_n = 0;
  top->por_n = 0;
  top->clk = 0;
  top->eval();
  b.tick();
  top->rst_n = 1;
  top->por_n = 1;
  b.tick();

  // a camera straight ahead on both planes, other lanes' constants interleaved
  const int64_t one = int64_t{1} << 32;
  for (int q = 0; q < 2; q++) {
    b.write(q * 16 + 0, one / 200);
    b.write(q * 16 + 4, one / 200);
    b.write(q * 16 + 6, -one / 20);
    b.write(q * 16 + 7, -one / 20);
    b.write(q * 16 + 8, one);
    b.write(q * 16 + 8, 5, 1 << ((kLane + 1) % 4));
  }
  b.write(130, 1);
  b.write(136, 10);
  b.write(140, 1);
  b.write(143, kBase);
  b.write(144, kWidth);
  b.write(144, 480, 1 << ((kLane + 1) % 4));
  b.write(145, kLines);
  b.write(146, 1280);
  b.write(147, 800);
  int intrinsics[8] = {4800, 4800, 10240, 6400, 0, 0, 0, 4 * 4096};
  for (int i = 0; i < 8; i++) b.write(160 + i, intrinsics[i]);

  int writes = 0;
  std::vector<int> done = run_frame(b, 5, -1, writes);
  CHECK(done.size() == kLines / 8, "%zu done messages", done.size());
  for (size_t i = 0; i < done.size(); i++) CHECK(done[i] == static_cast<int>(i), "done order");
  std::printf("frame: %d ring writes, %zu done\n", writes, done.size());

  // restart in mid-frame, then a clean frame with a new tag
  run_frame(b, 6, 200, writes);
  done = run_frame(b, 7, -1, writes);
  CHECK(done.size() == kLines / 8 && done.front() == 0, "after restart: %zu done", done.size());
  std::printf("after restart: %d ring writes, %zu done, %d writes of the cut frame after start\n",
              writes, done.size(), tail_writes);

  // Seeks after a drop, each with the fill that the display must show. A
  // drop on strip n seeks to n + 2 and fills n and n + 1, a drop of strip 0
  // (at need 1) fills strips 0 to 2, a drop on strip 133 of 135 still shows
  // strip 134, and a drop on the last strip stops the lane.
  std::set<int> fill;
  fill = run_seek(b, 8, kLines, 2, 2, {3}, false);
  CHECK(fill == std::set<int>({2, 3}), "drop on strip 2: fill not exactly strips 2 and 3");
  fill = run_seek(b, 9, kLines, 0, 1, {1, 2}, false);
  CHECK(fill == std::set<int>({0, 1, 2}), "drop of strip 0: fill not exactly strips 0 to 2");
  fill = run_seek(b, 10, 1080, 133, 133, {}, false);
  CHECK(fill == std::set<int>({133}), "drop on strip 133 of 135: fill not exactly strip 133");
  fill = run_seek(b, 11, kLines, kLines / 8 - 1, kLines / 8 - 1, {}, true);
  CHECK(fill == std::set<int>({kLines / 8 - 1}), "drop on the last strip: fill not exactly that strip");

  std::printf("ray samples %ld taken, %ld cycles waiting\n", ray_samples, ray_waits);
  CHECK(ray_samples > 0 && ray_waits > 0, "buffer check saw no traffic or no stall");

  top->final();
  delete top;
  std::printf("%s: %d failures\n", failures ? "FAILED" : "PASSED", failures);
  return failures ? 1 : 0;
}
