// Flat ports around match_update for the matching test
module match_update_tb
  import svm_pkg::*;
(
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic [7:0]  match_step,
  input  logic [7:0]  clip_high,
  input  logic [15:0] min_count,
  input  logic [9:0]  gain_min,
  input  logic [9:0]  gain_max,
  input  logic        go_valid,
  input  logic [1:0]  go_mode,
  input  logic        lane_start,
  input  logic [3:0]  cam_valid,
  input  logic        const_we,
  input  logic [3:0]  const_lanes,
  input  logic [7:0]  const_addr,
  input  logic [47:0] const_data,
  input  logic [7:0]  load_select,
  output logic [47:0] load_data,
  input  logic        event0_valid,
  input  logic [2:0]  event0_pair,
  input  logic [7:0]  event0_y_lo,
  input  logic [7:0]  event0_y_hi,
  input  logic [8:0]  event0_col,
  input  logic [10:0] event0_line,
  input  logic        event1_valid,
  input  logic [2:0]  event1_pair,
  input  logic [7:0]  event1_y_lo,
  input  logic [7:0]  event1_y_hi,
  input  logic [8:0]  event1_col,
  input  logic [10:0] event1_line,
  output logic [39:0] gains,
  output logic        status_send,
  output logic [20:0] status_data,
  input  logic        status_busy
);

  match_event_t [1:0] events;
  logic [3:0][9:0]    gain_words;

  assign events[0] = '{pair: event0_pair, y_lo: event0_y_lo, y_hi: event0_y_hi, col: event0_col, line: event0_line};
  assign events[1] = '{pair: event1_pair, y_lo: event1_y_lo, y_hi: event1_y_hi, col: event1_col, line: event1_line};
  assign gains     = gain_words;

  match_update dut (
    .clk, .por_n, .rst_n, .match_step, .clip_high, .min_count, .gain_min, .gain_max,
    .go_valid, .go_mode, .lane_start, .cam_valid,
    .const_we, .const_lanes, .const_addr, .const_data, .load_select, .load_data,
    .match_valid({event1_valid, event0_valid}), .match_event(events),
    .gains(gain_words), .status_send, .status_data, .status_busy
  );

endmodule
