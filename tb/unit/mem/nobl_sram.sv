// Board model of one SRAM: pad flops, 180 degree SRAM clock, 2M x 36 NoBL part
module nobl_sram #(
  parameter string NAME = "sram"
) (
  input  logic        clk,
  input  logic [20:0] pad_addr,
  input  logic        pad_ce_n,
  input  logic        pad_we_n,
  input  logic        pad_adv_ld_n,
  input  logic [35:0] pad_dq_o,
  input  logic        pad_dq_oe,
  output logic [35:0] pad_dq_i
);

  logic [35:0] memory [logic [20:0]];

  // output pad flops on sram_clk
  logic [20:0] pin_addr;
  logic        pin_ce_n = 1, pin_we_n = 1, pin_adv_ld_n = 0, pin_drive = 0;
  logic [35:0] pin_dq;

  always @(posedge clk) begin
    pin_addr     <= pad_addr;
    pin_ce_n     <= pad_ce_n;
    pin_we_n     <= pad_we_n;
    pin_adv_ld_n <= pad_adv_ld_n;
    pin_dq       <= pad_dq_o;
    pin_drive    <= pad_dq_oe;
  end

  // SRAM edges on the falling edge of sram_clk
  typedef struct { bit valid; bit write; logic [20:0] addr; } command_t;
  command_t    command [2];
  bit          sram_drive = 0;
  logic [35:0] sram_out;
  int          errors = 0, writes = 0, reads = 0, turnarounds = 0;

  task automatic fail(input string what);
    $display("ERROR %0t %s: %s", $time, NAME, what);
    errors++;
  endtask

  always @(negedge clk) begin
    command_t now;

    // input pad flops on sram_clk_ph, at the SRAM edge
    pad_dq_i <= sram_drive ? sram_out : 36'hx;

    // write data of the access two edges back
    if (command[1].valid && command[1].write) begin
      if (!pin_drive) fail("write data not driven");
      else if ($isunknown(pin_dq)) fail("write data unknown");
      else memory[command[1].addr] = pin_dq;
      writes++;
    end

    // read data of the access one edge back is driven until the next edge
    sram_drive = command[0].valid && !command[0].write;
    if (sram_drive) begin
      sram_out = memory.exists(command[0].addr) ? memory[command[0].addr] : 36'hx;
      reads++;
    end

    now.valid = pin_ce_n === 1'b0;
    now.write = pin_we_n === 1'b0;
    now.addr  = pin_addr;
    if ($isunknown(pin_ce_n)) fail("CE# unknown");
    if (pin_adv_ld_n !== 1'b0) fail("ADV/LD# not low");
    if (now.valid && ($isunknown(pin_addr) || $isunknown(pin_we_n))) fail("address or WE# unknown");
    if (now.valid && !now.write && command[0].valid && command[0].write) turnarounds++;
    command[1] = command[0];
    command[0] = now;
  end

  // The FPGA drives the bus for the whole cycle of its pad flop, so a read
  // right after a write overlaps it.
  always @(posedge clk or negedge clk)
    if (pin_drive && sram_drive) fail("DQ contention");

  task automatic flip_bit(input logic [20:0] addr, input int bit_index);
    logic [35:0] word;
    if (memory.exists(addr)) begin
      word = memory[addr];
      memory[addr] = word ^ (36'd1 << bit_index);
    end
  endtask

endmodule
