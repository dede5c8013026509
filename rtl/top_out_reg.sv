// Output registers placed in the pads, cleared or set while clear is high,
// with one clear for every GROUP pads
module top_out_reg #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] SET   = '0,
  parameter int               GROUP = 8
) (
  input  logic             clk,
  input  logic [(WIDTH + GROUP - 1) / GROUP - 1:0] clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (SET[i]) begin : preset
      OFS1P3BX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(clear[i / GROUP]), .Q(pad[i]));
    end else begin : reset
      OFS1P3DX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(clear[i / GROUP]), .Q(pad[i]));
    end
  end

endmodule
