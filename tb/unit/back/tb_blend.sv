// Flat-port wrapper around blend for the C++ testbench
module tb_blend
  import svm_pkg::*;
#(
  parameter bit MEASURE = 1'b1
) (
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  cam,
  input  logic        first,
  input  logic        last,
  input  logic        none,
  input  logic [8:0]  col,
  input  logic [10:0] line,
  input  logic        in_range,
  input  logic [10:0] ui,
  input  logic [9:0]  vi,
  input  logic [5:0]  fx,
  input  logic [5:0]  fy,
  input  logic [15:0] w,
  input  logic [31:0] d00,
  input  logic [31:0] d01,
  input  logic [31:0] d10,
  input  logic [31:0] d11,
  input  logic [3:0]  cam_valid,
  input  logic [39:0] gains,
  input  logic [7:0]  clip_low,
  input  logic [7:0]  clip_high,
  input  logic [23:0] hatch_rgb,
  input  logic [23:0] uncovered_rgb,
  input  logic [11:0] lane_base,
  output logic        out_valid,
  output logic [8:0]  out_col,
  output logic [10:0] out_line,
  output logic [23:0] out_rgb,
  output logic        measure,
  output logic        match_valid,
  output logic [2:0]  match_pair,
  output logic [7:0]  match_y_lo,
  output logic [7:0]  match_y_hi,
  output logic [8:0]  match_col,
  output logic [10:0] match_line,
  output logic        division_request,
  output logic        slot_clash
);

  tap_sample_t  sample;
  lane_pixel_t  pixel;
  match_event_t event_out;

  always_comb begin
    sample.s.cam      = cam;
    sample.s.first    = first;
    sample.s.last     = last;
    sample.s.none     = none;
    sample.s.col      = col;
    sample.s.line     = line;
    sample.s.in_range = in_range;
    sample.s.ui       = ui;
    sample.s.vi       = vi;
    sample.s.fx       = fx;
    sample.s.fy       = fy;
    sample.s.w        = w;
    sample.d00        = d00;
    sample.d01        = d01;
    sample.d10        = d10;
    sample.d11        = d11;
  end

  blend #(.MEASURE(MEASURE)) dut (
    .clk, .por_n, .rst_n, .in_valid, .in_sample(sample), .cam_valid, .gains, .clip_low, .clip_high,
    .hatch_rgb, .uncovered_rgb, .lane_base, .out_valid, .out_pixel(pixel), .match_valid,
    .match_event(event_out)
  );

  assign measure    = MEASURE;
  assign out_col    = pixel.col;
  assign out_line   = pixel.line;
  assign out_rgb    = pixel.rgb;
  assign match_pair = event_out.pair;
  assign match_y_lo = event_out.y_lo;
  assign match_y_hi = event_out.y_hi;
  assign match_col  = event_out.col;
  assign match_line = event_out.line;

  // A request while divider 0 takes the V of the one before would lose a channel.
  assign division_request = dut.div_request;
  assign slot_clash       = dut.div_request && dut.v_turn;

endmodule
