// reset_sync and cdc_sync latency and assertion
`timescale 1ns / 1ps
module tb_sync;

  int errors = 0;

  logic clk = 0;
  always #5 clk = !clk;

  logic arst_n = 0, rst_n;
  reset_sync dut_reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  logic [3:0] d = '0, q;
  cdc_sync #(.WIDTH(4), .STAGES(3)) dut_sync (.clk(clk), .d(d), .q(q));

  logic [3:0] history [4];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %0t %s", $time, what);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    history[0] <= d;
    for (int i = 1; i < 4; i++) history[i] <= history[i-1];
  end

  initial begin
    repeat (4) @(posedge clk);

    // release after two edges
    #2 arst_n = 1;
    @(posedge clk); #1 check(rst_n == 0, "released after one edge");
    @(posedge clk); #1 check(rst_n == 1, "not released after two edges");

    // assertion without a clock edge
    #1 arst_n = 0;
    #0.1 check(rst_n == 0, "assertion not asynchronous");
    #1 arst_n = 1;

    // three-stage delay
    repeat (200) begin
      @(negedge clk) d = 4'($urandom);
      @(posedge clk) #1 check(q === history[2], "cdc_sync delay is not three edges");
    end

    if (errors != 0) begin
      $display("FAIL sync %0d errors", errors);
      $fatal(1);
    end
    $display("PASS sync");
    $finish;
  end

endmodule
