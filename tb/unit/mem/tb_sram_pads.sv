// sram_ctrl with the svm_top pads and the timed NoBL model of the top-level testbench
`timescale 1ns / 1ps
module tb_sram_pads #(
  parameter int READ_LATENCY = 8
);

  int unsigned seed = 1;
  int          errors = 0;

  // sram_clk and its 180 degree copy, as the PLL gives them
  logic clk = 0, clk_phase = 0;
  initial begin
    #1;
    forever begin
      clk = 1;
      #4;
      clk = 0;
      #4;
    end
  end
  initial begin
    #5;
    forever begin
      clk_phase = 1;
      #4;
      clk_phase = 0;
      #4;
    end
  end

  logic        rst_n = 0, clear = 1;
  logic        req_valid = 0, req_write = 0;
  logic [20:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid, rsp_perr;
  logic [31:0] rsp_data;
  logic [20:0] pad_addr;
  logic        pad_ce_n, pad_we_n, pad_adv_ld_n, pad_dq_oe;
  logic [35:0] pad_dq_o, pad_dq_i;

  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n;
  wire  [20:0] sram_addr;
  wire  [35:0] sram_dq;

  sram_ctrl #(.READ_LATENCY(READ_LATENCY)) dut (.*);

  top_out_reg #(.WIDTH(24), .SET(24'h000006)) control_pads (
    .clk   (clk),
    .clear ({3{clear}}),
    .d     ({pad_addr, pad_ce_n, pad_we_n, pad_adv_ld_n}),
    .pad   ({sram_addr, sram_ce_n, sram_we_n, sram_adv_ld_n})
  );

  top_sram_dq dq_pads (.clk(clk), .clear({5{clear}}), .dq_o(pad_dq_o), .dq_oe(pad_dq_oe), .dq_i(pad_dq_i), .pad(sram_dq));
  top_clk_out clock_pad (.clk(clk_phase), .pad(sram_clk));

  nobl_sram #(.NAME("sram")) sram (.clk(sram_clk), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n),
                                   .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n));

  // expected responses
  logic [31:0] contents [logic [20:0]];
  typedef struct { int unsigned cycle; logic [20:0] addr; bit known; logic [31:0] data; } read_t;
  read_t       pending[$];
  int unsigned cycle = 0;
  int          checked = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && req_valid && !req_write)
      pending.push_back('{cycle, req_addr, contents.exists(req_addr),
                          contents.exists(req_addr) ? contents[req_addr] : 0});
    if (rsp_valid) begin
      read_t expected;
      if (pending.size() == 0) begin
        $display("ERROR %0t response without a read", $time);
        errors++;
      end else begin
        expected = pending.pop_front();
        if (cycle - expected.cycle != READ_LATENCY || rsp_perr !== 1'b0
            || (expected.known && rsp_data !== expected.data)) begin
          errors++;
          if (errors <= 10)
            $display("ERROR %0t addr %h read %h parity %b after %0d cycles, expected %h after %0d", $time,
                     expected.addr, rsp_data, rsp_perr, cycle - expected.cycle, expected.data, READ_LATENCY);
        end
        checked++;
      end
    end
  end

  // one request, with the idle cycle that pingpong keeps between a write and a read
  logic last_write = 0;
  task automatic drive(input bit valid, input bit write, input logic [20:0] addr);
    if (valid && !write && last_write) begin
      req_valid <= 0;
      @(posedge clk);
    end
    req_valid <= valid;
    req_write <= write;
    req_addr  <= addr;
    req_wdata <= $urandom;
    last_write = valid && write;
    @(posedge clk);
    if (valid && write) contents[addr] = req_wdata;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    clear <= 0;
    rst_n <= 1;
    repeat (4) @(posedge clk);

    // bursts of writes and of reads, as at a bank swap, then a random mix
    for (int i = 0; i < 64; i++) drive(1, 1, 21'(i));
    for (int i = 0; i < 200; i++) drive(1, 0, 21'($urandom_range(63)));
    for (int i = 0; i < 5000; i++)
      case ($urandom_range(5))
        0:       drive(0, 0, '0);
        1:       drive(1, 1, 21'($urandom_range(63)));
        default: drive(1, 0, 21'($urandom_range(63)));
      endcase
    req_valid <= 0;
    repeat (20) @(posedge clk);

    errors += sram.errors;
    if (pending.size() != 0) begin
      $display("ERROR %0d reads never answered", pending.size());
      errors++;
    end
    $display("sram_pads seed %0d: %0d reads checked, %0d SRAM writes, %0d SRAM model errors",
             seed, checked, sram.writes, sram.errors);
    if (errors != 0 || checked < 1000) begin
      $display("FAIL sram_pads %0d errors", errors);
      $fatal(1);
    end
    $display("PASS sram_pads");
    $finish;
  end

endmodule
