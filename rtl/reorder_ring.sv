// One lane's reorder ring: three strips of 8 lines by 480 columns, written in warp_clk, read in pix_clk
module reorder_ring
  import svm_pkg::*;
(
  input  logic        wr_clk,
  input  logic        we,
  input  logic [13:0] waddr,
  input  logic [23:0] wdata,
  input  logic        rd_clk,
  input  logic [13:0] raddr,
  output logic [23:0] rdata
);

  localparam int WORDS = RING_STRIPS * STRIP_LINES * LANE_COLS_MAX;

  logic [23:0] ram [WORDS];

  always_ff @(posedge wr_clk)
    if (we) ram[waddr] <= wdata;

  always_ff @(posedge rd_clk)
    rdata <= ram[raddr];

endmodule
