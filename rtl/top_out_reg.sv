// Output registers placed in the pads, cleared or set while clear is high
module top_out_reg #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] SET   = '0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (SET[i]) begin : preset
      OFS1P3BX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(clear), .Q(pad[i]));
    end else begin : reset
      OFS1P3DX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(clear), .Q(pad[i]));
    end
  end

endmodule
