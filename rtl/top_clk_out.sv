// Clock forwarded through a DDR output register
module top_clk_out #(
  parameter bit INVERT = 1'b0
) (
  input  logic clk,
  output logic pad
);

  ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(~INVERT), .D1(INVERT), .Q(pad));

endmodule
