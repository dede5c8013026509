// Urgent flag of every tile request, the urgent level, victim way and placement of every allocation of one tile_cache
module rule_check
  import svm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,
  input  logic            need_known,
  input  logic [7:0]      need_strip,
  input  logic            req_wr_en,
  input  logic [35:0]     req_wr_data,
  input  logic            allocate,
  input  logic [7:0]      miss_busy,
  input  logic            sample_valid,
  input  logic [10:0]     sample_line,
  input  logic            level,
  input  logic [1:0]      victim_way,
  input  logic [3:0][3:0] pinned,
  input  logic            enter,
  input  logic            enter_fetch,
  input  proj_sample_t    enter_sample,
  input  logic            report,
  output int              errors,
  output logic [14:0]     covered
);

  // rule of the urgent flag on a new request
  function automatic bit urgent_rule(input logic [10:0] line, input logic known, input logic [7:0] strip);
    return known ? int'(line / 8) <= int'(strip) + 1 : int'(line / 8) <= 1;
  endfunction

  // class, set and tag of a tile, from the tile row and column
  function automatic int class_of(input int tx, input int ty);
    return 2 * (ty % 2) + tx % 2;
  endfunction

  function automatic int set_of(input int cam, input int tx, input int ty);
    return (tx / 2 + 3 * (ty / 2) + 11 * cam) % 64;
  endfunction

  function automatic logic [10:0] tag_of(input int cam, input int tx, input int ty);
    return {2'(cam), 7'(ty / 2), 2'(tx / 2 / 64)};
  endfunction

  // shadow valid bits, tags and rotations of every class and set
  logic [3:0]  valid [4][64];
  logic [10:0] tags [4][64][4];
  logic [1:0]  rotation [4][64];

  logic            known_before = 0;
  logic [7:0]      strip_before = 0;
  logic [3:0][3:0] pinned_before = '0;
  logic [10:0]     line_before = '0;
  bit              line_seen = 0;

  int requests = 0, urgent = 0, at_limit = 0, past_limit = 0, unknown = 0, unknown_limit = 0, unknown_past = 0;
  int aged = 0, resent = 0;
  int levels = 0, levels_set = 0, levels_aged = 0;
  int victims = 0, by_invalid = 0, by_rotation = 0, skipped = 0;
  int parked_tiles = 0, evicted = 0, set_peak = 0;
  int set_requests [4][64];

  initial errors = 0;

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
    if (shown[check] <= 5) $display("ERROR %m: %s", text);
  endfunction

  always @(posedge clk) begin
    if (!rst_n || frame_start)
      for (int i = 0; i < 4 * 64; i++) begin
        valid[i / 64][i % 64]        = '0;
        rotation[i / 64][i % 64]     = '0;
        set_requests[i / 64][i % 64] = 0;
      end

    // The flag may use the need of this cycle or of the one before.
    if (rst_n && req_wr_en && allocate) begin
      bit now, earlier;
      now     = urgent_rule(sample_line, need_known, need_strip);
      earlier = urgent_rule(sample_line, known_before, strip_before);
      if (req_wr_data[21] != now && req_wr_data[21] != earlier)
        fail($sformatf("request from line %0d urgent %b, need %b %0d (cycle before %b %0d)",
                       sample_line, req_wr_data[21], need_known, need_strip, known_before, strip_before));
      requests++;
      if (req_wr_data[21]) urgent++;
      if (now != earlier) aged++;
      if (!need_known) unknown++;
      if (!need_known && sample_line / 8 == 1) unknown_limit++;
      if (!need_known && sample_line / 8 == 2) unknown_past++;
      if (need_known && int'(sample_line / 8) == int'(need_strip) + 1) at_limit++;
      if (need_known && int'(sample_line / 8) == int'(need_strip) + 2) past_limit++;
    end

    // The level is registered from C2, so it may still be the flag of the
    // sample that C2 held a cycle before. C2 keeps its last sample while empty.
    if (rst_n && sample_valid && line_seen) begin
      bit now, earlier;
      now     = urgent_rule(sample_line, need_known, need_strip);
      earlier = urgent_rule(line_before, known_before, strip_before);
      if (level != now && level != earlier)
        fail($sformatf("urgent level %b with line %0d in C2, need %b %0d (cycle before line %0d, need %b %0d)",
                       level, sample_line, need_known, need_strip, line_before, known_before, strip_before));
      levels++;
      if (level) levels_set++;
      if (now != earlier) levels_aged++;
    end

    // a request without an allocation is a re-send of a busy slot
    if (rst_n && req_wr_en && !allocate) begin
      if (!req_wr_data[21]) fail($sformatf("re-sent request of slot %0d not urgent", req_wr_data[31:29]));
      if (!miss_busy[req_wr_data[31:29]]) fail($sformatf("request on free slot %0d without an allocation", req_wr_data[31:29]));
      resent++;
    end

    // victim: lowest invalid way, else the first unpinned way from the rotation
    if (rst_n && allocate) begin
      logic [18:0] offset;
      logic [10:0] tag;
      int cam, ty, tx, class_id, set;
      logic [3:0] ways;
      int expect_way;
      if (!req_wr_en) fail("allocation without a request");
      cam      = int'(req_wr_data[20:19]);
      offset   = req_wr_data[18:0];
      ty       = int'(offset) / (4 * 640);
      tx       = (int'(offset) % (4 * 640)) / 2;
      class_id = class_of(tx, ty);
      set      = set_of(cam, tx, ty);
      tag      = tag_of(cam, tx, ty);
      ways     = valid[class_id][set];
      if (offset[0] || tx >= 320)
        fail($sformatf("request for %h is not the first word of a tile", req_wr_data[20:0]));
      for (int w = 0; w < 4; w++)
        if (ways[w] && tags[class_id][set][w] == tag)
          fail($sformatf("allocation of tile (cam %0d, tx %0d, ty %0d), held in way %0d of class %0d set %0d",
                         cam, tx, ty, w, class_id, set));
      expect_way = -1;
      for (int w = 3; w >= 0; w--)
        if (!ways[w]) expect_way = w;
      if (expect_way >= 0) begin
        by_invalid++;
      end else begin
        for (int step = 3; step >= 0; step--)
          if (!pinned_before[class_id][(rotation[class_id][set] + step) % 4])
            expect_way = (rotation[class_id][set] + step) % 4;
        by_rotation++;
        if (expect_way != int'(rotation[class_id][set])) skipped++;
      end
      if (expect_way < 0)
        fail($sformatf("allocation in class %0d set %0d with every way pinned", class_id, set));
      else if (int'(victim_way) != expect_way)
        fail($sformatf("victim way %0d in class %0d set %0d, expected %0d (valid %b, pinned %b, rotation %0d)",
                       victim_way, class_id, set, expect_way, ways, pinned_before[class_id],
                       rotation[class_id][set]));
      if (ways[victim_way]) evicted++;
      valid[class_id][set][victim_way]      = 1'b1;
      tags[class_id][set][victim_way]       = tag;
      rotation[class_id][set]               = victim_way + 2'd1;
      set_requests[class_id][set]++;
      if (set_requests[class_id][set] > set_peak) set_peak = set_requests[class_id][set];
      victims++;
    end

    // Every tile of a parked sample must be held, by a hit or by its own
    // allocation, in the set and under the tag that the model gives it.
    if (rst_n && enter && enter_fetch) begin
      int cam, word, tx, ty, set, class_id;
      logic [10:0] tag;
      bit held;
      cam  = int'(enter_sample.cam);
      word = int'(enter_sample.ui) / 2;
      for (int dl = 0; dl < 2; dl++)
        for (int dw = 0; dw < 2; dw++) begin
          tx       = (word + dw) / 2;
          ty       = (int'(enter_sample.vi) + dl) / 4;
          class_id = class_of(tx, ty);
          set      = set_of(cam, tx, ty);
          tag      = tag_of(cam, tx, ty);
          held     = 0;
          for (int w = 0; w < 4; w++)
            if (valid[class_id][set][w] && tags[class_id][set][w] == tag) held = 1;
          if (!held)
            fail($sformatf("sample at ui %0d vi %0d cam %0d parked on tile (tx %0d, ty %0d), which the cache does not hold in class %0d set %0d",
                           enter_sample.ui, enter_sample.vi, cam, tx, ty, class_id, set));
          parked_tiles++;
        end
    end

    known_before  = need_known;
    strip_before  = need_strip;
    pinned_before = pinned;
    if (sample_valid) begin
      line_before = sample_line;
      line_seen   = 1;
    end
  end

  assign covered = {levels_set != 0, levels_set != levels, levels_aged != 0, urgent != 0, urgent != requests, at_limit != 0, past_limit != 0, unknown_limit != 0,
                    unknown_past != 0, resent != 0, by_invalid != 0, by_rotation != 0, skipped != 0, parked_tiles != 0, evicted != 0};

  always @(posedge report)
    $display("%m: %0d requests, %0d urgent, %0d and %0d at and one past the strip limit, %0d before a need (%0d and %0d at strips 1 and 2), %0d with a need change, %0d re-sent; %0d levels checked, %0d set, %0d with a change; %0d victims, %0d invalid ways, %0d by rotation, %0d past a pinned way, %0d evictions, at most %0d allocations in one set of a frame; %0d parked tiles held; %0d errors",
             requests, urgent, at_limit, past_limit, unknown, unknown_limit, unknown_past, aged, resent,
             levels, levels_set, levels_aged, victims, by_invalid, by_rotation, skipped, evicted, set_peak,
             parked_tiles, errors);

endmodule
