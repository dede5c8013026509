// Dual-clock FIFO with Gray pointers and a first-word fall-through read.
// The memory is read one cycle ahead into its output register, so rd_data is
// valid whenever rd_empty is low. A reset of either side blocks both ports and
// clears both pointers through mem_fifo_guard, and a published Gray pointer
// only ever changes while the far port is blocked or by a normal step.
module cdc_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // Pointers have no reset: they start at zero on configuration and are
  // cleared only by the guard handshake.
  /* verilator lint_off PROCASSINIT */
  logic [ADDR_BITS-1:0] wr_bin       = '0;
  logic [ADDR_BITS:0]   wr_gray      = '0;
  logic [ADDR_BITS:0]   wr_bin_step  = (ADDR_BITS + 1)'(1);
  logic [ADDR_BITS:0]   wr_gray_step = (ADDR_BITS + 1)'(1);
  logic [ADDR_BITS-1:0] rd_bin       = '0;
  logic [ADDR_BITS:0]   rd_gray      = '0;
  logic [ADDR_BITS:0]   rd_bin_step  = (ADDR_BITS + 1)'(1);
  logic [ADDR_BITS:0]   rd_gray_step = (ADDR_BITS + 1)'(1);
  logic                 full_q       = 1'b1;
  logic                 held         = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_gray_sync;

  logic wr_req, wr_ack, wr_block, wr_clear;
  logic rd_req, rd_ack, rd_block, rd_clear;
  logic wr_far_req, wr_far_ack, rd_far_req, rd_far_ack;

  // pointer and handshake crossings
  cdc_sync #(.WIDTH(ADDR_BITS + 1)) wr_gray_to_rd (.clk(rd_clk), .d(wr_gray), .q(wr_gray_sync));
  cdc_sync #(.WIDTH(ADDR_BITS + 1)) rd_gray_to_wr (.clk(wr_clk), .d(rd_gray), .q(rd_gray_sync));
  cdc_sync #(.WIDTH(2)) wr_hs_to_rd (.clk(rd_clk), .d({wr_req, wr_ack}), .q({rd_far_req, rd_far_ack}));
  cdc_sync #(.WIDTH(2)) rd_hs_to_wr (.clk(wr_clk), .d({rd_req, rd_ack}), .q({wr_far_req, wr_far_ack}));

  mem_fifo_guard wr_guard (
    .clk(wr_clk), .rst_n(wr_rst_n), .far_req(wr_far_req), .far_ack(wr_far_ack),
    .near_req(wr_req), .near_ack(wr_ack), .block(wr_block), .clear(wr_clear)
  );

  mem_fifo_guard rd_guard (
    .clk(rd_clk), .rst_n(rd_rst_n), .far_req(rd_far_req), .far_ack(rd_far_ack),
    .near_req(rd_req), .near_ack(rd_ack), .block(rd_block), .clear(rd_clear)
  );

  // Write side. The pointer one step ahead is kept in its own registers, and
  // full is compared for both outcomes before the write is known, so the
  // write enable only selects.
  logic               write;
  logic [ADDR_BITS:0] rd_gray_far;
  logic               full_if_clear, full_if_step, full_if_hold;

  assign wr_full       = full_q || wr_block;
  assign write         = wr_en && !wr_full;
  assign rd_gray_far   = {~rd_gray_sync[ADDR_BITS -: 2], rd_gray_sync[ADDR_BITS-2:0]};
  assign full_if_clear = rd_gray_far == '0;
  assign full_if_step  = rd_gray_far == wr_gray_step;
  assign full_if_hold  = rd_gray_far == wr_gray;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_bin_step  <= (ADDR_BITS + 1)'(1);
      wr_gray_step <= (ADDR_BITS + 1)'(1);
      full_q       <= full_if_clear;
    end else if (write) begin
      wr_bin       <= wr_bin_step[ADDR_BITS-1:0];
      wr_gray      <= wr_gray_step;
      wr_bin_step  <= wr_bin_step + (ADDR_BITS + 1)'(1);
      wr_gray_step <= to_gray(wr_bin_step + (ADDR_BITS + 1)'(1));
      full_q       <= full_if_step;
    end else
      full_q <= full_if_hold;

  always_ff @(posedge wr_clk)
    if (write) memory[wr_bin] <= wr_data;

  // read side, with the same step registers
  logic fetch;
  logic consume;

  assign rd_empty = !held || rd_block;
  assign consume  = rd_en && !rd_empty;
  assign fetch    = !rd_block && rd_gray != wr_gray_sync && (!held || consume);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_bin_step  <= (ADDR_BITS + 1)'(1);
      rd_gray_step <= (ADDR_BITS + 1)'(1);
    end else if (fetch) begin
      rd_bin       <= rd_bin_step[ADDR_BITS-1:0];
      rd_gray      <= rd_gray_step;
      rd_bin_step  <= rd_bin_step + (ADDR_BITS + 1)'(1);
      rd_gray_step <= to_gray(rd_bin_step + (ADDR_BITS + 1)'(1));
    end
    if (rd_clear)     held <= 1'b0;
    else if (fetch)   held <= 1'b1;
    else if (consume) held <= 1'b0;
  end

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= memory[rd_bin];

endmodule
