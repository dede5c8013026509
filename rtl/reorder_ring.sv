// One lane's reorder ring, written in warp_clk and read in pix_clk, as 4K by 4 EBR blocks
module reorder_ring
  import svm_pkg::*;
(
  input  logic        wr_clk,
  input  logic        we,
  input  logic [13:0] waddr,
  input  logic [23:0] wdata,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [13:0] raddr,
  output logic [23:0] rdata
);

  localparam int BLOCK_WORDS = 4096;
  localparam int BLOCKS      = (RING_STRIPS * STRIP_LINES * LANE_COLS_MAX + BLOCK_WORDS - 1) / BLOCK_WORDS;
  localparam int NIBBLES     = 6;

  // The write port is registered here because the lane can be far away. The
  // later write is safe: the lane's done message for the strip still needs at
  // least two pix_clk edges in its synchronizer before the strip is read.
  /* verilator lint_off PROCASSINIT */
  logic        we_q = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [13:0] waddr_q;
  logic [23:0] wdata_q;

  always_ff @(posedge wr_clk) begin
    we_q    <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // A block that is not read holds its output register at zero, so the
  // blocks and lanes combine with an OR instead of a select.
  logic [23:0] block_data [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic block_we;
    logic block_read;

    assign block_we   = we_q && waddr_q[13:12] == 2'(b);
    assign block_read = rd_en && raddr[13:12] == 2'(b);

    for (genvar n = 0; n < NIBBLES; n++) begin : g_nibble
      logic [3:0] ram [BLOCK_WORDS];
      logic [3:0] nibble;

      always_ff @(posedge wr_clk)
        if (block_we) ram[waddr_q[11:0]] <= wdata_q[4*n +: 4];

      always_ff @(posedge rd_clk)
        if (!block_read) nibble <= '0;
        else             nibble <= ram[raddr[11:0]];

      assign block_data[b][4*n +: 4] = nibble;
    end
  end

  always_comb begin
    rdata = '0;
    for (int b = 0; b < BLOCKS; b++) rdata |= block_data[b];
  end

endmodule
