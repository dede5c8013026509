// video_out against a cycle model of the display rules, with lanes that fill the ring in warp_clk
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vvideo_out.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 4;  // counter cycle to video outputs
constexpr int kSlotWords = 8 * 480;

struct Setup {
  int lane_width, h_total, h_sync_start, h_sync_end;
  int v_active, v_total, v_sync_start, v_sync_end, event_lead, sync_polarity;
  std::array<int, 4> trigger_line, trigger_width;
  int trigger_polarity;
};

struct EdgeSpec {
  bool en = false;
  int ys = 0, ye = 0;
  int32_t x0 = 0, dx = 0;
};

struct Overlay {
  std::array<EdgeSpec, 16> edges{};
  uint32_t fill = 0, outline = 0;
};

template <typename Words>
void set_bits(Words& words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

uint32_t ring_word(int tag, int lane, int strip, int line, int col) {
  uint32_t x = static_cast<uint32_t>(((tag * 4 + lane) * 256 + strip) * 4096 + line * 512 + col);
  x ^= x >> 13;
  x *= 0x9e3779b1u;
  x ^= x >> 16;
  return x & 0xffffff;
}

struct Expect {
  bool de = false, hsync = false, vsync = false;
  uint32_t rgb = 0;
  unsigned trigger = 0;
  int h = -1, v = -1;
  char source = '-';
};

struct Message {
  bool pending = false;
  uint32_t value = 0;
  long since = 0;
};

// busy of a toggle handshake as seen by the sender
struct Busy {
  int left = 0;
  bool busy() const { return left > 0; }
};

class Bench {
 public:
  Bench(const Setup& setup, uint32_t seed) : setup_(setup), rng_(seed) {
    for (auto& lane : shadow_) lane.fill(0);
    apply_setup();
    top_.por_n = 0;
    top_.rst_n = 0;
    top_.run = 0;
    top_.clk = 0;
    top_.warp_clk = 0;
    top_.eval();
    top_.por_n = 1;
    top_.rst_n = 1;
    top_.eval();
  }

  void set_run(bool run) { run_ = run; }
  void set_reset(bool reset) { reset_ = reset; }
  void send_overlay(const Overlay& overlay) { overlay_queue_.push_back(overlay); }
  void hold_strip(int lane, int strip) { hold_[lane] = strip; }
  void inject_wrong_tag(int lane) { wrong_tag_[lane] = true; }
  void stop_lanes(bool stopped) { lanes_stopped_ = stopped; }

  // fixed figures for the next underflow messages, checked beside the model
  void expect_underflow(int frame, int strips) { underflow_expected_.push_back({frame, strips}); }
  void require_underflow_messages() const {
    if (!underflow_expected_.empty())
      fail("%zu underflow messages not received, next frame %d with %d strips", underflow_expected_.size(),
           underflow_expected_.front().first, underflow_expected_.front().second);
  }
  void require_fill(long pixels, long expected, const char* what) const {
    if (pixels != expected) fail("%s: %ld fill pixels, expected %ld", what, pixels, expected);
  }
  long fill_pixels() const { return fill_pixels_; }

  // advance by pixel clocks; warp_clk runs at 9/7 of pix_clk
  void run_cycles(long cycles) {
    for (long i = 0; i < cycles; i++) {
      for (int step = 0; step < 14; step++) {
        time_++;
        bool pix = (time_ % 14) < 7;
        bool warp = (time_ % 11) < 6;
        bool pix_rise = pix && !top_.clk;
        bool warp_rise = warp && !top_.warp_clk;
        top_.clk = pix;
        top_.warp_clk = warp;
        top_.eval();
        if (warp_rise) warp_edge();
        if (pix_rise) pix_edge();
      }
    }
  }

  long frames() const { return frames_; }
  void report() const {
    std::printf("PASS tb_video_out: %ld cycles, %ld frames, %ld ring pixels, %ld fill pixels, %ld outline "
                "pixels, %ld underflow strips, %ld needs, %ld triggers, %ld copy restarts\n",
                cycle_, frames_, ring_pixels_, fill_pixels_, outline_pixels_, underflow_total_, needs_sent_,
                trigger_pulses_, copy_restarts_);
  }
  void require_coverage() const {
    if (frames_ < 4 || ring_pixels_ == 0 || fill_pixels_ == 0 || outline_pixels_ == 0 || underflow_total_ == 0 ||
        trigger_pulses_ == 0 || copy_restarts_ == 0)
      fail("coverage too low: frames %ld ring %ld fill %ld outline %ld underflow %ld triggers %ld restarts %ld",
           frames_, ring_pixels_, fill_pixels_, outline_pixels_, underflow_total_, trigger_pulses_, copy_restarts_);
  }

  int strips() const { return setup_.v_active / 8; }
  std::mt19937& rng() { return rng_; }
  int line() const { return v_; }

  // run until the counters reach a column of a line
  void run_to(int line, int column) {
    for (long i = 0; i < 4L * setup_.h_total * setup_.v_total; i++) {
      if (counting_ && v_ == line && h_ == column) return;
      run_cycles(1);
    }
    fail("line %d column %d not reached", line, column);
  }
  bool counting() const { return counting_; }

 private:
  template <typename... Args>
  [[noreturn]] void fail(const char* format, Args... args) const {
    std::printf("FAIL tb_video_out cycle %ld (line %d column %d): ", cycle_, v_, h_);
    std::printf(format, args...);
    std::printf("\n");
    std::exit(1);
  }

  void apply_setup() {
    std::array<uint32_t, 9> words{};
    struct Field {
      int width;
      uint64_t value;
    };
    std::vector<Field> fields = {
        {9, static_cast<uint64_t>(setup_.lane_width)}, {12, static_cast<uint64_t>(setup_.h_total)},
        {12, static_cast<uint64_t>(setup_.h_sync_start)}, {12, static_cast<uint64_t>(setup_.h_sync_end)},
        {11, static_cast<uint64_t>(setup_.v_active)}, {11, static_cast<uint64_t>(setup_.v_total)},
        {11, static_cast<uint64_t>(setup_.v_sync_start)}, {11, static_cast<uint64_t>(setup_.v_sync_end)},
        {11, static_cast<uint64_t>(setup_.event_lead)}, {2, static_cast<uint64_t>(setup_.sync_polarity)}};
    for (int c = 3; c >= 0; c--) fields.push_back({11, static_cast<uint64_t>(setup_.trigger_line[c])});
    for (int c = 3; c >= 0; c--) fields.push_back({12, static_cast<uint64_t>(setup_.trigger_width[c])});
    fields.push_back({4, static_cast<uint64_t>(setup_.trigger_polarity)});
    fields.push_back({11, 1280});
    fields.push_back({10, 800});
    // matching fields at their reset values; video_out does not read them
    fields.push_back({8, 10});
    fields.push_back({16, 2048});
    fields.push_back({8, 20});
    fields.push_back({8, 240});
    fields.push_back({10, 320});
    fields.push_back({10, 819});
    int lsb = 0;
    for (auto it = fields.rbegin(); it != fields.rend(); ++it) {
      set_bits(words, lsb, it->width, it->value);
      lsb += it->width;
    }
    if (lsb != 279) fail("setup_t packs to %d bits", lsb);
    for (int i = 0; i < 9; i++) top_.setup[i] = words[i];
  }

  void drive_overlay(const Overlay& overlay) {
    std::array<uint32_t, 42> words{};
    set_bits(words, 0, 24, overlay.outline);
    set_bits(words, 24, 24, overlay.fill);
    for (int e = 0; e < 16; e++) {
      const EdgeSpec& edge = overlay.edges[e];
      int base = 48 + 81 * e;
      set_bits(words, base, 29, static_cast<uint32_t>(edge.dx) & 0x1fffffff);
      set_bits(words, base + 29, 29, static_cast<uint32_t>(edge.x0) & 0x1fffffff);
      set_bits(words, base + 58, 11, edge.ye);
      set_bits(words, base + 69, 11, edge.ys);
      set_bits(words, base + 80, 1, edge.en);
    }
    for (int i = 0; i < 42; i++) top_.overlay[i] = words[i];
  }

  // lanes

  struct Lane {
    int tag = -1;
    int need = -1;
    int strip = 0;
    int word = 0;
    bool writing = false;
    int addr = 0;
    uint32_t data = 0;
    std::deque<std::pair<int, int>> done;  // tag, strip
  };

  void warp_edge() {
    for (int k = 0; k < 4; k++) {
      Lane& lane = lanes_[k];
      if (lane.writing) shadow_[k][lane.addr] = lane.data;
      lane.writing = false;
      int width = setup_.lane_width;
      if (!lanes_stopped_ && lane.tag >= 0 && lane.strip < strips() && lane.strip <= lane.need + 2 &&
          rng_() % 4 != 0) {
        int line = lane.word % 8, col = lane.word / 8;
        lane.addr = (lane.strip % 3) * kSlotWords + line * 480 + col;
        lane.data = ring_word(lane.tag, k, lane.strip, line, col);
        lane.writing = true;
        if (++lane.word == 8 * width) {
          lane.done.push_back({lane.tag, lane.strip});
          lane.word = 0;
          lane.strip++;
        }
      }
    }
    uint64_t addr = 0;
    std::array<uint32_t, 3> data{};
    unsigned we = 0;
    for (int k = 0; k < 4; k++) {
      if (lanes_[k].writing) we |= 1u << k;
      addr |= static_cast<uint64_t>(lanes_[k].addr) << (14 * k);
      set_bits(data, 24 * k, 24, lanes_[k].data);
    }
    top_.ring_we = we;
    top_.ring_addr = addr;
    for (int i = 0; i < 3; i++) top_.ring_data[i] = data[i];
  }

  void receive_need(int k, uint32_t value) {
    Lane& lane = lanes_[k];
    int tag = (value >> 8) & 15, strip = value & 255;
    if (tag != lane.tag) {
      lane.tag = tag;
      lane.strip = 0;
      lane.word = 0;
      lane.done.clear();
    }
    lane.need = strip;
  }

  // pixel clock

  void pix_edge() {
    cycle_++;
    for (Busy* busy : {&event_busy_, &underflow_busy_, &need_busy_[0], &need_busy_[1], &need_busy_[2], &need_busy_[3]})
      if (busy->left) busy->left--;
    top_.event_busy = event_busy_.busy();
    top_.underflow_busy = underflow_busy_.busy();
    unsigned need_busy = 0;
    for (int k = 0; k < 4; k++)
      if (need_busy_[k].busy()) need_busy |= 1u << k;
    top_.need_busy = need_busy;
    check_outputs();
    check_messages();
    model_cycle();
    drive_inputs();
  }

  void check_outputs() {
    Expect e = pipeline_.front();
    pipeline_.pop_front();
    unsigned pins_trigger = (~(e.trigger ^ setup_.trigger_polarity)) & 15;
    bool hsync_pin = e.hsync == ((setup_.sync_polarity & 1) != 0);
    bool vsync_pin = e.vsync == ((setup_.sync_polarity & 2) != 0);
    uint32_t rgb = (static_cast<uint32_t>(top_.vid_r) << 16) | (top_.vid_g << 8) | top_.vid_b;
    if (top_.vid_de != e.de || top_.vid_hsync != hsync_pin || top_.vid_vsync != vsync_pin || rgb != e.rgb ||
        top_.trigger != pins_trigger)
      fail("pixel %d of line %d: de %d hs %d vs %d rgb %06x trig %x, expected de %d hs %d vs %d rgb %06x (%c) trig %x",
           e.h, e.v, top_.vid_de, top_.vid_hsync, top_.vid_vsync, rgb, top_.trigger, e.de, hsync_pin, vsync_pin,
           e.rgb, e.source, pins_trigger);
    unsigned toggle = toggle_pipe_.front();
    toggle_pipe_.pop_front();
    if (top_.trigger_toggle != toggle) fail("trigger_toggle %x, expected %x", top_.trigger_toggle, toggle);
  }

  void take(Message& message, Busy& busy, bool send, uint32_t value, const char* name) {
    if (!send) {
      if (message.pending && cycle_ - message.since > 40) fail("%s pending for %ld cycles", name, cycle_ - message.since);
      return;
    }
    if (busy.busy()) fail("%s sent while busy", name);
    if (!message.pending) fail("%s sent with nothing pending (value %x)", name, value);
    if (value != message.value) fail("%s value %x, expected %x", name, value, message.value);
    message.pending = false;
    busy.left = 3 + static_cast<int>(rng_() % 9);
  }

  void check_messages() {
    take(event_, event_busy_, top_.event_send, top_.event_frame, "event");
    for (int k = 0; k < 4; k++) {
      uint32_t value = static_cast<uint32_t>((top_.need >> (12 * k)) & 0xfff);
      bool send = (top_.need_send >> k) & 1;
      take(need_[k], need_busy_[k], send, value, "need");
      if (send) {
        needs_sent_++;
        receive_need(k, value);
      }
    }
    uint32_t underflow = (static_cast<uint32_t>(top_.underflow_frame) << 11) | top_.underflow_strips;
    if (top_.underflow_send && !underflow_expected_.empty()) {
      auto expected = underflow_expected_.front();
      underflow_expected_.pop_front();
      if (top_.underflow_frame != expected.first || top_.underflow_strips != expected.second)
        fail("underflow message frame %d strips %d, expected frame %d strips %d", top_.underflow_frame,
             top_.underflow_strips, expected.first, expected.second);
    }
    take(underflow_, underflow_busy_, top_.underflow_send, underflow, "underflow");
  }

  void post(Message& message, uint32_t value) {
    if (!message.pending) message.since = cycle_;
    message.pending = true;
    message.value = value;
  }

  bool covered(int x, int y) const {
    int half = 2 * setup_.lane_width;
    for (int e = 0; e < 16; e++) {
      const EdgeSpec& edge = active_.edges[e];
      if (!edge.en || y < edge.ys || y > edge.ye) continue;
      int64_t xc = edge.x0 + static_cast<int64_t>(y - edge.ys) * edge.dx;
      int64_t low = std::min(xc, xc + edge.dx), high = std::max(xc, xc + edge.dx);
      int64_t first = (low >> 16) - 1, last = (high >> 16) + 1;
      int64_t half_low = e < 8 ? 0 : half, half_high = e < 8 ? half - 1 : 2 * half - 1;
      first = std::max(first, half_low);
      last = std::min(last, half_high);
      if (x >= first && x <= last) return true;
    }
    return false;
  }

  // one counter cycle with the inputs driven for it
  void model_cycle() {
    if (in_reset_) {
      live_ = false;
      counting_ = false;
      h_ = 0;
      v_ = 0;
      tag_ = 0;
      display_frame_ = 0;
      std::fill(done_seen_.begin(), done_seen_.end(), false);
      std::fill(show_.begin(), show_.end(), false);
      underflow_count_ = 0;
      frame_shown_ = false;
      pending_new_ = false;
      copy_left_ = 0;
      for (auto& edge : active_.edges) edge.en = false;
      active_.fill = active_.outline = 0;
      std::fill(trigger_count_.begin(), trigger_count_.end(), 0);
      vsync_state_ = false;
      event_.pending = false;
      underflow_.pending = false;
      for (auto& need : need_) need.pending = false;
      pipeline_.push_back(Expect{});
      toggle_pipe_.push_back(toggle_);
      return;
    }

    counting_ = live_ && run_in_;
    bool line_start = counting_ && h_ == 0;
    const Setup& s = setup_;
    bool event_now = line_start && v_ == s.v_total - s.event_lead;

    if (event_now) {
      post(event_, frame_count_);
      display_frame_ = frame_count_;
      tag_ = frame_count_ & 15;
      frame_count_ = (frame_count_ + 1) & 255;
      std::fill(done_seen_.begin(), done_seen_.end(), false);
      for (auto& need : need_) post(need, static_cast<uint32_t>(tag_ << 8));
    }
    if (line_start && v_ < s.v_active && v_ % 8 == 0) {
      int strip = v_ / 8, missing = 0;
      for (int k = 0; k < 4; k++) {
        show_[k] = done_seen_[k] && done_strip_[k] >= strip;
        missing += !show_[k];
      }
      underflow_total_ += missing;
      underflow_count_ = (v_ == 0 ? 0 : underflow_count_) + missing;
      if (strip != 0)
        for (auto& need : need_) post(need, static_cast<uint32_t>((tag_ << 8) | strip));
    }
    if (line_start && v_ == s.v_active && frame_shown_) {
      post(underflow_, static_cast<uint32_t>((display_frame_ << 11) | underflow_count_));
      frame_shown_ = false;
      frames_++;
    }
    if (line_start && v_ == 0) frame_shown_ = true;
    if (!counting_) frame_shown_ = false;
    if (line_start && v_ == s.v_total - 1 && pending_new_) {
      active_ = pending_;
      pending_new_ = false;
      copy_left_ = 17;
    }

    // video
    Expect e;
    e.h = h_;
    e.v = v_;
    e.de = counting_ && h_ < 4 * s.lane_width && v_ < s.v_active;
    e.hsync = counting_ && h_ >= s.h_sync_start && h_ < s.h_sync_end;
    if (!counting_)
      vsync_state_ = false;
    else if (h_ == s.h_sync_start)
      vsync_state_ = v_ >= s.v_sync_start && v_ < s.v_sync_end;
    e.vsync = vsync_state_;
    if (e.de) {
      int lane = h_ / s.lane_width, col = h_ % s.lane_width, strip = v_ / 8;
      if (covered(h_, v_)) {
        e.rgb = active_.outline;
        e.source = 'o';
        outline_pixels_++;
      } else if (show_[lane]) {
        uint32_t word = shadow_[lane][(strip % 3) * kSlotWords + (v_ % 8) * 480 + col];
        if (word != ring_word(tag_, lane, strip, v_ % 8, col))
          fail("lane %d strip %d shown from a slot that does not hold it", lane, strip);
        e.rgb = word;
        e.source = 'r';
        ring_pixels_++;
      } else {
        e.rgb = active_.fill;
        e.source = 'f';
        fill_pixels_++;
      }
    }

    // triggers
    for (int c = 0; c < 4; c++) {
      bool start = line_start && v_ == s.trigger_line[c] && s.trigger_width[c] != 0;
      bool on = start || trigger_count_[c] != 0;
      if (on) e.trigger |= 1u << c;
      if (start) {
        toggle_ ^= 1u << c;
        trigger_pulses_++;
      }
      if (!counting_)
        trigger_count_[c] = 0;
      else if (start)
        trigger_count_[c] = s.trigger_width[c] - 1;
      else if (on)
        trigger_count_[c]--;
    }
    pipeline_.push_back(e);
    toggle_pipe_.push_back(toggle_);

    // inputs of this cycle
    for (int k = 0; k < 4; k++)
      if (done_valid_in_[k] && done_in_[k].first == tag_ && !event_now) {
        done_seen_[k] = true;
        done_strip_[k] = done_in_[k].second;
      }
    // a record that arrives while the active one is copied replaces it at once
    if (overlay_valid_in_ && copy_left_ > 0) {
      active_ = overlay_in_;
      pending_new_ = false;
      copy_left_ = 17;
      copy_restarts_++;
    } else if (overlay_valid_in_) {
      pending_ = overlay_in_;
      pending_new_ = true;
    }
    if (copy_left_ > 0) copy_left_--;

    // counters
    if (!counting_) {
      h_ = 0;
      v_ = s.v_active;
    } else if (h_ == s.h_total - 1) {
      h_ = 0;
      v_ = v_ == s.v_total - 1 ? 0 : v_ + 1;
    } else {
      h_++;
    }
    live_ = true;
  }

  // inputs for the next pixel clock cycle
  void drive_inputs() {
    // an asynchronous reset empties the output pipeline at once
    if (reset_)
      for (auto& e : pipeline_) e = Expect{};
    in_reset_ = reset_;
    top_.rst_n = !reset_;
    run_in_ = run_;
    top_.run = run_;

    unsigned done_valid = 0;
    uint64_t done = 0;
    for (int k = 0; k < 4; k++) {
      done_valid_in_[k] = false;
      Lane& lane = lanes_[k];
      if (lanes_stopped_) {
        lane.done.clear();
      } else if (wrong_tag_[k] && lane.tag >= 0) {
        done_in_[k] = {(lane.tag + 8) & 15, 255};
        done_valid_in_[k] = true;
        wrong_tag_[k] = false;
      } else if (!lane.done.empty() && rng_() % 3 != 0) {
        auto message = lane.done.front();
        bool held = hold_[k] == message.second && lane.need <= message.second;
        if (!held) {
          lane.done.pop_front();
          done_in_[k] = message;
          done_valid_in_[k] = true;
        }
      }
      if (done_valid_in_[k]) {
        done_valid |= 1u << k;
        done |= static_cast<uint64_t>((done_in_[k].first << 8) | done_in_[k].second) << (12 * k);
      }
    }
    top_.done_valid = done_valid;
    top_.done = done;

    overlay_valid_in_ = false;
    if (!overlay_queue_.empty()) {
      overlay_in_ = overlay_queue_.front();
      overlay_queue_.pop_front();
      overlay_valid_in_ = true;
      drive_overlay(overlay_in_);
    }
    top_.overlay_valid = overlay_valid_in_;
  }

  Vvideo_out top_;
  Setup setup_;
  std::mt19937 rng_;
  long time_ = 0, cycle_ = 0;
  bool run_ = false, reset_ = false;

  // inputs as seen by the model
  bool in_reset_ = false, run_in_ = false;
  std::array<bool, 4> done_valid_in_{};
  std::array<std::pair<int, int>, 4> done_in_{};
  bool overlay_valid_in_ = false;
  Overlay overlay_in_;
  std::deque<Overlay> overlay_queue_;

  // model state
  bool live_ = false, counting_ = false;
  int h_ = 0, v_ = 0;
  int frame_count_ = 0, display_frame_ = 0, tag_ = 0;
  std::array<bool, 4> done_seen_{}, show_{};
  std::array<int, 4> done_strip_{};
  int underflow_count_ = 0;
  bool frame_shown_ = false;
  Overlay pending_, active_;
  bool pending_new_ = false;
  int copy_left_ = 0;
  long copy_restarts_ = 0;
  std::array<int, 4> trigger_count_{};
  unsigned toggle_ = 0;
  bool vsync_state_ = false;
  std::deque<Expect> pipeline_ = std::deque<Expect>(kLatency - 1);
  std::deque<unsigned> toggle_pipe_ = std::deque<unsigned>(kLatency - 1, 0u);
  Message event_, underflow_;
  std::array<Message, 4> need_{};
  Busy event_busy_, underflow_busy_;
  std::array<Busy, 4> need_busy_{};

  // lanes and ring
  std::array<Lane, 4> lanes_{};
  std::array<std::array<uint32_t, 3 * kSlotWords>, 4> shadow_{};
  std::array<int, 4> hold_ = {-1, -1, -1, -1};
  std::array<bool, 4> wrong_tag_{};
  bool lanes_stopped_ = false;
  std::deque<std::pair<int, int>> underflow_expected_;  // frame, strips

  long frames_ = 0, ring_pixels_ = 0, fill_pixels_ = 0, outline_pixels_ = 0, underflow_total_ = 0;
  long needs_sent_ = 0, trigger_pulses_ = 0;
};

Overlay random_overlay(std::mt19937& rng, const Setup& s) {
  Overlay o;
  o.fill = rng() & 0xffffff;
  o.outline = rng() & 0xffffff;
  int width = 4 * s.lane_width;
  for (auto& edge : o.edges) {
    edge.en = rng() % 5 != 0;
    edge.ys = static_cast<int>(rng() % (s.v_active + 4));
    edge.ye = std::max(0, edge.ys - 2 + static_cast<int>(rng() % (s.v_active + 6)));
    edge.x0 = static_cast<int32_t>(rng() % ((width + 20) * 65536)) - 10 * 65536;
    edge.dx = static_cast<int32_t>(rng() % (8 * 65536)) - 4 * 65536;
    if (rng() % 6 == 0) edge.dx *= 12;
  }
  return o;
}

void run_setup(const Setup& setup, uint32_t seed) {
  Bench bench(setup, seed);
  std::mt19937& rng = bench.rng();
  long frame_cycles = static_cast<long>(setup.h_total) * setup.v_total;

  bench.run_cycles(5);
  bench.set_run(true);

  for (int frame = 0; frame < 12; frame++) {
    // overlay before the last line, so that it is used from the next line 0
    bench.send_overlay(random_overlay(rng, setup));
    if (frame % 3 == 1) bench.hold_strip(static_cast<int>(rng() % 4), static_cast<int>(rng() % bench.strips()));
    if (frame % 4 == 2) bench.inject_wrong_tag(static_cast<int>(rng() % 4));
    bench.run_cycles(frame_cycles / 2 + rng() % (frame_cycles / 4));
    // a second overlay in mid-frame, used one frame later
    if (frame % 2) bench.send_overlay(random_overlay(rng, setup));
    // two resets a frame apart, so that some trigger toggle is high at one of them
    if (frame == 5 || frame == 6) {
      bench.set_reset(true);
      bench.run_cycles(1 + rng() % 5);
      bench.set_reset(false);
      bench.send_overlay(random_overlay(rng, setup));
    }
    // a record during the copy at the last line, and one in its last cycle
    if (frame == 3 || frame == 10) {
      bench.send_overlay(random_overlay(rng, setup));
      bench.run_to(setup.v_total - 1, frame == 3 ? 4 : 14);
      bench.send_overlay(random_overlay(rng, setup));
    }
    if (frame == 8) {
      bench.set_run(false);
      bench.run_cycles(30);
      bench.set_run(true);
    }
    bench.run_cycles(frame_cycles / 2);
  }
  bench.require_coverage();
  bench.report();
}

// Every lane stopped for a whole 1080p frame, as after a warp_clk reset before
// line 0, then a frame with the lanes running again.
void run_stopped_lanes() {
  Setup hd{480, 2200, 2008, 2052, 1080, 1125, 1084, 1089, 16, 3, {1109, 1109, 1109, 1109}, {64, 64, 64, 64}, 0xf};
  Bench bench(hd, 4);
  Overlay plain;
  plain.fill = 0x3c5a96;
  plain.outline = 0xffffff;
  bench.send_overlay(plain);
  bench.stop_lanes(true);

  // 135 strips of four lanes
  bench.expect_underflow(0, 540);
  bench.expect_underflow(1, 0);

  bench.run_cycles(5);
  bench.set_run(true);
  bench.run_to(0, 0);
  long fill_start = bench.fill_pixels();
  bench.run_to(hd.v_active, 0);
  bench.require_fill(bench.fill_pixels() - fill_start, 1920L * 1080, "frame with every lane stopped");

  // lanes back in blanking, before the next frame event
  bench.run_cycles(100);
  bench.stop_lanes(false);
  bench.run_to(0, 0);
  fill_start = bench.fill_pixels();
  bench.run_to(hd.v_active, 0);
  bench.require_fill(bench.fill_pixels() - fill_start, 0, "frame after the lanes restarted");
  bench.run_cycles(100);
  bench.require_underflow_messages();
  std::printf("PASS tb_video_out: every lane stopped for a 1080p frame, underflow messages 540 and 0 strips\n");
  bench.report();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Setup small{8, 64, 40, 46, 24, 34, 26, 28, 5, 2, {29, 31, 0, 33}, {5, 150, 1, 0}, 0x5};
  Setup wide{16, 100, 70, 80, 40, 48, 42, 44, 4, 1, {44, 10, 47, 2}, {3, 20, 100, 7}, 0xa};
  // full lane width, so that the ring is written at every address, with H_TOTAL at its minimum
  Setup full{480, 1952, 1930, 1940, 24, 30, 25, 27, 3, 3, {26, 0, 29, 12}, {40, 2000, 0, 1}, 0x6};
  run_setup(small, 1);
  run_setup(wide, 2);
  run_setup(full, 3);
  run_stopped_lanes();
  return 0;
}
