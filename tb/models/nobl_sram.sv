// Pipelined NoBL SRAM, 2M x 36, with OE#, BW#, ZZ and MODE strapped on the board
`timescale 1ns / 1ps

module nobl_sram #(
  parameter string NAME  = "sram",
  parameter real   T_CO  = 3.0,  // clock to read data valid (assumed)
  parameter real   T_DOH = 1.0,  // read data hold after the next edge, also clock to low-Z (assumed)
  parameter real   T_SU  = 1.4,  // input setup (assumed)
  parameter real   T_H   = 0.4   // input hold (assumed)
) (
  input  logic        clk,
  input  logic [20:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n
);

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] addr;
  } access_t;

  logic [35:0] mem [0:(1 << 21) - 1];
  logic [35:0] out_data = '0;
  logic        out_en = 1'b0;
  access_t     taken1 = '0;
  access_t     taken2 = '0;

  int      errors = 0;
  int      reads = 0;
  int      writes = 0;
  int      contention = 0;
  realtime last_edge = -100.0;
  realtime last_write_edge = -100.0;
  realtime last_control = -100.0;
  realtime last_dq = -100.0;

  // read and write counts in 1 us bins for the bank separation check, 262 ms
  // in all so that a full-size run of several frames fits
  localparam int BINS = 1 << 18;
  int unsigned read_bins [BINS];
  int unsigned write_bins [BINS];

  assign dq = out_en ? out_data : 'z;

  initial begin
    for (int i = 0; i < (1 << 21); i++) mem[i] = '0;
    for (int i = 0; i < BINS; i++) begin
      read_bins[i] = 0;
      write_bins[i] = 0;
    end
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) $display("[%0t] %s: ERROR %s", $realtime, NAME, what);
  endfunction

  function automatic int bin_now();
    int b = int'($realtime / 1000.0);
    return b < BINS ? b : BINS - 1;
  endfunction

  // setup and hold at the SRAM's own clock pin
  always @(addr, ce_n, we_n, adv_ld_n) begin
    if ($realtime - last_edge < T_H) fail("control or address hold");
    last_control = $realtime;
  end

  always @(dq) begin
    if (!out_en && $realtime - last_write_edge < T_H) fail("write data hold");
    last_dq = $realtime;
  end

  always @(posedge clk) begin
    access_t now;
    logic [35:0] data;
    last_edge = $realtime;

    if ($isunknown({ce_n, we_n, adv_ld_n}) || (!ce_n && $isunknown(addr))) fail("unknown control or address");
    if ($realtime - last_control < T_SU) fail("control or address setup");
    if (!ce_n && adv_ld_n) fail("ADV/LD# high with CE# low, bursts are not used");

    // write data of the access taken two edges ago
    if (taken2.valid && taken2.write) begin
      if (out_en) fail("write data edge while the SRAM drives DQ");
      if ($realtime - last_dq < T_SU) fail("write data setup");
      mem[taken2.addr] = dq;
      writes++;
      write_bins[bin_now()]++;
      last_write_edge = $realtime;
    end

    // Read data of the access taken one edge ago is driven from T_CO after this edge
    // until T_DOH after the next, so it is sampled two edges after its address. The
    // bus carries inverted data between T_DOH and T_CO, so an early sample fails parity.
    if (taken1.valid && !taken1.write) begin
      data = mem[taken1.addr];
      reads++;
      read_bins[bin_now()]++;
      fork
        begin
          #(T_DOH);
          out_en = 1'b1;
          out_data = ~data;
          #((T_CO - T_DOH) / 2);
          if (dq !== out_data) begin
            contention++;
            fail("contention on DQ while the SRAM turns on");
          end
          #((T_CO - T_DOH) / 2);
          out_data = data;
          #(0.5);
          if (dq !== out_data) begin
            contention++;
            fail("contention on DQ during read data");
          end
        end
      join_none
    end else if (out_en) begin
      fork
        begin
          #(T_DOH);
          out_en = 1'b0;
        end
      join_none
    end

    now.valid = !ce_n;
    now.write = !we_n;
    now.addr = addr;
    taken2 = taken1;
    taken1 = now;
  end

endmodule
