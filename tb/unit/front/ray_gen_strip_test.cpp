// ray_gen around strip changes: drops, restarts and narrow frames
#define main front_test_main
#include "front_test.cpp"
#undef main

#include "../../../model/svm_race.hpp"

namespace {

// Cycles of the rare steps, with every camera disabled so that each pixel
// issues one sample and ray_gen never waits for project. The gap is counted
// between the samples of two consecutive pixels.
void test_step_cycles(Bench& bench) {
  constexpr int kValues = FRONT_PLANES == 2 ? 25 : 12;
  Vfront_tb* top = bench.top;
  Lane lane = random_lane(bench, 16, 48, 0x0);
  bench.load(lane);

  top->proj_ready = 1;
  top->need_known = 1;
  top->need_strip = 0;
  top->start = 1;
  bench.tick();
  top->start = 0;
  uint64_t start_cycle = bench.cycle;

  uint64_t first_sample = 0, seek_gap = 0, previous = 0;
  long pixel_gaps = 0, strip_changes = 0, other_gaps = 0;
  int previous_line = -1;
  bool dropped = false;
  for (int i = 0; i < 3000; i++) {
    top->eval();
    if (top->ray_valid && top->ray_ready) {
      int line = top->ray_line;
      if (!first_sample) first_sample = bench.cycle - start_cycle;
      uint64_t gap = bench.cycle - previous;
      if (previous_line < 0) {
      } else if (line == 32 && previous_line < 16) {
        seek_gap = gap;
        top->need_strip = 3;
      } else if ((line & 7) == 0 && top->ray_col == 0) {
        (gap == 4 ? strip_changes : other_gaps)++;
      } else {
        (gap == 2 ? pixel_gaps : other_gaps)++;
      }
      previous = bench.cycle;
      previous_line = line;
      // need 2 in the middle of strip 1 drops strip 1 and seeks to strip 4
      if (!dropped && line == 12 && top->ray_col == 5) {
        top->need_strip = 2;
        dropped = true;
      }
    }
    bench.tick();
  }
  CHECK(strip_changes >= 2, "strip change: only %ld changes of 4 cycles between pixels", strip_changes);
  CHECK(seek_gap == 2 * 4 + 13, "drop: %" PRIu64 " cycles between pixels, expected %d", seek_gap,
        2 * 4 + 13);
  CHECK(first_sample == 21 * kValues + 11, "start: first sample after %" PRIu64 " cycles, expected %d",
        first_sample, 21 * kValues + 11);
  CHECK(pixel_gaps > 400 && other_gaps == 0, "pixel pace: %ld gaps of 2 cycles, %ld others", pixel_gaps,
        other_gaps);

  // the race model takes its counts from here
  const svm::RaceClocks race;
  const int race_lane = FRONT_PLANES == 2 ? 2 : 0;
  CHECK(race.table_cycles[race_lane] == 21 * kValues + 11 && race.seek_cycles[race_lane] == 13 &&
            race.strip_change_cycles[race_lane] == 4,
        "race model: start %d, seek 2t + %d, strip change %d cycles, ray_gen 21V + 11 = %d, 2t + 13 and 4",
        race.table_cycles[race_lane], race.seek_cycles[race_lane], race.strip_change_cycles[race_lane],
        21 * kValues + 11);
  std::printf("rare steps, %d values: first sample %" PRIu64 " cycles after start, %ld strip changes of "
              "4 cycles, drop to strip 4 %" PRIu64 " cycles between pixels, %ld other pixels 2 cycles apart\n",
              kValues, first_sample, strip_changes, seek_gap, pixel_gaps);
}

// Pace with one to four cameras enabled and project never stalling. Inside
// a strip a pixel opens max(2, n) cycles after the pixel before it, which had
// n samples.
void test_pixel_pace(Bench& bench) {
  Vfront_tb* top = bench.top;
  long checked = 0, wrong = 0, samples_seen[5] = {};
  for (unsigned enable : {0x1u, 0x3u, 0x7u, 0xFu, 0xFu, 0xFu, 0xFu}) {
    Lane lane = random_lane(bench, 16, 16, enable);
    bench.load(lane);

    top->proj_ready = 1;
    top->need_known = 0;
    top->start = 1;
    bench.tick();
    top->start = 0;

    long count = 0;
    uint64_t opened = 0;
    bool open = false;
    for (int i = 0; i < 2000; i++) {
      top->eval();
      if (top->ray_valid && top->ray_ready) {
        if (top->ray_first) {
          if (open && !((top->ray_line & 7) == 0 && top->ray_col == 0)) {
            uint64_t expected = count > 2 ? count : 2;
            wrong += bench.cycle - opened != expected;
            checked++;
            samples_seen[count]++;
          }
          opened = bench.cycle;
          open = true;
          count = 0;
        }
        count++;
      }
      bench.tick();
    }
  }
  CHECK(checked > 400 && wrong == 0, "pixel pace: %ld of %ld pixels off max(2, n) cycles", wrong, checked);
  CHECK(samples_seen[1] > 0 && samples_seen[2] > 0 && samples_seen[3] + samples_seen[4] > 0,
        "pixel pace: sample counts not mixed");
  std::printf("pixel pace: %ld pixels at max(2, n) cycles, %ld of one sample, %ld of two, %ld of three, "
              "%ld of four\n",
              checked - wrong, samples_seen[1], samples_seen[2], samples_seen[3], samples_seen[4]);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vfront_tb;
  Bench bench(top);
  bench.reset();

  test_step_cycles(bench);
  test_pixel_pace(bench);

  // A strip of a 16-column frame has 128 pixels. The events land on both
  // sides of the first strip change and inside the reload that follows it.
  // Need 1 drops strip 0 before the change and strip 1 after it, so both
  // sides seek to strip 3.
  char name[64];
  for (uint64_t at = 116; at <= 136; at += 2) {
    std::snprintf(name, sizeof name, "drop at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 64, 0xF), {{at, false, 3}}, name);
    std::snprintf(name, sizeof name, "restart at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 48, 0xD), {{at, true, -1}}, name);
    std::snprintf(name, sizeof name, "drop past end at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 32, 0xF), {{at, false, 3}}, name);
    std::snprintf(name, sizeof name, "need 1 at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 48, 0xF), {{at, false, 1}}, name);
  }

  // Seeks after a drop. The display stops at the dropped strip until the
  // lane has finished the strip it sought to and waits, so the hold must
  // last through that strip and the wait.
  test_chain(bench, random_lane(bench, 16, 64, 0xF), {{200, false, 3, true}, {250, false, 4, false, 100}},
             "drop, light strip after");
  CHECK(chain_stats.hold_cycles > 300, "drop, light strip after: held %ld cycles", chain_stats.hold_cycles);
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{50, false, 1, true}, {100, false, 2, false, 100}},
             "dropped strip 0");
  CHECK(chain_stats.hold_cycles > 300, "dropped strip 0: held %ld cycles", chain_stats.hold_cycles);
  test_chain(bench, random_lane(bench, 1, 1080, 0x3), {{133 * 8 + 3, false, 133}}, "drop on strip 133 of 135");
  CHECK(chain_stats.last_strip_seen == 134 && chain_stats.hold_cycles == 0,
        "drop on strip 133 of 135: last strip %d, held %ld cycles", chain_stats.last_strip_seen,
        chain_stats.hold_cycles);
  test_chain(bench, random_lane(bench, 16, 48, 0xF), {{5 * 128 + 10, false, 5}}, "drop on the last strip");
  CHECK(chain_stats.last_strip_seen == 5 && chain_stats.hold_cycles == 0,
        "drop on the last strip: last strip %d, held %ld cycles", chain_stats.last_strip_seen,
        chain_stats.hold_cycles);

  test_chain(bench, random_lane(bench, 1, 32, 0xF), {}, "frame 1x32");
  test_chain(bench, random_lane(bench, 2, 24, 0x7), {}, "frame 2x24");
  test_chain(bench, random_lane(bench, 3, 40, 0xF), {{20, false, 2}}, "frame 3x40, drop");

  top->final();
  delete top;
  std::printf("%s: %d failures\n", failures ? "FAILED" : "PASSED", failures);
  return failures ? 1 : 0;
}
