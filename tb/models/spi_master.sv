// SPI master, mode 0, 16-bit words, MSB first
`timescale 1ns / 1ps

module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half = 120.0;  // ns, SCK at reg_clk / 6
  int  idle_errors = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // MISO is pulled up on the board, so it reads 1 while the port leaves it floating.
  task automatic start();
    if (miso !== 1'b1) begin
      idle_errors++;
      $display("[%0t] spi: ERROR MISO driven while chip select is high", $realtime);
    end
    cs_n = 1'b0;
  endtask

  task automatic word(input logic [15:0] out, output logic [15:0] in);
    for (int i = 15; i >= 0; i--) begin
      mosi = out[i];
      #(half);
      sck = 1'b1;
      in[i] = miso;
      #(half);
      sck = 1'b0;
    end
  endtask

  task automatic stop();
    #(half);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * half);
  endtask

  task automatic write(input logic [14:0] address, input logic [15:0] value);
    logic [15:0] unused;
    start();
    word({1'b0, address}, unused);
    word(value, unused);
    stop();
  endtask

  task automatic read(input logic [14:0] address, output logic [15:0] value);
    logic [15:0] unused;
    start();
    word({1'b1, address}, unused);
    word(16'h0000, value);
    stop();
  endtask

endmodule
