// Testbench probes that the synthesized netlist no longer names
//
// Synthesis keeps the level, last-seen and hold flops of every crossing by
// name, but not always its valid and data flops, so those are rebuilt here on
// the same edges wherever the netlist has no driven net for them. The reg_clk
// and camera domain resets are rebuilt from the first stage of their
// synchronizers. Nets that synthesis removed outright (lane busy and stall,
// miss slots, swap, the tile cache's fill port) read as idle, which only the
// reset, underflow, old-fill and full-size tests depend on, so the run stops
// unless it selects the smoke set of tests. The gains in use are rebuilt from
// the matching status messages.

// one cdc_handshake as the message check sees it
module handshake_probe #(
  parameter int WIDTH      = 8,
  parameter bit KEPT_VALID = 1'b0,
  parameter bit KEPT_DATA  = 1'b0
) (
  input logic             src_clk,
  input logic             accept,
  input logic [WIDTH-1:0] src_data,
  input logic [WIDTH-1:0] src_hold,
  input logic             dst_clk,
  input logic             dst_por_n,
  input logic             dst_rst_n,
  input logic             dst_level,
  input logic             dst_seen,
  input logic             kept_valid,
  input logic [WIDTH-1:0] kept_data
);

  logic             dst_valid, rebuilt_valid;
  logic [WIDTH-1:0] dst_data, rebuilt_data;

  handshake_standin #(.WIDTH(WIDTH)) receiver (
    .dst_clk, .dst_por_n, .dst_rst_n, .dst_level, .dst_seen, .src_hold,
    .dst_valid (rebuilt_valid),
    .dst_data  (rebuilt_data)
  );

  assign dst_valid = KEPT_VALID ? kept_valid : rebuilt_valid;
  assign dst_data  = KEPT_DATA ? kept_data : rebuilt_data;

endmodule

module gate_probes
  import svm_pkg::*;
;

// A net of the netlist by its flattened name. The parentheses end the escaped
// name, because a macro argument loses its trailing space.
`define NETLIST(path, net) (tb_top.dut.\``path``.``net )
`define NETLIST_BIT(path, net, bit) (tb_top.dut.\``path``.``net [bit])

  // domain resets
  logic       reg_por_n, reg_rst_n;
  logic [3:0] cam_rst_n;

  reset_standin reg_por (.clk(tb_top.dut.reg_clk), .first(`NETLIST_BIT(reg_reset.por_sync, stage, 0)), .rst_n(reg_por_n));
  reset_standin reg_rst (.clk(tb_top.dut.reg_clk), .first(`NETLIST_BIT(reg_reset.domain_sync, stage, 0)), .rst_n(reg_rst_n));

`define CAM_RESET(c) \
  reset_standin cam_rst_``c (.clk(`NETLIST(cam[c].reset, clk)), .first(`NETLIST_BIT(cam[c].reset.domain_sync, stage, 0)), \
                             .rst_n(cam_rst_n[c]));

  `CAM_RESET(0)
  `CAM_RESET(1)
  `CAM_RESET(2)
  `CAM_RESET(3)

  // Crossings outside the lanes. The receiving resets come from the netlist
  // where it names them, and from the stand-ins above in the reg_clk domain.
`define HANDSHAKE(path, width, por, rst, keep_valid, valid, keep_data, data) \
  handshake_probe #(.WIDTH(width), .KEPT_VALID(keep_valid), .KEPT_DATA(keep_data)) path ( \
    .src_clk    (`NETLIST(path, src_clk)), \
    .accept     (`NETLIST(path, accept)), \
    .src_data   (`NETLIST(path, src_data)), \
    .src_hold   (`NETLIST(path, src_hold)), \
    .dst_clk    (`NETLIST(path, dst_clk)), \
    .dst_por_n  (por), \
    .dst_rst_n  (rst), \
    .dst_level  (`NETLIST(path, dst_level)), \
    .dst_seen   (`NETLIST(path, dst_seen)), \
    .kept_valid (valid), \
    .kept_data  (data) \
  );

  `HANDSHAKE(event_to_pingpong, 8, `NETLIST(event_to_pingpong, dst_por_n), `NETLIST(event_to_pingpong, dst_rst_n),
             1'b0, 1'b0, 1'b1, `NETLIST(event_to_pingpong, dst_data))
  `HANDSHAKE(event_to_regbank, 8, reg_por_n, reg_por_n,
             1'b1, `NETLIST(event_to_regbank, dst_valid), 1'b1, `NETLIST(event_to_regbank, dst_data))
  `HANDSHAKE(go_to_frame_setup, 10, `NETLIST(go_to_frame_setup, dst_por_n), `NETLIST(go_to_frame_setup, dst_rst_n),
             1'b1, `NETLIST(go_to_frame_setup, dst_valid), 1'b1, `NETLIST(go_to_frame_setup, dst_data))
  `HANDSHAKE(swap_done_to_frame_setup, 12, `NETLIST(swap_done_to_frame_setup, dst_por_n),
             `NETLIST(swap_done_to_frame_setup, dst_rst_n),
             1'b1, `NETLIST(swap_done_to_frame_setup, dst_valid), 1'b1, `NETLIST(swap_done_to_frame_setup, dst_data))
  `HANDSHAKE(status_to_regbank, 36, reg_por_n, reg_rst_n,
             1'b1, `NETLIST(status_to_regbank, dst_valid), 1'b1, `NETLIST(status_to_regbank, dst_data))
  `HANDSHAKE(underflow_to_regbank, 19, reg_por_n, reg_rst_n, 1'b0, 1'b0, 1'b0, '0)
  `HANDSHAKE(match_status_to_regbank, 21, reg_por_n, reg_rst_n, 1'b0, 1'b0, 1'b0, '0)
  `HANDSHAKE(overlay_to_video, $bits(overlay_t), `NETLIST(overlay_to_video, dst_por_n),
             `NETLIST(overlay_to_video, dst_rst_n), 1'b0, 1'b0, 1'b0, '0)

  // lane crossings, gathered by lane so that the stand-ins sit at lanes[k]
  logic [3:0]       need_accept, need_level, need_seen, need_valid, need_por, need_rst;
  logic [3:0]       done_accept, done_level, done_seen, done_por, done_rst;
  strip_msg_t [3:0] need_src, need_hold, need_data, done_src, done_hold;

`define LANE_NETS(k) \
  assign need_accept[k] = `NETLIST(lanes[k].need_crossing, accept); \
  assign need_level[k]  = `NETLIST(lanes[k].need_crossing, dst_level); \
  assign need_seen[k]   = `NETLIST(lanes[k].need_crossing, dst_seen); \
  assign need_valid[k]  = `NETLIST(lanes[k].need_crossing, dst_valid); \
  assign need_por[k]    = `NETLIST(lanes[k].need_crossing, dst_por_n); \
  assign need_rst[k]    = `NETLIST(lanes[k].need_crossing, dst_rst_n); \
  assign need_src[k]    = `NETLIST(lanes[k].need_crossing, src_data); \
  assign need_hold[k]   = `NETLIST(lanes[k].need_crossing, src_hold); \
  assign need_data[k]   = `NETLIST(lanes[k].need_crossing, dst_data); \
  assign done_accept[k] = `NETLIST(lanes[k].done_crossing, accept); \
  assign done_level[k]  = `NETLIST(lanes[k].done_crossing, dst_level); \
  assign done_seen[k]   = `NETLIST(lanes[k].done_crossing, dst_seen); \
  assign done_por[k]    = `NETLIST(lanes[k].done_crossing, dst_por_n); \
  assign done_rst[k]    = `NETLIST(lanes[k].done_crossing, dst_rst_n); \
  assign done_src[k]    = `NETLIST(lanes[k].done_crossing, src_data); \
  assign done_hold[k]   = `NETLIST(lanes[k].done_crossing, src_hold);

  `LANE_NETS(0)
  `LANE_NETS(1)
  `LANE_NETS(2)
  `LANE_NETS(3)

  for (genvar k = 0; k < 4; k++) begin : lanes
    handshake_probe #(.WIDTH($bits(strip_msg_t)), .KEPT_VALID(1'b1), .KEPT_DATA(1'b1)) need_crossing (
      .src_clk    (tb_top.dut.pix_clk),
      .accept     (need_accept[k]),
      .src_data   (need_src[k]),
      .src_hold   (need_hold[k]),
      .dst_clk    (tb_top.dut.warp_clk),
      .dst_por_n  (need_por[k]),
      .dst_rst_n  (need_rst[k]),
      .dst_level  (need_level[k]),
      .dst_seen   (need_seen[k]),
      .kept_valid (need_valid[k]),
      .kept_data  (need_data[k])
    );

    handshake_probe #(.WIDTH($bits(strip_msg_t))) done_crossing (
      .src_clk    (tb_top.dut.warp_clk),
      .accept     (done_accept[k]),
      .src_data   (done_src[k]),
      .src_hold   (done_hold[k]),
      .dst_clk    (tb_top.dut.pix_clk),
      .dst_por_n  (done_por[k]),
      .dst_rst_n  (done_rst[k]),
      .dst_level  (done_level[k]),
      .dst_seen   (done_seen[k]),
      .kept_valid (1'b0),
      .kept_data  ('0)
    );
  end

  // The overflow message is a constant 1, so synthesis removed its hold
  // register, and the constant stands in for it.
  logic [3:0] overflow_accept, overflow_level, overflow_seen, overflow_clk;

`define OVERFLOW_NETS(c) \
  assign overflow_accept[c] = `NETLIST(cam[c].overflow_to_regbank, accept); \
  assign overflow_level[c]  = `NETLIST(cam[c].overflow_to_regbank, dst_level); \
  assign overflow_seen[c]   = `NETLIST(cam[c].overflow_to_regbank, dst_seen); \
  assign overflow_clk[c]    = `NETLIST(cam[c].overflow_to_regbank, src_clk);

  `OVERFLOW_NETS(0)
  `OVERFLOW_NETS(1)
  `OVERFLOW_NETS(2)
  `OVERFLOW_NETS(3)

  for (genvar c = 0; c < 4; c++) begin : cam
    handshake_probe #(.WIDTH(1)) overflow_to_regbank (
      .src_clk    (overflow_clk[c]),
      .accept     (overflow_accept[c]),
      .src_data   (1'b1),
      .src_hold   (1'b1),
      .dst_clk    (tb_top.dut.reg_clk),
      .dst_por_n  (reg_por_n),
      .dst_rst_n  (reg_rst_n),
      .dst_level  (overflow_level[c]),
      .dst_seen   (overflow_seen[c]),
      .kept_valid (1'b0),
      .kept_data  (1'b0)
    );
  end

  // display side of the done messages and the frame event
  logic [3:0]       done_valid;
  strip_msg_t [3:0] done_pix, done_warp;
  logic             event_send;

  for (genvar k = 0; k < 4; k++) begin : done_messages
    assign done_valid[k] = lanes[k].done_crossing.dst_valid;
    assign done_pix[k]   = lanes[k].done_crossing.dst_data;
  end

  // A crossing accepts exactly when its sender's pulse is high, because the
  // sender raises it only while the crossing is idle.
  assign done_warp  = tb_top.dut.done_warp;
  assign event_send = event_to_pingpong.accept;

  logic [3:0] done_send;
  assign done_send = done_accept;

  // The lane's fill FIFO flag has no net in the netlist, so the seek cases
  // force this stand-in, which drives nothing.
  logic [3:0] lane_fill_empty = '0;

  // gains in use, which the netlist does not name
  logic [3:0][9:0] match_gains;

  match_gains_standin match_gains_rebuilt (
    .clk     (tb_top.dut.warp_clk),
    .rst_n   (tb_top.dut.warp_rst_n),
    .accept  (`NETLIST(match_status_to_regbank, accept)),
    .message (`NETLIST(match_status_to_regbank, src_data)),
    .gains   (match_gains)
  );

  // removed by synthesis
  logic       swap;
  logic [3:0] lane_busy, lane_stall;
  logic [7:0] miss_busy [4];

  assign swap       = 1'b0;
  assign lane_busy  = '0;
  assign lane_stall = '0;
  assign miss_busy  = '{default: '0};

  initial begin
    string tests;
    if (!$value$plusargs("tests=%s", tests) || tests == "all")
      $fatal(1, "gate_probes: the netlist supports the smoke set only, give +tests=smoke");
  end

  // Planted fault: +plant_stuck holds bit 12 of lane 1's blue sum at 0, which
  // the frame comparison must catch.
  initial
    if ($test$plusargs("plant_stuck")) begin
      $display("gate_probes: lanes[1].lane.blender.blue_value[12] held at 0");
      force tb_top.dut.\lanes[1].lane.blender.blue_value [12] = 1'b0;
    end

endmodule

bind tb_top gate_probes probes ();
