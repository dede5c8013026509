// RTL check of the nets that gate_probes stands in for
//
// Bound into the RTL testbench, it runs the stand-ins of probe_standins.sv
// beside every cdc_handshake and reset_sync and compares them with the real
// flops on every falling edge of their clock, and compares the crossing accept
// nets with event_send and done_send, over a whole run of the CI test set.
package probe_check_pkg;

  int mismatches = 0;
  int handshakes = 0;
  int resets = 0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20) $display("[%0t] probe_check: %s", $realtime, text);
  endfunction

endpackage

module handshake_standin_check #(
  parameter int WIDTH = 8
) (
  input logic             dst_clk,
  input logic             dst_por_n,
  input logic             dst_rst_n,
  input logic             dst_level,
  input logic             dst_seen,
  input logic [WIDTH-1:0] src_hold,
  input logic             dst_valid,
  input logic [WIDTH-1:0] dst_data
);

  logic             rebuilt_valid;
  logic [WIDTH-1:0] rebuilt_data;
  bit               armed = 1'b0;

  handshake_standin #(.WIDTH(WIDTH)) standin (
    .dst_clk, .dst_por_n, .dst_rst_n, .dst_level, .dst_seen, .src_hold,
    .dst_valid (rebuilt_valid),
    .dst_data  (rebuilt_data)
  );

  initial probe_check_pkg::handshakes++;

  // Armed one edge after the power-up reset is seen, because both copies hold
  // random values until a rising edge has applied it.
  always @(negedge dst_clk) begin
    if (armed && rebuilt_valid !== dst_valid)
      probe_check_pkg::mismatch($sformatf("%m: dst_valid is %b, its stand-in %b", dst_valid, rebuilt_valid));
    if (armed && rebuilt_data !== dst_data)
      probe_check_pkg::mismatch($sformatf("%m: dst_data is %h, its stand-in %h", dst_data, rebuilt_data));
    if (!dst_por_n) armed = 1'b1;
  end

endmodule

module reset_standin_check (
  input logic       clk,
  input logic       arst_n,
  input logic [1:0] stage
);

  logic rebuilt;
  bit   armed = 1'b0;

  reset_standin standin (.clk, .first(stage[0]), .rst_n(rebuilt));

  initial probe_check_pkg::resets++;

  always @(negedge clk) begin
    if (armed && rebuilt !== stage[1])
      probe_check_pkg::mismatch($sformatf("%m: rst_n is %b, its stand-in %b", stage[1], rebuilt));
    if (!arst_n) armed = 1'b1;
  end

endmodule

bind cdc_handshake handshake_standin_check #(.WIDTH(WIDTH)) standin_check (
  .dst_clk, .dst_por_n, .dst_rst_n, .dst_level, .dst_seen, .src_hold, .dst_valid, .dst_data
);

bind reset_sync reset_standin_check standin_check (.clk, .arst_n, .stage);

module probe_check;

  int checked = 0;

  function automatic void expect_equal(string name, logic [3:0] rtl, logic [3:0] standin);
    if (rtl != standin) probe_check_pkg::mismatch($sformatf("%s is %b, its stand-in %b", name, rtl, standin));
  endfunction

  // accept nets
  always @(negedge tb_top.dut.pix_clk) begin
    checked++;
    expect_equal("event_send", {3'b0, tb_top.dut.event_send && tb_top.dut.pix_rst_n},
                 {3'b0, tb_top.dut.event_to_pingpong.accept});
  end

  logic [3:0] done_accept;

  for (genvar k = 0; k < 4; k++) begin : accepts
    assign done_accept[k] = tb_top.dut.lanes[k].done_crossing.accept;
  end

  always @(negedge tb_top.dut.warp_clk)
    expect_equal("done_send", tb_top.dut.done_send & {4{tb_top.dut.warp_rst_n}}, done_accept);

  // Receivers in the reg_clk domain take the rebuilt reg_clk resets at gate
  // level, and the overflow messages a constant 1 for their hold register.
  logic [3:0] reg_ports_equal;
  logic [3:0] overflow_hold_one;

  assign reg_ports_equal[0] = tb_top.dut.event_to_regbank.dst_por_n == tb_top.dut.reg_por_n &&
                              tb_top.dut.event_to_regbank.dst_rst_n == tb_top.dut.reg_por_n;
  assign reg_ports_equal[1] = tb_top.dut.status_to_regbank.dst_por_n == tb_top.dut.reg_por_n &&
                              tb_top.dut.status_to_regbank.dst_rst_n == tb_top.dut.reg_rst_n;
  assign reg_ports_equal[2] = tb_top.dut.underflow_to_regbank.dst_por_n == tb_top.dut.reg_por_n &&
                              tb_top.dut.underflow_to_regbank.dst_rst_n == tb_top.dut.reg_rst_n &&
                              tb_top.dut.match_status_to_regbank.dst_por_n == tb_top.dut.reg_por_n &&
                              tb_top.dut.match_status_to_regbank.dst_rst_n == tb_top.dut.reg_rst_n;

  for (genvar c = 0; c < 4; c++) begin : overflows
    assign overflow_hold_one[c] = tb_top.dut.cam[c].overflow_to_regbank.dst_por_n == tb_top.dut.reg_por_n &&
                                  tb_top.dut.cam[c].overflow_to_regbank.dst_rst_n == tb_top.dut.reg_rst_n &&
                                  (tb_top.dut.cam[c].overflow_to_regbank.dst_level ==
                                   tb_top.dut.cam[c].overflow_to_regbank.dst_seen ||
                                   tb_top.dut.cam[c].overflow_to_regbank.src_hold == 1'b1);
  end

  assign reg_ports_equal[3] = &overflow_hold_one;

  // from the end of the power-up reset, when the camera hold registers are cleared
  bit reg_por_seen = 1'b0, reg_armed = 1'b0;

  always @(negedge tb_top.dut.reg_clk) begin
    if (reg_armed) expect_equal("reg_clk receiver resets and overflow hold", 4'hF, reg_ports_equal);
    if (!tb_top.dut.reg_por_n) reg_por_seen = 1'b1;
    else if (reg_por_seen)     reg_armed = 1'b1;
  end

  // gains rebuilt from the status messages, against the gain registers at every lane start
  logic [3:0][9:0] match_gains;
  int              lane_starts = 0;

  match_gains_standin match_gains_rebuilt (
    .clk     (tb_top.dut.warp_clk),
    .rst_n   (tb_top.dut.warp_rst_n),
    .accept  (tb_top.dut.match_status_to_regbank.accept),
    .message (tb_top.dut.match_status_to_regbank.src_data),
    .gains   (match_gains)
  );

  always @(negedge tb_top.dut.warp_clk)
    if (tb_top.dut.lane_start) begin
      lane_starts++;
      if (match_gains != tb_top.dut.gains)
        probe_check_pkg::mismatch($sformatf("gains at a lane start are %h, their stand-in %h", tb_top.dut.gains,
                                            match_gains));
    end

  final $display("probe_check: %0d pix_clk cycles, %0d handshakes, %0d reset synchronizers, %0d lane starts, %0d mismatches",
                 checked, probe_check_pkg::handshakes, probe_check_pkg::resets, lane_starts,
                 probe_check_pkg::mismatches);

endmodule

bind tb_top probe_check probe_check ();
