// SRAM data pads with output, enable and input registers in every pad.
// A pad's IOLOGIC takes one clock, so all three registers run on sram_clk.
// The input is an IDDRX1F, and we use Q0, the sample of the rising edge of
// sram_clk, which the IDDRX1F hands over one edge later. The falling-edge
// sample Q1 comes at the instant the SRAM clock leaves the PLL, too early for
// the clock, trace and tCO round trip, so it is left unused.
// The data output is an ODDRX1F fed the same bit on both halves, because the
// IOLOGIC then runs in one DDR mode for both directions. Every GROUP pads
// share one clear.
module top_sram_dq #(
  parameter int WIDTH = 36,
  parameter int GROUP = 8
) (
  input  logic             clk,
  input  logic [(WIDTH + GROUP - 1) / GROUP - 1:0] clear,
  input  logic [WIDTH-1:0] dq_o,
  input  logic             dq_oe,
  output logic [WIDTH-1:0] dq_i,
  inout  wire  [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    logic out_q, release_q, pad_in, fall_unused;

    ODDRX1F out_ff (.SCLK(clk), .RST(clear[i / GROUP]), .D0(dq_o[i]), .D1(dq_o[i]), .Q(out_q));
    OFS1P3BX enable_ff (.D(~dq_oe), .SP(1'b1), .SCLK(clk), .PD(clear[i / GROUP]), .Q(release_q));
    BB buffer (.I(out_q), .T(release_q), .O(pad_in), .B(pad[i]));
    IDDRX1F in_ff (.D(pad_in), .SCLK(clk), .RST(clear[i / GROUP]), .Q0(dq_i[i]), .Q1(fall_unused));
  end

endmodule
