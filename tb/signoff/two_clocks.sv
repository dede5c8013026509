// Two-clock design for proving the crossing check
module two_clocks (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        arst_n,
  input  logic        send,
  input  logic [7:0]  value,
  output logic [7:0]  seen,
  output logic [35:0] word,
  output logic        level
);

  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .arst_n(arst_n), .rst_n(rst_a));
  reset_sync reset_b (.clk(clk_b), .arst_n(arst_n), .rst_n(rst_b));

  // level, message and FIFO from a to b
  logic [7:0] count;
  logic       busy, valid, empty, full;
  logic [7:0] message;

  always_ff @(posedge clk_a or negedge rst_a)
    if (!rst_a)    count <= '0;
    else if (send) count <= count + value;

  cdc_sync #(.WIDTH(1)) level_sync (.clk(clk_b), .d(count[7]), .q(level));

  cdc_handshake #(.WIDTH(8)) message_crossing (
    .src_clk(clk_a), .src_por_n(rst_a), .src_rst_n(rst_a), .src_send(send & ~busy), .src_data(count),
    .src_busy(busy), .dst_clk(clk_b), .dst_por_n(rst_b), .dst_rst_n(rst_b), .dst_valid(valid), .dst_data(message)
  );

  cdc_fifo #(.WIDTH(36), .ADDR_BITS(9)) words (
    .wr_clk(clk_a), .wr_rst_n(rst_a), .wr_en(send), .wr_data({28'(value), count}), .wr_full(full),
    .rd_clk(clk_b), .rd_rst_n(rst_b), .rd_en(1'b1), .rd_data(word), .rd_empty(empty)
  );

  always_ff @(posedge clk_b or negedge rst_b)
    if (!rst_b)     seen <= '0;
    else if (valid) seen <= message;
`ifdef UNSYNCHRONIZED
    else if (empty) seen <= count ^ {7'd0, full};
`endif

endmodule
