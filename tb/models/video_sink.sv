// Display transmitter input: rebuilds frames and checks the video timing
`timescale 1ns / 1ps

module video_sink #(
  parameter int LOG = 256
) (
  input logic       vid_clk,
  input logic [7:0] vid_r,
  input logic [7:0] vid_g,
  input logic [7:0] vid_b,
  input logic       vid_de,
  input logic       vid_hsync,
  input logic       vid_vsync
);

  import "DPI-C" function void tb_frame_begin(input int width, input int height);
  import "DPI-C" function void tb_pixel(input int x, input int y, input int rgb);

  // timing registers, set by the testbench
  int width = 64;
  int lines = 32;
  int h_total = 160;
  int h_sync_start = 80;
  int h_sync_end = 100;
  int v_total = 64;
  int v_sync_start = 36;
  int v_sync_end = 38;
  bit hsync_high = 1'b1;
  bit vsync_high = 1'b1;
  bit check_timing = 1'b0;  // cleared while a display reset is expected

  // frame log
  int      frames = 0;
  realtime first_pixel [LOG];
  bit      broken [LOG];
  int      done_frame = -1;
  event    frame_done;
  int      timing_errors = 0;
  realtime period = 0.0;

  int      column = 0;
  int      line = 0;
  int      frame_line = 0;
  int      run = 0;
  longint  cycle = 0;
  longint  last_de_cycle = -1000000;
  longint  frame_cycle = -1;
  longint  line_cycle = 0;
  bit      in_frame = 1'b0;
  bit      de_before = 1'b0;
  int      vsync_lines = 0;
  int      vsync_first = -1;
  realtime last_edge = 0.0;

  clocking cb @(posedge vid_clk);
    default input #1step;
    input vid_r, vid_g, vid_b, vid_de, vid_hsync, vid_vsync;
  endclocking

  function automatic void timing(string what);
    if (!check_timing) return;
    timing_errors++;
    if (timing_errors <= 10) $display("[%0t] video: ERROR %s", $realtime, what);
  endfunction

  function automatic void end_frame(bit cut);
    in_frame = 1'b0;
    if (cut) begin
      broken[(frames - 1) % LOG] = 1'b1;
      $display("[%0t] video: frame %0d cut after %0d lines", $realtime, frames - 1, frame_line);
    end
    done_frame = frames - 1;
    ->frame_done;
  endfunction

  always @(cb) begin
    logic de, hs, vs;
    de = cb.vid_de;
    hs = cb.vid_hsync == hsync_high;
    vs = cb.vid_vsync == vsync_high;
    if (last_edge > 0.0) period = $realtime - last_edge;
    last_edge = $realtime;
    cycle++;

    // DE rise: a new line, and a new frame after vertical blanking
    if (de && !de_before) begin
      if (in_frame && cycle - last_de_cycle > h_total) end_frame(1'b1);
      if (!in_frame) begin
        if (frames > 0 && frame_cycle >= 0 && !broken[(frames - 1) % LOG]) begin
          if (cycle - frame_cycle != longint'(h_total) * v_total)
            timing($sformatf("frame of %0d clocks, expected %0d", cycle - frame_cycle, h_total * v_total));
          if (vsync_lines != v_sync_end - v_sync_start)
            timing($sformatf("VSYNC for %0d lines, expected %0d", vsync_lines, v_sync_end - v_sync_start));
          if (vsync_first != v_sync_start && vsync_first != v_sync_start + 1)
            timing($sformatf("VSYNC from line %0d, expected %0d", vsync_first, v_sync_start));
        end
        first_pixel[frames % LOG] = $realtime;
        broken[frames % LOG] = 1'b0;
        frame_cycle = cycle;
        frame_line = 0;
        vsync_lines = 0;
        vsync_first = -1;
        in_frame = 1'b1;
        tb_frame_begin(width, lines);
        frames++;
      end else if (cycle - line_cycle != h_total) begin
        timing($sformatf("line of %0d clocks, H_TOTAL is %0d", cycle - line_cycle, h_total));
      end
      line_cycle = cycle;
      run = 0;
    end

    // DE fall: the line must have been exactly the active width
    if (!de && de_before && in_frame) begin
      if (run != width) begin
        timing($sformatf("DE for %0d clocks on line %0d, expected %0d", run, frame_line, width));
        broken[(frames - 1) % LOG] = 1'b1;
      end
      frame_line++;
      if (frame_line == lines) end_frame(1'b0);
    end

    if (de) begin
      if (in_frame && run < width) tb_pixel(run, frame_line, {8'(cb.vid_r), 8'(cb.vid_g), 8'(cb.vid_b)});
      run++;
      last_de_cycle = cycle;
    end
    de_before = de;

    // syncs against the line phase, which runs on through blanking
    if (frame_cycle >= 0) begin
      column = int'((cycle - line_cycle) % h_total);
      line = int'((cycle - frame_cycle) / h_total);
      if (hs != (column >= h_sync_start && column < h_sync_end))
        timing($sformatf("HSYNC %0d at column %0d", hs, column));
      if (column == 1 && vs) begin
        if (vsync_first < 0) vsync_first = line;
        vsync_lines++;
      end
    end
  end

endmodule
