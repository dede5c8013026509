// Tile cache of one warp lane. Tags are checked as soon as a sample arrives,
// misses go out as tile requests, and every fetching sample is parked in an
// in-order latency FIFO until its tiles have been filled. A tile is 2 words by
// 4 lines, and the up to four tiles of a sample form a 2x2 block, so each
// falls in its own class (tile row and column parity), and every class keeps
// its own tags and pin stamps for 64 sets by 4 ways. The four taps fall in
// four data banks (line and word-column parity), so the crossbar only
// permutes the four bank words. An allocation writes its tag a cycle after
// the decision, and C1 compares against that pending write as well as the
// tag memories.
module tile_cache
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  input  logic         frame_start,
  input  logic [3:0]   frame_tag,
  input  logic [3:0]   cam_valid,
  input  logic         need_known,
  input  logic [7:0]   need_strip,

  input  logic         in_valid,
  output logic         in_ready,
  input  proj_sample_t in_sample,

  output logic         out_valid,
  output tap_sample_t  out_sample,

  output logic         req_wr_en,
  output logic [35:0]  req_wr_data,
  input  logic         req_full,

  output logic         fill_rd_en,
  input  logic [71:0]  fill_rd_data,
  input  logic         fill_empty,

  output logic         stall,
  output logic         urgent
);

  localparam int BANKS      = 4;
  localparam int CLASSES    = 4;
  localparam int WAYS       = 4;
  localparam int SET_BITS   = 6;
  localparam int SETS       = 2 ** SET_BITS;
  localparam int TAG_BITS   = 11;
  localparam int MISSES     = 8;
  localparam int FIFO_BITS  = 7;
  localparam int FIFO_DEPTH = 2 ** FIFO_BITS;

  typedef logic [SET_BITS-1:0] set_t;
  typedef logic [TAG_BITS-1:0] tag_t;
  typedef logic [1:0]          way_t;
  typedef logic [FIFO_BITS:0]  seq_t;
  typedef logic [3:0]          stamp_t;
  typedef logic [9:0]          slot_t;   // class, set, way

  // one tile of a sample, 2 words by 4 lines
  typedef struct packed {
    logic       used;
    logic [7:0] row;
    logic [8:0] column;
    set_t       set;
    tag_t       tag;
  } tile_t;

  typedef tile_t [CLASSES-1:0] block_t;

  // Tiles of a sample by class, with the set hash (tx/2 + 3*(ty/2) + 11*cam)
  // mod 64 and the tag {cam, ty/2, (tx/2)/64}. Given the set, cam and ty/2
  // fix (tx/2) mod 64, so the tag tells apart every tile of a camera frame.
  // A class whose tile lies one row or column on can only move its ty/2 or
  // tx/2 up by one, so every set is the hash of the sample's own tile plus
  // 0, 1, 3 or 4, which keeps one short adder behind the shared hash.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic block_t block_of(input proj_sample_t s);
    logic [7:0] row;
    logic [8:0] column;
    logic       row_cross, column_cross, odd_row, odd_column, row_step, column_step;
    logic [6:0] half_row;
    logic [7:0] half_column;
    set_t       base_set;
    logic [2:0] offset;
    block_t     block;
    row          = s.vi[9:2];
    column       = s.ui[10:2];
    row_cross    = s.vi[1:0] == 2'd3;
    column_cross = s.ui[1];
    base_set     = column[6:1] + {row[5:1], 1'b0} + row[6:1] +
                   {1'b0, s.cam, 3'b000} + {3'b000, s.cam, 1'b0} + {4'b0000, s.cam};
    for (int k = 0; k < CLASSES; k++) begin
      odd_row     = k[1] != row[0];
      odd_column  = k[0] != column[0];
      row_step    = row[0] && !k[1];
      column_step = column[0] && !k[0];
      half_row    = row[7:1] + 7'(row_step);
      half_column = column[8:1] + 8'(column_step);
      block[k].row    = row + 8'(odd_row);
      block[k].column = column + 9'(odd_column);
      block[k].used   = (!odd_row || row_cross) && (!odd_column || column_cross);
      offset          = row_step ? (column_step ? 3'd4 : 3'd3) : {2'b00, column_step};
      block[k].set    = base_set + {3'b000, offset};
      block[k].tag    = {s.cam, half_row, half_column[7:6]};
    end
    return block;
  endfunction

  // line bits 2:1 and word bit 1 of one bank's tap
  function automatic logic [2:0] bank_bits(input proj_sample_t s, input logic [1:0] line_next,
                                           input logic word_next, input int bank);
    logic [1:0] line;
    logic       column;
    line   = s.vi[0] == bank[1] ? s.vi[2:1] : line_next;
    column = s.ui[1] == bank[0] ? s.ui[2]   : word_next;
    return {line, column};
  endfunction

  function automatic logic fetches(input proj_sample_t s, input logic [3:0] enabled);
    return s.in_range && !s.none && enabled[s.cam];
  endfunction

  function automatic way_t way_of(input logic [WAYS-1:0] hit);
    return {hit[3] || hit[2], hit[3] || hit[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // epoch survives a warp reset and steps once when it releases
  logic [3:0] epoch;
  logic       started;
  logic       restart_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) started <= 1'b0;
    else        started <= 1'b1;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge por_n)
    if (!por_n) epoch <= '0;
    else if (rst_n && (!started || frame_start || restart_seen)) epoch <= epoch + 4'd1;
  /* verilator lint_on SYNCASYNCNET */

  // The valid bits live in the tag memories, so after a frame start or a
  // reset every set is cleared by a 64-cycle sweep while in_ready is low.
  logic sweeping;
  set_t sweep_set;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (frame_start) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == set_t'(SETS - 1)) sweeping <= 1'b0;
    end

  // miss slots
  logic [MISSES-1:0]  miss_busy, reissue;
  slot_t [MISSES-1:0] miss_slot;
  (* ram_style = "distributed" *)
  logic [20:0]        miss_base [MISSES];

  // pin generations
  seq_t   wr_ptr, rd_ptr, gen_start;
  stamp_t generation;
  logic   turn;

  assign turn = rd_ptr == gen_start;

  // stage registers
  logic         c0_valid, c1_valid, c2_valid;
  proj_sample_t c0, c1, c2;
  logic         c0_void;
  logic         c1_fetch, c2_fetch, c2_fresh, c2_second;
  block_t       c1_block, c2_block;
  logic [CLASSES-1:0][WAYS-1:0] c1_hit, c1_present, c2_hit, c2_present;
  logic [CLASSES-1:0][WAYS-1:0] c2_hit_q, c2_present_q, c2_granted;
  logic [CLASSES-1:0]           cand_found, c2_missing, c2_missing_q, c2_allocated;
  way_t [CLASSES-1:0]           cand_way;
  way_t [CLASSES-1:0]           rotation;

  // C2 decision
  logic       missing, free, allocate, enter, reissuing, fifo_full;
  logic [1:0] pick;
  logic [2:0] miss_id, reissue_id;
  way_t       pick_way;
  set_t       pick_set;
  logic [20:0] pick_base;
  logic [CLASSES-1:0][20:0] c1_base, c2_base;

  always_comb
    for (int k = 0; k < CLASSES; k++)
      c2_missing[k] = c2_fetch && c2_missing_q[k] && !c2_allocated[k];

  always_comb begin
    missing = c2_missing != '0;
    pick    = '0;
    for (int k = CLASSES - 1; k >= 0; k--)
      if (c2_missing[k]) pick = 2'(k);
    pick_set  = c2_block[pick].set;
    pick_way  = cand_way[pick];
    pick_base = c2_base[pick];

    free    = 1'b0;
    miss_id = '0;
    for (int m = MISSES - 1; m >= 0; m--)
      if (!miss_busy[m]) begin
        free    = 1'b1;
        miss_id = 3'(m);
      end

    reissuing  = reissue != '0;
    reissue_id = '0;
    for (int m = MISSES - 1; m >= 0; m--)
      if (reissue[m]) reissue_id = 3'(m);

    fifo_full = wr_ptr == {~rd_ptr[FIFO_BITS], rd_ptr[FIFO_BITS-1:0]};
    // The victim is chosen over two cycles from the sets of the sample in C2,
    // so a sample allocates nothing in its first two cycles there. A restart
    // word steps the epoch at this edge, and a request sent with it would
    // carry the old one.
    allocate = c2_valid && !c2_fresh && !c2_second && missing && cand_found[pick] && free &&
               !req_full && !reissuing && !restart_seen && !frame_start;
    enter    = c2_valid && !missing && !fifo_full && !frame_start;
  end

  // Tag write stage. The allocate decision only loads these registers, and
  // the tag and miss base memories are written from them a cycle later, so
  // their write enables come from flops.
  logic         pend_valid;
  logic [1:0]   pend_class;
  set_t         pend_set;
  way_t         pend_way;
  tag_t         pend_tag;
  logic [2:0]   pend_id;
  logic [20:0]  pend_base;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pend_valid <= 1'b0;
    else        pend_valid <= allocate;

  always_ff @(posedge clk)
    if (allocate) begin
      pend_class <= pick;
      pend_set   <= pick_set;
      pend_way   <= pick_way;
      pend_tag   <= c2_block[pick].tag;
      pend_id    <= miss_id;
      pend_base  <= pick_base;
    end

  // stage movement
  logic adv1, adv0, take;

  assign adv1     = c1_valid && (!c2_valid || enter);
  assign adv0     = c0_valid && (!c1_valid || adv1);
  assign in_ready = !frame_start && !sweeping && (!c0_valid || adv0);
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c0_valid  <= 1'b0;
      c1_valid  <= 1'b0;
      c2_valid  <= 1'b0;
      c2_fresh  <= 1'b0;
      c2_second <= 1'b0;
    end else begin
      if (take)      c0_valid <= 1'b1;
      else if (adv0) c0_valid <= 1'b0;
      if (adv0)      c1_valid <= 1'b1;
      else if (adv1) c1_valid <= 1'b0;
      if (adv1)       c2_valid <= 1'b1;
      else if (enter) c2_valid <= 1'b0;
      c2_fresh  <= adv1;
      c2_second <= c2_fresh;
    end

  // Samples held at a frame start still come out, in order and without taps,
  // because the lane counts one output for every sample it hands over.
  always_ff @(posedge clk) begin
    if (take) c0 <= in_sample;
    if (take)             c0_void <= 1'b0;
    else if (frame_start) c0_void <= 1'b1;

    if (adv0) begin
      c1       <= c0;
      c1_fetch <= fetches(c0, cam_valid) && !c0_void && !frame_start;
      c1_block <= block_of(c0);
    end else if (frame_start) begin
      c1_fetch <= 1'b0;
    end

    if (adv1) begin
      c2           <= c1;
      c2_fetch     <= c1_fetch && !frame_start;
      c2_block     <= c1_block;
      c2_base      <= c1_base;
      c2_hit_q     <= c1_hit;
      c2_present_q <= c1_present;
      for (int k = 0; k < CLASSES; k++)
        c2_missing_q[k] <= c1_fetch && c1_block[k].used && c1_hit[k] == '0;
    end else if (frame_start) begin
      c2_fetch <= 1'b0;
    end
  end

  // The ways that C2 allocates are kept apart from the lookup result, and a
  // frame start clears only c2_fetch, so that the compare in C1 ends at
  // registers with a plain enable.
  always_ff @(posedge clk)
    if (adv1) begin
      c2_granted   <= '0;
      c2_allocated <= '0;
    end else if (allocate) begin
      c2_granted[pick][pick_way] <= 1'b1;
      c2_allocated[pick]         <= 1'b1;
    end

  assign c2_hit     = c2_hit_q | c2_granted;
  assign c2_present = c2_present_q | c2_granted;

  // Tile base addresses of every class are formed in C1, so the request
  // word leaves C2 through a select only.
  always_comb
    for (int k = 0; k < CLASSES; k++) begin
      logic [9:0] row5;
      row5       = {c1_block[k].row, 2'b00} + {2'b00, c1_block[k].row};
      c1_base[k] = {c1.cam, 19'd0} + {2'b00, row5, 9'd0} + {11'd0, c1_block[k].column, 1'b0};
    end

  // C1 compare against the class tag memories, read afresh every cycle. Each
  // way is kept as four 16-set quarters that are compared before the choice.
  // While a write is pending, its way of its set reads as the written tag,
  // because the sample in C1 can move to C2 in that very cycle.
  set_t [CLASSES-1:0]              tag_set;
  logic [CLASSES-1:0][TAG_BITS:0]  tag_data;
  logic [CLASSES-1:0][WAYS-1:0]    tag_we;

  always_comb
    for (int k = 0; k < CLASSES; k++) begin
      tag_set[k]  = sweeping ? sweep_set : pend_set;
      tag_data[k] = sweeping ? '0 : {1'b1, pend_tag};
      for (int w = 0; w < WAYS; w++)
        tag_we[k][w] = sweeping || (pend_valid && pend_class == 2'(k) && pend_way == 2'(w));
    end

  // pin stamps of the C2 sets, compared with the generation and registered
  stamp_t                       enter_stamp;
  logic [CLASSES-1:0][WAYS-1:0] pinned;

  assign enter_stamp = turn ? generation + 4'd1 : generation;

  for (genvar k = 0; k < CLASSES; k++) begin : class_table
    for (genvar w = 0; w < WAYS; w++) begin : way
      logic [3:0] match, present;
      logic [1:0] quarter;
      logic       bypass;

      for (genvar q = 0; q < 4; q++) begin : part
        (* ram_style = "distributed" *)
        logic [TAG_BITS:0] tags [SETS / 4];
        logic [TAG_BITS:0] entry;

        always_ff @(posedge clk)
          if (tag_we[k][w] && tag_set[k][SET_BITS-1 -: 2] == 2'(q)) tags[tag_set[k][SET_BITS-3:0]] <= tag_data[k];

        assign entry      = tags[c1_block[k].set[SET_BITS-3:0]];
        assign present[q] = entry[TAG_BITS];
        assign match[q]   = entry == {1'b1, c1_block[k].tag};
      end

      assign quarter = c1_block[k].set[SET_BITS-1 -: 2];
      assign bypass  = pend_valid && pend_class == 2'(k) && pend_way == 2'(w) && pend_set == c1_block[k].set;
      assign c1_present[k][w] = bypass || present[quarter];
      assign c1_hit[k][w]     = bypass ? pend_tag == c1_block[k].tag : match[quarter];

      (* ram_style = "distributed" *)
      stamp_t stamps [SETS];
      stamp_t stamp;

      always_ff @(posedge clk)
        if (enter && c2_fetch && c2_block[k].used && c2_hit[k][w])
          stamps[c2_block[k].set] <= enter_stamp;

      // A generation can only move on after this read, which frees the way
      // a cycle later than it could, never too early.
      assign stamp = stamps[c2_block[k].set];

      always_ff @(posedge clk)
        pinned[k][w] <= stamp == generation || stamp == generation - 4'd1;
    end

    // Replacement rotation of each set, the way after the one last allocated,
    // read for the C2 set beside the stamps. The sample that allocated into a
    // set parks before the next one can read it, so the read is never stale.
    (* ram_style = "distributed" *)
    way_t rotations [SETS];

    always_ff @(posedge clk)
      if (sweeping || (pend_valid && pend_class == 2'(k)))
        rotations[tag_set[k]] <= sweeping ? '0 : pend_way + 2'd1;

    always_ff @(posedge clk)
      rotation[k] <= rotations[c2_block[k].set];
  end

  // Victim choice for every class of the sample in C2: the first invalid way,
  // else the first unpinned way from the set's rotation. A way that is still
  // filling needs no test of its own, because the sample that allocated it is
  // the only one to allocate until it parks, and from then on it pins the way.
  logic [CLASSES-1:0] found_next;
  way_t [CLASSES-1:0] way_next;

  always_comb
    for (int k = 0; k < CLASSES; k++) begin
      way_t way;
      found_next[k] = 1'b0;
      way_next[k]   = '0;
      for (int step = WAYS - 1; step >= 0; step--) begin
        way = rotation[k] + 2'(step);
        if (!pinned[k][way]) begin
          found_next[k] = 1'b1;
          way_next[k]   = way;
        end
      end
      for (int w = WAYS - 1; w >= 0; w--)
        if (!c2_present[k][w]) begin
          found_next[k] = 1'b1;
          way_next[k]   = 2'(w);
        end
    end

  always_ff @(posedge clk) begin
    cand_found <= found_next;
    cand_way   <= way_next;
  end

  // A request is urgent while its strip is the next one on display or
  // earlier, and the tile server takes urgent requests first. The flag is
  // registered from C2, which a sample holds for at least two cycles before
  // it allocates. The server also sees it as a level, which makes the
  // lane's older requests urgent once the lane falls due.
  logic c2_urgent;

  always_ff @(posedge clk)
    c2_urgent <= need_known ? {1'b0, c2.line[10:3]} <= {1'b0, need_strip} + 9'd1 : c2.line[10:3] <= 8'd1;

  assign urgent = c2_urgent;

  // requests go straight into the crossing FIFO so that full is never stale
  assign req_wr_en = allocate || (reissuing && !req_full && !frame_start);

  always_comb
    if (reissuing) req_wr_data = {epoch, reissue_id, 7'd0, 1'b1, miss_base[reissue_id]};
    else           req_wr_data = {epoch, miss_id, 7'd0, c2_urgent, pick_base};

  // Latency FIFO in block RAM: sample, fetch flag, the address of each bank's
  // tap and the allocation count that the sample must see filled. Reads and
  // writes never meet on one address (the FIFO never overwrites the entry
  // being fetched), so no collision logic is wanted.
  typedef struct packed {
    proj_sample_t           sample;
    logic                   fetch;
    logic [BANKS-1:0][10:0] address;
    logic [7:0]             need;
  } park_t;

  logic [7:0] alloc_count, done_count;

  (* ram_style = "block", no_rw_check *)
  park_t park [FIFO_DEPTH];
  park_t enter_entry;

  always_comb begin
    logic [1:0] line_next;
    logic       word_next;
    logic [2:0] bits;
    logic [1:0] class_id;
    line_next          = c2.vi[2:1] + 2'(c2.vi[0]);
    word_next          = c2.ui[2] ^ c2.ui[1];
    enter_entry.sample = c2;
    enter_entry.fetch  = c2_fetch;
    enter_entry.need   = alloc_count;
    for (int b = 0; b < BANKS; b++) begin
      bits     = bank_bits(c2, line_next, word_next, b);
      class_id = {bits[2], bits[0]};
      enter_entry.address[b] = {class_id, c2_block[class_id].set, way_of(c2_hit[class_id]), bits[1]};
    end
  end

  always_ff @(posedge clk)
    if (enter) park[wr_ptr[FIFO_BITS-1:0]] <= enter_entry;

  // fill port: a header, then the 4 lines of the tile as pairs of words
  typedef enum logic [1:0] {FILL_IDLE, FILL_RECEIVE, FILL_DROP} fill_state_t;

  fill_state_t fill_state;
  logic        fill_q;
  logic [71:0] fill_word;
  logic [2:0]  fill_id;
  slot_t       fill_slot;
  logic [1:0]  fill_count;
  logic        fill_write, fill_done;

  assign fill_rd_en   = !fill_empty;
  assign restart_seen = fill_q && fill_word[35:34] == 2'b11;
  assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35];
  assign fill_done    = fill_write && fill_count == 2'd3 && !frame_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fill_q <= 1'b0;
    else        fill_q <= !fill_empty;

  always_ff @(posedge clk)
    fill_word <= fill_rd_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_count <= '0;
    end else if (frame_start || restart_seen) begin
      fill_state <= FILL_IDLE;
    end else if (fill_q) begin
      if (fill_word[35:34] == 2'b10) begin
        fill_count <= '0;
        if (fill_word[31:28] == epoch && miss_busy[fill_word[27:25]]) begin
          fill_state <= FILL_RECEIVE;
          fill_id    <= fill_word[27:25];
          fill_slot  <= miss_slot[fill_word[27:25]];
        end else begin
          fill_state <= FILL_DROP;
        end
      end else if (fill_write) begin
        fill_count <= fill_count + 2'd1;
        if (fill_count == 2'd3) fill_state <= FILL_IDLE;
      end
    end

  // Head stages: B0 is the memory output, B1 a register, and B2 counts the
  // fills that it still waits for. Fills of one lane complete in the order
  // of their requests, so a sample is ready once the completed fills reach
  // the allocation count at its entry. After a restart the re-sent requests
  // complete in miss slot order, so the head also waits for all of them.
  logic         b0_valid, b1_valid, b2_valid, load_b0, load_b1, load_b2, pop;
  seq_t         fetch_ptr;
  park_t        b0, b1;
  proj_sample_t b2;
  logic         b2_fetch;
  logic [BANKS-1:0][10:0] b2_address;
  logic [7:0]   b2_left, b2_left_next;
  logic         b2_wait;
  logic [MISSES-1:0] resent;

  logic [FIFO_BITS:0] void_left;
  logic               b2_void;

  assign b2_void = void_left != '0;
  assign b2_wait = (b2_left != '0 && !b2_left[7]) || resent != '0;
  assign pop     = b2_valid && (!b2_fetch || !b2_wait || b2_void) && !frame_start;
  assign load_b2 = b1_valid && (!b2_valid || pop);
  assign load_b1 = b0_valid && (!b1_valid || load_b2);
  assign load_b0 = fetch_ptr != wr_ptr && (!b0_valid || load_b1);

  always_comb
    if (load_b2) b2_left_next = b1.need - done_count - 8'(fill_done);
    else         b2_left_next = b2_left - 8'(fill_done);

  always_ff @(posedge clk) begin
    if (load_b0) b0 <= park[fetch_ptr[FIFO_BITS-1:0]];
    if (load_b1) b1 <= b0;
    if (load_b2) begin
      b2         <= b1.sample;
      b2_fetch   <= b1.fetch;
      b2_address <= b1.address;
    end
    b2_left <= b2_left_next;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      fetch_ptr  <= '0;
      b0_valid   <= 1'b0;
      b1_valid   <= 1'b0;
      b2_valid   <= 1'b0;
      void_left  <= '0;
      gen_start  <= '0;
      generation <= '0;
    end else begin
      if (frame_start) void_left <= wr_ptr - rd_ptr;
      else if (pop && b2_void) void_left <= void_left - 1'b1;
      if (enter)   wr_ptr    <= wr_ptr + 1'b1;
      if (pop)     rd_ptr    <= rd_ptr + 1'b1;
      if (load_b0) fetch_ptr <= fetch_ptr + 1'b1;
      if (load_b0)      b0_valid <= 1'b1;
      else if (load_b1) b0_valid <= 1'b0;
      if (load_b1)      b1_valid <= 1'b1;
      else if (load_b2) b1_valid <= 1'b0;
      if (load_b2)  b2_valid <= 1'b1;
      else if (pop) b2_valid <= 1'b0;

      // a generation turns over once the one before it has left the FIFO
      if (turn) begin
        generation <= generation + 4'd1;
        gen_start  <= wr_ptr;
      end
    end

  // Data banks. Pair j of a fill is line j of the tile, and its two words
  // differ in word-column parity, so they go to the two banks of line parity
  // j%2 at the same address. A slot being filled is pinned, so the head never
  // uses a read that meets a fill write.
  logic [BANKS-1:0][31:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : data_bank
    (* ram_style = "block", no_rw_check *)
    logic [31:0] memory [2 ** 11];

    always_ff @(posedge clk)
      if (fill_write && fill_count[0] == b[1])
        memory[{fill_slot, fill_count[1]}] <= b[0] ? fill_word[67:36] : fill_word[31:0];

    always_ff @(posedge clk)
      bank_data[b] <= memory[b2_address[b]];
  end

  // miss slots
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      miss_busy   <= '0;
      reissue     <= '0;
      resent      <= '0;
      alloc_count <= '0;
      done_count  <= '0;
    end else if (frame_start) begin
      miss_busy   <= '0;
      reissue     <= '0;
      resent      <= '0;
      alloc_count <= '0;
      done_count  <= '0;
    end else begin
      if (allocate) begin
        miss_busy[miss_id] <= 1'b1;
        alloc_count        <= alloc_count + 8'd1;
      end
      if (fill_done) begin
        miss_busy[fill_id] <= 1'b0;
        resent[fill_id]    <= 1'b0;
        done_count         <= done_count + 8'd1;
      end
      if (restart_seen) begin
        reissue <= miss_busy;
        resent  <= miss_busy;
      end else if (reissuing && !req_full) begin
        reissue[reissue_id] <= 1'b0;
      end
    end

  // A restart word blocks allocation in its own cycle, so the last base
  // is written before a re-sent request reads it.
  always_ff @(posedge clk) begin
    if (allocate)   miss_slot[miss_id] <= {pick, pick_set, pick_way};
    if (pend_valid) miss_base[pend_id] <= pend_base;
  end

  // data return: bank words, then the tap crossbar
  logic         d1_valid, d2_valid;
  proj_sample_t d1, d2;
  logic         d1_fetch, d2_fetch;
  logic [BANKS-1:0][31:0] d2_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d1_valid  <= 1'b0;
      d2_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      d1_valid  <= pop;
      d2_valid  <= d1_valid;
      out_valid <= d2_valid;
    end

  always_ff @(posedge clk) begin
    d1       <= b2;
    d1_fetch <= b2_fetch && !b2_void;
    d2       <= d1;
    d2_fetch <= d1_fetch;
    d2_data  <= bank_data;
  end

  logic [1:0] line_bank, column_bank;

  assign line_bank   = {d2.vi[0], 1'b0};
  assign column_bank = {1'b0, d2.ui[1]};

  always_ff @(posedge clk) begin
    out_sample.s <= d2;
    if (d2_fetch) begin
      out_sample.d00 <= d2_data[line_bank         | column_bank];
      out_sample.d01 <= d2_data[line_bank         | (column_bank ^ 2'b01)];
      out_sample.d10 <= d2_data[(line_bank ^ 2'b10) | column_bank];
      out_sample.d11 <= d2_data[(line_bank ^ 2'b10) | (column_bank ^ 2'b01)];
    end else begin
      out_sample.d00 <= '0;
      out_sample.d01 <= '0;
      out_sample.d10 <= '0;
      out_sample.d11 <= '0;
    end
  end

  assign stall = (b2_valid && b2_fetch && !b2_void && b2_wait) || (c2_valid && missing && !allocate);

  // frame_tag is not needed here: the epoch also steps on resets
  logic unused;
  assign unused = ^{frame_tag, fill_word[71:68], fill_word[67:36], fill_word[33:32], fill_word[24:0]};

endmodule
