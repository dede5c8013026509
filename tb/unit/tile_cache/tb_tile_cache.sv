// Two or four lanes' tile caches, their crossing FIFOs and the tile server on a bank model
`timescale 1ns / 1ps
module tb_tile_cache #(
  parameter int         LANES      = 2,
  parameter logic [3:0] PAIR_LANES = svm_pkg::FILL_PAIR_LANES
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
  logic [12:0]  rules_covered [LANES];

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

    tile_cache #(.FILL_PAIR(PAIR_LANES[l])) cache (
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
      .report, .errors(rule_errors[l]), .covered(rules_covered[l])
    );

    cdc_fifo request (
      .wr_clk(warp_clk), .wr_rst_n(warp_rst_n), .wr_en(req_wr_en), .wr_data(req_wr_data), .wr_full(req_full),
      .rd_clk(sram_clk), .rd_rst_n(sram_rst_n), .rd_en(req_rd_en[l]), .rd_data(req_data[l]), .rd_empty(req_empty[l])
    );

    // fill FIFO as in svm_top, 72 bits for a paired lane and 36 for the others
    localparam int FILL_WIDTH = PAIR_LANES[l] ? 72 : 36;

    cdc_fifo #(.WIDTH(FILL_WIDTH)) fill (
      .wr_clk(sram_clk), .wr_rst_n(sram_rst_n), .wr_en(fill_wr_en[l]), .wr_data(fill_entry[FILL_WIDTH-1:0]),
      .wr_full(fill_full[l]),
      .rd_clk(warp_clk), .rd_rst_n(warp_rst_n), .rd_en(fill_rd_en), .rd_data(fill_rd_data[FILL_WIDTH-1:0]),
      .rd_empty(fill_empty)
    );

    // The server sends bits 71:70 of a pair only as 00 or 01 (odd word's
    // parity error). Half the pairs of a paired lane get 10 or 11 here, which
    // the lane must take as data like any other pair.
    logic [1:0] odd_kind = 2'b00;

    always @(posedge sram_clk)
      odd_kind <= 2'($urandom_range(3));

    always_comb begin
      fill_entry = fill_data[l];
      if (PAIR_LANES[l] && !fill_data[l][35] && odd_kind[1]) fill_entry[71:70] = odd_kind;
    end

    if (FILL_WIDTH < 72) begin : narrow
      assign fill_rd_data[71:FILL_WIDTH] = '0;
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

  tile_server #(.PAIR_LANES(PAIR_LANES)) server (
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

  // expected samples per lane
  typedef struct {
    proj_sample_t s;
    logic         fetch;
    logic         stale;
  } expect_t;

  expect_t expected [LANES][$];
  int      checked = 0, fetched = 0, errors = 0, idle_cycles [LANES];
  int      stall_cycles = 0;
  bit      expired = 0;

  // The checks of single fill entries can fire on every tile, so only their
  // first errors are shown.
  int shown = 0;

  function automatic void fail(input string text);
    errors++;
    shown++;
    if (shown <= 20) $display("ERROR %s", text);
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
              $display("ERROR lane %0d: taps wrong at ui %0d vi %0d cam %0d", l,
                       e.s.ui, e.s.vi, e.s.cam);
              errors++;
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
  bit          after_reset = 0;

  for (genvar l = 0; l < LANES; l++) begin : fill_check
    logic [71:0] entry;
    logic [1:0]  state_before;
    logic [3:0]  count_before, epoch_before;
    bit          check_flagged = 0;
    logic [1:0]  kind_before;
    logic [3:1]  fill_flagged = '0, readback_flagged;
    bit          readback = 0;
    logic [8:0]  readback_slot;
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
    end

    always @(posedge warp_clk) begin
      // Lanes 0 and 1 decode only bits 35:34. A pair is data whatever its
      // bits 71:70 hold: 01 from the server, 10 and 11 planted above.
      if (check_flagged && warp_rst_n) begin
        if (lane[l].cache.epoch != epoch_before)
          fail($sformatf("lane %0d: pair with bits 71:70 at %b stepped the epoch", l, kind_before));
        if (state_before == RECEIVE) begin
          if (lane[l].cache.fill_count != count_before + 4'd2 ||
              lane[l].cache.fill_state != (count_before == 4'd14 ? IDLE : RECEIVE))
            fail($sformatf("lane %0d: pair with bits 71:70 at %b not taken as data (count %0d to %0d, state %0d)",
                           l, kind_before, count_before, lane[l].cache.fill_count, lane[l].cache.fill_state));
        end else if (lane[l].cache.fill_state != state_before || lane[l].cache.fill_count != count_before)
          fail($sformatf("lane %0d: pair with bits 71:70 at %b moved the fill state outside a fill", l, kind_before));
      end
      check_flagged = 0;
      if (warp_rst_n && lane[l].cache.fill_q && !frame_start && PAIR_LANES[l] && !entry[35] && entry[71:70] != 2'b00) begin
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
      // the tile is in bank {k[2], k[0]} at {slot, k[3], k[1]}.
      if (readback) begin
        bit wrong = 0;
        for (int k = 0; k < 16; k++) begin
          logic [10:0] address;
          logic [31:0] word;
          address = {readback_slot, 1'(k >> 3), 1'(k >> 1)};
          case (2 * ((k >> 2) % 2) + k % 2)
            0:       word = lane[l].cache.data_bank[0].memory[address];
            1:       word = lane[l].cache.data_bank[1].memory[address];
            2:       word = lane[l].cache.data_bank[2].memory[address];
            default: word = lane[l].cache.data_bank[3].memory[address];
          endcase
          if (word != image_word(readback_frame, readback_base + (k / 4) * ROW_STRIDE + k % 4)) wrong = 1;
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

      // From a warp reset to the next frame start the lane has no busy miss
      // slot, so whatever the server finishes into the cleared FIFO is dropped.
      if (!warp_rst_n) first_taken[l] = 0;
      if (warp_rst_n && after_reset && !frame_start) begin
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

  always @(posedge warp_clk)
    if (!warp_rst_n)      after_reset <= 1;
    else if (frame_start) after_reset <= 0;

  // The directed warp reset waits for tile_server to hold an even word. Its
  // pair_odd is set from the pop of an even data word until the odd word
  // pops, and meanwhile the odd word is the queue head, of the same lane.
  function automatic bit even_word_held();
    return server.pair_odd && server.queue_nonempty && !server.head.header && PAIR_LANES[server.head.lane];
  endfunction

  // The server keeps the word through the clear if it still holds an even
  // word of that lane when the lane's fill_full_q rises (the FIFO blocks).
  typedef enum {HOLD_NONE, HOLD_WAIT_BLOCK, HOLD_KEPT, HOLD_LOST} hold_t;

  hold_t       hold_state = HOLD_NONE;
  int          held_lane = 0, held_resets = 0, held_kept = 0, held_dropped = 0;
  logic [35:0] kept_word;

  always @(posedge sram_clk)
    if (hold_state == HOLD_WAIT_BLOCK && server.fill_full_q[held_lane]) begin
      if (server.pair_odd && server.queue_nonempty && int'(server.head.lane) == held_lane) begin
        hold_state = HOLD_KEPT;
        kept_word  = server.pair_low;
        held_kept++;
      end else
        hold_state = HOLD_LOST;
    end

  // sample streams
  int window_size = 64;
  int centre_u [LANES], centre_v [LANES];
  bit sending = 0;
  int sequence_no = 0;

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
    // (b + 3a + 11 cam) mod 32 = 5 share one set, 24 of them for 4 ways.
    if (window_size == 0) begin
      int a, b;
      a = 3 + 32 * $urandom_range(2);
      b = ((5 - 3 * a - 11 * int'(s.cam)) % 32 + 32) % 32 + 32 * $urandom_range(1);
      v = 8 * a + $urandom_range(2);
      u = 2 * (8 * b + $urandom_range(2)) + $urandom_range(1);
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

  for (genvar l = 0; l < LANES; l++) begin : source
    always @(posedge warp_clk) begin
      if (in_valid[l] && in_ready[l]) begin
        in_valid[l] <= 1'b0;
        sequence_no++;
      end
      if (sending && (!in_valid[l] || in_ready[l]) && $urandom_range(7) != 0) begin
        in_valid[l]  <= 1'b1;
        in_sample[l] <= random_sample(l);
        if ($urandom_range(15) == 0) begin
          centre_u[l] = (centre_u[l] + 1) % 1280;
          if (centre_u[l] == 0) centre_v[l] = (centre_v[l] + 16) % 800;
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

  // a swap and frame start while misses are outstanding
  task automatic new_frame_in_flight();
    warp_cycles($urandom_range(5, 60));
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

    sending = 1;
    for (int i = 0; i < 8; i++) begin
      window_size = 400;
      new_frame_in_flight();
      run("frame start with fills in flight", 1500);
    end
    drain();
    new_frame();

    // warp reset alone with requests queued
    for (int i = 0; i < 4; i++) begin
      sending = 1;
      warp_cycles($urandom_range(20, 200));
      @(posedge warp_clk) warp_rst_n <= 0;
      sending = 0;
      warp_cycles($urandom_range(2, 30));
      @(posedge warp_clk) warp_rst_n <= 1;
      warp_cycles(20);
      new_frame();
      run("after warp reset", 2000);
    end
    drain();

    // Warp reset while the server holds an even word of a paired lane. The
    // reset is asserted at a falling edge of sram_clk inside the hold.
    if (PAIR_LANES[LANES-1:0] == '0)
      $display("%-34s not run, no paired lane", "warp reset on a held even word");
    else begin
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
          fail($sformatf("no even word of a paired lane held in %0d sram_clk cycles", waited));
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
    end
    drain();

    // sram reset alone in mid-traffic, the lanes keep their frame
    for (int i = 0; i < 4; i++) begin
      sending = 1;
      warp_cycles($urandom_range(20, 300));
      @(posedge sram_clk) sram_rst_n <= 0;
      repeat ($urandom_range(2, 40)) @(posedge sram_clk);
      @(posedge sram_clk) sram_rst_n <= 1;
      run("across sram reset", 3000);
    end
    drain();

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
      logic [12:0] covered;
      covered = '0;
      for (int l = 0; l < LANES; l++) begin
        errors += rule_errors[l];
        covered |= rules_covered[l];
      end
      if (covered != '1) begin
        $display("ERROR: request and victim rules not covered (%b)", covered);
        errors++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %s fill port, %0d entries read, %0d of them pairs", l,
               PAIR_LANES[l] ? "paired" : "single", fill_entries[l], pair_entries[l]);
      $display("lane %0d: %0d fills read back, after warp resets %0d data entries without a header and %0d old headers dropped",
               l, fills_read_back[l], headerless_after_reset[l], old_headers_after_reset[l]);
      if (PAIR_LANES[l])
        $display("lane %0d: %0d pairs with bits 71:70 set; inside a fill at 01, 10, 11: %0d, %0d, %0d; fills read back with them: %0d, %0d, %0d",
                 l, flagged_entries[l], flagged_written[l][1], flagged_written[l][2], flagged_written[l][3],
                 flagged_fills[l][1], flagged_fills[l][2], flagged_fills[l][3]);
      if (PAIR_LANES[l] && pair_entries[l] == 0) begin
        $display("ERROR lane %0d: paired, but no pair entry was read", l);
        errors++;
      end
      for (int v = 1; v <= 3; v++)
        if (PAIR_LANES[l] && flagged_fills[l][v] == 0) begin
          $display("ERROR lane %0d: paired, but no fill with bits 71:70 at %b was read back", l, 2'(v));
          errors++;
        end
      if (fills_read_back[l] == 0) begin
        $display("ERROR lane %0d: no fill read back", l);
        errors++;
      end
    end
    if (PAIR_LANES[LANES-1:0] != '0)
      $display("warp resets on a held even word: %0d, word kept through the clear %0d, dropped as the first entry %0d",
               held_resets, held_kept, held_dropped);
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
