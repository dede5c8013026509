// Dual-clock FIFO with Gray pointers and a first-word fall-through read.
// The memory is read ahead through its output into a register, so rd_data is
// valid whenever rd_empty is low. A reset of either side blocks both ports and
// clears both pointers through mem_fifo_guard, and a published Gray pointer
// only ever changes while the far port is blocked or by a normal step.
// With WRITE_STAGE set, the write port is a register, so the producer can sit
// across the die, and wr_full is a registered flag that rises FULL_MARGIN words
// early. A producer may then write for a few cycles after wr_full rises.
module cdc_fifo #(
  parameter int WIDTH       = 36,
  parameter int ADDR_BITS   = 9,
  parameter bit WRITE_STAGE = 1'b1,
  parameter int FULL_MARGIN = 8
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

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] bin;
    bin[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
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
  logic               port_en;
  logic [WIDTH-1:0]   port_data;
  logic [ADDR_BITS:0] rd_gray_far;
  logic               full_if_clear, full_if_step, full_if_hold;

  assign write         = port_en && !full_q && !wr_block;
  assign rd_gray_far   = {~rd_gray_sync[ADDR_BITS -: 2], rd_gray_sync[ADDR_BITS-2:0]};
  assign full_if_clear = rd_gray_far == '0;
  assign full_if_step  = rd_gray_far == wr_gray_step;
  assign full_if_hold  = rd_gray_far == wr_gray;

  if (WRITE_STAGE) begin : g_write_stage
    // port register and early full
    /* verilator lint_off PROCASSINIT */
    logic               stage_en     = 1'b0;
    logic [ADDR_BITS:0] rd_far_bin   = '0;
    logic               early_full_q = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic [WIDTH-1:0]   stage_data;

    always_ff @(posedge wr_clk) begin
      stage_en   <= wr_en && !wr_block;
      stage_data <= wr_data;
    end

    // The early flag counts from the step pointer, which is one ahead, and
    // from a read pointer that is three or more cycles old, so it can only be
    // too high. A write still in flight when the FIFO is exactly full is lost,
    // so FULL_MARGIN must cover the producer's own delay (see the testbench).
    always_ff @(posedge wr_clk) begin
      rd_far_bin   <= from_gray(rd_gray_sync);
      early_full_q <= wr_bin_step - rd_far_bin > (ADDR_BITS + 1)'(DEPTH - FULL_MARGIN);
    end

    assign port_en   = stage_en;
    assign port_data = stage_data;
    assign wr_full   = early_full_q || wr_block;
  end else begin : g_write_direct
    assign port_en   = wr_en;
    assign port_data = wr_data;
    assign wr_full   = full_q || wr_block;
  end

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
    if (write) memory[wr_bin] <= port_data;

  // Read side, with the same step registers. The block RAM output goes into
  // a flop before it leaves, because the RAM's clock-to-out would leave too
  // little of the cycle for a long wire. A word is fetched into the RAM
  // output, then loaded into rd_data, so rd_data stays valid while rd_empty
  // is low and the first word takes one cycle more.
  /* verilator lint_off PROCASSINIT */
  logic             ram_valid = 1'b0;
  logic             ahead     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [WIDTH-1:0] ram_word;
  logic             fetch, load, consume;

  // The memory holds an unread word when ahead is set. It compares the
  // pointer after this cycle's fetch with a write pointer one cycle older, so
  // the fetch starts from flops only. The older write pointer can only show
  // fewer words, and a clear keeps the port blocked for longer than the extra
  // cycle.
  logic ahead_if_step, ahead_if_hold;

  assign ahead_if_step = rd_gray_step != wr_gray_sync;
  assign ahead_if_hold = rd_gray != wr_gray_sync;

  always_ff @(posedge rd_clk)
    ahead <= fetch ? ahead_if_step : ahead_if_hold;

  assign rd_empty = !held || rd_block;
  assign consume  = rd_en && held && !rd_block;
  assign load     = !rd_block && ram_valid && (!held || rd_en);
  assign fetch    = !rd_block && ahead && (!ram_valid || !held || rd_en);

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
    if (rd_clear)   ram_valid <= 1'b0;
    else if (fetch) ram_valid <= 1'b1;
    else if (load)  ram_valid <= 1'b0;
    if (rd_clear)     held <= 1'b0;
    else if (load)    held <= 1'b1;
    else if (consume) held <= 1'b0;
  end

  always_ff @(posedge rd_clk)
    if (fetch) ram_word <= memory[rd_bin];

  always_ff @(posedge rd_clk)
    if (load) rd_data <= ram_word;

endmodule
