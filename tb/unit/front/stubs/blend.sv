// Stand-in for blend: one pixel at each last sample, colour from its position
module blend
  import svm_pkg::*;
#(
  parameter bit MEASURE = 1'b0
) (
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        in_valid,
  input  tap_sample_t in_sample,
  input  logic [3:0]  cam_valid,
  input  logic [23:0] hatch_rgb,
  input  logic [23:0] uncovered_rgb,
  input  logic [11:0] lane_base,
  input  logic [3:0][9:0] gains,
  input  logic [7:0]  clip_low,
  input  logic [7:0]  clip_high,
  output logic        out_valid,
  output lane_pixel_t out_pixel,
  output logic        match_valid,
  output match_event_t match_event
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= in_valid && in_sample.s.last;

  always_ff @(posedge clk) begin
    out_pixel.col  <= in_sample.s.col;
    out_pixel.line <= in_sample.s.line;
    out_pixel.rgb  <= {in_sample.s.line[7:0], in_sample.s.col[7:0], 8'(lane_base)};
  end

  assign match_valid = 1'b0;
  assign match_event = '0;

  wire unused = &{1'b0, por_n, in_sample, cam_valid, hatch_rgb, uncovered_rgb, lane_base[11:8], gains, clip_low,
                  clip_high, MEASURE};

endmodule
