// Tile cache of one warp lane. Tags are checked as soon as a sample arrives,
// misses go out as tile requests, and every fetching sample is parked in an
// in-order latency FIFO until the tiles it needs have been filled. A tile is
// never replaced while a parked sample still refers to it, and fills whose
// epoch is not the current one are dropped. The four bilinear taps always
// fall in four different banks (word-column and line parity), so a sample
// reads each bank once and the crossbar only permutes the four bank words.
module tile_cache
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  input  logic         frame_start,
  input  logic [3:0]   frame_tag,
  input  logic [3:0]   cam_valid,

  input  logic         in_valid,
  output logic         in_ready,
  input  proj_sample_t in_sample,

  output logic         out_valid,
  output tap_sample_t  out_sample,

  output logic         req_wr_en,
  output logic [35:0]  req_wr_data,
  input  logic         req_full,

  output logic         fill_rd_en,
  input  logic [35:0]  fill_rd_data,
  input  logic         fill_empty,

  output logic         stall
);

  localparam int BANKS      = 4;
  localparam int SET_BITS   = 6;
  localparam int SETS       = 2 ** SET_BITS;
  localparam int SLOT_BITS  = SET_BITS + 1;
  localparam int SLOTS      = 2 ** SLOT_BITS;
  localparam int TAG_BITS   = 9;
  localparam int MISSES     = 4;
  localparam int FIFO_BITS  = 7;
  localparam int FIFO_DEPTH = 2 ** FIFO_BITS;

  typedef logic [SET_BITS-1:0]  set_t;
  typedef logic [TAG_BITS-1:0]  tag_t;
  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [FIFO_BITS:0]   seq_t;

  // where one bank's tap of a sample lives
  typedef struct packed {
    set_t        set;
    tag_t        tag;
    logic [3:0]  offset;
    logic [20:0] base;
  } place_t;

  // both functions take whole records and use a few fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic place_t place_of(input proj_sample_t s, input int bank);
    logic [9:0] line, column, word;
    logic [6:0] tile_row, tile_col;
    place_t     p;
    word     = s.ui[10:1];
    line     = s.vi + 10'(s.vi[0] != bank[1]);
    column   = word + 10'(word[0] != bank[0]);
    tile_row = line[9:3];
    tile_col = column[9:3];
    p.set    = {s.cam, tile_row[1:0], tile_col[1:0]};
    p.tag    = {tile_row[6:2], 4'd0} + {2'd0, tile_row[6:2], 2'd0} + 9'(tile_col[6:2]);
    p.offset = {line[2:1], column[2:1]};
    p.base   = {s.cam, 19'd0} + {2'd0, tile_row, 12'd0} + {4'd0, tile_row, 10'd0} + 21'({tile_col, 3'd0});
    return p;
  endfunction

  function automatic logic fetches(input proj_sample_t s, input logic [3:0] enabled);
    return s.in_range && !s.none && enabled[s.cam];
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

  // tables
  logic [SLOTS-1:0] valid, ready, pin0, pin1;
  logic [SETS-1:0]  victim;
  logic             gen;
  seq_t             gen_start;

  logic [MISSES-1:0] miss_busy, reissue;
  slot_t [MISSES-1:0]       miss_slot;
  logic [MISSES-1:0][20:0]  miss_base;

  // allocation of the previous cycle, for the stages that read tags before it
  logic  alloc_q;
  set_t  alloc_set;
  tag_t  alloc_tag;
  logic  alloc_way;

  // stage registers
  logic         c0_valid, c1_valid, c2_valid;
  proj_sample_t c0, c1, c2;
  logic         c1_fetch, c2_fetch;
  logic         c1_fresh;
  place_t [BANKS-1:0]     c1_place;
  place_t [BANKS-1:0]     c2_place;
  logic [BANKS-1:0][1:0]  c1_vld;
  logic [BANKS-1:0][1:0]  c1_hit_q;
  logic [BANKS-1:0][1:0]  c2_hit_q;

  place_t [BANKS-1:0]     c0_place;
  logic [BANKS-1:0][1:0]  c1_hit;
  logic [BANKS-1:0][1:0]  c2_hit;
  logic [BANKS-1:0][2*TAG_BITS-1:0] tag_word;

  always_comb
    for (int b = 0; b < BANKS; b++) c0_place[b] = place_of(c0, b);

  // tag memories, one copy a bank, both ways in one word
  logic       tag_we;
  set_t       tag_wr_set;
  logic       tag_wr_way;
  tag_t       tag_wr_tag;

  // Each way is one 9-bit byte lane, so an allocation writes its way with a
  // byte enable and leaves the other way untouched.
  for (genvar b = 0; b < BANKS; b++) begin : tag_bank
    (* ram_style = "block" *)
    logic [2*TAG_BITS-1:0] memory [SETS];

    always_ff @(posedge clk) begin
      if (tag_we && !tag_wr_way) memory[tag_wr_set][TAG_BITS-1:0]          <= tag_wr_tag;
      if (tag_we &&  tag_wr_way) memory[tag_wr_set][2*TAG_BITS-1:TAG_BITS] <= tag_wr_tag;
    end

    always_ff @(posedge clk)
      tag_word[b] <= memory[c0_place[b].set];
  end

  // C1 compare
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      if (c1_fresh) begin
        c1_hit[b][0] = c1_vld[b][0] && tag_word[b][TAG_BITS-1:0] == c1_place[b].tag;
        c1_hit[b][1] = c1_vld[b][1] && tag_word[b][2*TAG_BITS-1:TAG_BITS] == c1_place[b].tag;
      end else begin
        c1_hit[b] = c1_hit_q[b];
      end
      if (alloc_q && alloc_set == c1_place[b].set)
        c1_hit[b][alloc_way] = alloc_tag == c1_place[b].tag;
    end

  // C2 decision
  logic       missing, found, free, allocate, enter, reissuing;
  logic [1:0] miss_bank;
  set_t       miss_set;
  logic       miss_way;
  logic [1:0] miss_id, reissue_id;
  slot_t      way0_slot, way1_slot;
  logic       way0_usable, way1_usable;
  logic       fifo_full;
  seq_t       wr_ptr, rd_ptr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      c2_hit[b] = c2_hit_q[b];
      if (alloc_q && alloc_set == c2_place[b].set)
        c2_hit[b][alloc_way] = alloc_tag == c2_place[b].tag;
    end

    missing   = 1'b0;
    miss_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (c2_fetch && c2_hit[b] == 2'b00) begin
        missing   = 1'b1;
        miss_bank = 2'(b);
      end
    miss_set = c2_place[miss_bank].set;

    // invalid first, then the set's next victim, then the other way
    way0_slot   = {miss_set, 1'b0};
    way1_slot   = {miss_set, 1'b1};
    way0_usable = !valid[way0_slot] || (ready[way0_slot] && !pin0[way0_slot] && !pin1[way0_slot]);
    way1_usable = !valid[way1_slot] || (ready[way1_slot] && !pin0[way1_slot] && !pin1[way1_slot]);
    found       = 1'b1;
    if (!valid[way0_slot])                          miss_way = 1'b0;
    else if (!valid[way1_slot])                     miss_way = 1'b1;
    else if (victim[miss_set] ? way1_usable : way0_usable) miss_way = victim[miss_set];
    else if (victim[miss_set] ? way0_usable : way1_usable) miss_way = !victim[miss_set];
    else begin
      miss_way = 1'b0;
      found    = 1'b0;
    end

    free    = 1'b0;
    miss_id = '0;
    for (int m = MISSES - 1; m >= 0; m--)
      if (!miss_busy[m]) begin
        free    = 1'b1;
        miss_id = 2'(m);
      end

    reissuing  = reissue != '0;
    reissue_id = '0;
    for (int m = MISSES - 1; m >= 0; m--)
      if (reissue[m]) reissue_id = 2'(m);

    fifo_full = wr_ptr == {~rd_ptr[FIFO_BITS], rd_ptr[FIFO_BITS-1:0]};
    // A restart word steps the epoch at this edge, so a request sent in the
    // same cycle would carry the old epoch and its fill would be dropped.
    allocate  = c2_valid && missing && found && free && !req_full && !reissuing &&
                !restart_seen && !frame_start;
    enter     = c2_valid && !missing && !fifo_full && !frame_start;
  end

  // stage movement
  logic adv1, adv0, take;

  assign adv1     = c1_valid && (!c2_valid || enter);
  assign adv0     = c0_valid && (!c1_valid || adv1);
  assign in_ready = !frame_start && (!c0_valid || adv0);
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c1_fresh <= 1'b0;
    end else begin
      if (take)      c0_valid <= 1'b1;
      else if (adv0) c0_valid <= 1'b0;
      if (adv0)      c1_valid <= 1'b1;
      else if (adv1) c1_valid <= 1'b0;
      if (adv1)      c2_valid <= 1'b1;
      else if (enter) c2_valid <= 1'b0;
      c1_fresh <= adv0;
    end

  // Samples held at a frame start still come out, in order and without taps,
  // because the lane counts one output for every sample it hands over.
  logic c0_void;

  always_ff @(posedge clk) begin
    if (take) c0 <= in_sample;
    if (take)             c0_void <= 1'b0;
    else if (frame_start) c0_void <= 1'b1;

    if (adv0) begin
      c1       <= c0;
      c1_fetch <= fetches(c0, cam_valid) && !c0_void && !frame_start;
      for (int b = 0; b < BANKS; b++) begin
        c1_place[b] <= c0_place[b];
        c1_vld[b]   <= {valid[{c0_place[b].set, 1'b1}], valid[{c0_place[b].set, 1'b0}]};
      end
    end
    for (int b = 0; b < BANKS; b++) c1_hit_q[b] <= c1_hit[b];

    if (adv1) begin
      c2       <= c1;
      c2_fetch <= c1_fetch && !frame_start;
      c2_place <= c1_place;
      c2_hit_q <= c1_hit;
    end else begin
      c2_hit_q <= c2_hit;
      if (frame_start) c2_fetch <= 1'b0;
    end
    if (frame_start && !adv0) c1_fetch <= 1'b0;
  end

  // allocation and request port
  assign tag_we     = allocate;
  assign tag_wr_set = miss_set;
  assign tag_wr_way = miss_way;
  assign tag_wr_tag = c2_place[miss_bank].tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) alloc_q <= 1'b0;
    else        alloc_q <= allocate;

  always_ff @(posedge clk) begin
    alloc_set <= miss_set;
    alloc_tag <= c2_place[miss_bank].tag;
    alloc_way <= miss_way;
  end

  // requests go straight into the crossing FIFO so that full is never stale
  assign req_wr_en = allocate || (reissuing && !req_full && !frame_start);

  always_comb
    if (reissuing) req_wr_data = {epoch, reissue_id, 9'd0, miss_base[reissue_id]};
    else           req_wr_data = {epoch, miss_id, 9'd0, c2_place[miss_bank].base};

  // latency FIFO: sample in block RAM, ways and fetch flag beside it
  typedef struct packed {
    logic       fetch;
    logic [3:0] way;
  } park_t;

  (* ram_style = "block" *)
  proj_sample_t park_sample [FIFO_DEPTH];
  park_t        park_flags  [FIFO_DEPTH];
  park_t        enter_flags;

  always_comb begin
    enter_flags.fetch = c2_fetch;
    for (int b = 0; b < BANKS; b++) enter_flags.way[b] = c2_hit[b][1];
  end

  always_ff @(posedge clk)
    if (enter) begin
      park_sample[wr_ptr[FIFO_BITS-1:0]] <= c2;
      park_flags[wr_ptr[FIFO_BITS-1:0]]  <= enter_flags;
    end

  // head stages: B0 is the memory output, B1 has its slots worked out
  logic         b0_valid, b1_valid, load_b0, load_b1, pop;
  seq_t         fetch_ptr;
  proj_sample_t b0, b1;
  park_t        b0_flags, b0_flags_q;
  logic         b1_fetch;
  slot_t [BANKS-1:0]      b1_slot;
  logic [BANKS-1:0][3:0]  b1_offset;
  logic         b1_ready;

  always_comb begin
    b1_ready = 1'b1;
    for (int b = 0; b < BANKS; b++)
      if (!ready[b1_slot[b]]) b1_ready = 1'b0;
  end

  logic [FIFO_BITS:0] void_left;
  logic               b1_void;

  assign b1_void = void_left != '0;
  assign pop     = b1_valid && (!b1_fetch || b1_ready || b1_void) && !frame_start;
  assign load_b1 = b0_valid && (!b1_valid || pop);
  assign load_b0 = fetch_ptr != wr_ptr && (!b0_valid || load_b1);

  always_ff @(posedge clk) begin
    if (load_b0) begin
      b0         <= park_sample[fetch_ptr[FIFO_BITS-1:0]];
      b0_flags_q <= park_flags[fetch_ptr[FIFO_BITS-1:0]];
    end
    if (load_b1) begin
      b1       <= b0;
      b1_fetch <= b0_flags.fetch;
      for (int b = 0; b < BANKS; b++) begin
        b1_slot[b]   <= {place_of(b0, b).set, b0_flags.way[b]};
        b1_offset[b] <= place_of(b0, b).offset;
      end
    end
  end
  assign b0_flags = b0_flags_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      fetch_ptr <= '0;
      b0_valid  <= 1'b0;
      b1_valid  <= 1'b0;
      void_left <= '0;
    end else begin
      if (frame_start) void_left <= wr_ptr - rd_ptr;
      else if (pop && b1_void) void_left <= void_left - 1'b1;
      if (enter)   wr_ptr    <= wr_ptr + 1'b1;
      if (pop)     rd_ptr    <= rd_ptr + 1'b1;
      if (load_b0) fetch_ptr <= fetch_ptr + 1'b1;
      if (load_b0)      b0_valid <= 1'b1;
      else if (load_b1) b0_valid <= 1'b0;
      if (load_b1)  b1_valid <= 1'b1;
      else if (pop) b1_valid <= 1'b0;
    end

  // fill port
  typedef enum logic [1:0] {FILL_IDLE, FILL_RECEIVE, FILL_DROP} fill_state_t;

  fill_state_t fill_state;
  logic        fill_q;
  logic [35:0] fill_word;
  logic [1:0]  fill_id;
  slot_t       fill_slot;
  logic [5:0]  fill_count;
  logic        fill_write, fill_done;

  assign fill_rd_en   = !fill_empty;
  assign restart_seen = fill_q && fill_word[35:34] == 2'b11;
  assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35];
  assign fill_done    = fill_write && fill_count == 6'd63 && !frame_start;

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
        if (fill_word[31:28] == epoch && miss_busy[fill_word[27:26]]) begin
          fill_state <= FILL_RECEIVE;
          fill_id    <= fill_word[27:26];
          fill_slot  <= miss_slot[fill_word[27:26]];
        end else begin
          fill_state <= FILL_DROP;
        end
      end else if (fill_write) begin
        fill_count <= fill_count + 1'b1;
        if (fill_count == 6'd63) fill_state <= FILL_IDLE;
      end
    end

  // data banks, word k of a tile is line k/8, word column k%8
  logic [BANKS-1:0][31:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : data_bank
    (* ram_style = "block" *)
    logic [31:0] memory [SLOTS * 16];

    always_ff @(posedge clk)
      if (fill_write && fill_count[3] == b[1] && fill_count[0] == b[0])
        memory[{fill_slot, fill_count[5:4], fill_count[2:1]}] <= fill_word[31:0];

    always_ff @(posedge clk)
      bank_data[b] <= memory[{b1_slot[b], b1_offset[b]}];
  end

  // miss slots and tables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      miss_busy <= '0;
      reissue   <= '0;
      valid     <= '0;
      ready     <= '0;
      pin0      <= '0;
      pin1      <= '0;
      gen       <= 1'b0;
      gen_start <= '0;
      victim    <= '0;
    end else if (frame_start) begin
      miss_busy <= '0;
      reissue   <= '0;
      valid     <= '0;
      ready     <= '0;
      pin0      <= '0;
      pin1      <= '0;
      gen       <= 1'b0;
      gen_start <= wr_ptr;
      victim    <= '0;
    end else begin
      if (allocate) begin
        miss_busy[miss_id]  <= 1'b1;
        valid[{miss_set, miss_way}] <= 1'b1;
        ready[{miss_set, miss_way}] <= 1'b0;
        victim[miss_set]    <= !miss_way;
      end
      if (fill_done) begin
        ready[fill_slot]  <= 1'b1;
        miss_busy[fill_id] <= 1'b0;
      end
      if (restart_seen)
        reissue <= miss_busy;
      else if (reissuing && !req_full)
        reissue[reissue_id] <= 1'b0;

      // pin generations turn over once the older one has left the FIFO
      if (rd_ptr == gen_start) begin
        gen       <= !gen;
        gen_start <= wr_ptr;
        if (gen) pin0 <= '0;
        else     pin1 <= '0;
      end
      if (enter && c2_fetch)
        for (int b = 0; b < BANKS; b++)
          if ((rd_ptr == gen_start) != gen) pin1[{c2_place[b].set, c2_hit[b][1]}] <= 1'b1;
          else                              pin0[{c2_place[b].set, c2_hit[b][1]}] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (allocate) begin
      miss_slot[miss_id] <= {miss_set, miss_way};
      miss_base[miss_id] <= c2_place[miss_bank].base;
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
    d1       <= b1;
    d1_fetch <= b1_fetch && !b1_void;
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

  assign stall = (b1_valid && b1_fetch && !b1_ready) || (c2_valid && missing && !allocate);

  // frame_tag is not needed here: the epoch also steps on resets
  logic unused;
  assign unused = ^{frame_tag, fill_word[33:32], fill_word[25:0]};


endmodule
