// tile_server alone, against a reference model of its pick rule and fill order
`timescale 1ns / 1ps
module tb_tile_server;
  import svm_pkg::*;

  localparam int TILES_MIN   = 20000;
  localparam int FULL_MARGIN = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam real RATE_LIMIT = 8.1;

  logic clk = 0, por_n = 0, rst_n = 0;

  always #4.0 clk = !clk;

  logic [3:0]       req_empty = '1, req_rd_en, fill_wr_en, fill_full = '0, lane_urgent = '0;
  logic [3:0][35:0] req_data = '0;
  logic [3:0][71:0] fill_data;
  logic             rd_req, rsp_valid = 0, rsp_perr = 0;
  logic [20:0]      rd_addr;
  logic [31:0]      rsp_data = '0;
  logic             swap = 0;
  logic [7:0]       frame_no = 0;

  tile_server dut (
    .clk, .por_n, .rst_n, .req_empty, .req_rd_en, .req_data, .lane_urgent,
    .fill_wr_en, .fill_data, .fill_full,
    .rd_req, .rd_addr, .rsp_valid, .rsp_data, .rsp_perr,
    .swap, .frame_no
  );

  // memory contents, with a salt that changes at every reset
  int unsigned salt = 1;

  function automatic logic [32:0] memory_word(input logic [20:0] address);
    logic [31:0] x;
    x = {11'd0, address} * 32'h9E3779B1 ^ salt * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'hC2B2AE3D;
    return {x[31:28] == 4'd0, x ^ (x >> 13)};
  endfunction

  // word k of a tile is word k % 2 of tile line k / 2
  function automatic logic [20:0] word_address(input logic [20:0] base, input int k);
    return base + 21'((k / 2) * ROW_STRIDE + k % 2);
  endfunction

  function automatic logic [35:0] fill_word(input logic [20:0] base, input int k);
    logic [32:0] word;
    word = memory_word(word_address(base, k));
    return {1'b0, word[32], 2'b00, word[31:0]};
  endfunction

  // The pick rule. A head counts as urgent by its own flag or by its lane's
  // level. With no lane served since the reset, any candidate is allowed.
  typedef struct packed {
    logic [3:0] waiting;
    logic [3:0] flagged;
    logic [3:0] level;
  } heads_t;

  function automatic logic [3:0] rule_pick(input heads_t heads, input bit known, input int last);
    logic [3:0] urgent, candidates;
    urgent     = heads.waiting & (heads.flagged | heads.level);
    candidates = urgent != '0 ? urgent : heads.waiting;
    if (!known || candidates == '0) return candidates;
    for (int step = 1; step <= 4; step++)
      if (candidates[(last + step) % 4]) return 4'b0001 << ((last + step) % 4);
    return '0;
  endfunction

  // model state, an expected entry's pair is -1 for a header
  typedef struct {
    logic [71:0] entry;
    int          pair;
  } entry_t;

  logic [35:0] fifo [4][$];
  logic [35:0] held [4][$];
  entry_t      expected [4][$];
  logic [71:0] received [4][$];
  bit          restart_due [4];
  bit          in_fill [4];
  int          data_entries [4];
  bit          resync [4];
  int          full_run [4];
  int          read_due [$];
  logic [20:0] read_address [$];

  // tiles whose reads have started and whose last pair has not been written
  int          open_tiles [4];

  bit          reading = 0, known_last = 0;
  int          read_index = 0, last_lane = 0, words_in_flight = 0;
  logic [20:0] read_base;
  logic [3:0]  allowed = '0;
  bit          level_over_none_all [4], level_with_flagged_all [4];
  heads_t      heads_before = '0;

  int cycle = 0, errors = 0, tiles = 0, fills = 0, resets = 0, reads = 0, last_start = 0;
  int contested = 0, all_four = 0, urgent_first = 0, alone = 0, overlapped = 0, back_to_back = 0;
  int level_over_none = 0, level_with_flagged = 0, overlap_resets = 0, in_flight_peak = 0;
  int pair_entries = 0, parity_low = 0, parity_high = 0;

  // A check can fire on every tile, so only the first errors of each are
  // shown. The check is told by its message without the figures.
  int shown [string];

  function automatic string check_of(input string text);
    /*verilator no_inline_task*/
    string check;
    check = "";
    for (int i = 0; i < text.len() && check.len() < 24; i++)
      if (text[i] < "0" || text[i] > "9") check = {check, text.substr(i, i)};
    return check;
  endfunction

  function automatic void fail(input string text);
    string check;
    check = check_of(text);
    errors++;
    shown[check] = shown.exists(check) ? shown[check] + 1 : 1;
    if (shown[check] <= 5) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // traffic settings, changed by the phases
  logic [3:0] active = '0;
  int         depth = 0, sparse = 0, urgent_percent = 0, full_percent = 0, latency = 10;
  int         level_percent = 0;
  logic [3:0] unflagged = '0;
  bit         burst = 0;

  // The tile column is lane modulo 4, so bits 2:1 of the first read name the lane.
  function automatic logic [35:0] new_request(input int l);
    logic [20:0] base;
    int tx, ty;
    tx   = 4 * $urandom_range(79) + l;
    ty   = $urandom_range(199);
    base = 21'($urandom_range(3) * 2 ** 19 + ty * 4 * ROW_STRIDE + tx * 2);
    return {4'($urandom), 3'($urandom), 7'd0, !unflagged[l] && $urandom_range(99) < urgent_percent, base};
  endfunction

  function automatic void flush();
    for (int l = 0; l < 4; l++) begin
      fifo[l].delete();
      held[l].delete();
      expected[l].delete();
      received[l].delete();
      restart_due[l]  = 1;
      in_fill[l]      = 0;
      data_entries[l] = 0;
      resync[l]       = 0;
      open_tiles[l]   = 0;
    end
    read_due.delete();
    read_address.delete();
    reading                = 0;
    known_last             = 0;
    allowed                = '0;
    level_over_none_all    = '{default: 1};
    level_with_flagged_all = '{default: 1};
    heads_before           = '0;
    words_in_flight        = 0;
  endfunction

  // a lane urgent by its level alone, against the other waiting lanes
  function automatic bit level_only(input heads_t heads, input int l, input bit flagged_other);
    logic [3:0] others;
    if (heads.waiting == '0) return 1;
    others = heads.waiting & ~(4'b0001 << l);
    if (flagged_other) others &= heads.flagged;
    else               others &= ~heads.flagged & ~heads.level;
    return heads.waiting[l] && !heads.flagged[l] && heads.level[l] && others != '0;
  endfunction

  function automatic int tiles_open();
    int n = 0;
    for (int l = 0; l < 4; l++) n += open_tiles[l];
    return n;
  endfunction

  // The next tile may be chosen from the heads of any cycle since the
  // current tile's first read, so every choice allowed in that window counts.
  function automatic void start_tile();
    int l;
    logic [3:0] waiting, urgent;
    l       = int'(rd_addr[2:1]);
    waiting = heads_before.waiting;
    urgent  = waiting & (heads_before.flagged | heads_before.level);
    reading    = 1;
    read_index = 1;
    read_base  = rd_addr;
    if (held[l].size() == 0 || restart_due[l] || held[l][0][20:0] != rd_addr) begin
      fail($sformatf("read of %h starts no waiting request", rd_addr));
      return;
    end
    if (!allowed[l])
      fail($sformatf("lane %0d served, the rule allows %b (cycle before: waiting %b, flagged %b, level %b; last lane %0d)",
                     l, allowed, heads_before.waiting, heads_before.flagged, heads_before.level, last_lane));
    if ($countones(waiting) > 1) contested++;
    if (waiting == 4'b1111) all_four++;
    if (urgent != '0 && urgent != waiting && urgent[l]) urgent_first++;
    if ($countones(waiting) == 1) alone++;
    if (level_over_none_all[l] && level_only(heads_before, l, 0)) level_over_none++;
    if (level_with_flagged_all[l] && level_only(heads_before, l, 1)) level_with_flagged++;
    if (tiles_open() != 0) overlapped++;
    if (last_start == cycle - 8) back_to_back++;
    last_start = cycle;

    expected[l].push_back('{{36'd0, 2'b10, 2'b00, held[l][0][35:32], held[l][0][31:29], 25'd0}, -1});
    for (int j = 0; j < 4; j++)
      expected[l].push_back('{{fill_word(rd_addr, 2 * j + 1), fill_word(rd_addr, 2 * j)}, j});
    void'(held[l].pop_front());
    open_tiles[l]++;
    last_lane  = l;
    known_last = 1;
    tiles++;
  endfunction

  // Entry shape, checked before the contents. A fill is a header and exactly
  // 4 pairs, so a header inside a fill or a fifth pair is caught here.
  function automatic void check_shape(input int l, input logic [71:0] entry);
    if (entry[35:34] == 2'b10) begin
      if (in_fill[l] && data_entries[l] != 4)
        fail($sformatf("lane %0d: header between a tile's pairs, after %0d of 4", l, data_entries[l]));
      if (entry[71:36] != '0)
        fail($sformatf("lane %0d: bits 71:36 of a header are %h, not zero", l, entry[71:36]));
      in_fill[l]      = 1;
      data_entries[l] = 0;
      words_in_flight--;
    end else begin
      if (!in_fill[l]) fail($sformatf("lane %0d: pair entry %h without a header", l, entry));
      data_entries[l]++;
      if (data_entries[l] == 5)
        fail($sformatf("lane %0d: fill of more than 4 pair entries", l));
      words_in_flight -= data_entries[l] == 1 ? 1 : 2;
      if (data_entries[l] == 4 && open_tiles[l] != 0) open_tiles[l]--;
    end
  endfunction

  function automatic void mismatch(input int l, input logic [71:0] got, input entry_t want);
    logic [71:0] difference;
    difference = got ^ want.entry;
    if (want.pair < 0 && got[35:34] != 2'b10 && expected[l].size() != 0 && got == expected[l][0].entry)
      fail($sformatf("lane %0d: pair 0 of a tile written before its header, a header between a tile's pairs", l));
    else if (want.pair >= 0 && got[35:34] == 2'b10)
      fail($sformatf("lane %0d: header where pair %0d was due, a header between a tile's pairs", l, want.pair));
    else if (want.pair >= 0 && got == {want.entry[35:0], want.entry[71:36]})
      fail($sformatf("lane %0d: halves of words %0d and %0d swapped", l, 2 * want.pair, 2 * want.pair + 1));
    else if (want.pair >= 0 && (got[71:36] == want.entry[35:0] || got[35:0] == want.entry[71:36]))
      fail($sformatf("lane %0d: word %0d in the wrong half, pairs out of step", l, 2 * want.pair));
    else if (want.pair >= 0 && (difference == 72'd1 << 34 || difference == 72'd1 << 70))
      fail($sformatf("lane %0d: parity bit of word %0d is %b", l, 2 * want.pair + int'(difference[70]),
                     difference[70] ? got[70] : got[34]));
    else
      fail($sformatf("lane %0d: fill entry %h, expected %h (%s)", l, got, want.entry,
                     want.pair < 0 ? "header" : $sformatf("pair %0d", want.pair)));
  endfunction

  // After a mismatch both sides skip to their next header, so that one fault
  // gives one error a tile.
  function automatic void compare_entries(input int l);
    while (received[l].size() != 0 && expected[l].size() != 0) begin
      logic [71:0] got;
      entry_t      want;
      got  = received[l][0];
      want = expected[l][0];
      if (resync[l] && !(got[35:34] == 2'b10 && want.pair < 0)) begin
        if (got[35:34] != 2'b10) void'(received[l].pop_front());
        if (want.pair >= 0) void'(expected[l].pop_front());
        continue;
      end
      resync[l] = 0;
      void'(received[l].pop_front());
      void'(expected[l].pop_front());

      if (got != want.entry) begin
        mismatch(l, got, want);
        resync[l] = 1;
      end else if (want.pair < 0) begin
        fills++;
      end else begin
        pair_entries++;
        parity_low  += int'(got[34]);
        parity_high += int'(got[70]);
      end
    end
  endfunction

  // A level is held for tens to thousands of cycles, or redrawn in every
  // cycle for a while.
  int level_hold [4] = '{default: 0};
  bit level_flicker [4];

  always @(posedge clk) begin
    logic [3:0] idle;
    heads_t heads;
    cycle++;

    if (!rst_n) begin
      if (req_rd_en != '0 || fill_wr_en != '0 || rd_req) fail("transfer during reset");
      flush();
    end else begin
      // requests taken from the FIFO models
      for (int l = 0; l < 4; l++)
        if (req_rd_en[l]) begin
          if (req_empty[l] || fifo[l].size() == 0) fail($sformatf("lane %0d: read of an empty request FIFO", l));
          else held[l].push_back(fifo[l].pop_front());
        end

      // fill writes, the restart word first after every reset
      for (int l = 0; l < 4; l++) begin
        full_run[l] = fill_full[l] ? full_run[l] + 1 : 0;
        if (fill_wr_en[l]) begin
          if (full_run[l] > FULL_MARGIN - 2)
            fail($sformatf("lane %0d: fill write %0d cycles after full rose", l, full_run[l]));
          if (restart_due[l]) begin
            if (fill_data[l] != {36'd0, 2'b11, 34'd0}) fail($sformatf("lane %0d: %h before the restart word", l, fill_data[l]));
            restart_due[l] = 0;
          end else if (fill_data[l][35:34] == 2'b11) begin
            fail($sformatf("lane %0d: second restart word", l));
          end else begin
            check_shape(l, fill_data[l]);
            received[l].push_back(fill_data[l]);
          end
        end
        compare_entries(l);
        if (received[l].size() > 5)
          fail($sformatf("lane %0d: fill entry %h with no tile started", l, received[l].pop_front()));
      end

      // tile reads, a tile's 8 words in line order
      if (rd_req) begin
        reads++;
        words_in_flight++;
        read_due.push_back(cycle + latency);
        read_address.push_back(rd_addr);
        if (!reading) begin
          start_tile();
          allowed                = '0;
          level_over_none_all    = '{default: 1};
          level_with_flagged_all = '{default: 1};
        end else begin
          if (rd_addr != word_address(read_base, read_index))
            fail($sformatf("read %0d of tile %h at %h", read_index, read_base, rd_addr));
          read_index++;
        end
        if (read_index == 8) reading = 0;
      end
      if (words_in_flight > in_flight_peak) in_flight_peak = words_in_flight;
      if (words_in_flight > QUEUE_DEPTH + 2)
        fail($sformatf("%0d words read and not written, more than %0d words in flight", words_in_flight, QUEUE_DEPTH));

      // A lane waits from the cycle its request leaves the FIFO model, and its
      // level is the one the server saw in the cycle that ends now.
      for (int l = 0; l < 4; l++) begin
        heads.waiting[l] = held[l].size() != 0 && !restart_due[l];
        heads.flagged[l] = heads.waiting[l] && held[l][0][21];
      end
      heads.level = lane_urgent;

      allowed |= rule_pick(heads, known_last, last_lane);
      for (int l = 0; l < 4; l++) begin
        if (heads.waiting != '0 && !level_only(heads, l, 0)) level_over_none_all[l] = 0;
        if (heads.waiting != '0 && !level_only(heads, l, 1)) level_with_flagged_all[l] = 0;
      end
      heads_before  = heads;
    end

    // read port
    rsp_valid <= 1'b0;
    if (read_due.size() != 0 && read_due[0] == cycle + 1) begin
      logic [32:0] word;
      word = memory_word(read_address.pop_front());
      void'(read_due.pop_front());
      rsp_valid <= 1'b1;
      rsp_data  <= word[31:0];
      rsp_perr  <= word[32];
    end

    // request traffic, a burst starts on every active lane at once
    for (int l = 0; l < 4; l++) idle[l] = active[l] && fifo[l].size() == 0 && held[l].size() == 0;
    if (rst_n)
      for (int l = 0; l < 4; l++)
        if (active[l]) begin
          if (burst) begin
            if (idle == active) repeat ($urandom_range(1, 6)) fifo[l].push_back(new_request(l));
          end else if (sparse != 0) begin
            if ($urandom_range(sparse - 1) == 0) fifo[l].push_back(new_request(l));
          end else if (fifo[l].size() < depth) begin
            fifo[l].push_back(new_request(l));
          end
        end
    for (int l = 0; l < 4; l++) begin
      req_empty[l] <= !rst_n || fifo[l].size() == 0;
      req_data[l]  <= fifo[l].size() != 0 ? fifo[l][0] : 36'(0);
      if (full_percent == 0)            fill_full[l] <= 1'b0;
      else if ($urandom_range(15) == 0) fill_full[l] <= $urandom_range(99) < full_percent;
    end

    // lane levels
    for (int l = 0; l < 4; l++)
      if (level_hold[l] == 0) begin
        int draw;
        draw             = $urandom_range(99);
        level_flicker[l] = draw < 10;
        level_hold[l]    = draw < 10 ? $urandom_range(20, 200) : draw < 55 ? $urandom_range(10, 99) :
                           draw < 90 ? $urandom_range(100, 999) : $urandom_range(1000, 3000);
        lane_urgent[l]  <= $urandom_range(99) < level_percent;
      end else begin
        level_hold[l]--;
        if (level_flicker[l]) lane_urgent[l] <= level_percent != 0 && $urandom_range(1) != 0;
      end

    // the server takes no action on a swap
    swap <= $urandom_range(499) == 0;
    if (swap) frame_no <= frame_no + 1'b1;
  end

  // phases
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic phase(input string name, input int count, input logic [3:0] lanes, input int queued,
                       input bit bursts, input int one_in, input int urgent_share, input int full_share,
                       input int level_share);
    int first_tile, first_error, limit;
    first_tile     = tiles;
    first_error    = errors;
    active         = lanes;
    depth          = queued;
    burst          = bursts;
    sparse         = one_in;
    urgent_percent = urgent_share;
    full_percent   = full_share;
    level_percent  = level_share;
    level_hold     = '{default: 0};
    limit          = cycle + 400 * count + 10000;
    while (tiles - first_tile < count && cycle < limit) cycles(1);
    if (tiles - first_tile < count) fail($sformatf("%s: only %0d tiles", name, tiles - first_tile));
    $display("%s %s: %0d tiles", errors == first_error ? "PASS" : "FAIL", name, tiles - first_tile);
  endtask

  // Cycles a tile while the given lanes always have a request waiting, from
  // the first read of one tile to the first read of the tile count later.
  // The race model reads at 75% of this rate.
  task automatic rate(input string name, input logic [3:0] lanes, input int count);
    int first_tile, first_cycle, limit, span;
    real per_tile;
    active         = lanes;
    depth          = 3;
    burst          = 0;
    sparse         = 0;
    urgent_percent = 30;
    full_percent   = 0;
    level_percent  = 30;
    cycles(100);
    first_tile = tiles;
    limit      = cycle + 1000;
    while (tiles == first_tile && cycle < limit) cycles(1);
    first_tile  = tiles;
    first_cycle = last_start;
    limit       = cycle + 20 * count;
    while (tiles - first_tile < count && cycle < limit) cycles(1);
    span     = last_start - first_cycle;
    per_tile = real'(span) / (tiles - first_tile);
    if (tiles - first_tile < count)
      fail($sformatf("cycles a tile with %s: only %0d of %0d tiles in %0d cycles", name, tiles - first_tile, count, 20 * count));
    else if (per_tile > RATE_LIMIT)
      fail($sformatf("cycles a tile with %s: %0.3f, above %0.1f", name, per_tile, RATE_LIMIT));
    $display("%s cycles a tile with %s: %0.3f (%0d tiles in %0d cycles, read latency %0d)",
             tiles - first_tile >= count && per_tile <= RATE_LIMIT ? "PASS" : "FAIL",
             name, per_tile, tiles - first_tile, span, latency);
  endtask

  task automatic drain();
    active       = '0;
    full_percent = 0;
    for (int i = 0; i < 5000; i++) begin
      bit busy;
      busy = reading || read_due.size() != 0;
      for (int l = 0; l < 4; l++)
        busy |= fifo[l].size() != 0 || held[l].size() != 0 || expected[l].size() != 0 ||
                received[l].size() != 0 || restart_due[l];
      if (!busy) return;
      cycles(1);
    end
    fail("requests or fill words left after the drain");
  endtask

  task automatic server_reset(input int length);
    @(negedge clk) rst_n = 0;
    resets++;
    if (tiles_open() >= 2) overlap_resets++;
    salt++;
    cycles(length);
    @(negedge clk) rst_n = 1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("latency=%d", latency)) latency = 10;
    void'($urandom(seed));
    $display("tile_server: seed %0d, read latency %0d", seed, latency);

    #20 por_n = 1;
    #40 @(negedge clk) rst_n = 1;
    cycles(10);

    phase("all lanes, half urgent", 4000, 4'b1111, 3, 0, 0, 50, 0, 30);
    phase("all lanes, few urgent, fill full", 3000, 4'b1111, 3, 0, 0, 10, 30, 20);
    phase("all lanes, all urgent", 2000, 4'b1111, 2, 0, 0, 100, 10, 50);
    phase("all lanes, none urgent", 2000, 4'b1111, 2, 0, 0, 0, 10, 0);
    phase("all lanes, levels only", 2000, 4'b1111, 3, 0, 0, 0, 20, 40);
    unflagged = 4'b0100;
    phase("lane 2 urgent by level alone", 2000, 4'b1111, 3, 0, 0, 50, 20, 60);
    unflagged = '0;
    phase("bursts on all lanes", 3000, 4'b1111, 0, 1, 0, 40, 20, 30);
    drain();
    rate("every lane waiting", 4'b1111, 2000);
    drain();
    rate("lanes 2 and 3 alone", 4'b1100, 2000);
    drain();
    for (int l = 0; l < 4; l++) begin
      phase($sformatf("lane %0d alone", l), 600, 4'b0001 << l, 2, 0, 0, 50, 20, 50);
      drain();
    end
    phase("sparse traffic", 1500, 4'b1111, 0, 0, 90, 30, 20, 30);
    phase("lanes 1 and 3", 1500, 4'b1010, 2, 0, 0, 30, 20, 40);
    phase("fill FIFOs mostly full", 1000, 4'b1111, 3, 0, 0, 50, 85, 30);
    drain();

    // resets of the server in mid-traffic, traffic from the first cycle after
    active         = 4'b1111;
    depth          = 3;
    urgent_percent = 40;
    full_percent   = 30;
    level_percent  = 30;
    for (int group = 0; group < 5; group++) begin
      int first_tile, first_error;
      first_tile  = tiles;
      first_error = errors;
      repeat (8) begin
        cycles($urandom_range(30, 1500));
        server_reset($urandom_range(1, 20));
      end
      $display("%s resets %0d to %0d in mid-traffic: %0d tiles", errors == first_error ? "PASS" : "FAIL",
               8 * group + 1, 8 * group + 8, tiles - first_tile);
    end
    phase("after the last reset", 500, 4'b1111, 3, 0, 0, 40, 30, 30);
    drain();

    if (tiles < TILES_MIN) fail($sformatf("%0d tiles, fewer than %0d", tiles, TILES_MIN));
    if (contested == 0 || all_four == 0 || urgent_first == 0 || alone == 0)
      fail("a pick case was never seen");
    if (level_over_none == 0 || level_with_flagged == 0)
      fail("a pick by level was never seen");
    if (pair_entries == 0 || parity_low == 0 || parity_high == 0)
      fail("a pair entry with a parity error in each half was never seen");
    if (overlapped == 0 || overlap_resets == 0)
      fail("no tile started, or no reset fell, while an earlier tile's pairs were still due");
    $display("tiles %0d, fills checked %0d, resets %0d (%0d with two tiles open); picks with two or more lanes waiting %0d, four %0d, urgent over waiting %0d, one lane %0d",
             tiles, fills, resets, overlap_resets, contested, all_four, urgent_first, alone);
    $display("picks of a lane urgent by level alone: over a lane with no urgency %0d, beside a flagged lane %0d",
             level_over_none, level_with_flagged);
    $display("tiles started right after the last read of the one before %0d, while another tile's pairs were due %0d; most words in flight %0d",
             back_to_back, overlapped, in_flight_peak);
    $display("pair entries %0d, parity errors %0d in bits 35:0 and %0d in bits 71:36",
             pair_entries, parity_low, parity_high);
    if (errors != 0) begin
      $display("FAIL tile_server: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tile_server");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tile_server: time-out");
    $fatal(1);
  end

endmodule
