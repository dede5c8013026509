// Runs the lane and display race on test cases and prints the per-case summary
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>

#include "../svm_race.hpp"
#include "../svm_geometry.hpp"
#include "../svm_scene.hpp"

using namespace svm;

int main(int argc, char** argv) {
  CacheShape cache;
  RaceClocks clocks;
  ViewRange range;
  SceneSize size;
  std::string strips_csv;
  std::vector<int> strip_heights = {8, 2};
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto number = [&]() {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "svm_race: %s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return std::atoi(argv[++i]);
    };
    auto real = [&]() {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "svm_race: %s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return std::atof(argv[++i]);
    };
    if (arg == "--drop-seek" || arg == "--range-blocks" || arg == "--range-share") {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "svm_race: %s needs a value\n", arg.c_str());
        return 2;
      }
    }
    if (arg == "--tile") {
      cache.tile_words = number();
      cache.tile_lines = number();
    } else if (arg == "--ways") cache.ways = number();
    else if (arg == "--misses") cache.misses_outstanding = number();
    else if (arg == "--parked") cache.parked_samples = number();
    else if (arg == "--front-queue") cache.front_queue = number();
    else if (arg == "--pixel-cycles") clocks.pixel_cycles = number();
    else if (arg == "--fill-words")
      for (int& words : cache.fill_words) words = std::max(1, number());
    else if (arg == "--class-rotation") cache.set_rotation = false;
    else if (arg == "--drop-passed") cache.drop_shown = false;
    else if (arg == "--no-urgent-level") cache.urgent_level = false;
    else if (arg == "--drop-seek") cache.drop_seek = number();
    else if (arg == "--no-hold-report") cache.hold_report = false;
    else if (arg == "--seek-urgent") cache.seek_urgent = true;
    else if (arg == "--drop-strip0-line0") cache.drop_strip0_at_line0 = true;
    else if (arg == "--server-extra") cache.server_extra_cycles = std::max(0, number());
    else if (arg == "--release22") {
      CacheShape former = release22_shape();
      cache.tile_words = former.tile_words;
      cache.tile_lines = former.tile_lines;
      cache.sets = former.sets;
      cache.server_extra_cycles = former.server_extra_cycles;
      cache.fill_words = former.fill_words;
    }
    else if (arg == "--stall") {
      StripStall stall;
      stall.lane = number();
      stall.strip = number();
      stall.cycles = number();
      clocks.stalls.push_back(stall);
    }
    else if (arg == "--no-flip") clocks.flip_seconds = 0;
    else if (arg == "--setup-cycles") clocks.setup_seconds = number() / RaceClocks().lane_hz;
    else if (arg == "--range-blocks" && i + 1 < argc) {
      std::string unit = argv[++i];
      if (unit != "samples" && unit != "pixels") {
        std::fprintf(stderr, "svm_race: --range-blocks is samples or pixels\n");
        return 2;
      }
      range.block_pixels = unit == "pixels";
    } else if (arg == "--range-share" && i + 1 < argc) {
      std::string strips = argv[++i];
      if (strips != "every" && strips != "strip0") {
        std::fprintf(stderr, "svm_race: --range-share is every or strip0\n");
        return 2;
      }
      range.share_every_strip = strips == "every";
    }
    else if (arg == "--read-order" && i + 1 < argc) {
      std::string order = argv[++i];
      if (order == "arrival") cache.read_order = ReadOrder::kArrival;
      else if (order == "round-robin") cache.read_order = ReadOrder::kRoundRobin;
      else if (order == "urgent") cache.read_order = ReadOrder::kUrgentFirst;
      else if (order == "strip") cache.read_order = ReadOrder::kEarliestStrip;
      else {
        std::fprintf(stderr, "svm_race: --read-order is arrival, round-robin, urgent or strip\n");
        return 2;
      }
    }
    else if (arg == "--sets") cache.sets = number();
    else if (arg == "--strip-lines") strip_heights.assign(1, number());
    else if (arg == "--csv" && i + 1 < argc) strips_csv = argv[++i];
    else if (arg == "--lane-mhz") clocks.lane_hz = real() * 1e6;
    else if (arg == "--read-mwords") clocks.tile_words_per_second = real() * 1e6;
    else if (arg == "--sram-mhz") clocks.sram_hz = real() * 1e6;
    else if (arg == "--size") {
      size.cam_width = number();
      size.cam_height = number();
      size.lane_width = number();
      size.v_active = number();
    } else if (!arg.empty() && arg[0] == '-') {
      std::fprintf(stderr, "usage: svm_race [--release22] [--tile WORDS LINES] [--sets PER_CLASS] [--ways N] [--misses N]\n"
                           "                [--parked N] [--front-queue N] [--pixel-cycles N] [--fill-words W0 W1 W2 W3]\n"
                           "                [--server-extra CYCLES] [--read-order arrival|round-robin|urgent|strip]\n"
                           "                [--class-rotation] [--drop-passed] [--no-urgent-level] [--drop-seek 1|2]\n"
                           "                [--seek-urgent] [--drop-strip0-line0] [--no-hold-report]\n"
                           "                [--stall LANE STRIP CYCLES]\n"
                           "                [--no-flip] [--setup-cycles N]\n"
                           "                [--range-blocks samples|pixels] [--range-share every|strip0]\n"
                           "                [--strip-lines N] [--lane-mhz F] [--sram-mhz F] [--read-mwords F] [--size CW CH L V]\n"
                           "                [--csv FILE] CASE.txt...\n");
      return 2;
    } else cases.push_back(arg);
  }

  std::ofstream csv;
  if (!strips_csv.empty()) {
    csv.open(strips_csv);
    csv << "case,frame,strip_lines,lane,strip,dropped,samples,passes,in_range,tile_words,demand_words,lane_cycles,share_cycles,stall_cycles,start_us,done_us,deadline_us,report_us,fill,stale\n";
  }

  // The supported view range is the requirements' 320 MB/s of tile reads on
  // the worst strip, the lane term within one strip time of the bar's lane
  // clock, and an EVENT_LEAD of at least its lower bound. Only a view inside
  // it must meet the bar.
  if (cache.drop_seek < 1 || cache.drop_seek > 2) {
    std::fprintf(stderr, "svm_race: --drop-seek is 1 or 2, since the ring holds strips up to n + 2\n");
    return 2;
  }
  int late = 0, late_inside = 0;
  long stale = 0;
  std::vector<Latency> latencies;
  const double read_words = read_rate(cache, clocks);
  const int tile_size = cache.tile_words * cache.tile_lines;
  std::printf("cache: tiles of %d words by %d lines, 4 classes of %d sets by %d ways, %d miss slots, %d parked; "
              "fill words a cycle %d %d %d %d; lane %.1f MHz, reads %.1f Mword/s",
              cache.tile_words, cache.tile_lines, cache.sets, cache.ways, cache.misses_outstanding,
              cache.parked_samples, cache.fill_words[0], cache.fill_words[1], cache.fill_words[2], cache.fill_words[3],
              clocks.lane_hz / 1e6, read_words / 1e6);
  if (clocks.tile_words_per_second > 0) std::printf(" (set)");
  else std::printf(" (%d cycles a tile at %.2f MHz)", tile_size + cache.server_extra_cycles, clocks.sram_hz / 1e6);
  std::printf("%s%s\n", cache.seek_urgent ? "; a strip sought to is urgent at once" : "",
              cache.drop_strip0_at_line0 ? "; strip 0 dropped at line 0" : "");
  std::printf("%-12s %5s %5s %8s %9s %10s %8s %11s %10s %11s %9s %10s %9s %11s %9s %7s %9s %10s %5s %6s %9s %7s %5s %s\n", "case",
              "frame", "lines", "passes", "demand", "demand_max", "lane_max", "lane_cycles", "worst_lane", "worst_strip",
              "floor_max",
              "strip_bdgt", "fetched", "busy_cycles",
              "margin_us", "margin", "pin_stall", "slot_stall", "late", "inside", "ring_load", "strips", "stale", "over");
  for (const std::string& path : cases) {
    std::vector<std::pair<RegisterFile, unsigned>> frames;
    try {
      frames = read_case(path, size);
    } catch (const std::exception& e) {
      std::fprintf(stderr, "svm_race: %s\n", e.what());
      return 1;
    }
    std::string name = path.substr(path.find_last_of('/') + 1);
    if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0) name.resize(name.size() - 4);
    for (size_t f = 0; f < frames.size(); f++) {
      FrameConstants constants = frame_setup(frames[f].first);
      clocks.h_total = frames[f].first.reg[reg::kHTotal];
      clocks.event_lead = frames[f].first.reg[reg::kEventLead];
      Latency latency = output_latency(frames[f].first, clocks.pix_hz);
      if (latencies.empty() || latency.seconds != latencies.back().seconds) latencies.push_back(latency);
      for (int lines : strip_heights) {
        RaceResult r = run_race(constants, frames[f].second, cache, clocks, lines, range);
        double budget = r.strip_seconds * read_words;
        unsigned excess = range_excess(r, range, clocks.event_lead);
        bool inside = excess == 0;
        std::printf("%-12s %5zu %5d %8ld %9ld %10ld %8ld %11.0f %10d %11d %9ld %10.0f %9ld %11.0f %9.1f %6.0f%% %9ld %10ld "
                    "%5ld %6s %9.3f %3d-%-3d %5ld %s\n",
                    name.c_str(), f, lines, r.total_passes, r.demand_words, r.demand_worst_strip,
                    r.lane_demand_worst_strip, std::ceil(r.lane_cycles_worst_strip), r.lane_cycles_lane, r.lane_cycles_strip,
                    r.floor_worst_strip, budget, r.total_tile_words, r.worst_strip_busy, r.worst_margin * 1e6,
                    100 * r.worst_margin / r.strip_seconds, r.victim_stalls, r.slot_stalls, r.late_strips,
                    inside ? "yes" : "no", r.ring_load, r.ring_first, r.ring_last, r.stale_strips,
                    range_excess_name(excess).c_str());
        stale += r.stale_strips;
        if (lines == strip_heights.front()) {
          late += static_cast<int>(r.late_strips);
          if (inside) late_inside += static_cast<int>(r.late_strips);
        }
        for (const StripRecord& s : r.strips) {
          if (!csv.is_open()) break;
          csv << name << ',' << f << ',' << lines << ',' << s.lane << ',' << s.strip << ',' << s.dropped << ','
              << s.samples << ','
              << s.passes << ',' << s.in_range << ',' << s.tile_words << ',' << s.demand_words << ','
              << s.lane_cycles << ','
              << s.share_cycles << ',' << s.stall_cycles << ','
              << s.start * 1e6 << ',' << s.done * 1e6 << ',' << s.deadline * 1e6 << ',' << s.report * 1e6 << ','
              << s.fill << ',' << s.stale << '\n';
        }
      }
    }
  }
  for (const Latency& l : latencies)
    std::printf("latency: camera pixel after the swap to the last active pixel %.1f lines, %.2f ms, limit %.2f ms, "
                "margin %.1f lines, EVENT_LEAD up to %d\n",
                l.lines, l.seconds * 1e3, l.limit_seconds * 1e3, l.margin_lines, l.largest_lead);
  int slow = 0;
  for (const Latency& l : latencies) slow += l.margin_lines < 0;
  std::fflush(stdout);
  if (slow) std::fprintf(stderr, "svm_race: output latency over two frame periods\n");
  std::printf("late strips with %d-line strips: %d, %d of them on views inside the range\n", strip_heights.front(),
              late, late_inside);
  RaceClocks bar;
  bar.setup_seconds = clocks.setup_seconds;
  bar.flip_seconds = clocks.flip_seconds;
  std::printf("strip 0 at the lane limit and EVENT_LEAD %d at the bar's lane clock: %.1f us to spare in lanes 0 and "
              "1, %.1f us in lanes 2 and 3\n",
              range.event_lead_min, strip0_spare(cache, bar, range, 0) * 1e6, strip0_spare(cache, bar, range, 2) * 1e6);
  // A stale strip is a wrong picture with no underflow, which only the comparison option allows.
  if (stale && cache.hold_report) std::fprintf(stderr, "svm_race: %ld strip(s) shown from a slot that holds another strip\n", stale);
  if (stale && cache.hold_report) return 1;
  if (late_inside)
    std::fprintf(stderr, "svm_race: %d late strip(s) on views inside the range\n", late_inside);
  // a missed bar exits 3, so that a run kept for the record can tell it from an error
  return late_inside || slow ? 3 : 0;
}
