// frame_setup with its program ROM and match_update, wired as in svm_top
module update_path_tb
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  setup_t       setup,
  output logic [7:0]   page_addr,
  input  logic [15:0]  page_data,
  input  logic         go_valid,
  input  logic [7:0]   go_frame,
  input  logic [1:0]   go_mode,
  input  logic         swap_done_valid,
  input  logic [7:0]   swap_done_frame,
  input  logic [3:0]   swap_done_complete,
  output logic         const_we,
  output logic [3:0]   const_lanes,
  output logic [7:0]   const_addr,
  output logic [47:0]  const_data,
  output logic         lane_start,
  output logic [3:0]   lane_frame_tag,
  output logic [3:0]   lane_cam_valid,
  output logic         overlay_send,
  input  logic         overlay_busy,
  input  logic         event0_valid,
  input  logic [2:0]   event0_pair,
  input  logic [7:0]   event0_y_lo,
  input  logic [7:0]   event0_y_hi,
  input  logic [8:0]   event0_col,
  input  logic [10:0]  event0_line,
  input  logic         event1_valid,
  input  logic [2:0]   event1_pair,
  input  logic [7:0]   event1_y_lo,
  input  logic [7:0]   event1_y_hi,
  input  logic [8:0]   event1_col,
  input  logic [10:0]  event1_line,
  output logic [39:0]  gains,
  output logic         status_send,
  output logic [20:0]  status_data,
  input  logic         status_busy
);

  match_event_t [1:0] events;
  logic [3:0][9:0]    gain_words;
  logic [47:0]        load_data;
  overlay_t           overlay;

  assign events[0] = '{pair: event0_pair, y_lo: event0_y_lo, y_hi: event0_y_hi, col: event0_col, line: event0_line};
  assign events[1] = '{pair: event1_pair, y_lo: event1_y_lo, y_hi: event1_y_hi, col: event1_col, line: event1_line};
  assign gains     = gain_words;

  frame_setup setup_unit (
    .clk, .por_n, .rst_n, .setup, .page_addr, .page_data, .match_data(load_data),
    .go_valid, .go_frame, .swap_done_valid, .swap_done_frame, .swap_done_complete,
    .const_we, .const_lanes, .const_addr, .const_data,
    .lane_start, .lane_frame_tag, .lane_cam_valid, .overlay_send, .overlay_busy, .overlay
  );

  match_update update_unit (
    .clk, .por_n, .rst_n,
    .match_step(setup.match_step), .clip_high(setup.match_clip_high), .min_count(setup.match_min_count),
    .gain_min(setup.match_gain_min), .gain_max(setup.match_gain_max),
    .go_valid, .go_mode, .lane_start, .cam_valid(lane_cam_valid),
    .const_we, .const_lanes, .const_addr, .const_data,
    .load_select(page_addr), .load_data,
    .match_valid({event1_valid, event0_valid}), .match_event(events),
    .gains(gain_words), .status_send, .status_data, .status_busy
  );

  logic unused;
  assign unused = ^{lane_frame_tag, overlay};

endmodule
