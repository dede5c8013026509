// Two or four lanes' tile caches, their crossing FIFOs and the tile server on a bank model
`timescale 1ns / 1ps
module tb_tile_cache #(
  parameter int LANES = 2
);
  import svm_pkg::*;

  localparam int LATENCY = 7;

  logic warp_clk = 0, sram_clk = 0;
  logic warp_por_n = 0, warp_rst_n = 0, sram_por_n = 0, sram_rst_n = 0;

  always #5.55 warp_clk = !warp_clk;
  always #4.0  sram_clk = !sram_clk;

  // bank contents: a word depends on its address, the frame and nothing else
  int unsigned bank_frame = 0;

  function automatic logic [31:0] image_word(input int unsigned frame, input int unsigned address);
    logic [31:0] x;
    x = address * 32'h9E3779B1 ^ (frame + 1) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    return x * 32'hC2B2AE3D;
  endfunction

  // lane side
  logic [3:0]   cam_valid = 4'b1011;
  logic         frame_start = 0;
  logic [3:0]   frame_tag = 0;
  logic         in_valid [LANES];
  logic         in_ready [LANES];
  proj_sample_t in_sample [LANES];
  logic         out_valid [LANES];
  tap_sample_t  out_sample [LANES];
  logic         stall [LANES];
  logic         need_known [LANES];
  logic [7:0]   need_strip [LANES];
  logic         report = 0;
  int           rule_errors [LANES];
  logic [14:0]  rules_covered [LANES];

  logic [3:0]        req_empty, req_rd_en, fill_wr_en, fill_full;
  logic [3:0][35:0]  req_data;
  logic [3:0][71:0]  fill_data;
  logic [3:0]        lane_urgent, urgent_sram;

  logic        rd_req, rsp_valid, rsp_perr;
  logic [20:0] rd_addr;
  logic [31:0] rsp_data;

  logic [1:0] taps_read [LANES];
  int         pair_entries [LANES], fill_entries [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        req_wr_en, req_full, fill_rd_en, fill_empty;
    logic [35:0] req_wr_data;
    logic [71:0] fill_rd_data, fill_entry;

    tile_cache cache (
      .clk(warp_clk), .por_n(warp_por_n), .rst_n(warp_rst_n),
      .frame_start, .frame_tag, .cam_valid, .need_known(need_known[l]), .need_strip(need_strip[l]),
      .in_valid(in_valid[l]), .in_ready(in_ready[l]), .in_sample(in_sample[l]),
      .out_valid(out_valid[l]), .out_sample(out_sample[l]),
      .req_wr_en, .req_wr_data, .req_full,
      .fill_rd_en, .fill_rd_data, .fill_empty,
      .stall(stall[l]), .urgent(lane_urgent[l])
    );

    assign taps_read[l] = 2'(cache.d1_valid) + 2'(cache.d2_valid);

    rule_check rules (
      .clk(warp_clk), .rst_n(warp_rst_n), .frame_start,
      .need_known(need_known[l]), .need_strip(need_strip[l]),
      .req_wr_en, .req_wr_data, .allocate(cache.allocate), .miss_busy(cache.miss_busy),
      .sample_valid(cache.c2_valid), .sample_line(cache.c2.line), .level(lane_urgent[l]),
      .victim_way(cache.pick_way), .pinned(cache.pinned),
      .enter(cache.enter), .enter_fetch(cache.c2_fetch), .enter_sample(cache.c2),
      .report, .errors(rule_errors[l]), .covered(rules_covered[l])
    );

    cdc_fifo request (
      .wr_clk(warp_clk), .wr_rst_n(warp_rst_n), .wr_en(req_wr_en), .wr_data(req_wr_data), .wr_full(req_full),
      .rd_clk(sram_clk), .rd_rst_n(sram_rst_n), .rd_en(req_rd_en[l]), .rd_data(req_data[l]), .rd_empty(req_empty[l])
    );

    // fill FIFO as in svm_top
    cdc_fifo #(.WIDTH(72)) fill (
      .wr_clk(sram_clk), .wr_rst_n(sram_rst_n), .wr_en(fill_wr_en[l]), .wr_data(fill_entry),
      .wr_full(fill_full[l]),
      .rd_clk(warp_clk), .rd_rst_n(warp_rst_n), .rd_en(fill_rd_en), .rd_data(fill_rd_data),
      .rd_empty(fill_empty)
    );

    // The server sends bits 71:70 of a pair only as 00 or 01 (odd word's
    // parity error). Half the pairs get 10 or 11 here, which the lane must
    // take as data like any other pair.
    logic [1:0] odd_kind = 2'b00;

    always @(posedge sram_clk)
      odd_kind <= 2'($urandom_range(3));

    always_comb begin
      fill_entry = fill_data[l];
      if (!fill_data[l][35] && odd_kind[1]) fill_entry[71:70] = odd_kind;
    end

    initial begin
      pair_entries[l] = 0;
      fill_entries[l] = 0;
    end

    always @(posedge warp_clk)
      if (warp_rst_n && fill_rd_en && !fill_empty) begin
        fill_entries[l]++;
        if (fill_rd_data[71:36] != '0) pair_entries[l]++;
      end
  end

  for (genvar l = LANES; l < 4; l++) begin : idle_lane
    assign req_empty[l] = 1'b1;
    assign req_data[l]  = '0;
    assign fill_full[l] = 1'b0;
    assign lane_urgent[l] = 1'b0;
  end

  cdc_sync #(.WIDTH(4)) urgent_to_sram (.clk(sram_clk), .d(lane_urgent), .q(urgent_sram));

  tile_server server (
    .clk(sram_clk), .por_n(sram_por_n), .rst_n(sram_rst_n),
    .req_empty, .req_rd_en, .req_data, .lane_urgent(urgent_sram), .fill_wr_en, .fill_data, .fill_full,
    .rd_req, .rd_addr, .rsp_valid, .rsp_data, .rsp_perr,
    .swap(1'b0), .frame_no(8'd0)
  );

  // tile read port with a fixed latency, parity errors on every 97th word
  logic [LATENCY-1:0] pipe_valid;
  logic [20:0]        pipe_addr [LATENCY];

  always_ff @(posedge sram_clk or negedge sram_rst_n)
    if (!sram_rst_n) pipe_valid <= '0;
    else             pipe_valid <= {pipe_valid[LATENCY-2:0], rd_req};

  always_ff @(posedge sram_clk) begin
    pipe_addr[0] <= rd_addr;
    for (int i = 1; i < LATENCY; i++) pipe_addr[i] <= pipe_addr[i-1];
  end

  assign rsp_valid = pipe_valid[LATENCY-1];
  assign rsp_data  = image_word(bank_frame, 32'(pipe_addr[LATENCY-1]));
  assign rsp_perr  = pipe_addr[LATENCY-1] % 97 == 0;

  // Tiles at the server's ports: reads issued, and tiles whose last pair has
  // been written. The next tile's reads have begun before the last one's data
  // left when more than 8 reads lie past the written tiles.
  int server_reads = 0, server_tiles_written = 0, server_pairs [4];

  always @(posedge sram_clk)
    if (!sram_rst_n) begin
      server_reads         = 0;
      server_tiles_written = 0;
      server_pairs         = '{default: 0};
    end else begin
      if (rd_req) server_reads++;
      for (int l = 0; l < 4; l++)
        if (fill_wr_en[l] && fill_data[l][35:34] == 2'b10)
          server_pairs[l] = 0;
        else if (fill_wr_en[l] && !fill_data[l][35]) begin
          server_pairs[l]++;
          if (server_pairs[l] == 4) server_tiles_written++;
        end
    end

  function automatic bit tiles_overlap();
    return sram_rst_n && server_reads > 8 * (server_tiles_written + 1);
  endfunction

  // expected samples per lane
  typedef struct {
    proj_sample_t s;
    logic         fetch;
    logic         stale;
  } expect_t;

  expect_t expected [LANES][$];
  int      checked = 0, fetched = 0, errors = 0, idle_cycles [LANES];

  // tap alignments seen with right taps: ui and vi modulo 8, and at the
  // frame's last word column and last line
  bit      aligned [8][8], right_end [8], bottom_end [8], corner = 0;
  int      stall_cycles = 0;
  bit      expired = 0;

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
    if (shown[check] <= 5) $display("ERROR %s", text);
  endfunction

  function automatic logic [31:0] tap(input proj_sample_t s, input int dl, input int dw);
    int unsigned address;
    address = s.cam * 2 ** 19 + (s.vi + dl) * ROW_STRIDE + s.ui / 2 + dw;
    return image_word(bank_frame, address);
  endfunction

  always @(posedge warp_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (out_valid[l]) begin
        expect_t e;
        if (expected[l].size() == 0) begin
          $display("ERROR lane %0d: output with nothing expected", l);
          errors++;
        end else begin
          e = expected[l].pop_front();
          if (out_sample[l].s != e.s) begin
            $display("ERROR lane %0d: sample out of order, col %0d line %0d cam %0d", l,
                     out_sample[l].s.col, out_sample[l].s.line, out_sample[l].s.cam);
            errors++;
          end else if (e.fetch && !expired && !e.stale) begin
            if (out_sample[l].d00 != tap(e.s, 0, 0) || out_sample[l].d01 != tap(e.s, 0, 1) ||
                out_sample[l].d10 != tap(e.s, 1, 0) || out_sample[l].d11 != tap(e.s, 1, 1)) begin
              fail($sformatf("lane %0d: taps wrong at ui %0d vi %0d cam %0d", l,
                             e.s.ui, e.s.vi, e.s.cam));
            end else begin
              aligned[e.s.ui % 8][e.s.vi % 8] = 1;
              if (e.s.ui / 2 == 638) right_end[e.s.vi % 8] = 1;
              if (e.s.vi == 798) bottom_end[e.s.ui % 8] = 1;
              if (e.s.ui / 2 == 638 && e.s.vi == 798) corner = 1;
            end
          end else if (!e.fetch && {out_sample[l].d00, out_sample[l].d01,
                                    out_sample[l].d10, out_sample[l].d11} != '0) begin
            $display("ERROR lane %0d: pass-through sample with taps", l);
            errors++;
          end
          checked++;
          if (e.fetch) fetched++;
        end
      end
      if (in_valid[l] && in_ready[l])
        expected[l].push_back('{in_sample[l], in_sample[l].in_range && !in_sample[l].none &&
                                cam_valid[in_sample[l].cam], 1'b0});
      // Held samples come out after a frame start without taps, except those
      // that already read their banks and are in the two output stages.
      if (frame_start)
        foreach (expected[l][i])
          if (i >= taps_read[l]) expected[l][i].fetch = 1'b0;
          else                   expected[l][i].stale = 1'b1;
      if (!warp_rst_n) expected[l].delete();
      if (expected[l].size() != 0 && !out_valid[l]) idle_cycles[l]++;
      else idle_cycles[l] = 0;
      if (idle_cycles[l] > 3000) begin
        $display("ERROR lane %0d: no output for 3000 cycles with %0d samples waiting", l,
                 expected[l].size());
        if (l == 0)
          $display("lane 0: b2 %b fetch %b ready %b addresses %h %h %h %h busy %b reissue %b fill %0d c2 %b missing %b alloc %b stall %b epoch %0d req_full %b fill_empty %b",
            lane[0].cache.b2_valid, lane[0].cache.b2_fetch, !lane[0].cache.b2_wait,
            lane[0].cache.b2_address[0], lane[0].cache.b2_address[1], lane[0].cache.b2_address[2], lane[0].cache.b2_address[3],
            lane[0].cache.miss_busy, lane[0].cache.reissue, lane[0].cache.fill_state, lane[0].cache.c2_valid,
            lane[0].cache.missing, lane[0].cache.allocate, lane[0].cache.stall, lane[0].cache.epoch,
            lane[0].req_full, lane[0].fill_empty);
        $fatal(1);
      end
      if (stall[l]) stall_cycles++;
    end
  end

  // A tile held in two ways of its set shows as two hits at parking.
  for (genvar l = 0; l < LANES; l++) begin : one_way
    always @(posedge warp_clk)
      if (warp_rst_n && lane[l].cache.enter && lane[l].cache.c2_fetch)
        for (int k = 0; k < 4; k++)
          if ($countones(lane[l].cache.c2_hit[k]) > 1) begin
            $display("ERROR lane %0d: tile in two ways, class %0d set %0d", l, k,
                     lane[l].cache.c2_block[k].set);
            errors++;
          end
  end

  // Placement of every tile that a parking sample touches, fetching or not:
  // the class it falls in, and the set and tag that C2 holds for it, against
  // the model. A (class, set, tag) that two tiles share is an alias.
  bit probed [4][200][320];
  int owner [4][64][2048];
  int probed_tiles = 0;

  initial foreach (owner[k, set, tag]) owner[k][set][tag] = -1;

  for (genvar l = 0; l < LANES; l++) begin : placement
    always @(posedge warp_clk)
      if (warp_rst_n && lane[l].cache.enter) begin
        proj_sample_t s;
        int word, cam, tx, ty, k, set, tag, tile;
        bit used [4];
        s    = lane[l].cache.c2;
        cam  = int'(s.cam);
        word = int'(s.ui) / 2;
        used = '{default: 0};
        for (int dl = 0; dl < 2; dl++)
          for (int dw = 0; dw < 2; dw++) begin
            tx = (word + dw) / 2;
            ty = (int'(s.vi) + dl) / 4;
            k  = 2 * (ty % 2) + tx % 2;
            if (used[k] || tx >= 320 || ty >= 200) continue;
            used[k] = 1;
            set  = int'(lane[l].cache.c2_block[k].set);
            tag  = int'(lane[l].cache.c2_block[k].tag);
            tile = (cam * 200 + ty) * 320 + tx;
            if (set != (tx / 2 + 3 * (ty / 2) + 11 * cam) % 64)
              fail($sformatf("lane %0d: set of tile (cam %0d, tx %0d, ty %0d) is %0d, expected %0d", l, cam, tx, ty,
                             set, (tx / 2 + 3 * (ty / 2) + 11 * cam) % 64));
            if (tag != cam * 512 + ty / 2 * 4 + tx / 2 / 64)
              fail($sformatf("lane %0d: tag of tile (cam %0d, tx %0d, ty %0d) is %h, expected %h", l, cam, tx, ty,
                             tag, cam * 512 + ty / 2 * 4 + tx / 2 / 64));
            if (owner[k][set][tag] >= 0 && owner[k][set][tag] != tile)
              fail($sformatf("lane %0d: tiles (cam %0d, tx %0d, ty %0d) and (cam %0d, tx %0d, ty %0d) share class %0d, set %0d and tag %h",
                             l, cam, tx, ty, owner[k][set][tag] / 64000, owner[k][set][tag] % 320,
                             owner[k][set][tag] / 320 % 200, k, set, tag));
            owner[k][set][tag] = tile;
            if (!probed[cam][ty][tx]) probed_tiles++;
            probed[cam][ty][tx] = 1;
          end
        for (int c = 0; c < 4; c++)
          if (lane[l].cache.c2_block[c].used != used[c])
            fail($sformatf("lane %0d: class %0d %s at ui %0d vi %0d", l, c,
                           used[c] ? "not used" : "used", s.ui, s.vi));
      end
  end

  // Fill entries as the lane takes them. An entry is in fill_word while
  // fill_q is set, and the lane's fill_state, fill_count and epoch show what
  // it made of the entry a cycle later.
  localparam logic [1:0] IDLE = 2'd0, RECEIVE = 2'd1;

  int          fills_read_back [LANES], flagged_entries [LANES];
  int          flagged_written [LANES][1:3], flagged_fills [LANES][1:3];
  int          headerless_after_reset [LANES], old_headers_after_reset [LANES];
  logic [7:0]  busy_slots [LANES];
  logic [71:0] first_entry [LANES];
  bit          first_taken [LANES];
  bit          after_reset [LANES];

  for (genvar l = 0; l < LANES; l++) begin : fill_check
    logic [71:0] entry;
    logic [1:0]  state_before, count_before;
    logic [3:0]  epoch_before;
    bit          check_flagged = 0;
    logic [1:0]  kind_before;
    logic [3:1]  fill_flagged = '0, readback_flagged;
    bit          readback = 0;
    logic [9:0]  readback_slot;
    logic [20:0] readback_base;
    int unsigned readback_frame;

    assign entry         = lane[l].cache.fill_word;
    assign busy_slots[l] = lane[l].cache.miss_busy;

    initial begin
      fills_read_back[l] = 0;
      flagged_entries[l] = 0;
      for (int v = 1; v <= 3; v++) begin
        flagged_fills[l][v] = 0;
        flagged_written[l][v] = 0;
      end
      headerless_after_reset[l] = 0;
      old_headers_after_reset[l] = 0;
      first_taken[l] = 0;
      after_reset[l] = 0;
    end

    always @(posedge warp_clk) begin
      // The lane decodes only bits 35:34. A pair is data whatever its bits
      // 71:70 hold: 01 from the server, 10 and 11 planted above.
      if (check_flagged && warp_rst_n) begin
        if (lane[l].cache.epoch != epoch_before)
          fail($sformatf("lane %0d: pair with bits 71:70 at %b stepped the epoch", l, kind_before));
        if (state_before == RECEIVE) begin
          if (lane[l].cache.fill_count != count_before + 2'd1 ||
              lane[l].cache.fill_state != (count_before == 2'd3 ? IDLE : RECEIVE))
            fail($sformatf("lane %0d: pair with bits 71:70 at %b not taken as data (count %0d to %0d, state %0d)",
                           l, kind_before, count_before, lane[l].cache.fill_count, lane[l].cache.fill_state));
        end else if (lane[l].cache.fill_state != state_before || lane[l].cache.fill_count != count_before)
          fail($sformatf("lane %0d: pair with bits 71:70 at %b moved the fill state outside a fill", l, kind_before));
      end
      check_flagged = 0;
      if (warp_rst_n && lane[l].cache.fill_q && !frame_start && !entry[35] && entry[71:70] != 2'b00) begin
        check_flagged = 1;
        kind_before   = entry[71:70];
        state_before  = lane[l].cache.fill_state;
        count_before  = lane[l].cache.fill_count;
        epoch_before  = lane[l].cache.epoch;
        flagged_entries[l]++;
        if (lane[l].cache.restart_seen)
          fail($sformatf("lane %0d: pair with bits 71:70 at %b taken as a restart word", l, kind_before));
        if (state_before == RECEIVE) begin
          flagged_written[l][kind_before]++;
          fill_flagged[kind_before] = 1'b1;
        end
      end

      // A completed fill is read back from the banks a cycle later. Word k of
      // the tile, on tile line k/2, is in bank 2*(k/2 % 2) + k%2 at
      // {slot, k/4}.
      if (readback) begin
        bit wrong = 0;
        for (int k = 0; k < 8; k++) begin
          logic [10:0] address;
          logic [31:0] word;
          address = {readback_slot, 1'(k >> 2)};
          case (2 * ((k >> 1) % 2) + k % 2)
            0:       word = lane[l].cache.data_bank[0].memory[address];
            1:       word = lane[l].cache.data_bank[1].memory[address];
            2:       word = lane[l].cache.data_bank[2].memory[address];
            default: word = lane[l].cache.data_bank[3].memory[address];
          endcase
          if (word != image_word(readback_frame, readback_base + (k / 2) * ROW_STRIDE + k % 2)) wrong = 1;
        end
        if (wrong)
          fail($sformatf("lane %0d: tile at %h read back wrong from slot %h", l, readback_base, readback_slot));
        fills_read_back[l]++;
        for (int v = 1; v <= 3; v++)
          if (readback_flagged[v]) flagged_fills[l][v]++;
      end
      readback         = warp_rst_n && lane[l].cache.fill_done && !expired;
      readback_flagged = fill_flagged;
      readback_slot    = lane[l].cache.fill_slot;
      readback_base    = lane[l].cache.miss_base[lane[l].cache.fill_id];
      readback_frame   = bank_frame;
      if (!warp_rst_n || lane[l].cache.fill_done || (lane[l].cache.fill_q && entry[35]))
        fill_flagged = '0;

      // From a warp reset to the lane's next allocation it has no busy miss
      // slot, so whatever the server finishes into the cleared FIFO is dropped.
      if (!warp_rst_n) first_taken[l] = 0;
      if (!warp_rst_n)                                   after_reset[l] = 1;
      else if (frame_start || lane[l].cache.allocate) after_reset[l] = 0;
      if (warp_rst_n && after_reset[l] && !frame_start) begin
        if (lane[l].cache.fill_write)
          fail($sformatf("lane %0d: fill entry written after a warp reset", l));
        if (lane[l].cache.fill_q && !first_taken[l]) begin
          first_taken[l] = 1;
          first_entry[l] = entry;
        end
        if (lane[l].cache.fill_q && entry[35:34] == 2'b10) begin
          old_headers_after_reset[l]++;
          if (entry[31:28] == lane[l].cache.epoch)
            fail($sformatf("lane %0d: header with the lane's own epoch after a warp reset", l));
        end
        if (lane[l].cache.fill_q && !entry[35] && lane[l].cache.fill_state == IDLE)
          headerless_after_reset[l]++;
      end
    end
  end

  // The directed warp reset waits for tile_server to hold an even word. Its
  // pair_held is set from the pop of an even word until the odd word pops,
  // and meanwhile the odd word is the queue head, of the same lane.
  function automatic bit even_word_held();
    return server.pair_held && server.queue_nonempty && server.head.odd;
  endfunction

  // The server keeps the word through the clear if it still holds an even
  // word of that lane when the lane's fill_full_q rises (the FIFO blocks).
  typedef enum {HOLD_NONE, HOLD_WAIT_BLOCK, HOLD_KEPT, HOLD_LOST} hold_t;

  hold_t       hold_state = HOLD_NONE;
  int          held_lane = 0, held_resets = 0, held_kept = 0, held_dropped = 0;
  logic [35:0] kept_word;

  always @(posedge sram_clk)
    if (hold_state == HOLD_WAIT_BLOCK && server.fill_full_q[held_lane]) begin
      if (server.pair_held && server.queue_nonempty && int'(server.head.lane) == held_lane) begin
        hold_state = HOLD_KEPT;
        kept_word  = server.pair_low;
        held_kept++;
      end else
        hold_state = HOLD_LOST;
    end

  // First pair after a restart word. The server must start every lane
  // afresh after its reset, with no even word left over, so the first pair
  // that it writes to a lane after the restart word is words 0 and 1 of the
  // tile whose header came before it. Tile bases are taken from the reads of
  // word 0, which reach each lane in issue order.
  logic [20:0] tile_reads [4][$];
  logic [20:0] header_base [4];
  bit          pair_due [4];
  int          first_pairs = 0, held_sram_resets = 0, held_sram_checked = 0, held_sram_lane = -1;

  function automatic logic [35:0] word_image(input logic [20:0] address);
    return {1'b0, address % 97 == 0, 2'b00, image_word(bank_frame, 32'(address))};
  endfunction

  always @(posedge sram_clk)
    if (!sram_rst_n) begin
      for (int l = 0; l < 4; l++) begin
        tile_reads[l].delete();
        pair_due[l] = 0;
      end
    end else begin
      if (rd_req && server.word == 3'd0) tile_reads[server.lane].push_back(rd_addr);
      for (int l = 0; l < 4; l++)
        if (fill_wr_en[l])
          case (fill_data[l][35:34])
            2'b11: pair_due[l] = 1;
            2'b10:
              if (tile_reads[l].size() == 0) fail($sformatf("lane %0d: header without a read of word 0", l));
              else header_base[l] = tile_reads[l].pop_front();
            default:
              if (pair_due[l]) begin
                pair_due[l] = 0;
                first_pairs++;
                if (fill_data[l] != {word_image(header_base[l] + 21'd1), word_image(header_base[l])})
                  fail($sformatf("lane %0d: first pair after the restart word is %h, not words 0 and 1 of tile %h",
                                 l, fill_data[l], header_base[l]));
                if (l == held_sram_lane) begin
                  held_sram_checked++;
                  held_sram_lane = -1;
                end
              end
          endcase
    end

  // A sample in C1 whose tile has the tag of the pending tag write, in the
  // same class but another set
  int pending_shapes [LANES];

  for (genvar l = 0; l < LANES; l++) begin : pending_shape
    initial pending_shapes[l] = 0;

    always @(posedge warp_clk)
      if (warp_rst_n && lane[l].cache.pend_valid && lane[l].cache.c1_valid && lane[l].cache.c1_fetch &&
          lane[l].cache.c1_block[lane[l].cache.pend_class].used &&
          lane[l].cache.c1_block[lane[l].cache.pend_class].tag == lane[l].cache.pend_tag &&
          lane[l].cache.c1_block[lane[l].cache.pend_class].set != lane[l].cache.pend_set)
        pending_shapes[l]++;
  end

  // sample streams
  int window_size = 64;
  int centre_u [LANES], centre_v [LANES];
  bit sending = 0, scripted = 0, steady = 0;
  int sequence_no = 0;
  proj_sample_t script [LANES][$];

  function automatic proj_sample_t random_sample(input int l);
    proj_sample_t s;
    int u, v;
    s        = '0;
    s.cam    = 2'($urandom_range(3));
    s.col    = 9'(sequence_no);
    s.line   = 11'(sequence_no >> 9);
    s.first  = 1'b1;
    s.last   = 1'b1;
    s.none   = $urandom_range(31) == 0;
    s.in_range = $urandom_range(15) != 0;
    u = centre_u[l] + $urandom_range(window_size) - window_size / 2;
    v = centre_v[l] + $urandom_range(window_size / 2) - window_size / 4;
    if (window_size > 2000) begin
      u = $urandom_range(1277);
      v = $urandom_range(798);
    end
    // Tiles of class 0 whose half row a and half column b give
    // (b + 3a + 11 cam) mod 64 = 5 share one set, about 40 of them for 4
    // ways. Half columns from 128 up lie in word columns 512 to 639.
    if (window_size == 0) begin
      int a, b;
      a = 3 + 32 * $urandom_range(3);
      b = ((5 - 3 * a - 11 * int'(s.cam)) % 64 + 64) % 64;
      b += 64 * $urandom_range(b < 32 ? 2 : 1);
      v = 8 * a + $urandom_range(2);
      u = 8 * b + $urandom_range(1);
    end
    if (u < 0) u = 0;
    if (u > 1277) u = 1277;
    if (v < 0) v = 0;
    if (v > 798) v = 798;
    s.ui = 11'(u);
    s.vi = 10'(v);
    s.fx = 6'($urandom);
    s.fy = 6'($urandom);
    s.w  = 12'($urandom);
    return s;
  endfunction

  function automatic proj_sample_t placed_sample(input int cam, input int u, input int v, input bit fetch);
    proj_sample_t s;
    s          = '0;
    s.cam      = 2'(cam);
    s.first    = 1'b1;
    s.last     = 1'b1;
    s.in_range = fetch;
    s.ui       = 11'(u);
    s.vi       = 10'(v);
    s.fx       = 6'($urandom);
    s.fy       = 6'($urandom);
    s.w        = 12'($urandom);
    return s;
  endfunction

  // cameras 0, 1 and 3 fetch, camera 2 is invalid
  function automatic int fetching_cam(input int i);
    return i % 3 == 2 ? 3 : i % 3;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : source
    always @(posedge warp_clk) begin
      if (in_valid[l] && in_ready[l]) begin
        in_valid[l] <= 1'b0;
        sequence_no++;
      end
      if (sending && (!in_valid[l] || in_ready[l]) && (steady || $urandom_range(7) != 0)) begin
        if (!scripted) begin
          in_valid[l]  <= 1'b1;
          in_sample[l] <= random_sample(l);
          if ($urandom_range(15) == 0) begin
            centre_u[l] = (centre_u[l] + 1) % 1280;
            if (centre_u[l] == 0) centre_v[l] = (centre_v[l] + 16) % 800;
          end
        end else if (script[l].size() != 0) begin
          proj_sample_t s;
          s            = script[l].pop_front();
          s.col        = 9'(sequence_no);
          s.line       = 11'(sequence_no >> 9);
          in_valid[l]  <= 1'b1;
          in_sample[l] <= s;
        end
      end
      if (!sending || frame_start || !warp_rst_n) in_valid[l] <= 1'b0;
    end

    // The strip on display moves around the strip being issued, a step at a
    // time and in bursts of changes on every cycle.
    initial begin
      need_known[l] = 0;
      need_strip[l] = 0;
    end

    always @(posedge warp_clk) begin
      int strip;
      strip = (sequence_no >> 12) - $urandom_range(3);
      if (frame_start) need_known[l] <= 1'b0;
      else if ($urandom_range(((sequence_no >> 6) % 8 == 0) ? 1 : 63) == 0) begin
        need_known[l] <= $urandom_range(4) != 0;
        need_strip[l] <= 8'(strip < 0 ? 0 : strip);
      end
    end
  end

  // allocations of each lane, for the sweep passes
  int allocations [LANES];

  for (genvar l = 0; l < LANES; l++) begin : allocation_count
    initial allocations[l] = 0;

    always @(posedge warp_clk)
      if (warp_rst_n && lane[l].cache.allocate) allocations[l]++;
  end

  // steps
  task automatic warp_cycles(input int n);
    repeat (n) @(posedge warp_clk);
  endtask

  task automatic new_frame();
    sending = 0;
    warp_cycles(4);
    bank_frame++;
    expired = 1;
    warp_cycles(2);
    @(negedge warp_clk) frame_start = 1;
    @(negedge warp_clk) frame_start = 0;
    frame_tag = frame_tag + 1;
    expired = 0;
  endtask

  // Wait at falling edges of sram_clk until the server has begun the next
  // tile's reads while the last one's data is still in its queue.
  int overlap_frames = 0, overlap_warp = 0, overlap_sram = 0;

  task automatic wait_overlap(inout int found);
    int waited = 0;
    @(negedge sram_clk);
    while (!tiles_overlap() && waited < 5000) begin
      @(negedge sram_clk);
      waited++;
    end
    if (tiles_overlap()) found++;
  endtask

  // a swap and frame start while misses are outstanding
  task automatic new_frame_in_flight();
    warp_cycles($urandom_range(5, 60));
    wait_overlap(overlap_frames);
    bank_frame++;
    expired = 1;
    @(negedge warp_clk) frame_start = 1;
    @(negedge warp_clk) frame_start = 0;
    expired = 0;
  endtask

  task automatic run(input string name, input int cycles);
    int start_count;
    start_count = checked;
    sending = 1;
    warp_cycles(cycles);
    $display("%-34s %7d samples out, %0d errors so far", name, checked - start_count, errors);
  endtask

  function automatic int waiting();
    int n = 0;
    for (int l = 0; l < LANES; l++) n += expected[l].size();
    return n;
  endfunction

  task automatic drain();
    sending = 0;
    for (int i = 0; i < 4000; i++) begin
      if (waiting() == 0) break;
      warp_cycles(1);
    end
    if (waiting() != 0) begin
      $display("ERROR: samples still waiting after drain");
      errors++;
    end

    // every fill has completed once the last sample is out
    warp_cycles(2);
    for (int l = 0; l < LANES; l++)
      if (busy_slots[l] != '0) begin
        $display("ERROR lane %0d: miss slots %b still busy after drain", l, busy_slots[l]);
        errors++;
      end
  endtask

  // The scripted samples go out as fast as the lanes take them.
  task automatic feed_script(input string name);
    int left;
    scripted = 1;
    sending  = 1;
    for (int i = 0; i < 200000; i++) begin
      left = 0;
      for (int l = 0; l < LANES; l++) left += script[l].size() + int'(in_valid[l]);
      if (left == 0) break;
      warp_cycles(1);
    end
    if (left != 0) fail($sformatf("%s: %0d scripted samples not taken", name, left));
    drain();
    scripted = 0;
  endtask

  task automatic send_script(input string name);
    int start_count;
    start_count = checked;
    feed_script(name);
    $display("%-34s %7d samples out, %0d errors so far", name, checked - start_count, errors);
  endtask

  // A single class 0 tile of a camera, given its set and half row
  function automatic proj_sample_t class0_sample(input int cam, input int set, input int half_row);
    int half_column;
    half_column = ((set - 3 * half_row - 11 * cam) % 64 + 64) % 64;
    return placed_sample(cam, 8 * half_column, 8 * half_row, 1);
  endfunction

  // Two samples back to back whose class 0 tiles share a tag in sets 0 and
  // 1. Set 0 first gets tiles in ways below the way under test and set 1
  // gets as many as asked for. The first sample then misses into that way of
  // set 0, and the second, one cycle behind, must miss too although the
  // pending tag write has its tag and way.
  int pending_cases = 0;

  task automatic pending_write_case(input int cam, input int way, input int held);
    int earlier [LANES], shapes [LANES];
    new_frame();
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < way; i++) script[l].push_back(class0_sample(cam, 0, i + 1));
      for (int i = 0; i < held; i++) script[l].push_back(class0_sample(cam, 1, i + 1));
    end
    feed_script("tiles ahead of the pending write");

    for (int l = 0; l < LANES; l++) begin
      earlier[l] = allocations[l];
      shapes[l]  = pending_shapes[l];
      script[l].push_back(class0_sample(cam, 0, 0));
      script[l].push_back(class0_sample(cam, 1, 0));
    end
    steady = 1;
    feed_script("pending write");
    steady = 0;

    for (int l = 0; l < LANES; l++)
      if (pending_shapes[l] == shapes[l])
        fail($sformatf("lane %0d: second sample never in C1 beside the pending tag write (cam %0d, way %0d)",
                       l, cam, way));
      else if (allocations[l] - earlier[l] != 2)
        fail($sformatf("lane %0d: set 1 hit beside the pending write to way %0d of set 0 (cam %0d, %0d allocations, expected 2)",
                       l, way, cam, allocations[l] - earlier[l]));
      else
        pending_cases++;
  endtask

  // One tile in every set of every class: a sample at word column 4i+1 of
  // line 3 reads tiles 2i and 2i+1 of tile rows 0 and 1, all of half column i.
  function automatic void sweep_script();
    for (int i = 0; i < 64 * LANES; i++)
      script[i / 64].push_back(placed_sample(fetching_cam(i / 64), 2 * (4 * (i % 64) + 1), 3, 1));
  endfunction

  // Blocks of 8 by 8 positions from a multiple of 8, inside the frame and
  // along its last word column and last line. Each lane gets 6 blocks.
  function automatic void alignment_script();
    int u, v, anchor;
    for (int i = 0; i < 6 * 64 * LANES; i++) begin
      anchor = i / 64 % 6;
      if (i % 64 == 0) begin
        u = 8 * $urandom_range(1, 150);
        v = 8 * $urandom_range(1, 90);
        if (anchor == 0) begin u = 0; v = 0; end
        if (anchor == 2 || anchor == 4) u = 1270;
        if (anchor == 3 || anchor == 4) v = 791;
      end
      script[i / 384].push_back(placed_sample(fetching_cam($urandom_range(2)), u + i % 8, v + i / 8 % 8, 1));
    end
  endfunction

  // Every tile of every camera frame passes C2 without a fetch. A sample at
  // the corner of four tiles touches one tile of each class.
  function automatic void placement_script();
    int i = 0;
    for (int cam = 0; cam < 4; cam++)
      for (int ty = 0; ty < 200; ty += 2)
        for (int tx = 0; tx < 320; tx += 2) begin
          script[i % LANES].push_back(placed_sample(cam, 2 * (2 * tx + 1), 4 * ty + 3, 0));
          i++;
        end
  endfunction

  initial begin
    int seed;
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] = 0;
      in_sample[l] = '0;
      centre_u[l] = 100 + 300 * l;
      centre_v[l] = 200 + 100 * l;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #30 warp_por_n = 1; sram_por_n = 1;
    #40 @(posedge warp_clk) warp_rst_n <= 1;
    @(posedge sram_clk) sram_rst_n <= 1;
    warp_cycles(40);
    new_frame();

    run("local window", 6000);
    drain();
    window_size = 8;
    run("two misses on one tile", 3000);
    drain();
    window_size = 1200;
    run("scattered, evictions", 8000);
    drain();
    window_size = 4000;
    run("whole image", 8000);
    drain();
    window_size = 0;
    run("one set, many tags", 6000);
    drain();
    window_size = 64;

    // Scripted passes: tap alignments, the placement of every tile, and the
    // sweep at a frame start and at a warp_clk reset alone, where a lane
    // must miss on all 256 tiles that it held before.
    for (int pass = 0; pass < 6; pass++) begin
      string name;
      int misses, earlier [LANES];
      misses = -1;
      case (pass)
        0: begin name = "every tap alignment"; alignment_script(); end
        1: begin name = "every tile of every camera"; placement_script(); end
        2: begin name = "on first use"; misses = 256; new_frame(); end
        3: begin name = "on a second pass"; misses = 0; end
        4: begin name = "after a frame start"; misses = 256; new_frame(); end
        default: begin
          name   = "after a warp reset";
          misses = 256;
          @(posedge warp_clk) warp_rst_n <= 0;
          warp_cycles(3);
          @(posedge warp_clk) warp_rst_n <= 1;
        end
      endcase
      if (misses >= 0) sweep_script();
      for (int l = 0; l < LANES; l++) earlier[l] = allocations[l];
      send_script(name);
      for (int l = 0; l < LANES; l++)
        if (misses >= 0 && allocations[l] - earlier[l] != misses)
          fail($sformatf("lane %0d: %0d of 256 tiles missed %s, expected %0d", l, allocations[l] - earlier[l],
                         name, misses));
    end
    if (probed_tiles != 4 * 200 * 320)
      fail($sformatf("placement probed on %0d of %0d tiles", probed_tiles, 4 * 200 * 320));
    new_frame();

    sending = 1;
    for (int i = 0; i < 8; i++) begin
      window_size = 400;
      new_frame_in_flight();
      run("frame start with fills in flight", 1500);
    end
    drain();
    new_frame();

    // warp reset alone with requests queued, asserted while the server has
    // begun one tile's reads before the last one's data left
    for (int i = 0; i < 4; i++) begin
      sending = 1;
      warp_cycles($urandom_range(20, 200));
      wait_overlap(overlap_warp);
      warp_rst_n = 0;
      sending = 0;
      warp_cycles($urandom_range(2, 30));
      @(posedge warp_clk) warp_rst_n <= 1;
      warp_cycles(20);
      new_frame();
      run("after warp reset", 2000);
    end
    drain();

    // Warp reset while the server holds an even word. The reset is asserted
    // at a falling edge of sram_clk inside the hold.
    for (int i = 0; i < 8; i++) begin
      int waited = 0;
      window_size = 1200;
      sending = 1;
      warp_cycles($urandom_range(20, 200));
      @(negedge sram_clk);
      while (!even_word_held() && waited < 20000) begin
        @(negedge sram_clk);
        waited++;
      end
      if (even_word_held()) begin
        warp_rst_n = 0;
        held_lane  = server.head.lane;
        hold_state = HOLD_WAIT_BLOCK;
        held_resets++;
      end else
        fail($sformatf("no even word held in %0d sram_clk cycles", waited));
      sending = 0;
      warp_cycles($urandom_range(2, 30));
      @(posedge warp_clk) warp_rst_n <= 1;
      warp_cycles(60);

      // A kept word goes out with its odd word as the first entry of the
      // cleared FIFO, which the lane drops.
      if (hold_state == HOLD_KEPT) begin
        if (!first_taken[held_lane] || first_entry[held_lane][35:0] != kept_word)
          fail($sformatf("lane %0d: first entry after the warp reset is not the held pair (%h, held %h)",
                         held_lane, first_entry[held_lane], kept_word));
        else
          held_dropped++;
      end else if (hold_state == HOLD_WAIT_BLOCK)
        fail($sformatf("lane %0d: fill FIFO never blocked after the warp reset", held_lane));
      hold_state = HOLD_NONE;
      new_frame();
      run("after warp reset on a held word", 1500);
    end
    if (held_kept == 0) fail("no held even word lasted until its fill FIFO blocked");
    drain();

    // sram reset alone in mid-traffic, the lanes keep their frame
    for (int i = 0; i < 4; i++) begin
      sending = 1;
      warp_cycles($urandom_range(20, 300));
      wait_overlap(overlap_sram);
      sram_rst_n = 0;
      repeat ($urandom_range(2, 40)) @(posedge sram_clk);
      @(posedge sram_clk) sram_rst_n <= 1;
      run("across sram reset", 3000);
    end
    drain();

    // sram reset while the server holds an even word, the lanes keep their
    // frame and re-send what was cut off
    for (int i = 0; i < 8; i++) begin
      int waited = 0;
      window_size = 1200;
      sending = 1;
      warp_cycles($urandom_range(20, 200));
      @(negedge sram_clk);
      while (!even_word_held() && waited < 20000) begin
        @(negedge sram_clk);
        waited++;
      end
      if (even_word_held()) begin
        sram_rst_n = 0;
        held_sram_lane = int'(server.head.lane);
        held_sram_resets++;
      end else
        fail($sformatf("no even word held in %0d sram_clk cycles", waited));
      repeat ($urandom_range(2, 6)) @(posedge sram_clk);
      @(posedge sram_clk) sram_rst_n <= 1;
      run("across sram reset on a held word", 1500);
    end
    drain();

    // pending tag write against one tag in another set: cam, way, tiles in set 1
    begin
      int start_count;
      start_count = checked;
      pending_write_case(0, 0, 0);
      pending_write_case(1, 0, 1);
      pending_write_case(3, 1, 2);
      pending_write_case(0, 2, 3);
      pending_write_case(1, 3, 3);
      $display("%-34s %7d samples out, %0d errors so far", "one tag in two sets", checked - start_count, errors);
    end

    // first cycle after each reset ends

    @(posedge warp_clk) warp_rst_n <= 0;
    warp_cycles(3);
    @(posedge warp_clk) warp_rst_n <= 1;
    new_frame();
    sending = 1;
    @(posedge sram_clk) sram_rst_n <= 0;
    repeat (3) @(posedge sram_clk);
    @(posedge sram_clk) sram_rst_n <= 1;
    run("access right after resets", 2000);
    drain();

    @(negedge warp_clk) report = 1;
    @(negedge warp_clk);
    begin
      logic [14:0] covered;
      covered = '0;
      for (int l = 0; l < LANES; l++) begin
        errors += rule_errors[l];
        covered |= rules_covered[l];
      end
      if (covered != '1) begin
        $display("ERROR: request, victim and placement rules not covered (%b)", covered);
        errors++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d fill entries read, %0d of them pairs", l, fill_entries[l], pair_entries[l]);
      $display("lane %0d: %0d fills read back, after warp resets %0d data entries without a header and %0d old headers dropped",
               l, fills_read_back[l], headerless_after_reset[l], old_headers_after_reset[l]);
      $display("lane %0d: %0d pairs with bits 71:70 set; inside a fill at 01, 10, 11: %0d, %0d, %0d; fills read back with them: %0d, %0d, %0d",
               l, flagged_entries[l], flagged_written[l][1], flagged_written[l][2], flagged_written[l][3],
               flagged_fills[l][1], flagged_fills[l][2], flagged_fills[l][3]);
      if (pair_entries[l] == 0) begin
        $display("ERROR lane %0d: no pair entry was read", l);
        errors++;
      end
      for (int v = 1; v <= 3; v++)
        if (flagged_fills[l][v] == 0) begin
          $display("ERROR lane %0d: no fill with bits 71:70 at %b was read back", l, 2'(v));
          errors++;
        end
      if (fills_read_back[l] == 0) begin
        $display("ERROR lane %0d: no fill read back", l);
        errors++;
      end
    end
    begin
      int missing;
      missing = 0;
      foreach (aligned[u, v]) missing += int'(!aligned[u][v]);
      for (int r = 0; r < 8; r++) missing += int'(!right_end[r]) + int'(!bottom_end[r]);
      missing += int'(!corner);
      if (missing != 0) fail($sformatf("%0d tap alignments never checked", missing));
      $display("tap alignments checked: %0d of 81 (ui and vi modulo 8, last word column, last line, corner)", 81 - missing);
    end
    $display("placement checked on %0d tiles of 4 camera frames", probed_tiles);
    $display("with the next tile's reads begun before the last one's data left: %0d of 8 frame starts, %0d of 4 warp resets, %0d of 4 sram resets",
             overlap_frames, overlap_warp, overlap_sram);
    if (overlap_frames == 0 || overlap_warp == 0 || overlap_sram == 0)
      fail("a frame start or reset never met two tiles in the server");
    $display("warp resets on a held even word: %0d, word kept through the clear %0d, dropped as the first entry %0d",
             held_resets, held_kept, held_dropped);
    $display("sram resets on a held even word: %0d, first pair of the held lane checked after its restart word %0d, first pairs checked after restart words %0d",
             held_sram_resets, held_sram_checked, first_pairs);
    if (held_sram_checked == 0) fail("no sram reset on a held even word was followed by a checked first pair");
    begin
      int shapes;
      shapes = 0;
      for (int l = 0; l < LANES; l++) shapes += pending_shapes[l];
      $display("pending tag writes met by one tag in another set: %0d of %0d directed cases, %0d cycles in all",
               pending_cases, 5 * LANES, shapes);
    end
    $display("checked %0d samples (%0d with taps), %0d stall cycles, %0d errors",
             checked, fetched, stall_cycles, errors);
    if (errors != 0 || fetched < 1500) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out");
    $fatal(1);
  end

endmodule
