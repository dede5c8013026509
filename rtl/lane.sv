// Warp lane: ray generator, projection, tile cache and blend, with the ring
// write port and the strip messages to the display
//
// The lane keeps the last need message and uses it only while its frame tag
// matches the frame being rendered. Pixels still in flight when a new start
// arrives are counted and dropped at the blend output, so that they never
// write the ring or raise a done of the new frame.
module lane
  import svm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,

  input  logic        const_we,
  input  logic [3:0]  const_lanes,
  input  logic [7:0]  const_addr,
  input  logic [47:0] const_data,

  input  logic        start,
  input  logic [3:0]  frame_tag,
  input  logic [3:0]  cam_valid,

  input  logic [3:0][9:0] gains,
  input  logic [7:0]  clip_low,
  input  logic [7:0]  clip_high,
  output logic         match_valid,
  output match_event_t match_event,

  input  logic        need_valid,
  input  strip_msg_t  need,
  output logic        done_send,
  input  logic        done_busy,
  output strip_msg_t  done,

  output logic        req_wr_en,
  output logic [35:0] req_wr_data,
  input  logic        req_full,
  output logic        fill_rd_en,
  input  logic [71:0] fill_rd_data,
  input  logic        fill_empty,

  output logic        ring_we,
  output logic [13:0] ring_addr,
  output logic [23:0] ring_data,

  output logic        busy,
  output logic        stall,
  output logic        urgent
);

  // constant bus and start, one register stage at the lane
  // The bus is broadcast from frame_setup to all four lanes across the die, so
  // every lane takes it through its own register. Start is delayed alike to
  // keep it behind the last constant write. These registers carry keep,
  // because synthesis would otherwise merge the identical copies of the four
  // lanes into one. Start has one more copy each for ray_gen and tile_cache.
  logic        const_we_q, start_q, start_rays_q, start_cache_q;
  logic [3:0]  const_lanes_q, frame_tag_q, cam_valid_q;
  logic [7:0]  const_addr_q;
  logic [47:0] const_data_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      const_we_q    <= 1'b0;
      start_q       <= 1'b0;
      start_rays_q  <= 1'b0;
      start_cache_q <= 1'b0;
    end else begin
      const_we_q    <= const_we;
      start_q       <= start;
      start_rays_q  <= start;
      start_cache_q <= start;
    end

  (* keep *)
  always_ff @(posedge clk) begin
    const_lanes_q <= const_lanes;
    const_addr_q  <= const_addr;
    const_data_q  <= const_data;
    frame_tag_q   <= frame_tag;
    cam_valid_q   <= cam_valid;
  end

  // lane constants
  logic        const_hit;
  logic [23:0] hatch_rgb, uncovered_rgb;
  logic [11:0] lane_base;
  logic [8:0]  width_load;

  assign const_hit = const_we_q && const_lanes_q[LANE];

  always_ff @(posedge clk)
    if (const_hit) begin
      if (const_addr_q == 8'(LC_HATCH))      hatch_rgb     <= const_data_q[23:0];
      if (const_addr_q == 8'(LC_UNCOVERED))  uncovered_rgb <= const_data_q[23:0];
      if (const_addr_q == 8'(LC_LANE_BASE))  lane_base     <= const_data_q[11:0];
      if (const_addr_q == 8'(LC_LANE_WIDTH)) width_load    <= const_data_q[8:0];
    end

  // frame state
  logic [3:0] frame_tag_run;
  logic [3:0] cam_valid_run;
  logic [8:0] last_col;
  logic       need_seen;
  logic [3:0] need_tag;
  logic [7:0] need_strip;
  logic       need_known;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_tag_run <= '0;
      cam_valid_run <= '0;
      last_col      <= '0;
      need_seen     <= 1'b0;
      need_tag      <= '0;
      need_strip    <= '0;
    end else begin
      if (start_q) begin
        frame_tag_run <= frame_tag_q;
        cam_valid_run <= cam_valid_q;
        last_col      <= width_load - 9'd1;
      end
      if (need_valid) begin
        need_seen  <= 1'b1;
        need_tag   <= need.frame_tag;
        need_strip <= need.strip;
      end
    end

  assign need_known = need_seen && need_tag == frame_tag_run;

  // datapath
  ray_sample_t  ray;
  proj_sample_t projected;
  tap_sample_t  taps;
  lane_pixel_t  pixel;
  ray_sample_t  ray_held;
  logic         ray_valid, ray_ready, ray_busy, report_hold;
  logic         held_valid, held_ready;
  logic         proj_valid, proj_ready;
  logic         taps_valid;
  logic         pixel_valid;

  // Lanes 0 and 1 render only the bird's-eye view, which is all on plane 0.
  ray_gen #(.PLANES(LANE < 2 ? 1 : 2)) rays (
    .clk, .rst_n,
    .const_we(const_hit), .const_addr(const_addr_q), .const_data(const_data_q),
    .start(start_rays_q), .need_known, .need_strip,
    .out_valid(ray_valid), .out_ready(ray_ready), .out_sample(ray),
    .busy(ray_busy), .report_hold
  );

  // two-entry buffer with a registered ready
  // ray_gen hangs all its enables on out_ready. Taking it from a flop here
  // rather than from project's enable keeps that net inside ray_gen. The
  // buffer passes one sample a cycle while project keeps up.
  ray_sample_t held [2];
  logic        held_head, held_tail;
  logic [1:0]  held_count, held_count_next;
  logic        held_push, held_pop;

  assign held_push       = ray_valid && ray_ready;
  assign held_pop        = held_valid && held_ready;
  assign held_valid      = held_count != 0;
  assign ray_held        = held[held_head];
  assign held_count_next = held_count + 2'(held_push) - 2'(held_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ray_ready  <= 1'b0;
      held_head  <= 1'b0;
      held_tail  <= 1'b0;
      held_count <= '0;
    end else begin
      ray_ready  <= held_count_next != 2'd2;
      held_count <= held_count_next;
      if (held_push) held_tail <= !held_tail;
      if (held_pop)  held_head <= !held_head;
    end

  always_ff @(posedge clk)
    if (held_push) held[held_tail] <= ray;

  project projection (
    .clk, .rst_n,
    .const_we(const_hit), .const_addr(const_addr_q), .const_data(const_data_q),
    .in_valid(held_valid), .in_ready(held_ready), .in_sample(ray_held),
    .out_valid(proj_valid), .out_ready(proj_ready), .out_sample(projected)
  );

  tile_cache cache (
    .clk, .por_n, .rst_n,
    .frame_start(start_cache_q), .frame_tag(frame_tag_q), .cam_valid(cam_valid_q),
    .need_known, .need_strip,
    .in_valid(proj_valid), .in_ready(proj_ready), .in_sample(projected),
    .out_valid(taps_valid), .out_sample(taps),
    .req_wr_en, .req_wr_data, .req_full,
    .fill_rd_en, .fill_rd_data, .fill_empty,
    .stall,
    .urgent
  );

  // Only the bird's-eye lanes measure the matching pixels.
  blend #(.MEASURE(LANE < 2)) blender (
    .clk, .por_n, .rst_n,
    .in_valid(taps_valid), .in_sample(taps), .cam_valid(cam_valid_run),
    .gains, .clip_low, .clip_high,
    .hatch_rgb, .uncovered_rgb, .lane_base,
    .out_valid(pixel_valid), .out_pixel(pixel),
    .match_valid, .match_event
  );

  // pixels in flight, counted from their first sample to the blend output
  logic [9:0] in_flight, in_flight_next;
  logic [9:0] stale;
  logic       entered;
  logic       kept;

  assign entered        = ray_valid && ray_ready && ray.first;
  assign in_flight_next = in_flight + 10'(entered) - 10'(pixel_valid);
  assign kept           = pixel_valid && stale == 0 && !start_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight <= '0;
      stale     <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (start_q)                       stale <= in_flight_next;
      else if (pixel_valid && stale != 0) stale <= stale - 10'd1;
    end

  // ring write, first stage
  // A pixel of the cycle in which start arrives is dropped as well. We test
  // start one cycle later here as start_q, so the start port reaches only a
  // flip-flop and the ring write keeps its old pixel set.
  logic       write_kept;
  logic       write_end;
  logic [1:0] write_slot;
  logic [2:0] write_row;
  logic [8:0] write_col;
  logic [7:0] write_strip;
  logic [23:0] write_rgb;

  function automatic logic [1:0] slot_of(input logic [7:0] strip);
    logic [1:0] slot;
    slot = 2'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      case ({slot, strip[bit_index]})
        3'b000:  slot = 2'd0;
        3'b001:  slot = 2'd1;
        3'b010:  slot = 2'd2;
        3'b011:  slot = 2'd0;
        3'b100:  slot = 2'd1;
        default: slot = 2'd2;
      endcase
    return slot;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_kept <= 1'b0;
    else        write_kept <= kept;

  always_ff @(posedge clk) begin
    write_end   <= pixel.col == last_col && pixel.line[2:0] == 3'd7;
    write_slot  <= slot_of(pixel.line[10:3]);
    write_row   <= pixel.line[2:0];
    write_col   <= pixel.col;
    write_strip <= pixel.line[10:3];
    write_rgb   <= pixel.rgb;
  end

  // ring write, second stage
  // The slot and row bases come from one table of 24 values, so only the
  // column add stays in this stage.
  logic        current;
  logic        strip_end, strip_end_q;
  logic [13:0] row_base;

  assign current   = write_kept && !start_q;
  assign strip_end = current && write_end;

  always_comb begin
    row_base = '0;
    for (int index = 0; index < 24; index++)
      if ({write_slot, write_row} == 5'(index))
        row_base = 14'((index / 8) * 3840 + (index % 8) * 480);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_we     <= 1'b0;
      strip_end_q <= 1'b0;
    end else begin
      ring_we     <= current;
      strip_end_q <= strip_end;
    end

  always_ff @(posedge clk)
    if (current) begin
      ring_addr <= row_base + 14'(write_col);
      ring_data <= write_rgb;
    end

  always_ff @(posedge clk)
    if (strip_end) done <= '{frame_tag: frame_tag_run, strip: write_strip};

  // done message, sent once the ring write has happened
  // After a seek that skipped a strip, ray_gen holds the message back until
  // the display has chosen fill for the skipped strip.
  logic done_pending;

  assign done_send = done_pending && !done_busy && !report_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           done_pending <= 1'b0;
    else if (start_q)     done_pending <= 1'b0;
    else if (strip_end_q) done_pending <= 1'b1;
    else if (done_send)   done_pending <= 1'b0;

  assign busy = ray_busy || held_valid || in_flight != 0;

`ifdef VERILATOR
  // copy check, armed by the first reset
  logic copy_check_armed;

  initial copy_check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) copy_check_armed <= 1'b1;
    else if (copy_check_armed && (start_rays_q != start_q || start_cache_q != start_q))
      $fatal(1, "lane: start copies disagree");
`endif

endmodule
