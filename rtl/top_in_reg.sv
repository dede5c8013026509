// Input registers placed in the pads
module top_in_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    IFS1P3DX ff (.D(pad[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i]));
  end

endmodule
