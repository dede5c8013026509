// Model side of the top-level testbench, called from SystemVerilog through DPI
#include <cstdint>
#include <cstdio>
#include <algorithm>
#include <array>
#include <cmath>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "fs_machine.hpp"
#include "svm_geometry.hpp"
#include "svm_match.hpp"
#include "svm_model.hpp"
#include "svm_scene.hpp"

namespace {

struct Render {
  svm::Image image;
  uint32_t fill = 0;
};

struct CamFrame {
  int id = 0;
  double start = 0, end = -1, first_pixel = -1, exposure = 1;
  bool complete = false;
  int rig = 0;
};

enum DisruptionKind { kCamReset, kCamStop, kSramReset, kWarpReset, kPixReset, kRegReset };

struct Disruption {
  int kind = 0, cam = -1;
  double start = 0, end = 0;
};

struct Display {
  double first_pixel = 0, event = 0, previous_event = -1;
  bool broken = false;
  int result = -1, matched = -1, fill_strips = 0, mode = 0, must = 0, either = 0, snapshot = 0;
  int late_strips = 0, unsure_strips = 0;
  int ids[4] = {-1, -1, -1, -1};
  int event_frame = -1, start = -1, go = -1, match = -1;
  bool whole = false;  // in the reset mode, equal to one render in every pixel
  svm::Gains gains = svm::kUnitGains;
  std::vector<int8_t> shown;  // per lane strip: 0 picture, 1 fill, -1 neither
};

// gains and valid cameras that the lanes took at a lane start
struct LaneStart {
  double time = 0;
  int tag = 0;
  unsigned valid = 0;
  svm::Gains gains = svm::kUnitGains;
};

// a go at the update unit, with the pair table as the update reads it
struct Go {
  double time = 0;
  int frame = 0, mode = 0;
  bool table_seen = false;
  svm::match::PairTable table;
};

// the model's update of one go, for the status reads
struct ModelUpdate {
  int go = -1;
  unsigned valid = 0;
  svm::match::Update result;
};

// a register write as the SPI master made it, for the mode and setup in use at a frame event
struct TimedWrite {
  double start = 0, end = 0;
  int address = 0, value = 0;
};

// strip message as it reaches the display side
struct StripMessage {
  double time = 0;
  int lane = 0, tag = 0, strip = 0;
};

// last pixel of a strip slot written to a lane's part of the ring
struct RingDone {
  double time = 0;
  int lane = 0, slot = 0;
};

// lane activity between two done messages, in warp cycles
struct LaneStrip {
  int lane = 0, tag = 0, strip = 0;
  long busy = 0, stall = 0, idle = 0;
  double start = 0, done = 0;
};

// what a lane strip of a frame must show
enum StripExpectation : uint8_t { kPicture, kFill, kEither };

struct Harness {
  std::array<std::vector<CamFrame>, 4> cam_frames;
  std::array<std::vector<double>, 4> triggers;
  std::vector<Disruption> disruptions;
  std::vector<std::pair<double, int>> flips;
  std::vector<Display> displays;
  std::vector<StripMessage> done_messages;
  std::vector<RingDone> ring_done;
  std::vector<std::pair<double, int>> events;
  std::vector<LaneStrip> lane_strips;
  std::map<int, std::vector<uint8_t>> outline_masks;
  double line_time = 0, lead_time = 0, frame_time = 0, active_time = 0, run_time = 0, pixel_time = 0;
  std::vector<std::pair<svm::RegisterFile, unsigned>> views;
  std::vector<svm::World> worlds;  // what the cameras see beyond the registers, by view; exposures come from the testbench
  svm::RegisterFile written;   // setup and shadow page as the port should hold them
  std::vector<svm::RegisterFile> snapshots;
  std::map<std::tuple<int, int, int>, std::shared_ptr<svm::CameraPlanes>> camera_traces;
  std::map<std::tuple<int, int, int, double>, std::shared_ptr<svm::CameraWords>> camera_frames;
  int rig_view = 0;
  std::map<std::tuple<int, int, int, int, int, unsigned, int64_t>, std::shared_ptr<Render>> renders;
  std::array<double, 4> exposure{1, 1, 1, 1};
  std::vector<LaneStart> lane_starts;
  std::vector<Go> gos;
  std::vector<ModelUpdate> model_updates;
  std::vector<TimedWrite> match_writes;
  std::vector<Disruption> open_disruptions;
  bool table_probe = true;
  int match_checked = 0, match_forwarded = 0, match_failed = 0;
  svm::CameraWords blank = svm::CameraWords(svm::kCamWordsMax, 0);
  svm::Image captured;
  std::string out_dir = ".";
};

Harness& harness() {
  static Harness h;
  return h;
}

// Camera content moves a little from frame to frame, so a frame shown from stale
// bank contents never matches the expected one. Each camera frame keeps the
// rig and the exposure of its camera when it started. The exposure scales Y alone.
constexpr int kContentVariants = 8;

const svm::CameraWords& camera_frame(int cam, int id) {
  Harness& h = harness();
  if (id < 0) return h.blank;
  int variant = id % kContentVariants;
  const auto& frames = h.cam_frames.at(static_cast<size_t>(cam));
  bool known = id < static_cast<int>(frames.size());
  double exposure = known ? frames[static_cast<size_t>(id)].exposure : 1.0;
  int rig = known ? frames[static_cast<size_t>(id)].rig : 0;
  auto key = std::make_tuple(cam, variant, rig, exposure);
  auto it = h.camera_frames.find(key);
  if (it != h.camera_frames.end()) return *it->second;

  auto trace_key = std::make_tuple(cam, variant, rig);
  auto traced = h.camera_traces.find(trace_key);
  if (traced == h.camera_traces.end()) {
    svm::RegisterFile regs = h.views.at(static_cast<size_t>(rig)).first;
    uint16_t& yaw = regs.reg[svm::reg::cam(cam, svm::reg::kYaw)];
    yaw = static_cast<uint16_t>(yaw + 91 * variant);
    auto planes =
        std::make_shared<svm::CameraPlanes>(svm::trace_camera(regs, cam, h.worlds.at(static_cast<size_t>(rig))));
    traced = h.camera_traces.emplace(trace_key, planes).first;
  }
  auto words = std::make_shared<svm::CameraWords>(svm::expose_camera(*traced->second, exposure));
  h.camera_frames[key] = words;
  return *words;
}

std::shared_ptr<Render> render(int snapshot, const int ids[4], unsigned cam_valid,
                               const svm::Gains& gains = svm::kUnitGains) {
  Harness& h = harness();
  auto key = std::make_tuple(snapshot, ids[0], ids[1], ids[2], ids[3], cam_valid, svm::match::pack_gains(gains));
  auto it = h.renders.find(key);
  if (it != h.renders.end()) return it->second;
  const svm::RegisterFile& regs = h.snapshots.at(snapshot);
  std::array<const svm::CameraWords*, 4> cams;
  for (int c = 0; c < 4; c++) cams[c] = &camera_frame(c, ids[c]);
  svm::FrameConstants constants = svm::frame_setup(regs);
  auto result = std::make_shared<Render>();
  result->image = svm::render_frame(regs, constants, cams, cam_valid, gains);
  result->fill = constants.fill_rgb;
  h.renders[key] = result;
  return result;
}

// Pixels that the outline covers, from two renders that differ only in the outline colour.
const std::vector<uint8_t>& outline_mask(int snapshot) {
  Harness& h = harness();
  auto it = h.outline_masks.find(snapshot);
  if (it != h.outline_masks.end()) return it->second;
  const svm::RegisterFile& regs = h.snapshots.at(static_cast<size_t>(snapshot));
  std::array<const svm::CameraWords*, 4> cams = {&h.blank, &h.blank, &h.blank, &h.blank};
  svm::FrameConstants constants = svm::frame_setup(regs);
  svm::Image first = svm::render_frame(regs, constants, cams, 0);
  constants.outline_rgb ^= 0xFFFFFF;
  svm::Image second = svm::render_frame(regs, constants, cams, 0);
  std::vector<uint8_t> mask(first.rgb.size() / 3);
  for (size_t i = 0; i < mask.size(); i++)
    mask[i] = first.rgb[3 * i] != second.rgb[3 * i] || first.rgb[3 * i + 1] != second.rgb[3 * i + 1] ||
              first.rgb[3 * i + 2] != second.rgb[3 * i + 2];
  return h.outline_masks[snapshot] = std::move(mask);
}

uint32_t pixel(const svm::Image& image, int x, int y) {
  const uint8_t* p = &image.rgb[(static_cast<size_t>(y) * image.width + x) * 3];
  return (uint32_t{p[0]} << 16) | (uint32_t{p[1]} << 8) | p[2];
}

void dump(const std::string& name, const svm::Image& image) {
  try {
    svm::write_ppm(harness().out_dir + "/" + name, image);
  } catch (const std::exception& e) {
    std::fprintf(stderr, "tb_harness: %s\n", e.what());
  }
}

}  // namespace

extern "C" {

// views and rig from the testbench case file, camera and display sizes applied
int tb_load_views(const char* path, const char* out_dir, int cam_width, int cam_height) {
  Harness& h = harness();
  h.out_dir = out_dir;
  try {
    svm::SceneSize size;
    size.cam_width = cam_width;
    size.cam_height = cam_height;
    h.views.clear();
    h.worlds.clear();
    for (const svm::CaseFrame& frame : svm::read_case_frames(path, size)) {
      h.views.emplace_back(frame.regs, frame.cam_valid);
      h.worlds.push_back(frame.world);
    }
  } catch (const std::exception& e) {
    std::fprintf(stderr, "tb_harness: %s\n", e.what());
    return -1;
  }
  h.written = svm::default_registers();
  return static_cast<int>(h.views.size());
}

int tb_view_value(int view, int address) {
  return harness().views.at(static_cast<size_t>(view)).first.reg.at(static_cast<size_t>(address));
}

// a register write as the port must have taken it
void tb_note_write(int address, int value) {
  harness().written.reg.at(static_cast<size_t>(address)) = static_cast<uint16_t>(value);
}

int tb_written_value(int address) { return harness().written.reg.at(static_cast<size_t>(address)); }

// the registers a frame renders with once the pending flip lands
int tb_snapshot() {
  Harness& h = harness();
  h.snapshots.push_back(h.written);
  return static_cast<int>(h.snapshots.size()) - 1;
}

int tb_cam_word(int cam, int id, int line, int word) {
  return static_cast<int>(camera_frame(cam, id).at(static_cast<size_t>(line) * svm::kRowStride + word));
}

void tb_frame_begin(int width, int height) {
  svm::Image& image = harness().captured;
  image.width = width;
  image.height = height;
  image.rgb.assign(static_cast<size_t>(width) * height * 3, 0);
}

void tb_pixel(int x, int y, int rgb) {
  svm::Image& image = harness().captured;
  if (x < 0 || y < 0 || x >= image.width || y >= image.height) return;
  uint8_t* p = &image.rgb[(static_cast<size_t>(y) * image.width + x) * 3];
  p[0] = static_cast<uint8_t>(rgb >> 16);
  p[1] = static_cast<uint8_t>(rgb >> 8);
  p[2] = static_cast<uint8_t>(rgb);
}

int tb_expected_pixel(int snapshot, int id0, int id1, int id2, int id3, int cam_valid, int x, int y) {
  const int ids[4] = {id0, id1, id2, id3};
  auto r = render(snapshot, ids, static_cast<unsigned>(cam_valid));
  if (x < 0 || y < 0 || x >= r->image.width || y >= r->image.height) return -1;
  return static_cast<int>(pixel(r->image, x, y));
}

}  // extern "C"

namespace {

// Compares the captured frame against the renders of every allowed cam_valid.
// mode 0: the frame equals one render, except that each lane strip shows the
// fill colour (with the outline over it) where its expectation says so, and may
// show either where the done message came too close to the decision to tell.
// mode 1: every pixel equals one of the renders or the fill colour. Returns 1 on
// a match, with the render's mask, the fill strips and the differing pixels.
int frame_check(int number, int snapshot, const int ids[4], int must_valid, int either, int mode,
                const svm::Gains& gains, const std::vector<StripExpectation>& expected, int* matched,
                int* fill_strips, int* mismatches, bool* whole, std::vector<int8_t>* strip_states) {
  Harness& h = harness();
  const svm::Image& got = h.captured;
  std::vector<unsigned> masks;
  for (unsigned sub = 0; sub < 16; sub++)
    if ((sub & ~static_cast<unsigned>(either)) == 0) masks.push_back(static_cast<unsigned>(must_valid) | sub);

  std::vector<std::shared_ptr<Render>> candidates;
  for (unsigned mask : masks) candidates.push_back(render(snapshot, ids, mask, gains));
  const svm::Image& first = candidates[0]->image;
  *matched = -1;
  *fill_strips = 0;
  *mismatches = got.width * got.height;
  *whole = false;
  if (got.width != first.width || got.height != first.height) {
    std::fprintf(stderr, "frame %d: captured %dx%d, expected %dx%d\n", number, got.width, got.height,
                 first.width, first.height);
    return 0;
  }
  int lane_width = first.width / 4;
  int strips = (first.height + 7) / 8;
  uint32_t fill = candidates[0]->fill;
  size_t best = 0;
  strip_states->assign(static_cast<size_t>(4 * strips), -1);

  if (mode == 0) {
    const std::vector<uint8_t>& outline = outline_mask(snapshot);
    const svm::Image& reference = candidates[0]->image;
    for (size_t i = 0; i < candidates.size(); i++) {
      const svm::Image& want = candidates[i]->image;
      int differing = 0, filled = 0;
      std::vector<int8_t> states(static_cast<size_t>(4 * strips), -1);
      for (int lane = 0; lane < 4; lane++) {
        for (int strip = 0; strip < strips; strip++) {
          int exact = 0, as_fill = 0, total = 0;
          for (int y = strip * 8; y < std::min(first.height, strip * 8 + 8); y++) {
            for (int x = lane * lane_width; x < (lane + 1) * lane_width; x++) {
              uint32_t value = pixel(got, x, y);
              bool covered = outline[static_cast<size_t>(y) * first.width + x] != 0;
              exact += value == pixel(want, x, y);
              as_fill += value == (covered ? pixel(reference, x, y) : fill);
              total++;
            }
          }
          StripExpectation e = expected[static_cast<size_t>(lane * strips + strip)];
          int8_t& state = states[static_cast<size_t>(lane * strips + strip)];
          if (e != kFill && exact == total) {
            state = 0;
            continue;
          }
          if (e != kPicture && as_fill == total) {
            state = 1;
            filled++;
            continue;
          }
          differing += total - (e == kFill ? as_fill : exact);
        }
      }
      if (differing < *mismatches) {
        *mismatches = differing;
        *fill_strips = filled;
        *strip_states = states;
        best = i;
      }
    }
  } else {
    int differing = 0;
    std::vector<bool> equal(candidates.size(), true);
    for (int y = 0; y < first.height; y++) {
      for (int x = 0; x < first.width; x++) {
        uint32_t value = pixel(got, x, y);
        bool ok = value == fill;
        for (size_t i = 0; i < candidates.size(); i++) {
          bool same = value == pixel(candidates[i]->image, x, y);
          ok = ok || same;
          equal[i] = equal[i] && same;
        }
        differing += !ok;
      }
    }
    *mismatches = differing;

    // a frame that equals one render whole, which the matching check can use
    for (size_t i = 0; i < candidates.size(); i++) {
      if (!equal[i]) continue;
      best = i;
      *whole = true;
      break;
    }
  }

  if (*mismatches == 0) {
    *matched = static_cast<int>(masks[best]);
    return 1;
  }
  char name[64];
  std::snprintf(name, sizeof name, "frame%03d_got.ppm", number);
  dump(name, got);
  std::snprintf(name, sizeof name, "frame%03d_want.ppm", number);
  dump(name, candidates[best]->image);
  int shown = 0;
  const svm::Image& want = candidates[best]->image;
  for (int y = 0; y < first.height && shown < 4; y++) {
    for (int x = 0; x < first.width && shown < 4; x++) {
      if (pixel(got, x, y) != pixel(want, x, y)) {
        std::fprintf(stderr, "frame %d: pixel (%d, %d) is %06x, expected %06x (cam_valid %x)\n", number, x, y,
                     pixel(got, x, y), pixel(want, x, y), masks[best]);
        shown++;
      }
    }
  }
  return 0;
}

std::string gains_text(const svm::Gains& g) {
  char text[48];
  std::snprintf(text, sizeof text, "%d %d %d %d", g[0], g[1], g[2], g[3]);
  return text;
}

// The lane start of a display frame carries the tag of its frame event and
// comes after that event, at the latest during the frame (EVENT_LEAD 1). Its
// gains are the ones the frame was rendered with. Without one, the frame is
// compared with the gains of the last lane start before its first pixel.
void find_lane_start(Display& d) {
  Harness& h = harness();
  d.start = -1;
  for (size_t i = 0; i < h.lane_starts.size(); i++) {
    const LaneStart& s = h.lane_starts[i];
    if (s.time <= d.event || s.time > d.first_pixel + h.active_time) continue;
    if (d.event_frame >= 0 && s.tag != (d.event_frame & 15)) continue;
    d.start = static_cast<int>(i);
    break;
  }
  if (d.start >= 0) {
    d.gains = h.lane_starts[static_cast<size_t>(d.start)].gains;
    return;
  }
  d.gains = svm::kUnitGains;
  for (const LaneStart& s : h.lane_starts)
    if (s.time < d.first_pixel) d.gains = s.gains;
}

// value of a register as written before a time
int register_at(int address, int reset_value, double time) {
  int value = reset_value;
  for (const TimedWrite& w : harness().match_writes)
    if (w.address == address && w.end < time) value = w.value;
  return value;
}

// whether a write of a register was on the port during an interval
bool written_during(int address, double from, double to) {
  for (const TimedWrite& w : harness().match_writes)
    if (w.address == address && w.end >= from && w.start <= to) return true;
  return false;
}

svm::match::Setup setup_at(double time) {
  Harness& h = harness();
  svm::RegisterFile regs = svm::default_registers();
  for (const TimedWrite& w : h.match_writes)
    if (w.address != svm::match::kControlAddress && w.end < time) regs.reg[static_cast<size_t>(w.address)] =
                                                                       static_cast<uint16_t>(w.value);
  return svm::match::setup_from_registers(regs);
}

// A reg_clk reset alone leaves the rendering, the go and the update as they
// are (the page copy and go run on the power-up reset), so it does not count.
bool overlaps_any(const std::vector<Disruption>& list, double from, double to) {
  for (const Disruption& x : list)
    if (x.kind != kRegReset && x.start < to && x.end > from) return true;
  return false;
}

// Whether display frame n - 1 was rendered cleanly enough for its table and
// update to be predicted: exact with every strip shown, the render it equals
// made with the lanes' valid bits, no reset or camera disruption from its
// frame event to the next lane start, and one frame event between. A camera
// that may or may not be valid is decided by the lanes' bits, because the
// picture then equals the render with them.
std::string unclean_reason(int n) {
  Harness& h = harness();
  if (n < 1) return "no frame before";
  const Display& d = h.displays[static_cast<size_t>(n)];
  const Display& p = h.displays[static_cast<size_t>(n) - 1];
  if (d.start < 0) return "no lane start";
  const LaneStart& start = h.lane_starts[static_cast<size_t>(d.start)];
  int go = -1;
  for (size_t i = 0; i < h.gos.size(); i++)
    if (h.gos[i].time < start.time) go = static_cast<int>(i);
  if (go < 0 || h.gos[static_cast<size_t>(go)].time < d.event) return "no go of its frame event";
  if (p.start < 0) return "no lane start of the frame before";
  const LaneStart& before = h.lane_starts[static_cast<size_t>(p.start)];
  if (d.start != p.start + 1) return "another lane start between";
  if (go < 1 || h.gos[static_cast<size_t>(go) - 1].time > before.time) return "another go between";
  if (p.broken || p.result != 1 || (p.mode != 0 && !p.whole)) return "frame before not exact";
  if (p.fill_strips != 0 || p.late_strips != 0 || p.unsure_strips != 0) return "frame before with late strips";
  if (p.matched != static_cast<int>(before.valid)) return "frame before shows other cameras than the lanes had";
  double from = p.event - 3 * h.line_time, to = start.time;
  if (overlaps_any(h.disruptions, from, to) || overlaps_any(h.open_disruptions, from, to)) return "disruption";
  return "";
}

// Checks the gains of display frame n against the model's update of the frame
// before, and the RTL's pair table against the model's measurement of that
// frame. Returns 1 on a match, 0 on a difference, and 2 where the frame before
// was not rendered cleanly, so that the RTL's gains are taken forward.
int match_check(int n) {
  Harness& h = harness();
  Display& d = h.displays[static_cast<size_t>(n)];
  std::string reason = unclean_reason(n);
  if (!reason.empty()) {
    h.match_forwarded++;
    std::printf("frame %d: gains %s taken from the RTL (%s)\n", n, gains_text(d.gains).c_str(), reason.c_str());
    return 2;
  }
  const Display& p = h.displays[static_cast<size_t>(n) - 1];
  const LaneStart& start = h.lane_starts[static_cast<size_t>(d.start)];
  const LaneStart& before = h.lane_starts[static_cast<size_t>(p.start)];
  int go = -1;
  for (size_t i = 0; i < h.gos.size(); i++)
    if (h.gos[i].time < start.time) go = static_cast<int>(i);
  d.go = go;
  const Go& g = h.gos[static_cast<size_t>(go)];

  // measurement of frame n - 1
  const svm::RegisterFile& regs = h.snapshots.at(static_cast<size_t>(p.snapshot));
  svm::FrameConstants constants = svm::frame_setup(regs);
  std::array<const svm::CameraWords*, 4> cams;
  for (int c = 0; c < 4; c++) cams[c] = &camera_frame(c, p.ids[c]);
  svm::match::Setup measured_with = setup_at(before.time), updated_with = setup_at(g.time);
  svm::match::Footprint box = svm::match::frame_footprint(regs, constants);
  svm::match::PairTable table =
      svm::match::measure_frame(constants, cams, before.valid, before.gains, measured_with, box);

  bool ok = true;
  if (h.table_probe && !g.table_seen) {
    std::fprintf(stderr, "frame %d: no pair table seen at the go\n", n);
    ok = false;
  }
  if (h.table_probe && g.table_seen && !(g.table == table)) {
    ok = false;
    for (int q = 0; q < svm::match::kPairs; q++) {
      const auto &a = g.table.pair[static_cast<size_t>(q)], &b = table.pair[static_cast<size_t>(q)];
      std::fprintf(stderr, "frame %d: pair %d sums %llu %llu count %llu, model %llu %llu %llu\n", n - 1, q,
                   static_cast<unsigned long long>(a.s_lo), static_cast<unsigned long long>(a.s_hi),
                   static_cast<unsigned long long>(a.n), static_cast<unsigned long long>(b.s_lo),
                   static_cast<unsigned long long>(b.s_hi), static_cast<unsigned long long>(b.n));
    }
  }

  // mode carried by the go, either value where a write met the frame event
  const int control = svm::match::kControlAddress;
  int mode = register_at(control, 0, d.event - 1000.0) & 3, later = register_at(control, 0, g.time) & 3;
  bool unsure = written_during(control, d.event - 1000.0, g.time);
  if (g.mode != mode && !(unsure && g.mode == later)) {
    std::fprintf(stderr, "frame %d: go carries mode %d, MATCH_CONTROL was %d\n", n, g.mode, mode);
    ok = false;
  }
  if (unsure) mode = g.mode;

  // The hold on a missing outline reads the page of the measured frame, and
  // the manual gains come from the page of the new one.
  const svm::RegisterFile& page = h.snapshots.at(static_cast<size_t>(d.snapshot));
  bool outline = regs.reg[svm::match::kOutlineCountAddress] != 0;
  svm::match::Update update =
      svm::match::update_by_program(page, table, before.valid, before.gains, mode, updated_with, outline);
  h.model_updates.push_back(ModelUpdate{go, before.valid, update});
  if (!update.fault.empty()) {
    std::fprintf(stderr, "frame %d: the model's program faults in the update: %s\n", n, update.fault.c_str());
    ok = false;
  }
  if (update.gains != d.gains) {
    std::fprintf(stderr, "frame %d: gains %s, the model's update gives %s (frame before %s, valid %x, outline %d, mode %d, step %d, minimum count %d, table",
                 n, gains_text(d.gains).c_str(), gains_text(update.gains).c_str(), gains_text(before.gains).c_str(),
                 before.valid, outline, mode, updated_with.step, updated_with.min_count);
    for (const auto& e : table.pair)
      std::fprintf(stderr, " %llu/%llu/%llu", static_cast<unsigned long long>(e.s_lo),
                   static_cast<unsigned long long>(e.s_hi), static_cast<unsigned long long>(e.n));
    std::fprintf(stderr, ")\n");
    ok = false;
  }
  if (ok) h.match_checked++;
  else h.match_failed++;
  return ok ? 1 : 0;
}

// Which lane strips of display frame n must show fill, from the done messages
// that reached the display before each strip decision. The decision of strip s
// is taken at column 0 of line 8s, six pixel clocks before its first pixel
// reaches the sink, and sees only messages from the cycle before. A message
// within a clock and a half of that moment is taken as either way.
std::vector<StripExpectation> strip_expectation(const Display& d, int strips, int* late, int* unsure) {
  Harness& h = harness();
  std::vector<StripExpectation> expected(static_cast<size_t>(4 * strips), kPicture);
  *late = *unsure = 0;
  double event = -1;
  int tag = -1;
  for (auto& [time, frame] : h.events)
    if (time < d.first_pixel) {
      event = time;
      tag = frame & 15;
    }
  for (int lane = 0; lane < 4; lane++) {
    for (int strip = 0; strip < strips; strip++) {
      double decision = d.first_pixel + 8.0 * strip * h.line_time - 6.0 * h.pixel_time;
      int sure = -1, maybe = -1;
      for (const StripMessage& m : h.done_messages) {
        if (m.lane != lane || m.tag != tag || m.time <= event) continue;
        if (m.time < decision - 1.5 * h.pixel_time) sure = m.strip;
        if (m.time < decision + 1.5 * h.pixel_time) maybe = m.strip;
      }
      StripExpectation& e = expected[static_cast<size_t>(lane * strips + strip)];
      if (sure >= strip) e = kPicture;
      else if (maybe >= strip) e = kEither;
      else e = kFill;
      *late += e == kFill;
      *unsure += e == kEither;
    }
  }
  return expected;
}


// A lane's strips in display frame n by the seek rule, from the strip
// decisions, the lane start and the done messages. A strip k > 0 that is late
// at its decision is dropped if the lane is still on it when the display's
// message for k arrives, and the lane then seeks to k + 2, or to the last
// strip when k + 2 is past it, so strip k + 1 is skipped. A lane that starts
// after the message for k >= 1 drops strip 0 in the same way. Where ray_gen
// had already moved on and only the pipeline was late, the next report is k
// or k + 1 and nothing is skipped. Every skipped strip must show fill, no
// report may pass it before its decision, and the lane must report the
// strip it sought to.
struct SeekResult {
  int errors = 0, drops = 0, skipped = 0, first_drop = -1, light = 0, last_shown = 0, last_drops = 0, fill = 0;
};

// A lane start this close to a strip decision leaves open which message it saw.
constexpr double kNeedArrival = 1000.0;

SeekResult seek_check(int n, int lane) {
  Harness& h = harness();
  SeekResult r;
  const Display& d = h.displays.at(static_cast<size_t>(n));
  int strips = static_cast<int>(std::lround(h.active_time / h.line_time)) / 8, last = strips - 1;
  std::string text;
  auto fail = [&](const std::string& why) {
    r.errors++;
    text += "; " + why;
  };
  if (d.start < 0 || d.result != 1 || d.mode != 0 || static_cast<int>(d.shown.size()) != 4 * strips) {
    fail("no lane start or no strip-by-strip check");
    std::printf("seek: frame %d lane %d%s\n", n, lane, text.c_str());
    return r;
  }
  double start = h.lane_starts[static_cast<size_t>(d.start)].time;
  double event = -1;
  int tag = -1;
  for (auto& [time, frame] : h.events)
    if (time < d.first_pixel) {
      event = time;
      tag = frame & 15;
    }
  std::vector<const StripMessage*> done;
  for (const StripMessage& m : h.done_messages)
    if (m.lane == lane && m.tag == tag && m.time > event && m.time < event + h.frame_time) done.push_back(&m);
  auto done_before = [&](double t) {
    int most = -1;
    for (const StripMessage* m : done)
      if (m->time < t) most = std::max(most, m->strip);
    return most;
  };
  auto decision = [&](int k) { return d.first_pixel + 8.0 * k * h.line_time - 6.0 * h.pixel_time; };

  // 1 where the seek skipped the strip
  std::vector<int> skip(static_cast<size_t>(strips), 0);
  std::vector<std::pair<int, int>> seeks;
  auto drop = [&](int k) {
    r.drops++;
    if (r.first_drop < 0) r.first_drop = k;
    char note[48];
    std::snprintf(note, sizeof note, "; drop at %d", k);
    text += note;
    if (k >= last) return;
    int target = std::min(k + 2, last);
    if (target == k + 2) skip[static_cast<size_t>(k) + 1] = 1;
    seeks.emplace_back(k, target);
  };

  bool started = false;
  for (int k = 0; k <= last; k++) {
    double at = decision(k);
    if (!started && start < at) {
      started = true;
      if (k - 1 >= 1) {
        if (start - decision(k - 1) < kNeedArrival) fail("lane start too close to a strip decision to tell");
        drop(k - 1);
      }
    }
    int8_t state = d.shown[static_cast<size_t>(lane * strips + k)];
    if (state == 1) r.fill++;
    if (!started) continue;
    if (skip[static_cast<size_t>(k)] == 1) {
      r.skipped++;
      if (state != 1) fail("skipped strip " + std::to_string(k) + " shown from the ring");
      if (done_before(at) >= k) fail("a done message past skipped strip " + std::to_string(k) + " before its decision");
      continue;
    }
    if (done_before(at - 1.5 * h.pixel_time) >= k || k == 0) continue;
    const StripMessage* next = nullptr;
    for (const StripMessage* m : done)
      if (m->time >= at - 1.5 * h.pixel_time) {
        next = m;
        break;
      }
    if (!next) {
      if (k < last) fail("no report after late strip " + std::to_string(k));
      continue;
    }
    if (next->strip == k || (next->strip == k + 1 && k + 1 < last)) continue;
    drop(k);
  }
  if (!started) fail("lane started after the last strip decision");

  for (auto [k, target] : seeks) {
    bool reported = done_before(event + h.frame_time) >= target;
    for (auto [later, unused] : seeks) reported = reported || later >= target;
    if (!reported) fail("never reported strip " + std::to_string(target) + " after the drop at " + std::to_string(k));
    if (target == last && k == last - 1) {
      r.last_drops++;
      if (d.shown[static_cast<size_t>(lane * strips + last)] == 0) r.last_shown++;
    }
    if (target != k + 2) continue;
    for (const RingDone& w : h.ring_done) {
      if (w.lane != lane || w.slot != target % 3 || w.time <= decision(k) || w.time >= decision(k + 1)) continue;
      r.light++;
      char note[96];
      std::snprintf(note, sizeof note, ", strip %d in the ring %.1f us before the decision of strip %d", target,
                    (decision(k + 1) - w.time) / 1000.0, k + 1);
      text += note;
      break;
    }
  }
  std::string fills;
  for (int k = 0; k <= last; k++)
    if (d.shown[static_cast<size_t>(lane * strips + k)] == 1) fills += " " + std::to_string(k);
  if (r.errors > 0) {
    char head[96];
    std::snprintf(head, sizeof head, "; done messages (strip@us from the first pixel, a strip every %.1f us)",
                  8.0 * h.line_time / 1000.0);
    text += head;
    for (const StripMessage* m : done) {
      char note[32];
      std::snprintf(note, sizeof note, " %d@%.1f", m->strip, (m->time - d.first_pixel) / 1000.0);
      text += note;
    }
  }
  std::printf("seek: frame %d lane %d, fill strips%s%s\n", n, lane, fills.empty() ? " none" : fills.c_str(),
              text.c_str());
  return r;
}

}  // namespace

extern "C" {

// display timing in ns, for the frame event estimate
void tb_timing(double line_time, double pixel_time, int event_lead, int v_total, int v_active) {
  Harness& h = harness();
  h.line_time = line_time;
  h.pixel_time = pixel_time;
  h.lead_time = line_time * event_lead;
  h.frame_time = line_time * v_total;
  h.active_time = line_time * v_active;
}

void tb_run_started(double time) {
  harness().run_time = time;
  harness().displays.clear();
}

// RUN set again after a stop, with the frame log kept
void tb_run_restarted(double time) { harness().run_time = time; }

void tb_done(int lane, int tag, int strip, double time) {
  harness().done_messages.push_back(StripMessage{time, lane, tag, strip});
}

void tb_event(int frame, double time) { harness().events.emplace_back(time, frame); }

void tb_ring_done(int lane, int slot, double time) { harness().ring_done.push_back(RingDone{time, lane, slot}); }

// seek rule of display frame n in one lane: 0 errors, 1 drops, 2 skipped
// strips, 3 first dropped strip (-1 none), 4 seek targets in the ring before
// the skipped strip's decision, 5 drops on the second-to-last strip whose
// last strip shows the picture, 6 drops on the second-to-last strip, 7 fill strips
int tb_seek(int n, int lane, int field) {
  static std::map<std::pair<int, int>, SeekResult> results;
  Harness& h = harness();
  if (n < 0 || n >= static_cast<int>(h.displays.size()) || lane < 0 || lane > 3) return -2;
  auto key = std::make_pair(n, lane);
  auto it = results.find(key);
  if (it == results.end()) it = results.emplace(key, seek_check(n, lane)).first;
  const SeekResult& r = it->second;
  const int values[] = {r.errors, r.drops, r.skipped, r.first_drop, r.light, r.last_shown, r.last_drops, r.fill};
  return field >= 0 && field < 8 ? values[field] : -2;
}

void tb_lane_strip(int lane, int tag, int strip, long long busy, long long stall, long long idle, double start,
                   double done) {
  harness().lane_strips.push_back(LaneStrip{lane, tag, strip, static_cast<long>(busy), static_cast<long>(stall),
                                            static_cast<long>(idle), start, done});
}

// Lane statistics of the frames rendered after a time, as a table per strip in a
// file and a summary per lane on stdout. Returns the number of strips logged.
int tb_lane_report(const char* path, double from) {
  Harness& h = harness();
  FILE* out = std::fopen(path, "w");
  if (!out) return -1;
  std::fprintf(out, "lane,tag,strip,busy,stall,idle,start_us,done_us\n");
  int count = 0;
  for (int lane = 0; lane < 4; lane++) {
    long busy_max = 0, stall_max = 0, idle_max = 0, total_max = 0;
    double busy_sum = 0, stall_sum = 0, idle_sum = 0;
    int strips = 0, worst = -1;
    for (const LaneStrip& x : h.lane_strips) {
      if (x.lane != lane || x.start < from) continue;
      std::fprintf(out, "%d,%d,%d,%ld,%ld,%ld,%.3f,%.3f\n", x.lane, x.tag, x.strip, x.busy, x.stall, x.idle,
                   x.start / 1000.0, x.done / 1000.0);
      busy_sum += x.busy;
      stall_sum += x.stall;
      idle_sum += x.idle;
      busy_max = std::max(busy_max, x.busy);
      stall_max = std::max(stall_max, x.stall);
      idle_max = std::max(idle_max, x.idle);
      if (x.busy + x.stall > total_max) {
        total_max = x.busy + x.stall;
        worst = x.strip;
      }
      strips++;
    }
    count += strips;
    if (strips == 0) continue;
    std::printf("lane %d: %d strips, cycles a strip busy %.0f (max %ld), stall %.0f (max %ld), idle %.0f (max %ld), "
                "busy and stall at most %ld in strip %d\n",
                lane, strips, busy_sum / strips, busy_max, stall_sum / strips, stall_max, idle_sum / strips, idle_max,
                total_max, worst);
  }
  std::fclose(out);
  return count;
}

void tb_cam_first_pixel(int cam, int id, double time) {
  auto& frames = harness().cam_frames.at(static_cast<size_t>(cam));
  if (id >= 0 && id < static_cast<int>(frames.size())) frames[static_cast<size_t>(id)].first_pixel = time;
}

// camera frame shown in display frame n, or -1
int tb_frame_camera(int n, int cam) {
  const auto& d = harness().displays;
  if (n < 0 || n >= static_cast<int>(d.size()) || cam < 0 || cam > 3) return -1;
  return d[static_cast<size_t>(n)].ids[cam];
}

// time of the first pixel of a camera frame, ns, or -1
double tb_camera_first_pixel(int cam, int id) {
  const auto& frames = harness().cam_frames.at(static_cast<size_t>(cam));
  if (id < 0 || id >= static_cast<int>(frames.size())) return -1;
  return frames[static_cast<size_t>(id)].first_pixel;
}

// late and unsure lane strips of display frame n by the done timing
int tb_strip_counts(int n, int field) {
  const auto& d = harness().displays;
  if (n < 0 || n >= static_cast<int>(d.size())) return -1;
  return field == 0 ? d[static_cast<size_t>(n)].late_strips : d[static_cast<size_t>(n)].unsure_strips;
}

void tb_cam_start(int cam, int id, double time) {
  Harness& h = harness();
  auto& frames = h.cam_frames.at(static_cast<size_t>(cam));
  if (static_cast<int>(frames.size()) <= id) frames.resize(static_cast<size_t>(id) + 1);
  frames[static_cast<size_t>(id)] = CamFrame{id, time, -1, -1, h.exposure.at(static_cast<size_t>(cam)), false, h.rig_view};
}

void tb_cam_end(int cam, int id, double time, int complete) {
  auto& frames = harness().cam_frames.at(static_cast<size_t>(cam));
  if (id < 0 || id >= static_cast<int>(frames.size())) return;
  frames[static_cast<size_t>(id)].end = time;
  frames[static_cast<size_t>(id)].complete = complete != 0;
}

void tb_cam_trigger(int cam, double time) { harness().triggers.at(static_cast<size_t>(cam)).push_back(time); }

void tb_disruption(int kind, int cam, double start, double end) {
  Harness& h = harness();
  h.disruptions.push_back(Disruption{kind, cam, start, end});
  auto& open = h.open_disruptions;
  open.erase(std::remove_if(open.begin(), open.end(), [&](const Disruption& x) { return x.kind == kind && x.cam == cam; }),
             open.end());
}

// a disruption still in progress, for the matching check only
void tb_disruption_open(int kind, int cam, double start) {
  harness().open_disruptions.push_back(Disruption{kind, cam, start, 1e30});
}

// exposure of the camera frames that start from now on
void tb_set_exposure(int cam, double exposure) { harness().exposure.at(static_cast<size_t>(cam)) = exposure; }

// the view whose camera registers place the cameras of the frames that start from now on
void tb_set_rig(int view) { harness().rig_view = view; }

void tb_lane_start(double time, int tag, int valid, int g0, int g1, int g2, int g3) {
  harness().lane_starts.push_back(LaneStart{time, tag, static_cast<unsigned>(valid), svm::Gains{g0, g1, g2, g3}});
}

void tb_go(double time, int frame, int mode) {
  Go g;
  g.time = time;
  g.frame = frame;
  g.mode = mode;
  harness().gos.push_back(g);
}

// pair entry of the table as the update after the last go reads it
void tb_go_table(int pair, int sum_low, int sum_high, int count) {
  Harness& h = harness();
  if (h.gos.empty() || pair < 0 || pair >= svm::match::kPairs) return;
  Go& g = h.gos.back();
  g.table.pair[static_cast<size_t>(pair)] = svm::match::PairSums{static_cast<uint64_t>(static_cast<uint32_t>(sum_low)),
                                                                  static_cast<uint64_t>(static_cast<uint32_t>(sum_high)),
                                                                  static_cast<uint64_t>(static_cast<uint32_t>(count))};
  if (pair == svm::match::kPairs - 1) g.table_seen = true;
}

// without a table probe (gate level) only the gains are checked
void tb_match_table_probe(int present) { harness().table_probe = present != 0; }

// MATCH_CONTROL and the matching setup registers as they were written
void tb_match_write(int address, int value, double start, double end) {
  harness().match_writes.push_back(TimedWrite{start, end, address, value});
}

// per display frame: 0 the gain check (1 match, 0 differ, 2 taken from the
// RTL, -1 none), 1 to 4 the gains it was rendered with, 5 the lanes' valid
// cameras, 6 the mode of the go before it, -2 out of range
int tb_match_result(int n, int field) {
  Harness& h = harness();
  if (n < 0 || n >= static_cast<int>(h.displays.size())) return -2;
  const Display& d = h.displays[static_cast<size_t>(n)];
  if (field == 0) return d.match;
  if (field >= 1 && field <= 4) return d.gains[static_cast<size_t>(field - 1)];
  if (field == 5) return d.start < 0 ? -1 : static_cast<int>(h.lane_starts[static_cast<size_t>(d.start)].valid);
  if (field == 6) return d.go < 0 ? -1 : h.gos[static_cast<size_t>(d.go)].mode;
  return -2;
}

// a status register (0x040 to 0x05F) as the model's update of display frame
// n's go leaves it, without the update count of MATCH_STATUS; -1 without one
int tb_model_status(int n, int address) {
  Harness& h = harness();
  if (n < 0 || n >= static_cast<int>(h.displays.size())) return -1;
  int go = h.displays[static_cast<size_t>(n)].go;
  for (const ModelUpdate& u : h.model_updates) {
    if (u.go != go || go < 0) continue;
    int offset = address - 0x040;
    if (offset == 0) return svm::match::status_word(u.result, u.valid, 0);
    if (offset >= 4 && offset < 8) return u.result.gains[static_cast<size_t>(offset - 4)];
    if (offset >= 8 && offset < 14) return u.result.count[static_cast<size_t>(offset - 8)];
    if (offset >= 16 && offset < 22) return u.result.diff[static_cast<size_t>(offset - 16)] & 0xFFFF;
    return -1;
  }
  return -1;
}

// matching pixels in the pair table of the go before display frame n's lane start, -1 without one
int tb_go_count(int n) {
  Harness& h = harness();
  if (n < 0 || n >= static_cast<int>(h.displays.size())) return -1;
  const Display& d = h.displays[static_cast<size_t>(n)];
  if (d.start < 0) return -1;
  int go = -1;
  for (size_t i = 0; i < h.gos.size(); i++)
    if (h.gos[i].time < h.lane_starts[static_cast<size_t>(d.start)].time) go = static_cast<int>(i);
  if (go < 0 || !h.gos[static_cast<size_t>(go)].table_seen) return -1;
  uint64_t total = 0;
  for (const auto& e : h.gos[static_cast<size_t>(go)].table.pair) total += e.n;
  return static_cast<int>(total);
}

// frames whose gains were checked, taken from the RTL, and failed
int tb_match_counts(int field) {
  Harness& h = harness();
  return field == 0 ? h.match_checked : field == 1 ? h.match_forwarded : h.match_failed;
}

void tb_flip(double time, int snapshot) { harness().flips.emplace_back(time, snapshot); }

double tb_event_time(int n) {
  const auto& d = harness().displays;
  return n >= 0 && n < static_cast<int>(d.size()) ? d[static_cast<size_t>(n)].event : -1;
}

// the frame event before that of display frame n, which may not have been shown
double tb_previous_event_time(int n) {
  const auto& d = harness().displays;
  return n >= 0 && n < static_cast<int>(d.size()) ? d[static_cast<size_t>(n)].previous_event : -1;
}

int tb_result(int n, int field) {
  const auto& d = harness().displays;
  if (n < 0 || n >= static_cast<int>(d.size())) return -2;
  const Display& x = d[static_cast<size_t>(n)];
  switch (field) {
    case 0: return x.result;
    case 1: return x.matched;
    case 2: return x.fill_strips;
    case 3: return x.mode;
    case 4: return x.must;
    case 5: return x.either;
    default: return x.snapshot;
  }
}

// cameras with exactly one trigger and one frame start between two first pixels
int tb_one_frame_each(int n) {
  Harness& h = harness();
  if (n < 1 || n >= static_cast<int>(h.displays.size())) return 0;
  double from = h.displays[static_cast<size_t>(n) - 1].first_pixel, to = h.displays[static_cast<size_t>(n)].first_pixel;
  int mask = 0;
  for (int c = 0; c < 4; c++) {
    int triggers = 0, starts = 0;
    for (double t : h.triggers[static_cast<size_t>(c)]) triggers += t > from && t <= to;
    for (const CamFrame& f : h.cam_frames[static_cast<size_t>(c)]) starts += f.start > from && f.start <= to;
    if (triggers == 1 && starts == 1) mask |= 1 << c;
  }
  return mask;
}

// display line of the latest trigger of a camera before a first pixel, lines counted from line 0
int tb_trigger_line(int cam, int n, int v_total) {
  Harness& h = harness();
  if (n < 0 || n >= static_cast<int>(h.displays.size())) return -1;
  double first = h.displays[static_cast<size_t>(n)].first_pixel, latest = -1;
  for (double t : h.triggers[static_cast<size_t>(cam)])
    if (t <= first) latest = t;
  if (latest < 0) return -1;
  return v_total - static_cast<int>(std::ceil((first - latest) / h.line_time));
}

// pixels of a colour kind (0 outline, 1 hatch) in one half of a snapshot's render
int tb_render_count(int snapshot, int cam_valid, int kind, int right_half) {
  Harness& h = harness();
  const int ids[4] = {0, 0, 0, 0};
  auto r = render(snapshot, ids, static_cast<unsigned>(cam_valid));
  svm::FrameConstants constants = svm::frame_setup(h.snapshots.at(static_cast<size_t>(snapshot)));
  const svm::RegisterFile& regs = h.snapshots.at(static_cast<size_t>(snapshot));
  uint32_t colour = kind == 0 ? constants.outline_rgb
                              : (uint32_t{regs.reg[svm::reg::kHatchRg]} << 8) | (regs.reg[svm::reg::kHatchB] & 0xFF);
  int count = 0, half = r->image.width / 2;
  for (int y = 0; y < r->image.height; y++)
    for (int x = right_half ? half : 0; x < (right_half ? r->image.width : half); x++) count += pixel(r->image, x, y) == colour;
  return count;
}

// pixels whose outline colour differs between two snapshots' renders
int tb_outline_moved(int first, int second) {
  Harness& h = harness();
  const int ids[4] = {0, 0, 0, 0};
  auto a = render(first, ids, 15), b = render(second, ids, 15);
  uint32_t ca = svm::frame_setup(h.snapshots.at(static_cast<size_t>(first))).outline_rgb;
  uint32_t cb = svm::frame_setup(h.snapshots.at(static_cast<size_t>(second))).outline_rgb;
  int moved = 0;
  for (int y = 0; y < std::min(a->image.height, b->image.height); y++)
    for (int x = 0; x < std::min(a->image.width, b->image.width); x++)
      moved += (pixel(a->image, x, y) == ca) != (pixel(b->image, x, y) == cb);
  return moved;
}

// Works out what display frame n may show from the camera, reset and flip logs,
// then checks the captured frame. Returns 1 pass, 0 fail, 2 not checked.
int tb_display_frame(int n, double first_pixel, int broken) {
  Harness& h = harness();
  if (static_cast<int>(h.displays.size()) <= n) h.displays.resize(static_cast<size_t>(n) + 1);
  Display& d = h.displays[static_cast<size_t>(n)];
  d.first_pixel = first_pixel;
  d.event = first_pixel - h.lead_time;
  d.previous_event = -1;
  d.broken = broken != 0;

  // The frame event is the last one sent before the picture, within a line of
  // EVENT_LEAD lines back. The one before it may belong to a frame that was never
  // shown, for example when RUN was cleared after the event.
  for (size_t i = 0; i < h.events.size(); i++) {
    double t = h.events[i].first;
    if (t < first_pixel && std::fabs(first_pixel - h.lead_time - t) < h.line_time) {
      d.event = t;
      d.event_frame = h.events[i].second;
      d.previous_event = i > 0 ? h.events[i - 1].first : -1;
    }
  }
  find_lane_start(d);
  if (d.broken) {
    d.result = 2;
    return 2;
  }

  double margin = 3 * h.line_time;
  double e_now = d.event;
  bool first = n == 0;
  if (e_now < h.run_time) {
    std::fprintf(stderr, "frame %d: shown before any frame event since RUN, not checked\n", n);
    d.result = 2;
    return 2;
  }
  double e_prev = first ? h.run_time : h.displays[static_cast<size_t>(n) - 1].event;
  if (d.previous_event > e_prev) e_prev = d.previous_event;
  d.previous_event = e_prev;
  double shown_end = first_pixel + h.active_time + margin;
  auto overlaps = [](const Disruption& x, double from, double to) { return x.start < to && x.end > from; };

  // page in use
  d.snapshot = -1;
  for (auto& [time, snapshot] : h.flips) {
    if (std::fabs(time - e_now) < h.line_time) {
      std::fprintf(stderr, "frame %d: flip request %.0f ns from the frame event, cannot tell its frame\n", n,
                   time - e_now);
      d.result = 0;
      return 0;
    }
    if (time < e_now) d.snapshot = snapshot;
  }
  if (d.snapshot < 0) {
    std::fprintf(stderr, "frame %d: no page flipped before its frame event\n", n);
    d.result = 0;
    return 0;
  }

  // cameras
  int ids[4] = {-1, -1, -1, -1};
  d.must = 0;
  d.either = 0;
  bool voided = false;
  for (const Disruption& x : h.disruptions)
    if (x.kind == kSramReset && overlaps(x, e_prev, e_now)) voided = true;

  for (int c = 0; c < 4; c++) {
    bool valid = false, unsure = first;
    double disrupted = -1e30;
    for (const Disruption& x : h.disruptions)
      if (x.cam == c && (x.kind == kCamReset || x.kind == kCamStop)) disrupted = std::max(disrupted, x.end);
    for (const CamFrame& f : h.cam_frames[static_cast<size_t>(c)]) {
      if (f.start > e_now + margin) break;
      bool open = f.end < 0;
      if (!open && !f.complete) disrupted = std::max(disrupted, f.end);
      bool hit = false;
      for (const Disruption& x : h.disruptions)
        if (x.cam == c && (x.kind == kCamReset || x.kind == kCamStop) && x.start < (open ? e_now : f.end) &&
            x.end > f.start)
          hit = true;
      if (std::fabs(f.start - e_prev) <= margin || (!open && std::fabs(f.end - e_now) <= margin) ||
          (open && f.start < e_now))
        unsure = true;
      if (!open && f.complete && !hit && f.end < e_now + margin) ids[c] = f.id;
      if (!open && f.complete && !hit && f.start > e_prev + margin && f.end < e_now - margin) valid = true;
    }
    if (valid && e_prev < disrupted + 2 * h.frame_time) unsure = true;
    if (voided) continue;
    if (unsure) d.either |= 1 << c;
    else if (valid) d.must |= 1 << c;
  }

  for (int c = 0; c < 4; c++) d.ids[c] = ids[c];

  // frames during a reset of the memory, warp, display or register side
  d.mode = 0;
  for (const Disruption& x : h.disruptions) {
    if (x.kind == kCamReset || x.kind == kCamStop) continue;
    if (overlaps(x, e_now - margin, shown_end) || (x.kind != kWarpReset && overlaps(x, e_prev, e_now))) d.mode = 1;
  }

  int strips = static_cast<int>(std::lround(h.active_time / h.line_time)) / 8;
  std::vector<StripExpectation> expected = strip_expectation(d, strips, &d.late_strips, &d.unsure_strips);
  int matched = -1, fill = 0, mismatches = 0;
  d.result = frame_check(n, d.snapshot, ids, d.must, d.either, d.mode, d.gains, expected, &matched, &fill,
                         &mismatches, &d.whole, &d.shown);
  d.matched = matched;
  d.fill_strips = fill;
  if (!d.result)
    std::fprintf(stderr, "frame %d: %d pixels differ (page %d, must %x, either %x, mode %d, %d late and %d unsure strips, gains %s)\n",
                 n, mismatches, d.snapshot, d.must, d.either, d.mode, d.late_strips, d.unsure_strips,
                 gains_text(d.gains).c_str());
  d.match = match_check(n);
  return d.result;
}

}  // extern "C"
