// ray_gen around strip changes: drops, restarts and narrow frames
#define main front_test_main
#include "front_test.cpp"
#undef main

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

  uint64_t first_sample = 0, strip_gap = 0, seek_gap = 0, previous = 0;
  int previous_line = -1;
  bool dropped = false;
  for (int i = 0; i < 3000; i++) {
    top->eval();
    if (top->ray_valid && top->ray_ready) {
      int line = top->ray_line;
      if (!first_sample) first_sample = bench.cycle - start_cycle;
      if (line == 8 && previous_line == 7 && top->ray_col == 0) strip_gap = bench.cycle - previous;
      if (line == 32 && previous_line < 16) seek_gap = bench.cycle - previous;
      previous = bench.cycle;
      previous_line = line;
      // need 3 in the middle of strip 1 drops strips 1 to 3
      if (!dropped && line == 12 && top->ray_col == 5) {
        top->need_strip = 3;
        dropped = true;
      }
    }
    bench.tick();
  }
  CHECK(strip_gap == 2 * kValues + 6, "strip change: %" PRIu64 " cycles between pixels, expected %d",
        strip_gap, 2 * kValues + 6);
  CHECK(seek_gap == 3 * kValues + 16, "drop: %" PRIu64 " cycles between pixels, expected %d", seek_gap,
        3 * kValues + 16);
  CHECK(first_sample == 19 * kValues + 10, "start: first sample after %" PRIu64 " cycles, expected %d",
        first_sample, 19 * kValues + 10);
  std::printf("rare steps, %d values: first sample %" PRIu64 " cycles after start, strip change %" PRIu64
              " cycles, drop to strip 4 %" PRIu64 " cycles between pixels\n",
              kValues, first_sample, strip_gap, seek_gap);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vfront_tb;
  Bench bench(top);
  bench.reset();

  test_step_cycles(bench);

  // A strip of a 16-column frame has 128 pixels. The events land on both
  // sides of the first strip change and inside the reload that follows it.
  char name[64];
  for (uint64_t at = 116; at <= 136; at += 2) {
    std::snprintf(name, sizeof name, "drop at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 64, 0xF), {{at, false, 3}}, name);
    std::snprintf(name, sizeof name, "restart at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 48, 0xD), {{at, true, -1}}, name);
    std::snprintf(name, sizeof name, "drop past end at pixel %" PRIu64, at);
    test_chain(bench, random_lane(bench, 16, 32, 0xF), {{at, false, 3}}, name);
  }

  test_chain(bench, random_lane(bench, 1, 32, 0xF), {}, "frame 1x32");
  test_chain(bench, random_lane(bench, 2, 24, 0x7), {}, "frame 2x24");
  test_chain(bench, random_lane(bench, 3, 40, 0xF), {{20, false, 2}}, "frame 3x40, drop");

  top->final();
  delete top;
  std::printf("%s: %d failures\n", failures ? "FAILED" : "PASSED", failures);
  return failures ? 1 : 0;
}
