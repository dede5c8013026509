// Tile server for the four lanes' caches. It takes tile requests round robin,
// urgent ones first, and reads the 8 words of each tile line by line from the
// read bank through pingpong, one read a cycle while a lane waits, since the
// next tile is picked while the last one's reads are in flight. Every word in
// flight holds one of 32 queue entries, so responses always have room while a
// fill FIFO is full, and a tile leaves as a header and 4 pairs of words. After
// its own reset the server writes a restart word to every lane first, and
// every signal to and from the lane FIFOs starts and ends at a register here.
module tile_server
  import svm_pkg::*;
(
  input  logic              clk,
  input  logic              por_n,
  input  logic              rst_n,

  input  logic [3:0]        req_empty,
  output logic [3:0]        req_rd_en,
  input  logic [3:0][35:0]  req_data,
  input  logic [3:0]        lane_urgent,

  output logic [3:0]        fill_wr_en,
  output logic [3:0][71:0]  fill_data,
  input  logic [3:0]        fill_full,

  output logic              rd_req,
  output logic [20:0]       rd_addr,
  input  logic              rsp_valid,
  input  logic [31:0]       rsp_data,
  input  logic              rsp_perr,

  input  logic              swap,
  input  logic [7:0]        frame_no
);

  localparam int QUEUE_BITS  = 5;
  localparam int QUEUE_DEPTH = 2 ** QUEUE_BITS;

  localparam logic [1:0] FILL_HEADER  = 2'b10;
  localparam logic [1:0] FILL_RESTART = 2'b11;

  // requests through the near read ports
  logic [3:0]       lane_empty, lane_rd_en;
  logic [3:0][35:0] lane_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lane_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < 4; l++) begin : g_request
    fifo_bridge #(.WIDTH(36)) bridge (
      .clk       (clk),
      .rst_n     (rst_n),
      .far_empty (req_empty[l]),
      .far_data  (req_data[l]),
      .far_rd_en (req_rd_en[l]),
      .rd_en     (lane_rd_en[l]),
      .rd_data   (lane_data[l]),
      .rd_empty  (lane_empty[l]),
      .idle      (lane_idle[l])
    );
  end

  // The fill FIFO flags are registered on arrival. Together with the output
  // register a word can reach a FIFO up to two cycles after its flag was
  // sampled, which the FIFO's early full allows for.
  logic [3:0] fill_full_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fill_full_q <= 4'b1111;
    else        fill_full_q <= fill_full;

  // restart words
  logic [3:0] restart_pending;
  logic [3:0] restart_write;

  assign restart_write = restart_pending & ~fill_full_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_pending <= 4'b1111;
    else        restart_pending <= restart_pending & ~restart_write;

  // queue of reads waiting for their response
  typedef struct packed {
    logic [1:0] lane;
    logic       first;
    logic       odd;
    logic [3:0] epoch;
    logic [2:0] id;
  } entry_t;

  entry_t              queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] queue_wr, queue_rd, queue_used;
  logic                queue_push, queue_pop;
  logic                queue_nonempty, room;
  entry_t              queue_in, head;

  assign head = queue[queue_rd[QUEUE_BITS-1:0]];

  always_ff @(posedge clk)
    if (queue_push) queue[queue_wr[QUEUE_BITS-1:0]] <= queue_in;

  // read responses, one per queued read
  logic [32:0]         response [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] response_wr, response_rd;
  logic                response_ready;

  assign response_ready = response_wr != response_rd;

  always_ff @(posedge clk)
    if (rsp_valid) response[response_wr[QUEUE_BITS-1:0]] <= {rsp_perr, rsp_data};

  // pick of the next tile
  logic        busy, load;
  logic [1:0]  lane, last_lane, pick;
  logic        pick_valid;
  logic [3:0]  epoch;
  logic [2:0]  id;
  logic [20:0] line_base;
  logic [2:0]  word;
  logic [3:0]  eligible, urgent, candidates;

  assign eligible = ~lane_empty & ~restart_pending;

  for (genvar l = 0; l < 4; l++) begin : g_urgent
    assign urgent[l] = eligible[l] && (lane_data[l][21] || lane_urgent[l]);
  end

  assign candidates = urgent != '0 ? urgent : eligible;

  always_comb begin
    pick_valid = 1'b0;
    pick       = last_lane;
    for (int step = 4; step >= 1; step--)
      if (candidates[2'(last_lane + 2'(step))]) begin
        pick_valid = 1'b1;
        pick       = 2'(last_lane + 2'(step));
      end
  end

  // The choice is registered and dropped for one cycle after every load,
  // because the lane that was read and last_lane have changed under it. A
  // tile keeps the issue busy for 8 cycles, so the next load always sees a
  // choice made after the last one. A lane that becomes eligible meanwhile
  // waits one cycle more.
  logic [1:0] pick_q;
  logic       pick_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pick_valid_q <= 1'b0;
    else        pick_valid_q <= pick_valid && !load;

  always_ff @(posedge clk)
    pick_q <= pick;

  // issue: 4 lines of 2 words, and the next tile loaded with the last read
  logic last_read;

  assign queue_push = busy && room;
  assign rd_req     = queue_push;
  assign rd_addr    = {line_base[20:1], word[0]};
  assign last_read  = queue_push && word == 3'd7;
  assign load       = pick_valid_q && (!busy || last_read);

  always_comb begin
    lane_rd_en = '0;
    if (load) lane_rd_en[pick_q] = 1'b1;
  end

  always_comb begin
    queue_in.lane  = lane;
    queue_in.first = word == 3'd0;
    queue_in.odd   = word[0];
    queue_in.epoch = epoch;
    queue_in.id    = id;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy      <= 1'b0;
      last_lane <= 2'd3;
    end else if (load) begin
      busy      <= 1'b1;
      last_lane <= pick_q;
    end else if (last_read) begin
      busy      <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load) begin
      lane      <= pick_q;
      epoch     <= lane_data[pick_q][35:32];
      id        <= lane_data[pick_q][31:29];
      line_base <= lane_data[pick_q][20:0];
      word      <= '0;
    end else if (queue_push) begin
      word <= word + 3'd1;
      if (word[0]) line_base <= line_base + 21'(ROW_STRIDE);
    end

  // output: the queue head goes to its lane once its word is here
  logic        out_write;
  logic [35:0] out_word;

  assign out_write = queue_nonempty && response_ready && !fill_full_q[head.lane];
  assign queue_pop = out_write;
  assign out_word  = {1'b0, response[response_rd[QUEUE_BITS-1:0]][32], 2'b00,
                      response[response_rd[QUEUE_BITS-1:0]][31:0]};

  // An even word waits in pair_low for its odd partner. pair_held is set
  // only by a popped even word, and pair_low loads in every cycle in which it
  // holds nothing, which keeps out_write off its enable.
  logic        pair_held;
  logic [35:0] pair_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         pair_held <= 1'b0;
    else if (out_write) pair_held <= !head.odd;

  always_ff @(posedge clk)
    if (!pair_held) pair_low <= out_word;

  // fill FIFO port: restart word, header beside word 0, or a pair
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fill_wr_en <= '0;
    else
      for (int l = 0; l < 4; l++)
        fill_wr_en[l] <= restart_write[l] ||
                         (out_write && head.lane == 2'(l) && (head.first || head.odd));

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (restart_write[l]) fill_data[l] <= {36'd0, FILL_RESTART, 34'd0};
      else if (head.first)  fill_data[l] <= {36'd0, FILL_HEADER, 2'b00, head.epoch, head.id, 25'd0};
      else                  fill_data[l] <= {out_word, pair_low};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_wr    <= '0;
      queue_rd    <= '0;
      response_wr <= '0;
      response_rd <= '0;
    end else begin
      if (queue_push) queue_wr    <= queue_wr + 1'b1;
      if (queue_pop)  queue_rd    <= queue_rd + 1'b1;
      if (rsp_valid)  response_wr <= response_wr + 1'b1;
      if (queue_pop)  response_rd <= response_rd + 1'b1;
    end

  // queue level, with its two flags registered from the next level
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_used     <= '0;
      queue_nonempty <= 1'b0;
      room           <= 1'b1;
    end else if (queue_push && !queue_pop) begin
      queue_used     <= queue_used + 1'b1;
      queue_nonempty <= 1'b1;
      room           <= queue_used != (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);
    end else if (queue_pop && !queue_push) begin
      queue_used     <= queue_used - 1'b1;
      queue_nonempty <= queue_used != (QUEUE_BITS + 1)'(1);
      room           <= 1'b1;
    end

  // The swap needs no action here: requests sent before a lane's frame start
  // carry that lane's old epoch and are dropped by the lane.
  logic unused;
  assign unused = ^{por_n, swap, frame_no, req_data[0][28:22], req_data[1][28:22],
                    req_data[2][28:22], req_data[3][28:22]};

endmodule
