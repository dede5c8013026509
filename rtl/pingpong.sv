// Bank manager for the two SRAMs.
// Cameras write the write bank and tile reads go to the read bank. Capture
// words are taken round robin, and each camera's line-start marker sets the
// row it writes. At a frame event we drain what the capture FIFOs hold, pause
// a few cycles so no SRAM turns from write to read back to back, then swap
// the banks and hand on which cameras wrote a complete frame.
module pingpong #(
  // Idle cycles between the last camera write request and the swap. Two of
  // them keep a free cycle between a write and the first tile read of the
  // same SRAM, and the third is margin. Only the testbench sets another value.
  parameter int PAUSE_CYCLES = 3,
  // Near ports register the capture FIFO flags and read enables. A drain then
  // ends two cycles after the last word, which adds to the pause. Only the
  // testbench turns them off, to show that a short pause is caught.
  parameter bit NEAR_PORTS = 1'b1
) (
  input  logic             clk,
  input  logic             por_n,
  input  logic             rst_n,

  input  logic [3:0]       cap_empty,
  output logic [3:0]       cap_rd_en,
  input  logic [3:0][35:0] cap_data,

  output logic             sram_a_req_valid,
  output logic             sram_a_req_write,
  output logic [20:0]      sram_a_req_addr,
  output logic [31:0]      sram_a_req_wdata,
  input  logic             sram_a_rsp_valid,
  input  logic [31:0]      sram_a_rsp_data,
  input  logic             sram_a_rsp_perr,

  output logic             sram_b_req_valid,
  output logic             sram_b_req_write,
  output logic [20:0]      sram_b_req_addr,
  output logic [31:0]      sram_b_req_wdata,
  input  logic             sram_b_rsp_valid,
  input  logic [31:0]      sram_b_rsp_data,
  input  logic             sram_b_rsp_perr,

  input  logic             tile_rd_req,
  input  logic [20:0]      tile_rd_addr,
  output logic             tile_rsp_valid,
  output logic [31:0]      tile_rsp_data,
  output logic             tile_rsp_perr,

  input  logic             event_valid,
  input  logic [7:0]       event_frame,

  output logic             swap,
  output logic [7:0]       frame_no,

  output logic             swap_done_send,
  input  logic             swap_done_busy,
  output logic [7:0]       swap_done_frame,
  output logic [3:0]       swap_done_complete,

  output logic             status_send,
  input  logic             status_busy,
  output logic [3:0]       status_complete,
  output logic [15:0]      status_parity_a,
  output logic [15:0]      status_parity_b,

  input  logic [10:0]      cam_width,
  input  logic [9:0]       cam_height
);

  import svm_pkg::*;

  if (PAUSE_CYCLES < 0 || PAUSE_CYCLES > 4) begin : g_pause_check
    $error("pingpong: PAUSE_CYCLES must be 0 to 4");
  end

  typedef enum logic [1:0] {RUN, DRAIN, PAUSE, SWAP} phase_t;

  phase_t     phase;
  logic [1:0] pause_count;
  logic [3:0] drained;
  logic       running;
  logic       write_bank;   // 0: cameras write SRAM A, tiles read SRAM B
  logic [3:0] write_complete;
  logic [7:0] event_frame_held;

  // Capture FIFOs sit with the cameras, so they are read through near ports.
  // Drain completion uses the ports' idle flags, never a gap between words.
  logic [3:0]       near_empty, near_rd_en, near_idle;
  logic [3:0][35:0] near_data;

  if (NEAR_PORTS) begin : g_near
    for (genvar c = 0; c < 4; c++) begin : g_capture
      fifo_bridge #(.WIDTH(36)) bridge (
        .clk       (clk),
        .rst_n     (rst_n),
        .far_empty (cap_empty[c]),
        .far_data  (cap_data[c]),
        .far_rd_en (cap_rd_en[c]),
        .rd_en     (near_rd_en[c]),
        .rd_data   (near_data[c]),
        .rd_empty  (near_empty[c]),
        .idle      (near_idle[c])
      );
    end
  end else begin : g_direct
    assign near_empty = cap_empty;
    assign near_data  = cap_data;
    assign near_idle  = cap_empty;
    assign cap_rd_en  = near_rd_en;
  end

  // camera arbitration
  logic [1:0] next_camera;
  logic [1:0] pick;
  logic       pick_valid;
  logic       popping;

  always_comb begin
    pick       = next_camera;
    pick_valid = 1'b0;
    for (int i = 3; i >= 0; i--)
      if (!near_empty[2'(next_camera + 2'(i))]) begin
        pick       = 2'(next_camera + 2'(i));
        pick_valid = 1'b1;
      end
  end

  assign popping = running && (phase == RUN || phase == DRAIN) && pick_valid;

  always_comb begin
    near_rd_en = '0;
    near_rd_en[pick] = popping;
  end

  logic        taken_valid;
  logic [1:0]  taken_camera;
  logic [35:0] taken_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      next_camera <= '0;
      taken_valid <= 1'b0;
    end else begin
      running     <= 1'b1;
      taken_valid <= popping;
      if (popping) next_camera <= pick + 2'd1;
    end

  always_ff @(posedge clk) begin
    taken_camera <= pick;
    taken_word   <= near_data[pick];
  end

  // The write decision uses registered per-camera flags only, and each camera
  // counts its own words and lines. The taken word arrives from the capture
  // side of the die, so only the write address still goes through the mux on
  // taken_camera, and no compare waits on a selected count.
  logic [3:0]       taken_select;
  logic [3:0]       active;
  logic [3:0]       line_open;     // line index in range and room in the line
  logic [3:0]       line_last;     // next word fills the line
  logic [3:0]       frame_full;    // CAM_HEIGHT lines done
  logic [3:0][18:0] line_base;
  logic [3:0][9:0]  word_count;
  logic [3:0][9:0]  lines_done;

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) taken_select[c] <= pick == 2'(c);

  // size compares, registered because the sizes are static while running
  logic [9:0] half_width;
  logic [9:0] second_last_word;
  logic [9:0] last_line;

  assign half_width = cam_width[10:1];

  always_ff @(posedge clk) begin
    second_last_word <= half_width - 10'd2;
    last_line        <= cam_height - 10'd1;
  end

  logic [1:0]  kind;
  logic [1:0]  cam;
  logic [9:0]  line_index;
  logic [9:0]  count;
  logic [3:0]  frame_start, line_start, frame_end, write_word;
  logic        pixel_write;

  assign kind       = taken_word[35:34];
  assign cam        = taken_camera;
  assign line_index = taken_word[9:0];
  assign count      = word_count[cam];

  always_comb
    for (int c = 0; c < 4; c++) begin
      frame_start[c] = taken_valid && taken_select[c] && kind == CAP_FRAME_START;
      line_start[c]  = taken_valid && taken_select[c] && kind == CAP_LINE_START;
      frame_end[c]   = taken_valid && taken_select[c] && kind == CAP_FRAME_END;
      write_word[c]  = taken_valid && taken_select[c] && kind == CAP_PIXELS && active[c] && line_open[c];
    end

  assign pixel_write = |write_word;

  // cam_width is even and every marker leaves bits 33:32 at zero
  logic unused;
  assign unused = ^{cam_width[0], taken_word[33:32]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active         <= '0;
      line_open      <= '0;
      write_complete <= '0;
    end else if (phase == SWAP) begin
      active         <= '0;
      write_complete <= '0;
    end else
      for (int c = 0; c < 4; c++) begin
        if (frame_start[c]) begin
          active[c]         <= 1'b1;
          line_open[c]      <= 1'b0;
          write_complete[c] <= 1'b0;
        end
        if (line_start[c]) line_open[c] <= line_index < cam_height && half_width != 10'd0;
        if (write_word[c] && line_last[c]) line_open[c] <= 1'b0;
        if (frame_end[c]) begin
          if (active[c] && frame_full[c]) write_complete[c] <= 1'b1;
          active[c] <= 1'b0;
        end
      end

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      if (frame_start[c]) begin
        lines_done[c] <= '0;
        frame_full[c] <= cam_height == 10'd0;
      end
      if (line_start[c]) begin
        // ROW_STRIDE is 640, so the row base is two shifts and an add
        line_base[c]  <= {line_index, 9'd0} + {2'd0, line_index, 7'd0};
        word_count[c] <= '0;
        line_last[c]  <= half_width == 10'd1;
      end
      if (write_word[c]) begin
        word_count[c] <= word_count[c] + 10'd1;
        line_last[c]  <= word_count[c] == second_last_word;
        if (line_last[c]) begin
          lines_done[c] <= lines_done[c] + 10'd1;
          frame_full[c] <= lines_done[c] == last_line;
        end
      end
    end

  // camera write request
  logic        camera_valid;
  logic [20:0] camera_addr;
  logic [31:0] camera_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) camera_valid <= 1'b0;
    else        camera_valid <= pixel_write;

  always_ff @(posedge clk) begin
    camera_addr <= {cam, line_base[cam] + 19'(count)};
    camera_data <= taken_word[31:0];
  end

  // tile read request, up to one a cycle
  logic        tile_valid;
  logic [20:0] tile_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tile_valid <= 1'b0;
    else        tile_valid <= tile_rd_req;

  always_ff @(posedge clk)
    tile_addr <= tile_rd_addr;

  // bank ports
  assign sram_a_req_valid = write_bank ? tile_valid : camera_valid;
  assign sram_a_req_write = !write_bank;
  assign sram_a_req_addr  = write_bank ? tile_addr : camera_addr;
  assign sram_a_req_wdata = camera_data;
  assign sram_b_req_valid = write_bank ? camera_valid : tile_valid;
  assign sram_b_req_write = write_bank;
  assign sram_b_req_addr  = write_bank ? camera_addr : tile_addr;
  assign sram_b_req_wdata = camera_data;

  // Both controllers have the same fixed latency and only the read bank
  // reads, so the responses come back in issue order across a swap.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tile_rsp_valid <= 1'b0;
    else        tile_rsp_valid <= sram_a_rsp_valid || sram_b_rsp_valid;

  always_ff @(posedge clk) begin
    tile_rsp_data <= sram_a_rsp_valid ? sram_a_rsp_data : sram_b_rsp_data;
    tile_rsp_perr <= sram_a_rsp_valid ? sram_a_rsp_perr : sram_b_rsp_perr;
  end

  // parity counts, kept through an sram_clk reset
  logic [15:0] parity_a, parity_b;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      parity_a <= '0;
      parity_b <= '0;
    end else begin
      if (sram_a_rsp_valid && sram_a_rsp_perr && parity_a != 16'hffff) parity_a <= parity_a + 16'd1;
      if (sram_b_rsp_valid && sram_b_rsp_perr && parity_b != 16'hffff) parity_b <= parity_b + 16'd1;
    end

  // swap sequence
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase            <= RUN;
      pause_count      <= '0;
      drained          <= '0;
      swap             <= 1'b0;
      frame_no         <= '0;
      event_frame_held <= '0;
    end else begin
      swap <= 1'b0;
      case (phase)
        RUN: if (event_valid) begin
          phase            <= DRAIN;
          drained          <= '0;
          event_frame_held <= event_frame;
        end
        DRAIN: begin
          drained <= drained | near_idle;
          if (&(drained | near_idle)) begin
            phase       <= PAUSE_CYCLES == 0 ? SWAP : PAUSE;
            pause_count <= 2'(PAUSE_CYCLES - 1);
          end
        end
        PAUSE: begin
          pause_count <= pause_count - 2'd1;
          if (pause_count == 2'd0) phase <= SWAP;
        end
        SWAP: begin
          phase         <= RUN;
          swap          <= 1'b1;
          frame_no      <= event_frame_held;
        end
        default: phase <= RUN;
      endcase
    end

  // The bank survives an sram_clk reset, like the parity counts. Set back to
  // SRAM A, it would hand the lanes the bank the cameras were still filling.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n)              write_bank <= 1'b0;
    else if (phase == SWAP)  write_bank <= !write_bank;

  // swap_done and status messages
  logic swap_done_pending, status_pending;

  assign swap_done_send = swap_done_pending && !swap_done_busy;
  assign status_send    = status_pending && !status_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      swap_done_pending  <= 1'b0;
      status_pending     <= 1'b0;
      swap_done_frame    <= '0;
      swap_done_complete <= '0;
      status_complete    <= '0;
      status_parity_a    <= '0;
      status_parity_b    <= '0;
    end else begin
      if (phase == SWAP) begin
        swap_done_pending  <= 1'b1;
        status_pending     <= 1'b1;
        swap_done_frame    <= event_frame_held;
        swap_done_complete <= write_complete;
        status_complete    <= write_complete;
        status_parity_a    <= parity_a;
        status_parity_b    <= parity_b;
      end else begin
        if (swap_done_send) swap_done_pending <= 1'b0;
        if (status_send)    status_pending    <= 1'b0;
      end
    end

endmodule
