// Display timing, reorder ring read-out, outline overlay, camera triggers and frame messages
//
// The frame counters run from the setup registers while run is set and start on
// the first blanking line, so the first frame event comes before the first
// picture. Each lane's part of a strip is taken from the ring only if the lane
// reported that strip done for this frame, and is otherwise drawn in the fill
// colour and counted as an underflow. The outline spans of the next line are
// worked out one edge per cycle in horizontal blanking and compared against the
// column while the line is shown.
module video_out
  import svm_pkg::*;
(
  input  logic                   clk,
  input  logic                   por_n,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  setup_t                 setup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   run,

  input  logic                   warp_clk,
  input  logic [3:0]             ring_we,
  input  logic [3:0][13:0]       ring_addr,
  input  logic [3:0][23:0]       ring_data,

  output logic                   event_send,
  input  logic                   event_busy,
  output logic [7:0]             event_frame,

  output logic [3:0]             need_send,
  input  logic [3:0]             need_busy,
  output strip_msg_t [3:0]       need,
  input  logic [3:0]             done_valid,
  input  strip_msg_t [3:0]       done,

  input  logic                   overlay_valid,
  input  overlay_t               overlay,

  output logic [3:0]             trigger,
  output logic [3:0]             trigger_toggle,

  output logic [7:0]             vid_r,
  output logic [7:0]             vid_g,
  output logic [7:0]             vid_b,
  output logic                   vid_de,
  output logic                   vid_hsync,
  output logic                   vid_vsync,

  output logic                   underflow_send,
  input  logic                   underflow_busy,
  output logic [7:0]             underflow_frame,
  output logic [10:0]            underflow_strips
);

  localparam int SLOT_WORDS = STRIP_LINES * LANE_COLS_MAX;

  // derived sizes
  logic [11:0] active_width;
  logic [11:0] half_width;
  logic [10:0] event_line;
  logic [10:0] last_line;
  logic [11:0] last_column;
  logic [11:0] span_column;

  always_ff @(posedge clk) begin
    active_width <= {1'b0, setup.lane_width, 2'b0};
    half_width   <= {2'b0, setup.lane_width, 1'b0};
    event_line   <= setup.v_total - setup.event_lead;
    last_line    <= setup.v_total - 11'd1;
    last_column  <= setup.h_total - 12'd1;
    span_column  <= {1'b0, setup.lane_width, 2'b0} + 12'd8;
  end

  // frame counters
  // After a pix_clk reset the counters start on the first blanking line like
  // after run rises, and flops that only the power-up reset clears see no line
  // start until then.
  logic live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) live <= 1'b0;
    else        live <= 1'b1;

  logic [11:0] h;
  logic [10:0] v;
  logic [8:0]  lane_col;
  logic [1:0]  lane;
  logic [7:0]  strip;
  logic [1:0]  slot;
  logic [13:0] row_base;
  logic        line_end;
  logic [10:0] next_v;
  logic        next_strip_start;
  logic [1:0]  next_slot;
  logic [10:0] next_v_q;
  logic        next_first_q, next_strip_start_q;
  logic [1:0]  next_slot_q;
  logic [13:0] next_row_base_q;

  function automatic logic [13:0] slot_base(input logic [1:0] index);
    case (index)
      2'd1:    return 14'(SLOT_WORDS);
      2'd2:    return 14'(2 * SLOT_WORDS);
      default: return 14'd0;
    endcase
  endfunction

  function automatic logic [13:0] line_base(input logic [2:0] index);
    logic [13:0] offset;
    offset = '0;
    for (int i = 0; i < 3; i++)
      if (index[i]) offset = offset + 14'(LANE_COLS_MAX << i);
    return offset;
  endfunction

  assign line_end         = h == last_column;
  assign next_v           = v == last_line ? 11'd0 : v + 11'd1;
  assign next_strip_start = next_v_q < setup.v_active && next_v_q[2:0] == 3'd0;
  assign next_slot        = next_first_q ? 2'd0 : (slot == 2'd2 ? 2'd0 : slot + 2'd1);

  // The next-line values are worked out over three cycles after v changes.
  // v and slot change only at line_end and a line is far longer than three
  // cycles, so all of them are current whenever line_end is reached.
  always_ff @(posedge clk) begin
    next_v_q           <= next_v;
    next_first_q       <= next_v == 11'd0;
    next_strip_start_q <= next_strip_start;
    next_slot_q        <= next_slot;
    next_row_base_q    <= slot_base(next_strip_start_q ? next_slot_q : slot) + line_base(next_v_q[2:0]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      h        <= '0;
      v        <= '0;
      lane_col <= '0;
      lane     <= '0;
      strip    <= '0;
      slot     <= '0;
      row_base <= '0;
    end else if (!run || !live) begin
      h        <= '0;
      v        <= setup.v_active;
      lane_col <= '0;
      lane     <= '0;
    end else if (line_end) begin
      h        <= '0;
      v        <= next_v_q;
      lane_col <= '0;
      lane     <= '0;
      if (next_strip_start_q) begin
        strip <= next_first_q ? 8'd0 : strip + 8'd1;
        slot  <= next_slot_q;
      end
      row_base <= next_row_base_q;
    end else begin
      h <= h + 12'd1;
      if (lane_col == setup.lane_width - 9'd1) begin
        lane_col <= '0;
        lane     <= lane + 2'd1;
      end else begin
        lane_col <= lane_col + 9'd1;
      end
    end

  logic counting;
  logic line_start;
  logic strip_start;

  assign counting    = live && run;
  assign line_start  = counting && h == 12'd0;
  assign strip_start = line_start && v < setup.v_active && v[2:0] == 3'd0;

  // frame event and strip bookkeeping
  logic [7:0] frame_count;
  logic [7:0] display_frame;
  logic [3:0] tag;
  logic [3:0] done_seen;
  logic [7:0] done_strip [4];
  logic [3:0] show;
  logic [3:0] missing;
  logic [10:0] underflow_count;
  logic       frame_shown;
  logic       event_now;

  assign event_now = line_start && v == event_line;

  always_comb
    for (int k = 0; k < 4; k++)
      missing[k] = !(done_seen[k] && done_strip[k] >= strip);

  // The frame number survives a pix_clk reset, so a done message that a lane
  // sends for the interrupted frame never matches the tag of the next one.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n)         frame_count <= '0;
    else if (event_now) frame_count <= frame_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      display_frame <= '0;
      tag           <= '0;
      done_seen     <= '0;
      for (int k = 0; k < 4; k++) done_strip[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (done_valid[k] && done[k].frame_tag == tag) begin
          done_seen[k]  <= 1'b1;
          done_strip[k] <= done[k].strip;
        end
      if (event_now) begin
        display_frame <= frame_count;
        tag           <= frame_count[3:0];
        done_seen     <= '0;
      end
    end

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      show            <= '0;
      underflow_count <= '0;
      frame_shown     <= 1'b0;
    end else begin
      if (strip_start) begin
        show <= ~missing;
        if (v == 11'd0)
          underflow_count <= 11'(count_ones(missing));
        else
          underflow_count <= underflow_count + 11'(count_ones(missing));
      end
      if (!counting)
        frame_shown <= 1'b0;
      else if (line_start && v == 11'd0)
        frame_shown <= 1'b1;
      else if (line_start && v == setup.v_active)
        frame_shown <= 1'b0;
    end

  // messages
  logic       event_pending;
  logic [7:0] event_value;
  logic [3:0] need_pending;
  strip_msg_t need_value;
  logic       underflow_pending;
  logic [7:0] underflow_frame_value;
  logic [10:0] underflow_strips_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_pending     <= 1'b0;
      event_value       <= '0;
      event_send        <= 1'b0;
      event_frame       <= '0;
      need_pending      <= '0;
      need_value        <= '0;
      need_send         <= '0;
      need              <= '0;
      underflow_pending <= 1'b0;
      underflow_frame_value  <= '0;
      underflow_strips_value <= '0;
      underflow_send    <= 1'b0;
      underflow_frame   <= '0;
      underflow_strips  <= '0;
    end else begin
      event_send <= 1'b0;
      if (event_now) begin
        event_pending <= 1'b1;
        event_value   <= frame_count;
      end else if (event_pending && !event_busy) begin
        event_pending <= 1'b0;
        event_send    <= 1'b1;
        event_frame   <= event_value;
      end

      need_send <= '0;
      if (event_now || (strip_start && v != 11'd0)) begin
        need_pending <= 4'hf;
        need_value.frame_tag <= event_now ? frame_count[3:0] : tag;
        need_value.strip     <= event_now ? 8'd0 : strip;
      end else begin
        for (int k = 0; k < 4; k++)
          if (need_pending[k] && !need_busy[k]) begin
            need_pending[k] <= 1'b0;
            need_send[k]    <= 1'b1;
            need[k]         <= need_value;
          end
      end

      underflow_send <= 1'b0;
      if (line_start && v == setup.v_active && frame_shown) begin
        underflow_pending      <= 1'b1;
        underflow_frame_value  <= display_frame;
        underflow_strips_value <= underflow_count;
      end else if (underflow_pending && !underflow_busy) begin
        underflow_pending <= 1'b0;
        underflow_send    <= 1'b1;
        underflow_frame   <= underflow_frame_value;
        underflow_strips  <= underflow_strips_value;
      end
    end

  // triggers
  logic [11:0] trigger_count [4];
  logic [3:0]  trigger_start;
  logic [3:0]  trigger_on;

  logic [3:0][10:0] trigger_line;
  logic [3:0][11:0] trigger_width;

  assign trigger_line  = setup.trigger_line;
  assign trigger_width = setup.trigger_width;

  always_comb
    for (int c = 0; c < 4; c++) begin
      trigger_start[c] = line_start && v == trigger_line[c] && trigger_width[c] != 12'd0;
      trigger_on[c]    = trigger_start[c] || trigger_count[c] != 12'd0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int c = 0; c < 4; c++) trigger_count[c] <= '0;
    else
      for (int c = 0; c < 4; c++)
        if (!counting)             trigger_count[c] <= '0;
        else if (trigger_start[c]) trigger_count[c] <= trigger_width[c] - 12'd1;
        else if (trigger_on[c])    trigger_count[c] <= trigger_count[c] - 12'd1;

  // overlay record
  // The handshake register in front of this port holds a record until the next
  // one arrives, so only the active copy is kept here. Its edges are copied into
  // distributed RAM in the 16 cycles after column 0 of line V_TOTAL - 1. A record
  // that arrives during the copy restarts it, so the newest record is the one
  // drawn and a copy never mixes two records.
  localparam int EDGE_BITS = $bits(edge_t);

  logic                 pending_new;
  logic                 activate;
  logic                 copy_start;
  logic                 copy_run;
  logic [3:0]           copy_index;
  logic [NUM_EDGES-1:0] copy_hot;

  assign activate   = line_start && v == last_line && pending_new;
  assign copy_start = activate || (copy_run && overlay_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)             pending_new <= 1'b0;
    else if (copy_start)    pending_new <= 1'b0;
    else if (overlay_valid) pending_new <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      copy_run   <= 1'b0;
      copy_index <= '0;
      copy_hot   <= '0;
    end else if (copy_start) begin
      copy_run   <= 1'b1;
      copy_index <= '0;
      copy_hot   <= 16'd1;
    end else if (copy_run) begin
      copy_run   <= copy_index != 4'd15;
      copy_index <= copy_index + 4'd1;
      copy_hot   <= copy_hot << 1;
    end

  logic [23:0] fill_rgb;
  logic [23:0] outline_rgb;

  always_ff @(posedge clk)
    if (copy_start) begin
      fill_rgb    <= overlay.fill_rgb;
      outline_rgb <= overlay.outline_rgb;
    end

  // Until a record is active after a reset, no edge is drawn and the fill is black.
  logic overlay_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          overlay_live <= 1'b0;
    else if (copy_start) overlay_live <= 1'b1;

  // The copy picks its edge with a one-hot AND-OR on a registered one-hot
  // index, which maps to two record bits a LUT.
  logic [NUM_EDGES*EDGE_BITS-1:0] input_edges;
  edge_t                          copy_edge;

  assign input_edges = overlay.edges;

  always_comb begin
    copy_edge = '0;
    for (int e = 0; e < NUM_EDGES; e++)
      copy_edge |= input_edges[e*EDGE_BITS +: EDGE_BITS] & {EDGE_BITS{copy_hot[e]}};
  end

  (* ram_style = "distributed" *)
  edge_t edge_table [NUM_EDGES];

  always_ff @(posedge clk)
    if (copy_run) edge_table[copy_index] <= copy_edge;

  // outline spans of the next line
  // Each edge keeps its position, loaded with x0 on line ys and stepped by dx
  // once a line. The span pass reads edge e from the table in step e.
  logic               next_active;
  logic               span_run;
  logic [3:0]         span_index;
  logic [10:0]        span_line;
  edge_t              current_edge;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      span_run   <= 1'b0;
      span_index <= '0;
      span_line  <= '0;
    end else if (counting && h == span_column && next_active) begin
      span_run   <= 1'b1;
      span_index <= '0;
      span_line  <= next_v_q;
    end else if (span_run) begin
      span_run   <= span_index != 4'd15;
      span_index <= span_index + 4'd1;
    end

  // next_v_q only changes after the end of a line, so the registered test is
  // current long before span_column.
  always_ff @(posedge clk) next_active <= next_v_q < setup.v_active;

  assign current_edge = edge_table[span_index];

  logic               fetch_valid;
  logic [3:0]         fetch_index;
  logic               fetch_reload;
  logic               fetch_lines;
  logic signed [28:0] fetch_x0;
  logic signed [28:0] fetch_dx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) fetch_valid <= 1'b0;
    else        fetch_valid <= span_run;

  always_ff @(posedge clk) begin
    fetch_index  <= span_index;
    fetch_reload <= span_line == current_edge.ys;
    fetch_lines  <= overlay_live && current_edge.en && current_edge.ys <= span_line &&
                    span_line <= current_edge.ye;
    fetch_x0     <= current_edge.x0;
    fetch_dx     <= current_edge.dx;
  end

  // The positions stay in a flop ring that turns by one edge a step, so edge e
  // is always read at the same place. This needs no LUTs, which are scarcer
  // than flops in this device.
  logic signed [31:0] position [NUM_EDGES];
  logic signed [31:0] position_now;

  assign position_now = fetch_reload ? 32'(fetch_x0) : position[0] + 32'(fetch_dx);

  always_ff @(posedge clk)
    if (fetch_valid) begin
      for (int e = 0; e < NUM_EDGES - 1; e++) position[e] <= position[e+1];
      position[NUM_EDGES-1] <= position_now;
    end

  logic               span1_valid;
  logic [3:0]         span1_index;
  logic               span1_lines;
  logic signed [31:0] span1_position;
  logic signed [28:0] span1_dx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) span1_valid <= 1'b0;
    else        span1_valid <= fetch_valid;

  always_ff @(posedge clk) begin
    span1_index    <= fetch_index;
    span1_lines    <= fetch_lines;
    span1_position <= position_now;
    span1_dx       <= fetch_dx;
  end

  logic signed [31:0] span1_next;
  logic signed [31:0] span1_low;
  logic signed [31:0] span1_high;

  assign span1_next = span1_position + 32'(span1_dx);
  assign span1_low  = span1_dx < 0 ? span1_next : span1_position;
  assign span1_high = span1_dx < 0 ? span1_position : span1_next;

  logic               span2_valid;
  logic [3:0]         span2_index;
  logic               span2_lines;
  logic signed [24:0] span2_first;
  logic signed [24:0] span2_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) span2_valid <= 1'b0;
    else        span2_valid <= span1_valid;

  always_ff @(posedge clk) begin
    span2_index <= span1_index;
    span2_lines <= span1_lines;
    span2_first <= 25'(span1_low >>> 16) - 25'sd1;
    span2_last  <= 25'(span1_high >>> 16) + 25'sd1;
  end

  // clip to the edge's own half
  logic signed [24:0] half_low;
  logic signed [24:0] half_high;
  logic [NUM_EDGES-1:0] span_valid;
  logic [11:0]          span_first [NUM_EDGES];
  logic [11:0]          span_last  [NUM_EDGES];

  assign half_low  = span2_index[3] ? 25'(half_width) : 25'sd0;
  assign half_high = span2_index[3] ? 25'(active_width) - 25'sd1 : 25'(half_width) - 25'sd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      span_valid <= '0;
    else if (span2_valid)
      span_valid[span2_index] <= span2_lines && span2_first <= half_high && span2_last >= half_low;

  always_ff @(posedge clk)
    if (span2_valid) begin
      span_first[span2_index] <= 12'(span2_first < half_low ? half_low : span2_first);
      span_last[span2_index]  <= 12'(span2_last > half_high ? half_high : span2_last);
    end

  // pixel stage a: ring address, timing and triggers
  logic        active_a;
  logic [1:0]  lane_a;
  logic [11:0] column_a;
  logic [13:0] read_addr;
  logic [3:0]  read_lane;
  logic        hsync_a;
  logic        vsync_a;
  logic [3:0]  trigger_a;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_a    <= 1'b0;
      hsync_a     <= 1'b0;
      vsync_a     <= 1'b0;
      trigger_a   <= '0;
    end else begin
      active_a  <= counting && h < active_width && v < setup.v_active;
      hsync_a   <= counting && h >= setup.h_sync_start && h < setup.h_sync_end;
      trigger_a <= trigger_on;
      // vsync moves with the leading edge of hsync
      if (!counting)
        vsync_a <= 1'b0;
      else if (h == setup.h_sync_start)
        vsync_a <= v >= setup.v_sync_start && v < setup.v_sync_end;
    end

  always_ff @(posedge clk) begin
    lane_a    <= lane;
    column_a  <= h;
    read_addr <= row_base + 14'(lane_col);
    for (int k = 0; k < 4; k++) read_lane[k] <= lane == 2'(k);
  end

  // ring read
  logic [23:0] ring_rdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_ring
    reorder_ring ring (
      .wr_clk(warp_clk),
      .we    (ring_we[k]),
      .waddr (ring_addr[k]),
      .wdata (ring_data[k]),
      .rd_clk(clk),
      .rd_en (read_lane[k]),
      .raddr (read_addr),
      .rdata (ring_rdata[k])
    );
  end

  // outline coverage
  logic [NUM_EDGES-1:0] inside_b;
  logic [NUM_EDGES-1:0] at_last_b;
  logic [NUM_EDGES-1:0] inside_next;

  always_comb
    for (int e = 0; e < NUM_EDGES; e++)
      inside_next[e] = column_a == span_first[e] ||
                       (column_a != 12'd0 && inside_b[e] && !at_last_b[e]);

  always_ff @(posedge clk) begin
    inside_b  <= inside_next;
    for (int e = 0; e < NUM_EDGES; e++) at_last_b[e] <= column_a == span_last[e];
  end

  // pixel stage b: ring word out, coverage known
  logic       active_b, hsync_b, vsync_b;
  logic [1:0] lane_b;
  logic [3:0] trigger_b;
  logic       covered_b;

  assign covered_b = |(inside_b & span_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_b  <= 1'b0;
      hsync_b   <= 1'b0;
      vsync_b   <= 1'b0;
      trigger_b <= '0;
    end else begin
      active_b  <= active_a;
      hsync_b   <= hsync_a;
      vsync_b   <= vsync_a;
      trigger_b <= trigger_a;
    end

  always_ff @(posedge clk)
    lane_b <= lane_a;

  // pixel stage c: lane words registered
  // Each lane's ring word gets its own register, which can sit next to that
  // lane's ring blocks, and the four are combined in the output stage.
  logic        active_c, hsync_c, vsync_c, covered_c, show_c;
  logic [3:0]  trigger_c;
  logic [23:0] lane_word_c [4];
  logic [23:0] word_c;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_c  <= 1'b0;
      hsync_c   <= 1'b0;
      vsync_c   <= 1'b0;
      trigger_c <= '0;
    end else begin
      active_c  <= active_b;
      hsync_c   <= hsync_b;
      vsync_c   <= vsync_b;
      trigger_c <= trigger_b;
    end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) lane_word_c[k] <= ring_rdata[k];
    covered_c <= covered_b;
    show_c    <= show[lane_b];
  end

  // outputs
  logic [23:0] pixel;

  assign word_c = lane_word_c[0] | lane_word_c[1] | lane_word_c[2] | lane_word_c[3];

  always_comb
    if (!active_c)         pixel = '0;
    else if (covered_c)    pixel = outline_rgb;
    else if (show_c)       pixel = word_c;
    else if (overlay_live) pixel = fill_rgb;
    else                   pixel = '0;

  logic hsync_q, vsync_q;
  logic [3:0] trigger_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {vid_r, vid_g, vid_b} <= '0;
      vid_de    <= 1'b0;
      hsync_q   <= 1'b0;
      vsync_q   <= 1'b0;
      trigger_q <= '0;
    end else begin
      {vid_r, vid_g, vid_b} <= pixel;
      vid_de    <= active_c;
      hsync_q   <= hsync_c;
      vsync_q   <= vsync_c;
      trigger_q <= trigger_c;
    end

  // polarity from static setup bits, registered again in the pads
  assign vid_hsync = hsync_q == setup.sync_polarity[0];
  assign vid_vsync = vsync_q == setup.sync_polarity[1];
  assign trigger   = ~(trigger_q ^ setup.trigger_polarity);

  // The toggles are cleared by the power-up reset only, because capture sees
  // every change of level as a trigger.
  logic [3:0] toggle_a, toggle_b, toggle_c;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      toggle_a       <= '0;
      toggle_b       <= '0;
      toggle_c       <= '0;
      trigger_toggle <= '0;
    end else begin
      toggle_a       <= toggle_a ^ trigger_start;
      toggle_b       <= toggle_a;
      toggle_c       <= toggle_b;
      trigger_toggle <= toggle_c;
    end

endmodule
