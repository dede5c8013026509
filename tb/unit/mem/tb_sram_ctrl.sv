// sram_ctrl against the NoBL board model
`timescale 1ns / 1ps
module tb_sram_ctrl #(
  // flops between the board model's sram_clk_ph sample and the controller,
  // 2 for the rising-edge sample of the IDDRX1F as in svm_top
  parameter int PAD_STAGES   = 2,
  parameter int READ_LATENCY = 6 + PAD_STAGES
);

  int unsigned seed = 1;
  int          errors = 0;

  logic clk = 0;
  always #4 clk = !clk;

  logic        arst_n = 0, rst_n;
  reset_sync reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  logic        req_valid = 0, req_write = 0;
  logic [20:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid, rsp_perr;
  logic [31:0] rsp_data;
  logic [20:0] pad_addr;
  logic        pad_ce_n, pad_we_n, pad_adv_ld_n, pad_dq_oe;
  logic [35:0] pad_dq_o, pad_dq_i, board_dq;

  sram_ctrl #(.READ_LATENCY(READ_LATENCY)) dut (.*);
  nobl_sram #(.NAME("sram")) sram (.clk, .pad_addr, .pad_ce_n, .pad_we_n, .pad_adv_ld_n, .pad_dq_o, .pad_dq_oe,
                                   .pad_dq_i(board_dq));

  // IDDRX1F: the rising edge takes the pin, and the next one presents it
  logic [35:0] pad_stage [PAD_STAGES + 1];
  assign pad_stage[0] = board_dq;
  for (genvar i = 0; i < PAD_STAGES; i++) begin : pad_flops
    always @(posedge clk) pad_stage[i + 1] <= pad_stage[i];
  end
  assign pad_dq_i = pad_stage[PAD_STAGES];

  // reference contents and expected responses
  logic [31:0] contents [logic [20:0]];
  logic [3:0]  bad_bytes [logic [20:0]];
  typedef struct { int unsigned cycle; logic [20:0] addr; bit known; logic [31:0] data; bit perr; } read_t;
  read_t       pending[$];
  int unsigned cycle = 0;
  int          checked = 0, parity_seen = 0, flushed = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && req_valid && !req_write)
      pending.push_back('{cycle, req_addr, contents.exists(req_addr),
                          contents.exists(req_addr) ? contents[req_addr] : 0,
                          bad_bytes.exists(req_addr) && bad_bytes[req_addr] != 0});
    if (rsp_valid) begin
      read_t expected;
      if (pending.size() == 0) begin
        $display("ERROR %0t response without a read", $time);
        errors++;
      end else begin
        expected = pending.pop_front();
        if (cycle - expected.cycle != 6 + PAD_STAGES) begin
          $display("ERROR %0t latency %0d", $time, cycle - expected.cycle);
          errors++;
        end
        if (expected.known && rsp_data !== expected.data) begin
          $display("ERROR %0t addr %h read %h expected %h", $time, expected.addr, rsp_data, expected.data);
          errors++;
        end
        if (expected.known && rsp_perr !== expected.perr) begin
          $display("ERROR %0t addr %h parity flag %b", $time, expected.addr, rsp_perr);
          errors++;
        end
        parity_seen += int'(rsp_perr === 1'b1);
        checked++;
      end
    end
  end

  // The reset drops reads in flight.
  always @(negedge rst_n) begin
    flushed += pending.size();
    pending.delete();
  end

  logic        last_write = 0;
  logic [20:0] last_addr;
  task automatic drive(input bit valid, input bit write, input logic [20:0] addr);
    // one idle cycle is kept between a write and a following read
    if (valid && !write && last_write) begin
      req_valid <= 0;
      @(posedge clk);
    end
    req_valid <= valid;
    req_write <= write;
    req_addr  <= addr;
    req_wdata <= $urandom;
    last_write = valid && write;
    last_addr  = addr;
    @(posedge clk);
    if (valid && write && rst_n) begin
      contents[addr] = req_wdata;
      if (bad_bytes.exists(addr)) bad_bytes.delete(addr);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    arst_n <= 1;
    repeat (3) @(posedge clk);

    for (int i = 0; i < 20000; i++) begin
      logic [20:0] addr;
      addr = 21'($urandom_range(63));
      case ($urandom_range(9))
        0:       drive(0, 0, addr);
        1, 2, 3: drive(1, 1, addr);
        4: begin
          // parity fault in the array
          // let writes in flight land before touching the array
          repeat (4) drive(0, 0, addr);
          if (contents.exists(addr)) begin
            int bit_index, byte_index;
            bit_index = $urandom_range(35);
            byte_index = bit_index < 32 ? bit_index / 8 : bit_index - 32;
            sram.flip_bit(addr, bit_index);
            if (bit_index < 32) contents[addr] ^= 32'd1 << bit_index;
            if (!bad_bytes.exists(addr)) bad_bytes[addr] = '0;
            bad_bytes[addr] ^= 4'd1 << byte_index;
          end
          drive(1, 0, addr);
        end
        5: if ($urandom_range(199) == 0) begin
          // Reset in mid-traffic, then an access in the first cycle after it.
          // The reset cancels a write still in the command flops.
          if (last_write) begin
            contents.delete(last_addr);
            if (bad_bytes.exists(last_addr)) bad_bytes.delete(last_addr);
          end
          arst_n <= 0;
          @(posedge clk);
          arst_n <= 1;
          @(posedge clk);
          @(posedge clk);
          drive(1, $urandom_range(1), addr);
        end
        default: drive(1, 0, addr);
      endcase
    end
    req_valid <= 0;
    repeat (10) @(posedge clk);

    errors += sram.errors;
    if (pending.size() != 0) begin
      $display("ERROR %0d reads never answered", pending.size());
      errors++;
    end
    if (parity_seen == 0) begin
      $display("ERROR no parity fault seen");
      errors++;
    end
    $display("sram_ctrl seed %0d: %0d reads checked, %0d parity flags, %0d flushed by reset, %0d SRAM writes",
             seed, checked, parity_seen, flushed, sram.writes);
    if (errors != 0) begin
      $display("FAIL sram_ctrl %0d errors", errors);
      $fatal(1);
    end
    $display("PASS sram_ctrl");
    $finish;
  end

endmodule
