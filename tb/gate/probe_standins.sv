// Stand-ins for flops whose names synthesis drops, shared by gate_probes and probe_check

// receiving flops of one cdc_handshake, from its level, last-seen and hold flops
module handshake_standin #(
  parameter int WIDTH = 8
) (
  input  logic             dst_clk,
  input  logic             dst_por_n,
  input  logic             dst_rst_n,
  input  logic             dst_level,
  input  logic             dst_seen,
  input  logic [WIDTH-1:0] src_hold,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_valid <= 1'b0;
    else            dst_valid <= dst_level != dst_seen;

  always_ff @(posedge dst_clk or negedge dst_por_n)
    if (!dst_por_n)                 dst_data <= '0;
    else if (dst_level != dst_seen) dst_data <= src_hold;

endmodule

// Last stage of a reset_sync from its first. Both clear together on the
// asynchronous reset, and the last follows the first one cycle later, so a 1
// is taken on every edge at which the first was already high.
module reset_standin (
  input  logic clk,
  input  logic first,
  output logic rst_n
);

  always_ff @(posedge clk or negedge first)
    if (!first) rst_n <= 1'b0;
    else        rst_n <= 1'b1;

endmodule

// Gains in use of match_update, from the gain messages that it sends after
// every update, and one after a warp_clk reset. The messages leave before
// the lane start, so the copy equals the gain registers whenever a lane
// starts (probe_check compares them there).
module match_gains_standin (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accept,
  input  logic [20:0]     message,
  output logic [3:0][9:0] gains
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gains <= {4{10'd512}};
    else if (accept && message[20:18] == 3'b001)
      gains[message[17:16]] <= message[9:0];

endmodule
