// Top-level testbench of svm_top
`timescale 1ns / 1ps
`include "tb_probes.svh"

module tb_top;

  import "DPI-C" function int tb_load_views(input string path, input string out_dir, input int cam_width,
                                            input int cam_height);
  import "DPI-C" function int tb_view_value(input int view, input int address);
  import "DPI-C" function void tb_note_write(input int address, input int value);
  import "DPI-C" function int tb_written_value(input int address);
  import "DPI-C" function int tb_snapshot();
  import "DPI-C" function void tb_timing(input real line_time, input real pixel_time, input int event_lead,
                                         input int v_total, input int v_active);
  import "DPI-C" function void tb_run_started(input real time_ns);
  import "DPI-C" function void tb_run_restarted(input real time_ns);
  import "DPI-C" function void tb_done(input int lane, input int tag, input int strip, input real time_ns);
  import "DPI-C" function void tb_event(input int frame, input real time_ns);
  import "DPI-C" function void tb_lane_strip(input int lane, input int tag, input int strip, input longint busy,
                                             input longint stall, input longint idle, input real start_ns,
                                             input real done_ns);
  import "DPI-C" function int tb_lane_report(input string path, input real from_ns);
  import "DPI-C" function int tb_frame_camera(input int n, input int cam);
  import "DPI-C" function real tb_camera_first_pixel(input int cam, input int id);
  import "DPI-C" function int tb_strip_counts(input int n, input int field);
  import "DPI-C" function void tb_disruption(input int kind, input int cam, input real start_ns, input real end_ns);
  import "DPI-C" function void tb_flip(input real time_ns, input int snapshot);
  import "DPI-C" function real tb_event_time(input int n);
  import "DPI-C" function real tb_previous_event_time(input int n);
  import "DPI-C" function int tb_result(input int n, input int field);
  import "DPI-C" function int tb_one_frame_each(input int n);
  import "DPI-C" function int tb_trigger_line(input int cam, input int n, input int v_total);
  import "DPI-C" function int tb_render_count(input int snapshot, input int cam_valid, input int kind,
                                              input int right_half);
  import "DPI-C" function int tb_outline_moved(input int first, input int second);
  import "DPI-C" function int tb_display_frame(input int n, input real first_pixel, input int broken);
  import "DPI-C" function void tb_disruption_open(input int kind, input int cam, input real start_ns);
  import "DPI-C" function void tb_set_exposure(input int cam, input real exposure);
  import "DPI-C" function void tb_lane_start(input real time_ns, input int tag, input int valid, input int g0,
                                             input int g1, input int g2, input int g3);
  import "DPI-C" function void tb_go(input real time_ns, input int frame, input int mode);
  import "DPI-C" function void tb_go_table(input int pair, input int sum_low, input int sum_high, input int count);
  import "DPI-C" function void tb_match_table_probe(input int present);
  import "DPI-C" function void tb_match_write(input int address, input int value, input real start_ns,
                                              input real end_ns);
  import "DPI-C" function int tb_match_result(input int n, input int field);
  import "DPI-C" function int tb_model_status(input int n, input int address);
  import "DPI-C" function int tb_match_counts(input int field);
  import "DPI-C" function int tb_go_count(input int n);
  import "DPI-C" function void tb_set_rig(input int view);
  import "DPI-C" function void tb_ring_done(input int lane, input int slot, input real time_ns);
  import "DPI-C" function int tb_seek(input int n, input int lane, input int field);

  // register addresses
  localparam int ID = 'h000, CONTROL = 'h001, STATUS = 'h002, STATUS_CLEAR = 'h003, IRQ_ENABLE = 'h004;
  localparam int SOFT_RESET = 'h005, FRAME_COUNT = 'h006, UNDERFLOW_COUNT = 'h007;
  localparam int PARITY_COUNT_A = 'h008, PARITY_COUNT_B = 'h009;
  localparam int LANE_WIDTH = 'h010, H_TOTAL = 'h011, H_SYNC_START = 'h012, H_SYNC_END = 'h013;
  localparam int V_ACTIVE = 'h014, V_TOTAL = 'h015, V_SYNC_START = 'h016, V_SYNC_END = 'h017;
  localparam int EVENT_LEAD = 'h018, SYNC_POLARITY = 'h019, TRIGGER_LINE = 'h020, TRIGGER_WIDTH = 'h024;
  localparam int TRIGGER_POLARITY = 'h028, CAM_WIDTH = 'h030, CAM_HEIGHT = 'h031;
  localparam int BEV_X = 'h180;
  localparam int MATCH_CONTROL = 'h00A, MATCH_STEP = 'h038, MATCH_MIN_COUNT = 'h039, MATCH_CLIP_LOW = 'h03A;
  localparam int MATCH_CLIP_HIGH = 'h03B, MATCH_GAIN_MIN = 'h03C, MATCH_GAIN_MAX = 'h03D;
  localparam int MATCH_STATUS = 'h040, MATCH_GAIN = 'h044, PAIR_COUNT = 'h048, PAIR_DIFF = 'h050;
  localparam int MANUAL_GAIN = 'h198;

  // disruption kinds of the model side
  localparam int CAM_RESET = 0, CAM_STOP = 1, SRAM_RESET = 2, WARP_RESET = 3, PIX_RESET = 4, REG_RESET = 5;

  localparam real PIX_NS = 1000.0 / 74.25;
  localparam real LEAD_NS = 96000.0;

  // board
  logic        clk25 = 1'b0;
  logic        clk27 = 1'b0;
  logic        reset_n = 1'b0;
  wire  [3:0]  cam_pclk;
  wire  [63:0] cam_d;
  wire  [3:0]  cam_hsync;
  wire  [3:0]  cam_vsync;
  wire  [3:0]  cam_trigger;
  wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n;
  wire  [20:0] sram_a_addr;
  wire  [35:0] sram_a_dq;
  wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n;
  wire  [20:0] sram_b_addr;
  wire  [35:0] sram_b_dq;
  wire         vid_clk, vid_de, vid_hsync, vid_vsync;
  wire  [7:0]  vid_r, vid_g, vid_b;
  wire         spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire         irq_n;
  wire  [3:0]  led;

  pullup (spi_miso);

  always #20.0 clk25 = ~clk25;
  always #18.518518 clk27 = ~clk27;

  svm_top dut (
    .clk25, .clk27, .reset_n,
    .cam_pclk, .cam_d, .cam_hsync, .cam_vsync, .cam_trigger,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv_ld_n,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv_ld_n,
    .vid_clk, .vid_r, .vid_g, .vid_b, .vid_de, .vid_hsync, .vid_vsync,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .irq_n, .led
  );

  cam_model #(.CAM(0)) cam0 (.pclk(cam_pclk[0]), .d(cam_d[15:0]), .hsync(cam_hsync[0]), .vsync(cam_vsync[0]),
                             .trigger(cam_trigger[0]));
  cam_model #(.CAM(1)) cam1 (.pclk(cam_pclk[1]), .d(cam_d[31:16]), .hsync(cam_hsync[1]), .vsync(cam_vsync[1]),
                             .trigger(cam_trigger[1]));
  cam_model #(.CAM(2)) cam2 (.pclk(cam_pclk[2]), .d(cam_d[47:32]), .hsync(cam_hsync[2]), .vsync(cam_vsync[2]),
                             .trigger(cam_trigger[2]));
  cam_model #(.CAM(3)) cam3 (.pclk(cam_pclk[3]), .d(cam_d[63:48]), .hsync(cam_hsync[3]), .vsync(cam_vsync[3]),
                             .trigger(cam_trigger[3]));

  nobl_sram #(.NAME("sram_a")) sram_a (.clk(sram_a_clk), .addr(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n),
                                       .we_n(sram_a_we_n), .adv_ld_n(sram_a_adv_ld_n));
  nobl_sram #(.NAME("sram_b")) sram_b (.clk(sram_b_clk), .addr(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n),
                                       .we_n(sram_b_we_n), .adv_ld_n(sram_b_adv_ld_n));

  spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  video_sink sink (.vid_clk, .vid_r, .vid_g, .vid_b, .vid_de, .vid_hsync, .vid_vsync);

  // sizes and display timing
  int lane_width = 16;
  int v_active = 32;
  int cam_width = 64;
  int cam_height = 40;
  int h_total, v_total, event_lead, frame_ns;
  int h_sync_start, h_sync_end, v_sync_start, v_sync_end;
  real cam_ns, line_ns;
  bit full_size = 1'b0;
  real exposures [4] = '{1.0, 1.0, 1.0, 1.0};
  bit lane_log = 1'b0;
  int trigger_line [4];
  int trigger_width [4];
  logic [3:0] trigger_polarity = 4'b0111;
  logic [1:0] sync_polarity = 2'b01;

  // state the testbench keeps of the port
  bit running = 1'b0;
  bit flip_pending = 1'b0;
  int frames_done = 0;
  int passed = 0;
  int failed = 0;
  int snapshot_view [8];
  string out_dir = "build/tb";

  function automatic void report(string name, bit ok, string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%s %s%s", ok ? "PASS" : "FAIL", name, detail == "" ? "" : {": ", detail});
  endfunction

  // camera pins and their reset watchers
  task automatic configure_cameras();
    real periods [4] = '{25.2, 25.9, 26.5, 26.9};
    cam0.period = periods[0];
    cam1.period = periods[1];
    cam2.period = periods[2];
    cam3.period = periods[3];
    cam0.drift = 0.10;
    cam1.drift = 0.08;
    cam2.drift = 0.12;
    cam3.drift = 0.10;
    cam0.drift_cycles = 30000;
    cam1.drift_cycles = 47000;
    cam2.drift_cycles = 23000;
    cam3.drift_cycles = 61000;
    cam0.active_high = trigger_polarity[0];
    cam1.active_high = trigger_polarity[1];
    cam2.active_high = trigger_polarity[2];
    cam3.active_high = trigger_polarity[3];
    cam0.width = cam_width;
    cam1.width = cam_width;
    cam2.width = cam_width;
    cam3.width = cam_width;
    cam0.height = cam_height;
    cam1.height = cam_height;
    cam2.height = cam_height;
    cam3.height = cam_height;
  endtask

  // one-domain resets as the top applies them
  bit watch_resets = 1'b0;

  logic rst_sram, rst_warp, rst_pix, rst_reg;
  logic [3:0] rst_cam;
  assign rst_sram = `TB_RST_SRAM;
  assign rst_warp = `TB_RST_WARP;
  assign rst_pix = `TB_RST_PIX;
  assign rst_reg = `TB_RST_REG;
  assign rst_cam = {`TB_RST_CAM(3), `TB_RST_CAM(2), `TB_RST_CAM(1), `TB_RST_CAM(0)};

  // domain resets seen while a PLL lock is forced low
  int lock_resets [3] = '{0, 0, 0};
  always @(negedge rst_sram) if (`TB_LOCK_SRAM === 1'b0) lock_resets[0]++;
  always @(negedge rst_warp) if (`TB_LOCK_WARP === 1'b0) lock_resets[1]++;
  always @(negedge rst_pix) if (`TB_LOCK_PIX === 1'b0) lock_resets[2]++;

  realtime reset_start [8];
  always @(negedge rst_sram) if (watch_resets) tb_disruption_open(SRAM_RESET, -1, $realtime);
  always @(negedge rst_warp) if (watch_resets) tb_disruption_open(WARP_RESET, -1, $realtime);
  always @(negedge rst_pix) if (watch_resets) tb_disruption_open(PIX_RESET, -1, $realtime);
  always @(negedge rst_reg) if (watch_resets) tb_disruption_open(REG_RESET, -1, $realtime);
  always @(negedge rst_sram) reset_start[0] = $realtime;
  always @(posedge rst_sram) if (watch_resets) tb_disruption(SRAM_RESET, -1, reset_start[0], $realtime);
  always @(negedge rst_warp) reset_start[1] = $realtime;
  always @(posedge rst_warp) if (watch_resets) tb_disruption(WARP_RESET, -1, reset_start[1], $realtime);
  always @(negedge rst_pix) reset_start[2] = $realtime;
  always @(posedge rst_pix) if (watch_resets) tb_disruption(PIX_RESET, -1, reset_start[2], $realtime);
  always @(negedge rst_reg) reset_start[3] = $realtime;
  always @(posedge rst_reg) if (watch_resets) tb_disruption(REG_RESET, -1, reset_start[3], $realtime);
  for (genvar c = 0; c < 4; c++) begin : cam_resets
    always @(negedge rst_cam[c]) reset_start[4 + c] = $realtime;
    always @(negedge rst_cam[c]) if (watch_resets) tb_disruption_open(CAM_RESET, c, $realtime);
    always @(posedge rst_cam[c]) if (watch_resets) tb_disruption(CAM_RESET, c, reset_start[4 + c], $realtime);
  end

  // The SRAM pad registers are released one cycle after the logic, so the
  // logic must send nothing but idle values while any pad clear is set.
  int pad_clear_cycles = 0;
  int pad_clear_drops = 0;
  always @(posedge `TB_CLK_SRAM)
    if (|`TB_SRAM_PAD_CLEAR) begin
      pad_clear_cycles++;
      if (!(`TB_SRAM_A_IDLE && `TB_SRAM_B_IDLE)) pad_clear_drops++;
    end

  // camera clock stops are logged as the testbench makes them
  realtime stop_start [4];
  task automatic stop_camera(int c, bit stop);
    case (c)
      0: cam0.stop_clock = stop;
      1: cam1.stop_clock = stop;
      2: cam2.stop_clock = stop;
      default: cam3.stop_clock = stop;
    endcase
    if (stop) begin
      stop_start[c] = $realtime;
      tb_disruption_open(CAM_STOP, c, $realtime);
    end else begin
      tb_disruption(CAM_STOP, c, stop_start[c], $realtime);
    end
  endtask

  // strip messages and frame events as the display side sees them
  always @(negedge `TB_CLK_PIX) begin
    for (int k = 0; k < 4; k++)
      if (`TB_DONE_VALID[k]) tb_done(k, int'(`TB_DONE(k).frame_tag), int'(`TB_DONE(k).strip), $realtime);
    if (`TB_EVENT_SEND) begin
      tb_event(int'(`TB_EVENT_FRAME), $realtime);
      last_event_time = $realtime;
      last_event_frame = int'(`TB_EVENT_FRAME);
    end
  end

  // Lane activity per strip, from a start or the last done message to the next.
  // A frame start that finds a miss slot busy is the case where fills of the old
  // frame are still in flight and must be dropped.
  logic [3:0] miss_pending;
  assign miss_pending = {|`TB_MISS_BUSY(3), |`TB_MISS_BUSY(2), |`TB_MISS_BUSY(1), |`TB_MISS_BUSY(0)};

  longint  lane_busy_cycles [4];
  longint  lane_stall_cycles [4];
  longint  lane_idle_cycles [4];
  realtime lane_strip_start [4];
  int      starts_with_misses = 0;
  int      swaps_with_misses = 0;
  realtime last_start_time = 0.0;
  realtime last_event_time = 0.0;
  int      last_event_frame = 0;

  always @(negedge `TB_CLK_WARP) begin
    if (watch_resets && `TB_LANE_START) begin
      last_start_time = $realtime;
      if (lane_log) $display("[%0t] lane start", $realtime);
      if (miss_pending != 0) begin
        starts_with_misses++;
        $display("[%0t] frame start with miss slots busy in lanes %b", $realtime, miss_pending);
      end
      for (int k = 0; k < 4; k++) begin
        lane_busy_cycles[k] = 0;
        lane_stall_cycles[k] = 0;
        lane_idle_cycles[k] = 0;
        lane_strip_start[k] = $realtime;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (`TB_LANE_STALL[k]) lane_stall_cycles[k]++;
        else if (`TB_LANE_BUSY[k]) lane_busy_cycles[k]++;
        else lane_idle_cycles[k]++;
        if (`TB_LANE_DONE_SEND[k]) begin
          tb_lane_strip(k, int'(`TB_LANE_DONE(k).frame_tag), int'(`TB_LANE_DONE(k).strip), lane_busy_cycles[k],
                        lane_stall_cycles[k], lane_idle_cycles[k], lane_strip_start[k], $realtime);
          if (lane_log)
            $display("[%0t] lane %0d tag %0d strip %0d done: busy %0d, stall %0d, idle %0d cycles", $realtime, k,
                     `TB_LANE_DONE(k).frame_tag, `TB_LANE_DONE(k).strip, lane_busy_cycles[k], lane_stall_cycles[k],
                     lane_idle_cycles[k]);
          lane_busy_cycles[k] = 0;
          lane_stall_cycles[k] = 0;
          lane_idle_cycles[k] = 0;
          lane_strip_start[k] = $realtime;
        end
      end
    end
  end

  // Fill headers of an old epoch, and how many of them the cache dropped.
  // They are counted only while the last lane start is newer than the last
  // warp and sram resets, so that every one counted was made old by a frame
  // start. Those whose miss slot is busy again are dropped by the epoch
  // compare alone, and they are counted as well.
  int      old_fills = 0, old_fills_dropped = 0, old_fills_slot_busy = 0;
  realtime last_reset_release = 0.0;
  always @(posedge rst_warp) last_reset_release = $realtime;
  always @(posedge rst_sram) last_reset_release = $realtime;

  for (genvar k = 0; k < 4; k++) begin : old_fill_probes
    bit header_seen = 1'b0;
    always @(negedge `TB_CLK_WARP) begin
      if (header_seen && `TB_FILL_DROPPING(k)) old_fills_dropped++;
      header_seen = watch_resets && `TB_OLD_FILL(k) && last_start_time > last_reset_release;
      if (header_seen && `TB_FILL_SLOT_BUSY(k)) old_fills_slot_busy++;
      if (header_seen) begin
        old_fills++;
        $display("[%0t] lane %0d receives a fill of an old epoch", $realtime, k);
      end
    end
  end

  // Gains and valid cameras at each lane start, and the pair table four
  // cycles after each go. Events taken up to the go reach the table within
  // two cycles of it, and the table is cleared only after the pair pass.
  int go_age = 0;
  int warp_edges_after_reset = 0;
  int go_edges_after_reset = -1;
  realtime last_go_time = 0.0;
  always @(negedge `TB_CLK_WARP) begin
    warp_edges_after_reset = rst_warp ? warp_edges_after_reset + 1 : 0;
    if (`TB_GO_VALID) begin
      last_go_time = $realtime;
      go_edges_after_reset = warp_edges_after_reset - 1;
    end
    if (go_age == 1)
      for (int p = 0; p < 6; p++)
        tb_go_table(p, int'(`TB_PAIR_SUM_LO(p)), int'(`TB_PAIR_SUM_HI(p)), int'(`TB_PAIR_COUNT(p)));
    if (go_age > 0) go_age--;
    if (watch_resets && `TB_GO_VALID && `TB_PAIR_TABLE) go_age = 4;
    if (watch_resets && `TB_GO_VALID) tb_go($realtime, int'(`TB_GO_FRAME), int'(`TB_GO_MODE));
    if (watch_resets && `TB_LANE_START)
      tb_lane_start($realtime, int'(`TB_LANE_TAG), int'(`TB_LANE_CAM_VALID), int'(`TB_MATCH_GAINS[0]),
                    int'(`TB_MATCH_GAINS[1]), int'(`TB_MATCH_GAINS[2]), int'(`TB_MATCH_GAINS[3]));
  end

  // warp reset release and lane starts after a power-up reset
  realtime warp_release_time = -1.0;
  bit      count_quiet_starts = 1'b0;
  int      quiet_lane_starts = 0;
  always @(posedge rst_warp) warp_release_time = $realtime;
  always @(negedge `TB_CLK_WARP) if (count_quiet_starts && rst_warp && `TB_LANE_START) quiet_lane_starts++;

  always @(negedge `TB_CLK_SRAM)
    if (watch_resets && `TB_SWAP && miss_pending != 0) begin
      swaps_with_misses++;
      $display("[%0t] swap with miss slots busy in lanes %b", $realtime, miss_pending);
    end

  // The update runs from a go to the program's write of the new gains. A warp
  // reset records whether it met one, and how many cycles after the go.
  bit      update_open = 1'b0;
  bit      update_at_warp_reset = 1'b0;
  int      cycles_after_go = 0;
  int      reset_cycles_after_go = -1;
  realtime last_gains_write_time = 0.0;
  always @(negedge `TB_CLK_WARP) begin
    cycles_after_go = `TB_GO_VALID ? 0 : cycles_after_go + 1;
    if (`TB_GO_VALID) update_open = 1'b1;
    if (`TB_MATCH_GAINS_WRITE) begin
      update_open = 1'b0;
      last_gains_write_time = $realtime;
    end
    if (!rst_warp) update_open = 1'b0;
  end
  always @(negedge rst_warp) begin
    update_at_warp_reset = update_open;
    reset_cycles_after_go = cycles_after_go;
  end

  // last pixel of each strip slot in a lane's part of the ring
  for (genvar k = 0; k < 4; k++) begin : ring_watch
    always @(negedge `TB_CLK_WARP)
      if (watch_resets && `TB_RING_WE(k) && int'(`TB_RING_ADDR(k)) % 3840 == 7 * 480 + lane_width - 1)
        tb_ring_done(k, int'(`TB_RING_ADDR(k)) / 3840, $realtime);
  end

  // Seek cases hold a lane back by forcing its fill FIFO to read empty, which
  // delays its fills but loses none. The hold starts at the lane start of the
  // frame tagged hold_tag (hold_from -2) or at the lane's done message of strip
  // hold_from, and ends at hold_until.
  int      hold_from [4] = '{-1, -1, -1, -1};
  int      hold_tag = -1;
  bit      hold_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime hold_until = 0.0;
  for (genvar k = 0; k < 4; k++) begin : lane_holds
    always @(negedge `TB_CLK_WARP) begin
      if (!hold_on[k] && hold_from[k] != -1 &&
          ((hold_from[k] == -2 && `TB_LANE_START && int'(`TB_LANE_TAG) == hold_tag) ||
           (`TB_LANE_DONE_SEND[k] && int'(`TB_LANE_DONE(k).frame_tag) == hold_tag &&
            int'(`TB_LANE_DONE(k).strip) == hold_from[k]))) begin
        force `TB_LANE_FILL_EMPTY(k) = 1'b1;
        hold_on[k] = 1'b1;
        hold_from[k] = -1;
        $display("[%0t] lane %0d held", $realtime, k);
      end
      if (hold_on[k] && $realtime >= hold_until) begin
        release `TB_LANE_FILL_EMPTY(k);
        hold_on[k] = 1'b0;
        $display("[%0t] lane %0d released", $realtime, k);
      end
    end
  end

  // last gain message of camera 0 that the update unit sent
  int      last_gain_message = -1;
  realtime last_gain_message_time = 0.0;
  always @(negedge `TB_CLK_WARP)
    if (`TB_HANDSHAKE(match_status_to_regbank).accept &&
        `TB_HANDSHAKE(match_status_to_regbank).src_data[20:16] == 5'd4) begin
      last_gain_message = int'(`TB_HANDSHAKE(match_status_to_regbank).src_data[15:0]);
      last_gain_message_time = $realtime;
    end

  // every handshake message against what its source sent
`define TB_CHECK(instance, path, width) \
    handshake_check #(.NAME(`"path`"), .WIDTH(width)) instance ( \
      .src_clk   (`TB_HANDSHAKE(path).src_clk), \
      .accept    (`TB_HANDSHAKE(path).accept), \
      .src_data  (`TB_HANDSHAKE(path).src_data), \
      .dst_clk   (`TB_HANDSHAKE(path).dst_clk), \
      .dst_por_n (`TB_HANDSHAKE(path).dst_por_n), \
      .dst_rst_n (`TB_HANDSHAKE(path).dst_rst_n), \
      .level     (`TB_HANDSHAKE(path).dst_level), \
      .seen      (`TB_HANDSHAKE(path).dst_seen), \
      .dst_valid (`TB_HANDSHAKE(path).dst_valid), \
      .dst_data  (`TB_HANDSHAKE(path).dst_data) \
    );

  `TB_CHECK(event_pp_check, event_to_pingpong, 8)
  `TB_CHECK(event_reg_check, event_to_regbank, 8)
  `TB_CHECK(go_check, go_to_frame_setup, 10)
  `TB_CHECK(swap_done_check, swap_done_to_frame_setup, 12)
  `TB_CHECK(status_check, status_to_regbank, 36)
  `TB_CHECK(underflow_check, underflow_to_regbank, 19)
  `TB_CHECK(overlay_check, overlay_to_video, $bits(svm_pkg::overlay_t))
  `TB_CHECK(need_check_0, lanes[0].need_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(need_check_1, lanes[1].need_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(need_check_2, lanes[2].need_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(need_check_3, lanes[3].need_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(done_check_0, lanes[0].done_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(done_check_1, lanes[1].done_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(done_check_2, lanes[2].done_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(done_check_3, lanes[3].done_crossing, $bits(svm_pkg::strip_msg_t))
  `TB_CHECK(overflow_check_0, cam[0].overflow_to_regbank, 1)
  `TB_CHECK(overflow_check_1, cam[1].overflow_to_regbank, 1)
  `TB_CHECK(overflow_check_2, cam[2].overflow_to_regbank, 1)
  `TB_CHECK(overflow_check_3, cam[3].overflow_to_regbank, 1)
  `TB_CHECK(match_message_check, match_status_to_regbank, 21)

  // totals over every handshake: errors, delivered, dropped
  function automatic void message_totals(output int errors, output int delivered, output int dropped);
    errors = event_pp_check.errors + event_reg_check.errors + go_check.errors + swap_done_check.errors +
             status_check.errors + underflow_check.errors + overlay_check.errors + need_check_0.errors +
             need_check_1.errors + need_check_2.errors + need_check_3.errors + done_check_0.errors +
             done_check_1.errors + done_check_2.errors + done_check_3.errors + overflow_check_0.errors +
             overflow_check_1.errors + overflow_check_2.errors + overflow_check_3.errors + match_message_check.errors;
    delivered = event_pp_check.delivered + event_reg_check.delivered + go_check.delivered +
                swap_done_check.delivered + status_check.delivered + underflow_check.delivered +
                overlay_check.delivered + need_check_0.delivered + need_check_1.delivered +
                need_check_2.delivered + need_check_3.delivered + done_check_0.delivered +
                done_check_1.delivered + done_check_2.delivered + done_check_3.delivered +
                overflow_check_0.delivered + overflow_check_1.delivered + overflow_check_2.delivered +
                overflow_check_3.delivered + match_message_check.delivered;
    dropped = event_pp_check.dropped + event_reg_check.dropped + go_check.dropped + swap_done_check.dropped +
              status_check.dropped + underflow_check.dropped + overlay_check.dropped + need_check_0.dropped +
              need_check_1.dropped + need_check_2.dropped + need_check_3.dropped + done_check_0.dropped +
              done_check_1.dropped + done_check_2.dropped + done_check_3.dropped + overflow_check_0.dropped +
              overflow_check_1.dropped + overflow_check_2.dropped + overflow_check_3.dropped + match_message_check.dropped;
  endfunction

  // trigger pulse widths, in pixel clocks
  int trigger_width_errors = 0;
  for (genvar c = 0; c < 4; c++) begin : trigger_pulses
    realtime rise;
    always @(cam_trigger[c]) begin
      if (cam_trigger[c] == trigger_polarity[c]) rise = $realtime;
      else if (running && rise > 0.0) begin
        automatic int width = int'(($realtime - rise) / PIX_NS + 0.5);
        if (width < trigger_width[c] - 1 || width > trigger_width[c] + 1) begin
          trigger_width_errors++;
          $display("[%0t] trigger %0d: pulse of %0d pixel clocks, TRIGGER_WIDTH is %0d", $realtime, c, width,
                   trigger_width[c]);
        end
      end
    end
  end

  // every displayed frame against the model
  int bank_errors = 0;
  realtime frame_end [sink.LOG];
  realtime swap_times [$];

  always @(negedge `TB_CLK_SRAM)
    if (`TB_SWAP) swap_times.push_back($realtime);

  always @(sink.frame_done) begin
    automatic int n = sink.done_frame;
    automatic int result;
    frame_end[n % sink.LOG] = $realtime;
    result = tb_display_frame(n, sink.first_pixel[n % sink.LOG], int'(sink.broken[n % sink.LOG]));
    $display("[%0t] frame %0d: %0s page %0d cam_valid %0x (must %0x either %0x) mode %0d fill strips %0d of %0d late",
             $realtime, n, result == 1 ? "match" : result == 2 ? "not checked" : "MISMATCH", tb_result(n, 6),
             tb_result(n, 1), tb_result(n, 4), tb_result(n, 5), tb_result(n, 3), tb_result(n, 2), tb_strip_counts(n, 0));
    check_banks(n);
    frames_done++;
  end

  // a bank is never read and written between two frame events
  function automatic void check_banks(int n);
    real from, to;
    if (n < 1 || tb_previous_event_time(n) < 0.0) return;
    from = tb_previous_event_time(n) + 1000.0;
    to = tb_event_time(n) - 1000.0;
    for (int s = 0; s < 2; s++) begin
      longint reads = 0, writes = 0;
      for (int b = int'(from / 1000.0) + 1; b < int'(to / 1000.0); b++) begin
        if (b < 0 || b >= sram_a.BINS) continue;
        reads += s == 0 ? sram_a.read_bins[b] : sram_b.read_bins[b];
        writes += s == 0 ? sram_a.write_bins[b] : sram_b.write_bins[b];
      end
      if (reads > 0 && writes > 0) begin
        bank_errors++;
        $display("[%0t] frame %0d: SRAM %s read %0d times and written %0d times in one frame", $realtime, n,
                 s == 0 ? "A" : "B", reads, writes);
      end
    end
  endfunction

  // register port
  task automatic reg_read(int address, output int value);
    logic [15:0] data;
    spi.read(15'(address), data);
    value = int'(data);
  endtask

  // setup writes count only while stopped, page writes only with no flip pending
  task automatic reg_write(int address, int value);
    realtime start = $realtime;
    spi.write(15'(address), 16'(value));
    if (address >= 'h100 ? !flip_pending : (address >= 'h010 && !running)) tb_note_write(address, value);
    if (address == MATCH_CONTROL || (address >= MATCH_STEP && address <= MATCH_GAIN_MAX && !running))
      tb_match_write(address, value, start, $realtime);
  endtask

  function automatic bit page_register(int address);
    int offset = address - 'h100;
    if (offset >= 0 && offset < 'h80) return (offset & 'h1F) <= 'h0E;
    return (address >= 'h180 && address <= 'h183) || (address >= 'h188 && address <= 'h18E) ||
           (address >= 'h190 && address <= 'h197) || address == 'h19F || (address >= 'h1A0 && address <= 'h1AF);
  endfunction

  // page writes in auto-increment bursts over runs of changed registers
  task automatic write_view(int view, bit changed_only);
    int address = 'h100;
    while (address < 'h200) begin
      int last = address;
      logic [15:0] unused;
      if (!page_register(address) || (changed_only && tb_view_value(view, address) == tb_written_value(address))) begin
        address++;
        continue;
      end
      while (last + 1 < 'h200 && page_register(last + 1) &&
             !(changed_only && tb_view_value(view, last + 1) == tb_written_value(last + 1)))
        last++;
      spi.start();
      spi.word(16'(address), unused);
      for (int a = address; a <= last; a++) begin
        spi.word(16'(tb_view_value(view, a)), unused);
        tb_note_write(a, tb_view_value(view, a));
      end
      spi.stop();
      address = last + 1;
    end
  endtask

  task automatic write_setup();
    reg_write(LANE_WIDTH, lane_width);
    reg_write(H_TOTAL, h_total);
    reg_write(H_SYNC_START, h_sync_start);
    reg_write(H_SYNC_END, h_sync_end);
    reg_write(V_ACTIVE, v_active);
    reg_write(V_TOTAL, v_total);
    reg_write(V_SYNC_START, v_sync_start);
    reg_write(V_SYNC_END, v_sync_end);
    reg_write(EVENT_LEAD, event_lead);
    reg_write(SYNC_POLARITY, sync_polarity);
    for (int c = 0; c < 4; c++) begin
      reg_write(TRIGGER_LINE + c, trigger_line[c]);
      reg_write(TRIGGER_WIDTH + c, trigger_width[c]);
    end
    reg_write(TRIGGER_POLARITY, trigger_polarity);
    reg_write(CAM_WIDTH, cam_width);
    reg_write(CAM_HEIGHT, cam_height);
    sink.width = 4 * lane_width;
    sink.lines = v_active;
    sink.h_total = h_total;
    sink.h_sync_start = h_sync_start;
    sink.h_sync_end = h_sync_end;
    sink.v_total = v_total;
    sink.v_sync_start = v_sync_start;
    sink.v_sync_end = v_sync_end;
    sink.hsync_high = sync_polarity[0];
    sink.vsync_high = sync_polarity[1];
  endtask

  // frames
  task automatic wait_first_pixel();
    int seen = sink.frames;
    wait (sink.frames > seen);
  endtask

  task automatic wait_frames(int count);
    int target = frames_done + count;
    wait (frames_done >= target);
  endtask

  // A flip is requested just after a first pixel, so that it is far from the next frame event.
  task automatic flip(int view, output int snapshot, input bit at_once = 1'b0);
    if (running && !at_once) wait_first_pixel();
    spi.write(15'(CONTROL), running ? 16'h0003 : 16'h0002);
    snapshot = tb_snapshot();
    snapshot_view[snapshot] = view;
    tb_flip($realtime, snapshot);
    flip_pending = 1'b1;
  endtask

  task automatic wait_flip(output bit seen_pending, output bit cleared);
    int status;
    reg_read(STATUS, status);
    seen_pending = status[8];
    cleared = 1'b0;
    for (int i = 0; i < 3 && !cleared; i++) begin
      wait_first_pixel();
      reg_read(STATUS, status);
      cleared = !status[8];
    end
    flip_pending = !cleared;
  endtask

  function automatic bit frames_pass(int first, int last, int need_valid = -1);
    for (int n = first; n <= last; n++) begin
      if (tb_result(n, 0) == 2 && need_valid < 0) continue;
      if (tb_result(n, 0) != 1) return 1'b0;
      if (need_valid >= 0 && tb_result(n, 1) != need_valid) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string frames_text(int first, int last);
    string text = "";
    for (int n = first; n <= last; n++)
      text = {text, $sformatf(" %0d:%0s/%0x", n, tb_result(n, 0) == 1 ? "ok" : tb_result(n, 0) == 2 ? "skip" : "bad",
                              tb_result(n, 1))};
    return {"frames", text};
  endfunction

  // tests
  int view_a, view_b;

  task automatic test_spi_port();
    int value, errors = 0;
    reg_read(ID, value);
    if (value != 'h5356) errors++;
    reg_write(LANE_WIDTH, 24);
    reg_read(LANE_WIDTH, value);
    if (value != 24) errors++;
    reg_write(IRQ_ENABLE, 'h3E00);
    reg_read(IRQ_ENABLE, value);
    if (value != 'h3E00) errors++;
    reg_write(IRQ_ENABLE, 0);
    write_setup();
    for (int a = LANE_WIDTH; a <= CAM_HEIGHT; a++) begin
      if ((a > SYNC_POLARITY && a < TRIGGER_LINE) || (a > TRIGGER_POLARITY && a < CAM_WIDTH)) continue;
      reg_read(a, value);
      if (value != tb_written_value(a)) begin
        errors++;
        $display("register %03x reads %04x, written %04x", a, value, tb_written_value(a));
      end
    end
    report("spi_port", errors == 0 && spi.idle_errors == 0, $sformatf("%0d read-back errors", errors));
  endtask

  int first_view = 0;

  task automatic start_display();
    int snapshot;
    bit seen, cleared;
    write_view(first_view, 1'b0);
    flip(first_view, view_a);
    tb_run_started($realtime);
    watch_resets = 1'b1;
    reg_write(CONTROL, 1);
    running = 1'b1;
    sink.check_timing = 1'b1;
    wait_flip(seen, cleared);
    report("first_flip", seen && cleared, $sformatf("flip pending %0d, then %0d", seen, !cleared));
  endtask

  task automatic test_view_change();
    int first, value, status;
    bit seen, cleared;
    wait_frames(2);
    first = frames_done;
    wait_frames(1);
    write_view(1, 1'b1);
    flip(1, view_b);

    // a page write while the flip is pending is dropped
    reg_write(BEV_X, 16'h1234);
    reg_read(STATUS, status);
    wait_flip(seen, cleared);
    wait_frames(3);
    report("view_change", seen && cleared && frames_pass(first, frames_done - 1, 'hF) &&
           tb_result(frames_done - 1, 6) == view_b && tb_result(first, 6) == view_a,
           $sformatf("flip pending %0d then %0d, %s", seen, !cleared, frames_text(first, frames_done - 1)));
    report("page_write_rejected", status[12] == 1'b1, $sformatf("STATUS %04x", status));
    reg_write(STATUS_CLEAR, 'h1000);
    reg_read(STATUS, status);
    report("status_clear", status[12] == 1'b0, $sformatf("STATUS %04x", status));
  endtask

  task automatic test_triggers();
    int first = frames_done, status, lines_ok = 1, status_ok = 1, mask = 'hF;
    for (int i = 0; i < 4; i++) begin
      wait_first_pixel();
      reg_read(STATUS, status);
      if (status[7:0] != 8'hF0) status_ok = 0;
      wait_frames(1);
    end
    for (int n = first; n < frames_done; n++) begin
      mask &= tb_one_frame_each(n);
      for (int c = 0; c < 4; c++)
        if (tb_trigger_line(c, n, v_total) - trigger_line[c] > 1 || trigger_line[c] - tb_trigger_line(c, n, v_total) > 1)
          lines_ok = 0;
    end
    report("triggers_one_frame_each", mask == 'hF && frames_pass(first, frames_done - 1, 'hF) &&
           cam0.missed_triggers + cam1.missed_triggers + cam2.missed_triggers + cam3.missed_triggers == 0,
           $sformatf("cameras %0x with one trigger and one frame each, %s", mask, frames_text(first, frames_done - 1)));
    report("trigger_timing", lines_ok && trigger_width_errors == 0 && status_ok,
           $sformatf("lines %0s, %0d width errors, STATUS camera bits %0s", lines_ok ? "ok" : "wrong",
                     trigger_width_errors, status_ok ? "ok" : "wrong"));
  endtask

  task automatic test_outline();
    int left = tb_render_count(view_a, 'hF, 0, 0), right = tb_render_count(view_a, 'hF, 0, 1);
    int moved = tb_outline_moved(view_a, view_b);
    report("outline_both_views", left > 0 && right > 0 && moved > 0,
           $sformatf("outline pixels %0d left, %0d right, %0d moved by the view change", left, right, moved));
  endtask

  task automatic test_camera_stop();
    int first, stop_frame, status, lost_seen = 0, lost_cleared = 0, hatch_frame = -1, back = -1;
    first = frames_done;
    wait_first_pixel();
    stop_camera(2, 1'b1);
    stop_frame = frames_done;
    for (int i = 0; i < 3; i++) begin
      wait_frames(1);
      reg_read(STATUS, status);
      if (status[2]) lost_seen = 1;
    end
    stop_camera(2, 1'b0);
    for (int i = 0; i < 4; i++) begin
      wait_frames(1);
      reg_read(STATUS, status);
      if (lost_seen && !status[2]) lost_cleared = 1;
    end
    for (int n = stop_frame; n < frames_done; n++) begin
      if (hatch_frame < 0 && tb_result(n, 0) == 1 && tb_result(n, 1) == 'hB) hatch_frame = n;
      if (hatch_frame >= 0 && back < 0 && tb_result(n, 0) == 1 && tb_result(n, 1) == 'hF) back = n;
    end
    report("camera_clock_stop", frames_pass(first, frames_done - 1) && hatch_frame >= 0 &&
           hatch_frame - stop_frame <= 3 && lost_seen && lost_cleared && back >= 0 &&
           frames_pass(back, frames_done - 1, 'hF) && tb_render_count(view_b, 'hB, 1, 0) + tb_render_count(view_b, 'hB, 1, 1) > 0,
           $sformatf("hatch from frame %0d, back from %0d, CAM_LOST seen %0d cleared %0d, %s", hatch_frame, back,
                     lost_seen, lost_cleared, frames_text(first, frames_done - 1)));
  endtask

  task automatic test_vsync_drop();
    int first = frames_done, dropped = -1, back = -1;
    cam1.skip_vsync = 1'b1;
    wait_frames(4);
    for (int n = first; n < frames_done; n++) begin
      if (dropped < 0 && tb_result(n, 0) == 1 && tb_result(n, 1) == 'hD) dropped = n;
      if (dropped >= 0 && back < 0 && tb_result(n, 0) == 1 && tb_result(n, 1) == 'hF) back = n;
    end
    report("camera_vsync_drop", frames_pass(first, frames_done - 1) && dropped >= 0 && back >= 0 &&
           frames_pass(back, frames_done - 1, 'hF),
           $sformatf("camera 1 invalid in frame %0d, back from %0d, %s", dropped, back, frames_text(first, frames_done - 1)));
  endtask

  // Stops the picture between two frames, sets a new EVENT_LEAD with the trigger
  // lines at the same place after the event, and starts it again.
  task automatic restart_display(int lead);
    wait_frames(1);
    sink.check_timing = 1'b0;
    reg_write(CONTROL, 0);
    running = 1'b0;
    event_lead = lead;
    reg_write(EVENT_LEAD, lead);
    for (int c = 0; c < 4; c++) begin
      trigger_line[c] = (v_total - lead + 4 + c % 3) % v_total;
      reg_write(TRIGGER_LINE + c, trigger_line[c]);
    end
    tb_timing(line_ns, PIX_NS, event_lead, v_total, v_active);
    tb_run_restarted($realtime);
    reg_write(CONTROL, 1);
    running = 1'b1;
    wait_first_pixel();
    sink.check_timing = 1'b1;
  endtask

  function automatic int fill_sum(int first, int last);
    int sum = 0;
    for (int n = first; n <= last; n++) sum += tb_result(n, 2) > 0 ? tb_result(n, 2) : 0;
    return sum;
  endfunction

  // With a one-line lead the lanes start well after line 0, so the first strips
  // must show fill, exactly where the lane's done message came too late.
  task automatic test_underflow();
    int first, restored, count_before, count_after, status, fill, late = 0, lead = event_lead;
    bit irq_low;
    reg_write(IRQ_ENABLE, 'h0200);
    reg_read(UNDERFLOW_COUNT, count_before);
    restart_display(1);
    first = frames_done;
    wait_frames(2);

    // the count of the last frame is sent after its last line
    #(2.0 * line_ns);
    irq_low = !irq_n;
    reg_read(STATUS, status);
    reg_read(UNDERFLOW_COUNT, count_after);
    fill = fill_sum(first, frames_done - 1);
    for (int n = first; n < frames_done; n++) late += tb_strip_counts(n, 0);
    report("underflow_fill", fill > 0 && fill == late && frames_pass(first, frames_done - 1) && status[9] &&
           count_after - count_before == fill && irq_low,
           $sformatf("%0d fill strips, %0d late by the done messages, UNDERFLOW_COUNT +%0d, STATUS %04x, irq_n %0d, %s",
                     fill, late, count_after - count_before, status, !irq_low, frames_text(first, frames_done - 1)));

    // the frame before the stop underflows as well, so the bit is cleared after it
    restart_display(lead);
    restored = frames_done;
    reg_write(STATUS_CLEAR, 'h0200);
    reg_read(UNDERFLOW_COUNT, count_before);
    wait_frames(3);
    #(2.0 * line_ns);
    reg_read(STATUS, status);
    reg_read(UNDERFLOW_COUNT, count_after);
    report("underflow_restored", frames_pass(restored, frames_done - 1) && fill_sum(restored, frames_done - 1) == 0 &&
           frames_pass(frames_done - 1, frames_done - 1, 'hF) && !status[9] && irq_n && count_after == count_before,
           $sformatf("lead %0d again, STATUS %04x, irq_n %0d, UNDERFLOW_COUNT +%0d, %s", lead, status, irq_n,
                     count_after - count_before, frames_text(restored, frames_done - 1)));
    reg_write(IRQ_ENABLE, 0);
  endtask

  // Seek after a drop. In one frame every lane's fills are held back from the
  // lane start (from -2) or from the lane's done message of strip from, to
  // 2 us after the decision of strip held_strip, so that the lane is still on a
  // strip when the display's message for held_strip arrives. The frame and the one
  // after it are checked strip by strip, and the harness's seek check follows
  // the drops of every lane.
  function automatic realtime strip_decision(int n, int strip);
    return sink.first_pixel[n % sink.LOG] + 8.0 * real'(strip) * line_ns - 6.0 * PIX_NS;
  endfunction

  task automatic held_frame(int from, int held_strip, output int shown, output int count_delta);
    realtime at = last_event_time;
    int count_before, count_after;
    wait (last_event_time > at);
    reg_read(UNDERFLOW_COUNT, count_before);
    hold_until = 1.0e30;
    hold_tag = last_event_frame & 15;
    for (int k = 0; k < 4; k++) hold_from[k] = from;
    wait_first_pixel();
    shown = sink.frames - 1;
    hold_until = strip_decision(shown, held_strip) + 2000.0;
    wait ($realtime > hold_until + 100.0);
    for (int k = 0; k < 4; k++) hold_from[k] = -1;
    wait (frames_done > shown + 1);
    #(2.0 * line_ns);
    reg_read(UNDERFLOW_COUNT, count_after);
    count_delta = count_after - count_before;
  endtask

  // kind 0: strip 0 dropped at the message for strip 1, kind 1: a strip
  // dropped after strip 0 was shown and the strip after the skipped one
  // rendered before the skipped one's decision, kind 2: a drop on the
  // second-to-last strip, after which the last strip is shown
  task automatic test_seek(string name, int kind, int from, int held_strip);
    int shown, count_delta, errors = 0, fill = 0, pattern = 0, strips = v_active / 8;
    string text = "";
    held_frame(from, held_strip, shown, count_delta);
    for (int k = 0; k < 4; k++) begin
      int drops = tb_seek(shown, k, 1), skipped = tb_seek(shown, k, 2), first = tb_seek(shown, k, 3);
      int light = tb_seek(shown, k, 4), last_shown = tb_seek(shown, k, 5), lane_fill = tb_seek(shown, k, 7);
      bit seen;
      errors += tb_seek(shown, k, 0) + tb_seek(shown + 1, k, 0) + tb_seek(shown + 1, k, 1);
      fill += lane_fill;
      case (kind)
        0: seen = first == 1 && drops == 1 && skipped == 1 && lane_fill == 3;
        1: seen = first == held_strip && drops == 1 && skipped == 1 && light >= 1 && lane_fill == 2;
        default: seen = first == held_strip && drops == 1 && skipped == 0 && last_shown == 1 && lane_fill == 1;
      endcase
      pattern += seen;
      text = {text, $sformatf(" lane %0d: %0d drops from %0d, %0d skipped, %0d fill, %0d ahead, last %0d%0s;", k, drops,
                              first, skipped, lane_fill, light, last_shown, seen ? "" : " (not this case)")};
    end
    report(name, pattern >= 1 && errors == 0 && fill == tb_result(shown, 2) && count_delta == fill &&
           frames_pass(shown, shown + 1) && tb_result(shown + 1, 2) == 0,
           $sformatf("frame %0d of %0d strips, held from %0d to the decision of strip %0d, %0d lanes show the case, %0d seek errors, %0d fill strips, UNDERFLOW_COUNT +%0d;%0s %s",
                     shown, strips, from, held_strip, pattern, errors, fill, count_delta, text, frames_text(shown, shown + 1)));
  endtask

  task automatic test_seeks();
    int strips = v_active / 8;
    int light = strips >= 8 ? 3 : 1;
    test_seek("seek_drop_strip0", 0, -2, 1);
    test_seek("seek_light_after_drop", 1, light - 1, light);
    test_seek("seek_drop_second_last", 2, strips - 3, strips - 2);
  endtask

  // A frame event while the lanes still wait for tiles (R6). With the event on
  // the first blanking line, setting RUN sends one at once. RUN is cleared just
  // after a normal frame event and set again once the lanes have started on that
  // frame with a cold cache, so the second event meets fills in flight. Its frame
  // start comes a frame setup later (about 45 us), which at short sizes is after
  // the first three strips are done, so a frame start with misses is counted
  // but not required.
  task automatic test_frame_start_misses();
    int first, lead = event_lead, snapshot, starts_before = starts_with_misses, swaps_before = swaps_with_misses;
    int fills_before, dropped_before, busy_before, swaps_seen;
    realtime start_latency, write_time, event_a, event_b, at;
    bit seen, cleared;
    write_view(3, 1'b1);
    flip(3, snapshot);
    wait_flip(seen, cleared);
    restart_display(v_total - v_active);
    wait_frames(2);
    start_latency = last_start_time - last_event_time;
    at = $realtime;
    reg_read(ID, snapshot);
    write_time = $realtime - at;

    first = frames_done;
    for (int offset = 0; offset < 3; offset++) begin
      at = last_event_time;
      wait (last_event_time > at);
      event_a = last_event_time;
      sink.check_timing = 1'b0;
      reg_write(CONTROL, 0);
      running = 1'b0;

      // The lanes issue their first misses 3 to 5 us after the start, once the
      // step tables are built, so the second event comes 4 to 10 us after it.
      wait ($realtime > event_a + start_latency - write_time + 4000.0 + 3000.0 * real'(offset));
      reg_write(CONTROL, 1);
      running = 1'b1;
      $display("[%0t] RUN set %.1f us after the frame start", $realtime, ($realtime - last_start_time) / 1000.0);
      wait_first_pixel();
      sink.check_timing = 1'b1;
      wait_frames(1);
    end
    wait_frames(2);
    report("underflow_recovers", swaps_with_misses > swaps_before && frames_pass(first, frames_done - 1) &&
           frames_pass(frames_done - 1, frames_done - 1, 'hF),
           $sformatf("%0d swaps and %0d frame starts with misses outstanding, %s", swaps_with_misses - swaps_before,
                     starts_with_misses - starts_before, frames_text(first, frames_done - 1)));

    // Frame start with fills in flight. At this size the lanes finish what
    // they may render about 27 us after a start, and the next start comes at
    // least a frame setup (about 44 us) later, so the fills are held back: the
    // SRAM PLL loses lock after the early event's swap, while the lanes wait
    // for tiles, and locks again 1.5 us before the frame start. The lanes then
    // send their misses again, and the fills still in flight at the start
    // carry the old epoch.
    first = frames_done;
    starts_before = starts_with_misses;
    fills_before = old_fills;
    dropped_before = old_fills_dropped;
    busy_before = old_fills_slot_busy;
    at = last_event_time;
    wait (last_event_time > at);
    event_a = last_event_time;
    sink.check_timing = 1'b0;
    reg_write(CONTROL, 0);
    running = 1'b0;
    wait ($realtime > event_a + start_latency - write_time + 4000.0);
    at = last_event_time;
    swaps_seen = swap_times.size();
    reg_write(CONTROL, 1);
    running = 1'b1;
    wait (last_event_time > at);
    event_b = last_event_time;
    $display("[%0t] RUN set %.1f us after the frame start", $realtime, (event_b - last_start_time) / 1000.0);
    wait (swap_times.size() > swaps_seen);
    #(1000.0);
    force `TB_LOCK_SRAM = 1'b0;
    wait ($realtime > event_b + start_latency - 1500.0);
    release `TB_LOCK_SRAM;
    $display("[%0t] SRAM PLL locked again %.1f us after the early event", $realtime, ($realtime - event_b) / 1000.0);
    wait_first_pixel();
    sink.check_timing = 1'b1;
    wait_frames(4);
    report("frame_start_old_fill", starts_with_misses > starts_before && old_fills > fills_before &&
           old_fills_dropped - dropped_before == old_fills - fills_before &&
           frames_pass(first, frames_done - 1) && frames_pass(frames_done - 1, frames_done - 1, 'hF),
           $sformatf("%0d frame starts with misses outstanding, %0d fills of an old epoch after a start, %0d dropped, %0d of them with their miss slot busy again, %s",
                     starts_with_misses - starts_before, old_fills - fills_before,
                     old_fills_dropped - dropped_before, old_fills_slot_busy - busy_before,
                     frames_text(first, frames_done - 1)));

    write_view(1, 1'b1);
    flip(1, snapshot);
    wait_flip(seen, cleared);
    restart_display(lead);
  endtask

  // Full size: frames against the model, lane activity, underflow and the age of
  // the oldest camera pixel on the last line of each frame (R11).
  task automatic test_full_size();
    int frames = 4, count, status, last, fill = 0, late = 0, strips;
    real worst = 0.0, worst_after_swap = 0.0;
    int worst_frame = -1, worst_cam = -1;
    void'($value$plusargs("frames=%d", frames));
    wait_frames(frames - frames_done);
    #(2.0 * line_ns);
    reg_read(UNDERFLOW_COUNT, count);
    reg_read(STATUS, status);
    last = frames_done - 1;
    for (int n = 0; n <= last; n++) begin
      fill += tb_result(n, 2) > 0 ? tb_result(n, 2) : 0;
      late += tb_strip_counts(n, 0) > 0 ? tb_strip_counts(n, 0) : 0;
    end
    report("full_size_frames", last >= 2 && frames_pass(0, last) && frames_pass(last - 1, last, 'hF),
           frames_text(0, last));

    strips = tb_lane_report({out_dir, "/lane_strips.csv"}, 0.0);
    report("full_size_lanes", strips > 0, $sformatf("%0d lane strips logged in %s/lane_strips.csv", strips, out_dir));
    report("full_size_underflow", count == 0 && fill == 0,
           $sformatf("UNDERFLOW_COUNT %0d, %0d fill strips seen, %0d late by the done messages, STATUS %04x", count,
                     fill, late, status));

    for (int n = 1; n <= last; n++)
      for (int c = 0; c < 4; c++) begin
        automatic int id = tb_frame_camera(n, c);
        automatic real first_pixel, swap = -1.0;
        if (id < 0 || tb_result(n, 0) != 1) continue;
        first_pixel = tb_camera_first_pixel(c, id);
        if (first_pixel < 0.0) continue;
        foreach (swap_times[i]) if (swap_times[i] < first_pixel) swap = swap_times[i];
        if (frame_end[n % sink.LOG] - first_pixel > worst) begin
          worst = frame_end[n % sink.LOG] - first_pixel;
          worst_after_swap = first_pixel - swap;
          worst_frame = n;
          worst_cam = c;
        end
        $display("latency: frame %0d camera %0d frame %0d, first pixel %.3f us after the swap, last line %.3f ms later",
                 n, c, id, (first_pixel - swap) / 1000.0, (frame_end[n % sink.LOG] - first_pixel) / 1.0e6);
      end
    report("latency", worst_frame >= 0 && worst < 2.0e9 / 30.0,
           $sformatf("%.3f ms from the first pixel of camera %0d (%.3f us after the swap) to the last line of frame %0d, limit 66.667 ms",
                     worst / 1.0e6, worst_cam, worst_after_swap / 1000.0, worst_frame));

    // with mismatched exposures, the darker cameras' gains rise and the brighter ones' fall
    if (exposures[0] != 1.0 || exposures[1] != 1.0 || exposures[2] != 1.0 || exposures[3] != 1.0) begin
      int checked = 0, right_way = 0;
      for (int n = 0; n <= last; n++) checked += tb_match_result(n, 0) == 1;
      for (int c = 0; c < 4; c++)
        right_way += exposures[c] < 1.0 ? gain_of(last, c) > 512 : exposures[c] > 1.0 ? gain_of(last, c) < 512 : 1;
      report("full_size_match", checked >= 2 && tb_match_counts(2) == 0 && right_way == 4 && !gains_are(last, 512, 512, 512, 512),
             $sformatf("exposures %.2f %.2f %.2f %.2f, %0d frames with the model's gains and table, %0d cameras moved the right way, %s",
                       exposures[0], exposures[1], exposures[2], exposures[3], checked, right_way, gains_text(0, last)));
    end
    final_checks();
  endtask

  // Clock rates of a run with +pll_stretch, measured over 1,000 cycles each.
  // sram_clk and warp_clk must run at 75% of 125 and 90 MHz, and reg_clk at
  // 25 MHz.
  real pll_stretch = 1.0;

  function automatic bit near(real value, real target);
    return value > target * 0.999 && value < target * 1.001;
  endfunction

  task automatic check_bar_clocks();
    real sram_mhz, warp_mhz, reg_mhz;
    realtime start;
    @(posedge `TB_CLK_SRAM);
    start = $realtime;
    repeat (1000) @(posedge `TB_CLK_SRAM);
    sram_mhz = 1.0e6 / ($realtime - start);
    @(posedge `TB_CLK_WARP);
    start = $realtime;
    repeat (1000) @(posedge `TB_CLK_WARP);
    warp_mhz = 1.0e6 / ($realtime - start);
    @(posedge `TB_CLK_REG);
    start = $realtime;
    repeat (1000) @(posedge `TB_CLK_REG);
    reg_mhz = 1.0e6 / ($realtime - start);
    report("bar_clocks", near(sram_mhz, 125.0 / pll_stretch) && near(warp_mhz, 90.0 / pll_stretch) &&
           near(reg_mhz, 25.0) && near(pll_stretch, 4.0 / 3.0),
           $sformatf("sram_clk %.3f MHz, warp_clk %.3f MHz, reg_clk %.3f MHz with +pll_stretch=%.4f", sram_mhz,
                     warp_mhz, reg_mhz, pll_stretch));
  endtask

  // Reads and lanes at the bar's rates in a heavy bird's-eye view, shown from
  // the start so that no page flip delays a lane start. Frame 0 has no camera
  // frame, and every frame after it must be exact with all cameras and no fill
  // strip.
  task automatic test_slow_reads();
    int frames = 4, count_before, count_after, fill = 0, late = 0;
    void'($value$plusargs("frames=%d", frames));
    reg_read(UNDERFLOW_COUNT, count_before);
    wait (frames_done > frames);
    #(2.0 * line_ns);
    reg_read(UNDERFLOW_COUNT, count_after);
    for (int n = 1; n <= frames; n++) begin
      fill += tb_result(n, 2) > 0 ? tb_result(n, 2) : 0;
      late += tb_strip_counts(n, 0) > 0 ? tb_strip_counts(n, 0) : 0;
    end
    report("slow_reads", frames_pass(1, frames, 'hF) && fill == 0 && count_after == count_before,
           $sformatf("view %0d, %0d fill strips, %0d lane-strips late by the done messages, UNDERFLOW_COUNT +%0d, %s",
                     first_view, fill, late, count_after - count_before, frames_text(1, frames)));
  endtask

  // A power-up reset that falls after time 0 arms the simulation checks while
  // flops without a reset may still hold their random start values. warp_clk
  // must then run 20 us out of reset with no SPI access and no lane start, or
  // the case has not covered that spell.
  task automatic test_reset_edge_quiet(realtime fall, realtime rise);
    realtime limit = $realtime + 60000.0;
    realtime quiet_ns;
    int least_cycles = int'(15.0 * 90.0 / pll_stretch);
    while (!(warp_release_time > rise && $realtime - warp_release_time >= 20000.0) && $realtime < limit)
      #(100.0);
    quiet_ns = warp_release_time > rise ? $realtime - warp_release_time : 0.0;
    count_quiet_starts = 1'b0;
    report("reset_edge_quiet", warp_release_time > rise && rst_warp === 1'b1 && quiet_ns >= 15000.0 &&
           warp_edges_after_reset >= least_cycles && quiet_lane_starts == 0,
           {$sformatf("reset_n fell at %.1f ns and rose at %.1f ns, warp_rst_n released at %.1f ns, ", fall, rise,
                      warp_release_time),
            $sformatf("then %.1f us and %0d warp_clk cycles (at least %0d) with %0d lane starts", quiet_ns / 1000.0,
                      warp_edges_after_reset, least_cycles, quiet_lane_starts)});
  endtask

  // After that reset the design must render like after any other. Frame 0
  // has no camera frame.
  task automatic test_reset_edge_frames();
    int frames = 2;
    wait (frames_done > frames);
    report("reset_edge_frames", frames_pass(1, frames, 'hF), frames_text(0, frames));
  endtask

  // SOFT_RESET bits, mid-frame
  task automatic soft_reset(int bits);
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    reg_write(SOFT_RESET, bits);
  endtask

  // SOFT_RESET bits in the middle of camera c's frame, which starts just after its trigger
  task automatic soft_reset_in_camera_frame(int bits, int c, output realtime at);
    wait (cam_trigger[c] != trigger_polarity[c]);
    wait (cam_trigger[c] == trigger_polarity[c]);
    #(cam_ns / 2.0);
    at = $realtime;
    reg_write(SOFT_RESET, bits);
  endtask

  // first display frame whose frame event follows a time
  function automatic int frame_after(realtime at, int first);
    for (int n = first; n < frames_done; n++)
      if (tb_event_time(n) > at) return n;
    return -1;
  endfunction

  task automatic test_reset_camera(int c);
    int first = frames_done, missed = -1, back = -1;
    realtime at;
    soft_reset_in_camera_frame(1 << c, c, at);
    wait_frames(4);
    for (int n = first; n < frames_done; n++) begin
      if (missed < 0 && tb_result(n, 0) == 1 && tb_result(n, 1) == ('hF & ~(1 << c))) missed = n;
      if (back < 0 && missed >= 0 && tb_result(n, 1) == 'hF) back = n;
    end
    report($sformatf("reset_camera%0d", c), frames_pass(first, frames_done - 1) && back >= 0 &&
           frames_pass(back, frames_done - 1, 'hF),
           $sformatf("camera out in frame %0d, back from %0d, %s", missed, back, frames_text(first, frames_done - 1)));
  endtask

  task automatic test_reset_sram();
    int first = frames_done, voided;
    realtime at;
    soft_reset_in_camera_frame('h10, 0, at);
    wait_frames(4);
    voided = frame_after(at, first);
    report("reset_sram_clk", frames_pass(first, frames_done - 1) && voided >= 0 && tb_result(voided, 1) == 0 &&
           frames_pass(voided + 1, frames_done - 1, 'hF) && voided + 1 < frames_done && bank_errors == 0,
           $sformatf("hatch in frame %0d, %s, %0d bank errors", voided, frames_text(first, frames_done - 1),
                     bank_errors));
  endtask

  task automatic test_reset_warp();
    int first = frames_done, snapshot;
    bit seen, cleared;
    write_view(2, 1'b1);
    flip(2, snapshot);
    wait_flip(seen, cleared);
    soft_reset('h20);
    write_view(1, 1'b1);
    flip(1, snapshot, 1'b1);
    wait_flip(seen, cleared);
    wait_frames(2);
    report("reset_warp_clk", frames_pass(first, frames_done - 1) && frames_pass(frames_done - 2, frames_done - 1, 'hF),
           frames_text(first, frames_done - 1));
  endtask

  task automatic test_reset_reg();
    int first = frames_done, id = 0, control, width;
    bit done = 1'b0;
    fork
      begin
        @(posedge rst_reg);
        @(posedge `TB_CLK_REG);
        reg_read(ID, id);
        done = 1'b1;
      end
    join_none
    soft_reset('h80);
    wait (done);
    reg_read(CONTROL, control);
    reg_read(LANE_WIDTH, width);
    $display("after the reg_clk reset: CONTROL %04x, LANE_WIDTH %0d", control, width);
    wait_frames(4);
    report("reset_reg_clk", id == 'h5356 && control[0] && width == lane_width &&
           frames_pass(frames_done - 2, frames_done - 1, 'hF),
           $sformatf("ID %04x in the first cycle after the reset, %s", id, frames_text(first, frames_done - 1)));
  endtask

  // An sram_clk reset blocks the capture FIFOs, so cameras in mid-line drop
  // words. The overflow is one message, and a clear after it holds.
  task automatic test_capture_overflow();
    int first = frames_done, status_before, set, cleared, later, again;
    realtime at;
    reg_write(STATUS_CLEAR, 'h2000);
    reg_read(STATUS, status_before);
    soft_reset_in_camera_frame('h10, 1, at);
    #(2000.0);
    reg_read(STATUS, set);
    reg_write(STATUS_CLEAR, 'h2000);
    reg_read(STATUS, cleared);
    wait_frames(2);
    reg_read(STATUS, later);
    soft_reset_in_camera_frame('h10, 2, at);
    #(2000.0);
    reg_read(STATUS, again);
    reg_write(STATUS_CLEAR, 'h2000);
    wait_frames(3);
    report("capture_overflow", !status_before[13] && set[13] && !cleared[13] && !later[13] && again[13] &&
           frames_pass(first, frames_done - 1) && frames_pass(frames_done - 1, frames_done - 1, 'hF),
           $sformatf("STATUS %04x before, %04x after the overflow, %04x after the clear, %04x two frames later, %04x after the next overflow, %0d overflow messages, %s",
                     status_before, set, cleared, later, again,
                     overflow_check_0.delivered + overflow_check_1.delivered + overflow_check_2.delivered +
                     overflow_check_3.delivered, frames_text(first, frames_done - 1)));
  endtask

  // One PLL loses lock in mid-frame and locks again 3 us later. Its domain is
  // held in reset meanwhile, and no handshake may replay or invent a message.
  task automatic test_lock_loss(int pll);
    string name [3] = '{"sram", "warp", "pix"};
    int first = frames_done, errors_before, errors_after, delivered, dropped, resets_before, after;
    realtime at;
    message_totals(errors_before, delivered, dropped);
    resets_before = lock_resets[pll];
    sink.check_timing = pll != 2;
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    at = $realtime;
    case (pll)
      0: force `TB_LOCK_SRAM = 1'b0;
      1: force `TB_LOCK_WARP = 1'b0;
      default: force `TB_LOCK_PIX = 1'b0;
    endcase
    #(3000.0);
    case (pll)
      0: release `TB_LOCK_SRAM;
      1: release `TB_LOCK_WARP;
      default: release `TB_LOCK_PIX;
    endcase
    wait_frames(2);
    sink.check_timing = 1'b1;
    after = frame_after(at, first);
    wait (after >= 0 && frames_done > after + 3);
    message_totals(errors_after, delivered, dropped);
    report({"lock_loss_", name[pll]}, errors_after == errors_before && lock_resets[pll] > resets_before &&
           frames_pass(pll == 2 ? first + 1 : first, frames_done - 1) && frames_pass(after + 2, frames_done - 1, 'hF),
           $sformatf("%0d message errors, domain reset %0d times, %s", errors_after - errors_before,
                     lock_resets[pll] - resets_before, frames_text(first, frames_done - 1)));
  endtask

  // A display reset moves the next frame event. Camera frames that straddle it
  // are incomplete, and a camera still sending one at its next trigger misses
  // that trigger too, so the first two frames after the reset may show the
  // hatch and the third must have every camera.
  task automatic test_reset_pix();
    int first = frames_done, after;
    realtime at;
    sink.check_timing = 1'b0;
    soft_reset('h40);
    at = $realtime;
    wait_frames(2);
    sink.check_timing = 1'b1;
    after = frame_after(at, first);
    wait (after >= 0 && frames_done > after + 3);
    report("reset_pix_clk", frames_pass(first + 1, frames_done - 1) && frames_pass(after + 2, frames_done - 1, 'hF),
           $sformatf("first frame after the reset %0d, %s", after, frames_text(first, frames_done - 1)));
  endtask

  // A reg_clk reset over a frame event. The page copy and go run on the
  // power-up reset alone and still take the event, so the frame after it is
  // rendered in time. The frame is checked in the reset mode, which accepts
  // fill, so the late done messages are what show a lost go.
  int events_in_reg_reset = 0;
  always @(negedge `TB_CLK_REG)
    if (`TB_EVENT_REG && !rst_reg) events_in_reg_reset++;

  task automatic test_reset_reg_event();
    int first = frames_done, value, hit, events_before = events_in_reg_reset;
    realtime at, write_time, event_due;
    at = $realtime;
    reg_read(ID, value);
    write_time = $realtime - at;
    wait_first_pixel();

    // The write takes effect about 370 ns before the master's task returns,
    // and is aimed 300 ns ahead of the event.
    event_due = last_event_time + real'(frame_ns);
    wait ($realtime > event_due - 300.0 + 370.0 - write_time);
    reg_write(SOFT_RESET, 'h80);
    wait_frames(3);
    hit = frame_after(event_due - 1000.0, first);
    report("reset_reg_clk_event", events_in_reg_reset > events_before && hit >= 0 && tb_result(hit, 0) == 1 &&
           tb_result(hit, 2) == 0 && tb_strip_counts(hit, 0) == 0 && frames_pass(first, frames_done - 1) &&
           frames_pass(frames_done - 1, frames_done - 1, 'hF),
           $sformatf("%0d frame events taken in reset, frame %0d shows %0d fill strips with %0d done messages late, %s",
                     events_in_reg_reset - events_before, hit, tb_result(hit, 2), tb_strip_counts(hit, 0),
                     frames_text(first, frames_done - 1)));
  endtask

  // Brightness matching. The cases render view 4 (the surround rig, whose
  // four corner zones overlap) with cameras 0 and 2 at exposures 0.8 and
  // 1.25. A short frame has about 20 matching pixels a pair, so the minimum
  // count is lowered to 8, and the step is raised to 64 so that the gains
  // settle within about ten frames. The count scales with the lane area, so
  // that the front zones of the reversing view stay below it at the larger
  // size of tb-full as well.
  int view_match, view_reversing;
  int match_first = -1;
  localparam int MATCH_CASE_MIN_COUNT = 8, MATCH_CASE_STEP = 64;

  function automatic int gain_of(int n, int c);
    return tb_match_result(n, c + 1);
  endfunction

  function automatic bit gains_equal(int n, int m);
    for (int c = 0; c < 4; c++)
      if (gain_of(n, c) != gain_of(m, c)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit gains_are(int n, int g0, int g1, int g2, int g3);
    return gain_of(n, 0) == g0 && gain_of(n, 1) == g1 && gain_of(n, 2) == g2 && gain_of(n, 3) == g3;
  endfunction

  function automatic string gains_text(int first, int last);
    string text = "";
    for (int n = first; n <= last; n++)
      text = {text, $sformatf(" %0d:%0s%0d.%0d.%0d.%0d", n,
                              tb_match_result(n, 0) == 1 ? "" : tb_match_result(n, 0) == 2 ? "~" : "!",
                              gain_of(n, 0), gain_of(n, 1), gain_of(n, 2), gain_of(n, 3))};
    return {"gains", text};
  endfunction

  // every frame of the range has the model's gains and pair table
  function automatic bit match_exact(int first, int last);
    for (int n = first; n <= last; n++)
      if (tb_match_result(n, 0) != 1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int largest_move(int first, int last, int c);
    int most = 0;
    for (int n = first + 1; n <= last; n++) begin
      int move = gain_of(n, c) - gain_of(n - 1, c);
      if (move < 0) move = -move;
      if (move > most) most = move;
    end
    return most;
  endfunction

  task automatic set_exposures(real e0, real e1, real e2, real e3);
    tb_set_exposure(0, e0);
    tb_set_exposure(1, e1);
    tb_set_exposure(2, e2);
    tb_set_exposure(3, e3);
  endtask

  // The setup registers are written while RUN is 0, between two frames.
  task automatic match_setup(int min_count, int step);
    wait_frames(1);
    sink.check_timing = 1'b0;
    reg_write(CONTROL, 0);
    running = 1'b0;
    reg_write(MATCH_MIN_COUNT, min_count);
    reg_write(MATCH_STEP, step);
    tb_run_restarted($realtime);
    reg_write(CONTROL, 1);
    running = 1'b1;
    wait_first_pixel();
    sink.check_timing = 1'b1;
  endtask

  // A write in the middle of a frame's picture, far from both frame events.
  // The frame shown then is returned, and the write applies from the next.
  task automatic write_mid_frame(int address, int value, output int shown);
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    shown = sink.frames - 1;
    reg_write(address, value);
  endtask

  task automatic match_start();
    bit seen, cleared;
    tb_set_rig(4);
    set_exposures(0.8, 1.0, 1.25, 1.0);
    write_view(4, 1'b1);
    flip(4, view_match);
    wait_flip(seen, cleared);
    match_setup(MATCH_CASE_MIN_COUNT * (lane_width * v_active) / (16 * 32), MATCH_CASE_STEP);

    // The first frame after RUN has no clean frame before it, the second is
    // the first whose gains come from a checked update.
    match_first = sink.frames;
  endtask

  // Auto until the gains settle, then off, auto again, freeze, manual and
  // auto, each written in mid-frame and checked from the next frame on.
  task automatic test_match_modes();
    int first, last, shown_off, shown_auto, shown_freeze, shown_manual, shown_back, snapshot;
    int manual [4] = '{600, 500, 430, 520};
    bit moved, settled, off_ok, freeze_ok, manual_ok, back_ok, seen, cleared;
    match_start();
    first = match_first;
    wait_frames(11);
    last = frames_done - 1;
    moved = gain_of(last, 0) > 560 && gain_of(last, 2) < 470;
    settled = largest_move(last - 2, last, 0) <= 2 && largest_move(last - 2, last, 1) <= 2 &&
              largest_move(last - 2, last, 2) <= 2 && largest_move(last - 2, last, 3) <= 2;
    report("match_auto", moved && settled && match_exact(first, last) && frames_pass(first, last, 'hF),
           $sformatf("front up and left down %0d, settled %0d, %s", moved, settled, gains_text(first, last)));

    write_mid_frame(MATCH_CONTROL, 1, shown_off);
    wait_frames(2);
    write_mid_frame(MATCH_CONTROL, 0, shown_auto);
    wait_frames(2);
    write_mid_frame(MATCH_CONTROL, 2, shown_freeze);
    wait_frames(2);

    // manual gains go to the page and follow a flip before the mode selects them
    for (int c = 0; c < 4; c++) reg_write(MANUAL_GAIN + c, manual[c]);
    flip(4, snapshot);
    wait_flip(seen, cleared);
    write_mid_frame(MATCH_CONTROL, 3, shown_manual);
    wait_frames(2);
    write_mid_frame(MATCH_CONTROL, 0, shown_back);
    wait_frames(2);
    last = frames_done - 1;

    off_ok = !gains_are(shown_off, 512, 512, 512, 512) && tb_match_result(shown_off, 6) == 0 &&
             gains_are(shown_off + 1, 512, 512, 512, 512) && tb_match_result(shown_off + 1, 6) == 1 &&
             gains_are(shown_auto, 512, 512, 512, 512) && tb_match_result(shown_auto + 1, 6) == 0 &&
             !gains_are(shown_auto + 1, 512, 512, 512, 512);
    freeze_ok = !gains_equal(shown_freeze, shown_freeze - 1) && tb_match_result(shown_freeze, 6) == 0 &&
                tb_match_result(shown_freeze + 1, 6) == 2 && gains_equal(shown_freeze + 1, shown_freeze) &&
                gains_equal(shown_manual, shown_freeze);
    manual_ok = gains_equal(shown_manual, shown_freeze) && tb_match_result(shown_manual + 1, 6) == 3 &&
                gains_are(shown_manual + 1, manual[0], manual[1], manual[2], manual[3]) &&
                gains_are(shown_back, manual[0], manual[1], manual[2], manual[3]);
    back_ok = tb_match_result(shown_back + 1, 6) == 0 && !gains_equal(shown_back + 1, shown_back);
    report("match_modes", off_ok && freeze_ok && manual_ok && back_ok && match_exact(first, last) &&
           frames_pass(first, last),
           $sformatf("writes in frames %0d off, %0d auto, %0d freeze, %0d manual, %0d auto: off %0d freeze %0d manual %0d auto %0d, %s",
                     shown_off, shown_auto, shown_freeze, shown_manual, shown_back, off_ok, freeze_ok, manual_ok,
                     back_ok, gains_text(first, last)));
  endtask

  // New manual gains go live with the flip that carries them. A manual gain
  // written while that flip is pending is dropped.
  task automatic test_match_manual_flip();
    int first = frames_done, shown, earlier, status, dropped_flip, snapshot, last;
    int manual [4] = '{540, 470, 610, 450};
    bit seen, cleared, rejected;
    reg_write(MATCH_CONTROL, 3);
    wait_frames(2);
    earlier = frames_done - 1;
    for (int c = 0; c < 4; c++) reg_write(MANUAL_GAIN + c, manual[c]);
    flip(4, snapshot);
    shown = sink.frames - 1;
    reg_write(MANUAL_GAIN + 1, 700);
    reg_read(STATUS, status);
    rejected = status[12];
    wait_flip(seen, cleared);
    reg_write(STATUS_CLEAR, 'h1000);

    // a flip with no change shows whether the dropped write reached the page
    flip(4, snapshot);
    dropped_flip = sink.frames - 1;
    wait_flip(seen, cleared);
    wait_frames(2);
    last = frames_done - 1;
    report("match_manual_flip", rejected && gains_equal(shown, earlier) && !gains_equal(shown + 1, shown) &&
           gains_are(shown + 1, manual[0], manual[1], manual[2], manual[3]) &&
           gains_are(last, manual[0], manual[1], manual[2], manual[3]) && dropped_flip < last &&
           match_exact(first, last) && frames_pass(first, last),
           $sformatf("flip requested in frame %0d, WRITE_REJECTED %0d, %s", shown, rejected, gains_text(first, last)));
    reg_write(MATCH_CONTROL, 0);
  endtask

  // Camera 2 loses its clock during matching. Its gain holds exactly, over
  // SPI as well, while the others move by at most their step, and it
  // rejoins from the held gain.
  task automatic test_match_camera_rejoin();
    int first, stop_frame, back = -1, held = -1, last, lost = 0, errors = 0, read_held = 0;
    int readings [$];
    int reading_frames [$];
    wait_frames(1);
    first = frames_done;
    wait_first_pixel();
    stop_camera(2, 1'b1);
    stop_frame = sink.frames - 1;
    for (int i = 0; i < 7; i++) begin
      int value;
      if (i == 4) stop_camera(2, 1'b0);
      wait_first_pixel();
      #(real'(frame_ns) * 0.1);
      reading_frames.push_back(sink.frames - 1);
      reg_read(MATCH_GAIN + 2, value);
      readings.push_back(value);
    end
    wait_frames(1);
    last = frames_done - 1;

    // A frame measured without camera 2 leaves its gain to the next frame.
    // The first frame with camera 2 back is the one after two frames
    // measured without it.
    for (int n = first; n < last; n++) begin
      automatic int valid = tb_match_result(n, 5);
      if (valid < 0 || valid[2]) continue;
      lost++;
      if (held < 0) held = gain_of(n, 2);
      if (gain_of(n + 1, 2) != held || gain_of(n, 2) != held) errors++;
    end
    for (int n = stop_frame + 2; n <= last; n++) begin
      automatic int valid = tb_match_result(n, 5), earlier = tb_match_result(n - 1, 5);
      if (back < 0 && valid == 'hF && earlier >= 0 && !earlier[2]) back = n;
    end
    for (int n = first + 1; n <= last; n++)
      for (int c = 0; c < 4; c++) begin
        automatic int move = gain_of(n, c) - gain_of(n - 1, c);
        if (move < 0) move = -move;
        if (move > (gain_of(n - 1, c) * MATCH_CASE_STEP) / 1024) errors++;
      end
    foreach (readings[i])
      if (reading_frames[i] > stop_frame && (back < 0 || reading_frames[i] <= back)) begin
        read_held++;
        if (readings[i] != held) errors++;
      end
    report("match_camera_rejoin", lost >= 2 && held > 0 && back > 0 && gain_of(back, 2) == held && read_held >= 3 &&
           errors == 0 && frames_pass(first, last) && frames_pass(last, last, 'hF),
           $sformatf("camera 2 left out of %0d measured frames, gain held at %0d, back in frame %0d, %0d SPI reads while held, %0d errors, MATCH_GAIN[2] reads %p in frames %p, %s",
                     lost, held, back, read_held, errors, readings, reading_frames, gains_text(first, last)));
  endtask

  // A view that keeps two matching pixels of each front zone leaves the
  // front camera without a used pair, so every update holds the gains. A
  // reg_clk reset then must not clear the held bit of STATUS.
  task automatic test_match_reversing_hold();
    int first, last, status, match_status, status_after, snapshot;
    bit seen, cleared, held = 1'b1, done = 1'b0;
    write_view(5, 1'b1);
    flip(5, view_reversing);
    wait_flip(seen, cleared);
    first = frames_done + 1;
    wait_frames(4);
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    reg_read(STATUS, status);
    reg_read(MATCH_STATUS, match_status);
    last = frames_done - 1;
    for (int n = first + 1; n <= last; n++)
      if (!gains_equal(n, n - 1)) held = 1'b0;
    report("match_reversing_hold", status[14] && match_status[0] && match_status[7:4] == 4'hF && held &&
           match_exact(first, last) && frames_pass(first, last, 'hF),
           $sformatf("STATUS %04x, MATCH_STATUS %04x, gains held %0d, %s", status, match_status, held,
                     gains_text(first - 1, last)));

    fork
      begin
        @(posedge rst_reg);
        @(posedge `TB_CLK_REG);
        reg_read(STATUS, status_after);
        done = 1'b1;
      end
    join_none
    reg_write(SOFT_RESET, 'h80);
    wait (done);
    report("match_held_reg_reset", status_after[14] == match_status[0],
           $sformatf("STATUS %04x in the first reg_clk cycle after a reg_clk reset, MATCH_STATUS %04x before", status_after,
                     match_status));

    write_view(4, 1'b1);
    flip(4, snapshot);
    wait_flip(seen, cleared);
  endtask

  // A warp_clk reset while an update runs sets the gains to one and clears
  // the table, and the loop resumes. A read follows in the first warp_clk
  // cycle after the reset. Then a second warp_clk reset, held by the PLL
  // lock, ends in the cycle that takes a frame event's go.
  task automatic test_match_reset_warp();
    int first, value, kept, id, reset_frame, go_edges, count_after, last;
    realtime at, write_time, event_due, go_latency;
    bit hit_update, done = 1'b0, soft_ok, go_ok;
    wait_frames(2);
    first = frames_done;
    go_latency = last_go_time - last_event_time;
    at = $realtime;
    reg_read(ID, id);
    write_time = $realtime - at;
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    reg_read(MATCH_GAIN, kept);

    // The write takes effect about 370 ns before the task returns, and is
    // aimed 1 us after the go, early in the update.
    fork
      begin
        @(posedge rst_warp);
        @(posedge `TB_CLK_WARP);
        reg_read(MATCH_GAIN, value);
        done = 1'b1;
      end
    join_none
    event_due = last_event_time + real'(frame_ns);
    wait ($realtime > event_due + go_latency + 1000.0 + 370.0 - write_time);
    reg_write(SOFT_RESET, 'h20);
    wait (done);
    hit_update = update_at_warp_reset;
    wait_frames(4);
    reset_frame = frame_after(event_due - 1000.0, first);
    soft_ok = hit_update && value == kept && reset_frame >= 0 && tb_match_result(reset_frame, 5) < 0 &&
              gains_are(reset_frame + 1, 512, 512, 512, 512) &&
              tb_go_count(reset_frame + 1) == 0 && tb_result(reset_frame + 1, 0) == 1 && tb_result(reset_frame + 1, 3) == 0 &&
              tb_match_result(reset_frame + 2, 0) == 1 && !gains_are(reset_frame + 2, 512, 512, 512, 512) &&
              tb_match_result(reset_frame + 3, 0) == 1;

    // the lock drops 2 us before the next go and returns just after the
    // reg_clk edge that sends it
    wait_first_pixel();
    event_due = last_event_time + real'(frame_ns);
    wait ($realtime > event_due - 2000.0);
    force `TB_LOCK_WARP = 1'b0;
    at = $realtime;
    do @(negedge `TB_CLK_REG); while (!`TB_HANDSHAKE(go_to_frame_setup).accept && $realtime < at + 20000.0);
    @(posedge `TB_CLK_REG);
    #0.1;
    release `TB_LOCK_WARP;
    wait (last_go_time > at);
    go_edges = go_edges_after_reset;
    wait_frames(5);
    last = frames_done - 1;
    count_after = frame_after(at, first);
    if (count_after >= 0 && tb_match_result(count_after, 5) < 0) count_after++;
    go_ok = go_edges == 1 && count_after >= 0 && gains_are(count_after, 512, 512, 512, 512) &&
            tb_result(count_after + 1, 0) == 1 && tb_result(count_after + 1, 3) == 0 &&
            tb_match_result(last, 0) == 1 && tb_match_result(last - 1, 0) == 1;
    report("match_reset_warp", soft_ok && go_ok && frames_pass(first, last) && frames_pass(last, last, 'hF),
           $sformatf("soft reset %0sin an update, MATCH_GAIN[0] %0d in the first cycle after it (was %0d), frame %0d at gains one with %0d matching pixels in its table; go taken %0d edges after a lock-held reset, first frame rendered after it %0d; %s, %s",
                     hit_update ? "" : "not ", value, kept, reset_frame + 1, tb_go_count(reset_frame + 1), go_edges,
                     count_after, frames_text(first, last), gains_text(first, last)));
  endtask

  // the 17 status registers by offset from MATCH_STATUS
  function automatic bit status_offset(int a);
    return a == 0 || (a >= 4 && a < 14) || (a >= 16 && a < 22);
  endfunction

  // one burst from MATCH_STATUS, so that the read fits in a short frame
  task automatic read_match_status(output int values [22]);
    logic [15:0] word;
    spi.start();
    spi.word(16'h8000 | 16'(MATCH_STATUS), word);
    for (int a = 0; a < 22; a++) begin
      spi.word(16'h0000, word);
      values[a] = status_offset(a) ? int'(word) : -1;
    end
    spi.stop();
  endtask

  // registers that differ from the model's update of display frame n, without the update count
  function automatic int status_errors(int n, int values [22], output string text);
    int errors = 0;
    text = "";
    for (int a = 0; a < 22; a++) begin
      int expected = tb_model_status(n, MATCH_STATUS + a);
      if (!status_offset(a)) continue;
      if (expected >= 0 && (values[a] & (a == 0 ? 'hFF : 'hFFFF)) == expected) continue;
      errors++;
      text = {text, $sformatf(" %03x reads %04x, model %0d", MATCH_STATUS + a, values[a], expected)};
    end
    return errors;
  endfunction

  // A reg_clk reset while the status messages of an update arrive. Every
  // status register then holds the value of that update or of the one before,
  // and the next update sends a whole set again.
  realtime last_match_message_time = 0.0;
  always @(negedge `TB_CLK_WARP)
    if (`TB_HANDSHAKE(match_status_to_regbank).accept) last_match_message_time = $realtime;

  task automatic test_match_reset_reg();
    int first, shown, id = 0, dropped_before, errors_before, delivered, dropped, errors, last, mixed = 0, wrong = 0;
    int values [22];
    int next_values [22];
    int next_errors;
    string next_text, neither = "";
    realtime at, write_time, go_before, status_latency;
    bit done = 1'b0;
    realtime seen;
    wait_frames(2);
    first = frames_done;
    message_totals(errors_before, delivered, dropped_before);

    // The program sends the status about 21 to 28 us after go, so the
    // latency is taken once the last message of this go is in.
    wait (last_match_message_time > last_go_time);
    do begin
      seen = last_match_message_time;
      #(2000.0);
    end while (last_match_message_time != seen);
    status_latency = last_match_message_time - last_go_time;
    at = $realtime;
    reg_read(ID, id);
    write_time = $realtime - at;
    wait_first_pixel();
    fork
      begin
        @(posedge rst_reg);
        @(posedge `TB_CLK_REG);
        reg_read(ID, id);
        done = 1'b1;
      end
    join_none

    // aimed 1.5 us before the last of the 17 messages of the next go
    go_before = last_go_time;
    wait (last_go_time != go_before);
    wait ($realtime > last_go_time + status_latency - 1500.0 + 370.0 - write_time);
    reg_write(SOFT_RESET, 'h80);
    wait (done);
    wait_first_pixel();
    shown = sink.frames - 1;
    #(real'(frame_ns) * 0.1);
    read_match_status(values);
    message_totals(errors, delivered, dropped);
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    read_match_status(next_values);
    wait_frames(2);
    last = frames_done - 1;

    for (int a = 0; a < 22; a++) begin
      automatic int mask = a == 0 ? 'hFF : 'hFFFF;
      automatic int now = tb_model_status(shown, MATCH_STATUS + a), earlier = tb_model_status(shown - 1, MATCH_STATUS + a);
      if (!status_offset(a)) continue;
      if (now >= 0 && (values[a] & mask) == (now & mask)) continue;
      if (earlier >= 0 && (values[a] & mask) == (earlier & mask)) begin
        mixed++;
        continue;
      end
      wrong++;
      neither = {neither, $sformatf(" %03x reads %04x, model %0d or %0d", MATCH_STATUS + a, values[a], now, earlier)};
    end
    next_errors = status_errors(shown + 1, next_values, next_text);
    report("match_reset_reg", id == 'h5356 && dropped > dropped_before && errors == errors_before && wrong == 0 &&
           next_errors == 0 && match_exact(first + 1, last) && frames_pass(first, last, 'hF),
           $sformatf("ID %04x in the first reg_clk cycle after the reset, %0d messages dropped in it, %0d registers of the update before and %0d of neither in frame %0d%0s, %0d wrong in the next frame%0s, %s",
                     id, dropped - dropped_before, mixed, wrong, shown, neither, next_errors, next_text,
                     gains_text(first, last)));
  endtask

  // Status read by the procedure of the interface: FRAME_COUNT steps, 100 us
  // pass, the status is read and FRAME_COUNT is read again. Two such reads in
  // consecutive frames are compared with the model's updates of those frames.
  task automatic test_match_status_read();
    int whole = 0, errors = 0, count;
    int counts [2];
    int shown [2];
    int values [2][22];
    bit unchanged [2];
    string text = "";
    reg_read(FRAME_COUNT, count);
    for (int k = 0; k < 2; k++) begin
      int step;
      do reg_read(FRAME_COUNT, step); while (step == count);
      #(100000.0);
      shown[k] = sink.frames - 1;
      read_match_status(values[k]);
      reg_read(FRAME_COUNT, count);
      unchanged[k] = count == step;
      counts[k] = values[k][0] >> 8;
    end
    wait_frames(1);
    for (int k = 0; k < 2; k++) begin
      string differ;
      if (!unchanged[k]) continue;
      whole++;
      errors += status_errors(shown[k], values[k], differ);
      if (differ != "") text = {text, $sformatf(", frame %0d:%0s", shown[k], differ)};
    end
    report("match_status_read", whole == 2 && errors == 0 && shown[1] == shown[0] + 1 &&
           ((counts[1] - counts[0]) & 'hFF) == 1,
           $sformatf("%0d whole reads of 17 registers in frames %0d and %0d, %0d differ from the model, update count %0d then %0d, PAIR_COUNT %0d %0d %0d %0d %0d %0d%0s",
                     whole, shown[0], shown[1], errors, counts[0], counts[1], values[1][8], values[1][9], values[1][10],
                     values[1][11], values[1][12], values[1][13], text));
  endtask

  // MATCH_STATUS of the frame now shown, read 20 us after its first pixel,
  // when the messages of its update have arrived
  task automatic status_now(output int n, output int value);
    wait_first_pixel();
    n = sink.frames - 1;
    #(20000.0);
    reg_read(MATCH_STATUS, value);
  endtask

  // MATCH_STATUS bits 7:0 as the model's update of display frame n gives them
  function automatic bit status_is(int n, int value);
    return tb_model_status(n, MATCH_STATUS) >= 0 && (value & 'hFF) == tb_model_status(n, MATCH_STATUS);
  endfunction

  function automatic string status_text(int n, int value);
    return $sformatf(" %0d:%02x/%0d", n, value & 'hFF, tb_model_status(n, MATCH_STATUS));
  endfunction

  // Manual gains written with a new view reach the frame that the flip
  // brings, and not the one after it.
  task automatic test_match_manual_view();
    int first = frames_done, shown, snapshot, last;
    int manual [4] = '{580, 450, 530, 490};
    bit seen, cleared;
    reg_write(MATCH_CONTROL, 3);
    wait_frames(2);
    write_view(5, 1'b1);
    for (int c = 0; c < 4; c++) reg_write(MANUAL_GAIN + c, manual[c]);
    flip(5, snapshot);
    shown = sink.frames - 1;
    wait_flip(seen, cleared);
    wait_frames(2);
    last = frames_done - 1;
    report("match_manual_view", tb_result(shown, 6) != snapshot && tb_result(shown + 1, 6) == snapshot &&
           !gains_are(shown, manual[0], manual[1], manual[2], manual[3]) &&
           gains_are(shown + 1, manual[0], manual[1], manual[2], manual[3]) && tb_match_result(shown + 1, 6) == 3 &&
           gains_are(last, manual[0], manual[1], manual[2], manual[3]) && match_exact(first, last) &&
           frames_pass(first, last),
           $sformatf("view 5 and new manual gains flipped in frame %0d, page %0d then %0d, %s", shown,
                     tb_result(shown, 6), tb_result(shown + 1, 6), gains_text(first, last)));
    reg_write(MATCH_CONTROL, 0);
    write_view(4, 1'b1);
    flip(4, snapshot);
    wait_flip(seen, cleared);
  endtask

  // Without an outline every update in auto holds the gains and sets
  // NO_OUTLINE. The cameras go back to equal exposures first, so that gains
  // that did not hold would move by their whole step. Swapped exposures
  // would saturate camera 0 at its raised gain and leave it without a pair.
  int view_no_outline;
  task automatic test_match_no_outline();
    int first, last, checked = 0, errors = 0, n, value;
    bit seen, cleared;
    string text = "";
    set_exposures(1.0, 1.0, 1.0, 1.0);
    write_view(6, 1'b1);
    flip(6, view_no_outline);
    wait_flip(seen, cleared);
    first = frames_done;
    for (int i = 0; i < 4; i++) begin
      status_now(n, value);
      wait (frames_done > n);
      text = {text, status_text(n, value)};
      if (tb_result(n - 1, 6) != view_no_outline) continue;
      checked++;
      if (!gains_equal(n, n - 1) || value[3:0] != 4'b0101 || value[7:4] != 4'hF || !status_is(n, value)) errors++;
    end
    last = frames_done - 1;
    report("match_no_outline", checked >= 3 && errors == 0 && match_exact(first, last) &&
           frames_pass(first, last, 'hF),
           $sformatf("%0d frames measured without an outline, %0d with gains moved or another status, MATCH_STATUS and model%0s, %s",
                     checked, errors, text, gains_text(first - 1, last)));
  endtask

  // The hold reads the outline of the frame measured, not of the page that a
  // flip brings. A flip from no outline to an outline holds in the flipped
  // frame and moves in the next, and a flip back moves and then holds.
  task automatic test_match_outline_flip();
    int first = frames_done, last, snapshot_outline, snapshot_none, ok = 0;
    int n [4], value [4];
    bit seen, cleared;
    string text = "";
    write_view(4, 1'b1);
    flip(4, snapshot_outline);
    wait_flip(seen, cleared);
    n[0] = sink.frames - 1;
    #(20000.0);
    reg_read(MATCH_STATUS, value[0]);
    status_now(n[1], value[1]);
    write_view(6, 1'b1);
    flip(6, snapshot_none);
    wait_flip(seen, cleared);
    n[2] = sink.frames - 1;
    #(20000.0);
    reg_read(MATCH_STATUS, value[2]);
    status_now(n[3], value[3]);
    wait (frames_done > n[3]);
    last = frames_done - 1;
    for (int i = 0; i < 4; i++) text = {text, status_text(n[i], value[i])};

    // flipped to an outline: held, then moved
    ok += tb_result(n[0], 6) == snapshot_outline && tb_result(n[0] - 1, 6) == view_no_outline &&
          gains_equal(n[0], n[0] - 1) && value[0][2] && value[0][0] && status_is(n[0], value[0]);
    ok += n[1] == n[0] + 1 && !gains_equal(n[1], n[0]) && !value[1][2] && !value[1][0] && status_is(n[1], value[1]);

    // flipped to no outline: moved, then held
    ok += tb_result(n[2], 6) == snapshot_none && tb_result(n[2] - 1, 6) == snapshot_outline &&
          !gains_equal(n[2], n[2] - 1) && !value[2][2] && !value[2][0] && status_is(n[2], value[2]);
    ok += n[3] == n[2] + 1 && gains_equal(n[3], n[2]) && value[3][2] && value[3][0] && status_is(n[3], value[3]);
    report("match_outline_flip", ok == 4 && match_exact(first, last) && frames_pass(first, last, 'hF),
           $sformatf("%0d of 4 frames as expected, flips shown in frames %0d and %0d, MATCH_STATUS and model%0s, %s", ok,
                     n[0], n[2], text, gains_text(first, last)));
  endtask

  // Only the front-left and rear-right zones are used, so the four cameras
  // fall into two groups, and every update in auto holds and sets SPLIT.
  int view_split;
  task automatic test_match_split();
    int first, last, split = 0, errors = 0, n, value, snapshot, used_least, unused_most, min_count;
    int values [22];
    bit seen, cleared;
    string text = "";
    set_exposures(0.8, 1.0, 1.25, 1.0);
    tb_set_rig(7);
    write_view(7, 1'b1);
    flip(7, view_split);
    wait_flip(seen, cleared);

    // The rear-left zone keeps a few pixels beside the pad, and how many
    // does not scale with the frame size, so the minimum count is set
    // between the two unused zones and the two used ones of a frame
    // measured with this view.
    wait_frames(2);
    read_match_status(values);
    used_least = values[8 + 1] < values[8 + 4] ? values[8 + 1] : values[8 + 4];
    unused_most = values[8 + 2] > values[8 + 3] ? values[8 + 2] : values[8 + 3];
    min_count = (used_least + unused_most) / 2 + 1;
    if (unused_most < min_count && min_count <= used_least) match_setup(min_count, MATCH_CASE_STEP);
    else errors++;
    first = frames_done;
    for (int i = 0; i < 4; i++) begin
      status_now(n, value);
      wait (frames_done > n);
      text = {text, status_text(n, value)};
      if (!status_is(n, value)) errors++;
      if (value[3:0] != 4'b1001) continue;
      split++;
      if (!gains_equal(n, n - 1) || value[7:4] != 4'hF) errors++;
    end
    last = frames_done - 1;
    report("match_split", split >= 2 && errors == 0 && match_exact(first, last) && frames_pass(first, last, 'hF),
           $sformatf("PAIR_COUNT front-left %0d, front-right %0d, rear-left %0d, rear-right %0d, minimum count %0d, %0d updates with SPLIT alone, %0d errors, MATCH_STATUS and model%0s, %s",
                     values[9], values[10], values[11], values[12], min_count, split, errors, text,
                     gains_text(first - 1, last)));
    match_setup(MATCH_CASE_MIN_COUNT * (lane_width * v_active) / (16 * 32), MATCH_CASE_STEP);
    tb_set_rig(4);
    write_view(4, 1'b1);
    flip(4, snapshot);
    wait_flip(seen, cleared);
  endtask

  // A warp_clk reset late in the update, after the table clear and before
  // the program writes the new gains. MATCH_GAIN is read in the first
  // warp_clk cycle after the reset and must hold the last gain message sent.
  // The frame after the reset renders at gains one with an empty table, and
  // the loop then resumes against the model.
  task automatic test_match_reset_warp_late();
    int first, value, kept, id, reset_frame, last, expected;
    realtime at, write_time, event_due, go_latency, gains_latency;
    bit hit_update, done = 1'b0, ok;
    wait_frames(2);
    first = frames_done;
    go_latency = last_go_time - last_event_time;
    gains_latency = last_gains_write_time - last_go_time;
    at = $realtime;
    reg_read(ID, id);
    write_time = $realtime - at;
    wait_first_pixel();
    #(real'(frame_ns) * 0.1);
    reg_read(MATCH_GAIN, kept);
    fork
      begin
        @(posedge rst_warp);
        @(posedge `TB_CLK_WARP);
        reg_read(MATCH_GAIN, value);
        done = 1'b1;
      end
    join_none

    // aimed 3 us before the gains write
    event_due = last_event_time + real'(frame_ns);
    wait ($realtime > event_due + go_latency + gains_latency - 3000.0 + 370.0 - write_time);
    reg_write(SOFT_RESET, 'h20);
    wait (done);
    hit_update = update_at_warp_reset;
    expected = last_gain_message >= 0 ? last_gain_message : kept;
    wait_frames(4);
    last = frames_done - 1;
    reset_frame = frame_after(event_due - 1000.0, first);
    ok = hit_update && value == expected && reset_frame >= 0 && tb_match_result(reset_frame, 5) < 0 &&
         gains_are(reset_frame + 1, 512, 512, 512, 512) && tb_go_count(reset_frame + 1) == 0 &&
         tb_result(reset_frame + 1, 0) == 1 && tb_result(reset_frame + 1, 3) == 0 &&
         tb_match_result(reset_frame + 2, 0) == 1 && !gains_are(reset_frame + 2, 512, 512, 512, 512) &&
         tb_match_result(reset_frame + 3, 0) == 1;
    report("match_reset_warp_late", ok && frames_pass(first, last) && frames_pass(last, last, 'hF),
           $sformatf("reset %0sin an update, %0d warp cycles after the go (gains written %.1f us after it), MATCH_GAIN[0] %0d in the first cycle after it (last message %0d, %0d before), frame %0d at gains one with %0d matching pixels in its table, %s, %s",
                     hit_update ? "" : "not ", reset_cycles_after_go, gains_latency / 1000.0, value, expected, kept,
                     reset_frame + 1, tb_go_count(reset_frame + 1), frames_text(first, last), gains_text(first, last)));
  endtask

  // a few frames of matching for the gate-level run
  task automatic test_match_smoke();
    int first, last;
    match_start();
    first = match_first;
    wait_frames(5);
    last = frames_done - 1;
    report("match_smoke", gain_of(last, 0) > 512 && gain_of(last, 2) < 512 && match_exact(first, last) &&
           frames_pass(first, last, 'hF), gains_text(first, last));
  endtask

  task automatic final_checks();
    int parity_a, parity_b, count, errors, delivered, dropped;
    reg_read(PARITY_COUNT_A, parity_a);
    reg_read(PARITY_COUNT_B, parity_b);
    reg_read(FRAME_COUNT, count);
    report("sram_bus", sram_a.errors + sram_b.errors == 0 && parity_a == 0 && parity_b == 0,
           $sformatf("model errors %0d and %0d, contention %0d and %0d, parity counts %0d and %0d, %0d and %0d reads",
                     sram_a.errors, sram_b.errors, sram_a.contention, sram_b.contention, parity_a, parity_b,
                     sram_a.reads, sram_b.reads));
    report("pad_release", pad_clear_cycles > 0 && pad_clear_drops == 0,
           $sformatf("%0d sram_clk cycles with a pad clear set, %0d with a transfer", pad_clear_cycles,
                     pad_clear_drops));
    report("bank_separation", bank_errors == 0, $sformatf("%0d frames with one bank read and written", bank_errors));
    message_totals(errors, delivered, dropped);
    report("handshake_messages", errors == 0 && delivered > 0,
           $sformatf("%0d errors, %0d messages delivered, %0d dropped in a receiver reset", errors, delivered,
                     dropped));
    report("video_timing", sink.timing_errors == 0, $sformatf("%0d timing errors", sink.timing_errors));
    report("match_model", tb_match_counts(0) > 0 && tb_match_counts(2) == 0,
           $sformatf("%0d frames with the model's gains%0s, %0d differ, %0d with the RTL's gains taken forward",
                     tb_match_counts(0), `TB_PAIR_TABLE ? " and pair table" : "", tb_match_counts(2),
                     tb_match_counts(1)));
    report("all_frames", frames_pass(0, frames_done - 1), $sformatf("%0d frames shown", frames_done));
  endtask

  // sizes, then the test sequence
  initial begin
    string views = "tb/top/tb_views.txt";
    string tests = "all";
    string exposure_text;
    int match_value;
    void'($value$plusargs("lane_width=%d", lane_width));
    void'($value$plusargs("v_active=%d", v_active));
    void'($value$plusargs("cam_width=%d", cam_width));
    void'($value$plusargs("cam_height=%d", cam_height));
    void'($value$plusargs("views=%s", views));
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("tests=%s", tests));

    full_size = $test$plusargs("full_size");
    void'($value$plusargs("pll_stretch=%f", pll_stretch));
    lane_log = $test$plusargs("lane_log");
    if (full_size) begin
      // the default 1080p30 timing of the setup registers
      lane_width = 480;
      v_active = 1080;
      cam_width = 1280;
      cam_height = 800;
      h_total = 2200;
      h_sync_start = 2008;
      h_sync_end = 2052;
      v_total = 1125;
      v_sync_start = 1084;
      v_sync_end = 1089;
      event_lead = 16;
      sync_polarity = 2'b11;
      trigger_polarity = 4'b1111;
      for (int c = 0; c < 4; c++) begin
        trigger_line[c] = 1109;
        trigger_width[c] = 64;
      end
      line_ns = real'(h_total) * PIX_NS;
    end else begin
      // The display frame must hold a whole camera frame between two frame events.
      h_total = 4 * lane_width + 160;
      h_sync_start = 4 * lane_width + 16;
      h_sync_end = 4 * lane_width + 48;
      line_ns = real'(h_total) * PIX_NS;

      // The lanes start about 48 us after the frame event (page copy and frame_setup),
      // so at short sizes the lead must cover that and the first strips' tile misses.
      event_lead = 16;
      if (real'(event_lead) * line_ns < LEAD_NS) event_lead = int'($ceil(LEAD_NS / line_ns));
      cam_ns = 27.1 * (70.0 + real'(cam_height) * (real'(cam_width) * 1.2 + 26.0));
      v_total = int'(cam_ns / line_ns + 0.5) + 14;
      if (v_total < v_active + event_lead + 8) v_total = v_active + event_lead + 8;
      v_sync_start = v_active + 2;
      v_sync_end = v_active + 4;
      for (int c = 0; c < 4; c++) begin
        trigger_line[c] = v_total - event_lead + 4 + c % 3;
        trigger_width[c] = 8 + 4 * c;
      end
    end
    frame_ns = int'(line_ns * real'(v_total));
    tb_timing(line_ns, PIX_NS, event_lead, v_total, v_active);
    $display("sizes: lanes of %0d, %0d lines, H_TOTAL %0d, V_TOTAL %0d, cameras %0dx%0d, frame %0d us", lane_width,
             v_active, h_total, v_total, cam_width, cam_height, frame_ns / 1000);

    if (tb_load_views(views, out_dir, cam_width, cam_height) < (full_size ? 1 : 4)) begin
      report("views", 1'b0, {"cannot read ", views});
      $finish;
    end
    configure_cameras();
    tb_match_table_probe(int'(`TB_PAIR_TABLE));
    if ($value$plusargs("exposures=%s", exposure_text)) begin
      if ($sscanf(exposure_text, "%f,%f,%f,%f", exposures[0], exposures[1], exposures[2], exposures[3]) != 4) begin
        report("exposures", 1'b0, {"cannot read +exposures=", exposure_text});
        $finish;
      end
      set_exposures(exposures[0], exposures[1], exposures[2], exposures[3]);
    end

    // power-up reset
    if (tests == "reset_edge" || tests == "reset_edge_window") begin
      realtime fall, rise;
      reset_n = 1'b1;
      #(0.5);
      fall = $realtime;
      reset_n = 1'b0;
      count_quiet_starts = 1'b1;
      #(1000.0);
      rise = $realtime;
      reset_n = 1'b1;
      test_reset_edge_quiet(fall, rise);
      if (tests == "reset_edge_window") finish();
    end else begin
      reset_n = 1'b0;
      #(1000.0);
      reset_n = 1'b1;
      #(20000.0);
    end

    test_spi_port();
    if (tests == "slow_reads" && $value$plusargs("slow_view=%d", first_view)) tb_set_rig(first_view);
    if ($value$plusargs("match_min_count=%d", match_value)) reg_write(MATCH_MIN_COUNT, match_value);
    if ($value$plusargs("match_step=%d", match_value)) reg_write(MATCH_STEP, match_value);
    start_display();
    if (pll_stretch != 1.0 || tests == "slow_reads") check_bar_clocks();
    if (tests == "slow_reads") begin
      test_slow_reads();
      final_checks();
      finish();
    end
    if (tests == "reset_edge") begin
      test_reset_edge_frames();
      final_checks();
      finish();
    end
    if (full_size) begin
      if ($test$plusargs("seek_last")) begin
        wait_frames(1);
        test_seek("seek_drop_second_last", 2, v_active / 8 - 3, v_active / 8 - 2);
        final_checks();
      end else begin
        test_full_size();
      end
      finish();
    end
    test_view_change();
    test_triggers();
    test_outline();
    if (tests == "all") begin
      test_camera_stop();
      test_vsync_drop();
      test_underflow();
      test_seeks();
      test_frame_start_misses();
      test_reset_warp();
      for (int c = 0; c < 4; c++) test_reset_camera(c);
      test_reset_sram();
      test_capture_overflow();
      test_reset_pix();
      test_reset_reg();
      test_reset_reg_event();
      for (int pll = 0; pll < 3; pll++) test_lock_loss(pll);
    end
    if (tests == "all" || tests == "match") begin
      test_match_modes();
      test_match_manual_flip();
      test_match_camera_rejoin();
      test_match_reversing_hold();
      test_match_reset_warp();
      test_match_reset_reg();
      test_match_status_read();
      test_match_manual_view();
      test_match_no_outline();
      test_match_outline_flip();
      test_match_split();
      test_match_reset_warp_late();
    end else begin
      test_match_smoke();
    end
    final_checks();
    finish();
  end

  // The summary is printed last, after the simulator's own $finish line, and make judges the run by it.
  task automatic finish();
    $finish;
  endtask

  final $display("%0d passed, %0d failed", passed, failed);

  // no video for five frame times ends the run
  initial begin
    int seen;
    wait (running);
    forever begin
      seen = sink.frames;
      #(5.0 * real'(frame_ns));
      if (sink.frames == seen) begin
        report("video_running", 1'b0, "no frame for five frame times");
        finish();
      end
    end
  end

endmodule

// Message check of one cdc_handshake. Every message the destination takes
// must be one that the source sent, in order and with its data, and each only
// once. A message taken while the destination is in reset is dropped, and that
// is the only way one may be lost. The reset is judged at the taking edge,
// because a release right after that edge still drops the message.
module handshake_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 8
) (
  input logic             src_clk,
  input logic             accept,
  input logic [WIDTH-1:0] src_data,
  input logic             dst_clk,
  input logic             dst_por_n,
  input logic             dst_rst_n,
  input logic             level,
  input logic             seen,
  input logic             dst_valid,
  input logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] queue [$];
  logic [WIDTH-1:0] expected;
  bit               delivering = 1'b0;
  bit               taken_in_reset = 1'b0;
  bit               armed = 1'b0;
  int               sent = 0, taken = 0, delivered = 0, dropped = 0, errors = 0;

  // Sampled on the falling edges, so each value is the one the next rising
  // edge acts on.
  always @(negedge src_clk)
    if (accept) begin
      queue.push_back(src_data);
      sent++;
    end

  // Armed by the power-up reset once a rising edge has applied it. A por_n
  // that is low from time 0 clears the receiver's flops only at that edge,
  // and until then they hold their random start values.
  bit por_applied = 1'b0;
  always @(posedge dst_clk) if (!dst_por_n) por_applied = 1'b1;

  always @(negedge dst_clk) begin
    if (por_applied) armed = 1'b1;

    if (armed && delivering) begin
      delivering = 1'b0;
      if (dst_valid) begin
        delivered++;
        if (dst_data != expected) begin
          errors++;
          $display("[%0t] %s: message %0d delivered with data %0h, sent with %0h", $realtime, NAME, taken,
                   dst_data, expected);
        end
      end else if (dst_rst_n && !taken_in_reset) begin
        errors++;
        $display("[%0t] %s: message %0d taken but not delivered", $realtime, NAME, taken);
      end else begin
        dropped++;
      end
    end else if (armed && dst_valid) begin
      errors++;
      $display("[%0t] %s: valid without a message", $realtime, NAME);
    end

    if (armed && dst_por_n && level != seen) begin
      taken++;
      if (queue.size() == 0) begin
        errors++;
        $display("[%0t] %s: message %0d taken, but only %0d were sent (replayed or invented)", $realtime, NAME,
                 taken, sent);
      end else begin
        expected = queue.pop_front();
        delivering = 1'b1;
        taken_in_reset = !dst_rst_n;
      end
    end
  end

endmodule
