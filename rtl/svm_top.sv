// Surround-view processor top level: clocks, resets, pads and the crossings
// between the units. Every signal that passes between two clock domains goes
// through one of the crossing modules here, except the capture FIFOs and the
// reorder ring, which sit inside capture and video_out, and the active page,
// which sits inside regbank.
module svm_top
  import svm_pkg::*;
(
  input  logic        clk25,
  input  logic        clk27,
  input  logic        reset_n,

  input  logic [3:0]  cam_pclk,
  input  logic [63:0] cam_d,
  input  logic [3:0]  cam_hsync,
  input  logic [3:0]  cam_vsync,
  output logic [3:0]  cam_trigger,

  output logic        sram_a_clk,
  output logic [20:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld_n,

  output logic        sram_b_clk,
  output logic [20:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld_n,

  output logic        vid_clk,
  output logic [7:0]  vid_r,
  output logic [7:0]  vid_g,
  output logic [7:0]  vid_b,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [3:0]  led
);

  // clocks
  logic reg_clk, sram_clk, sram_clk_ph, warp_clk, pix_clk;
  logic sram_lock, warp_lock, pix_lock, warp_phase_unused, pix_phase_unused;
  logic sram_locked_before, warp_locked_before, pix_locked_before;

  assign reg_clk = clk25;

  top_pll #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (2),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (4),
    .CLKOS_FPHASE (4)
  ) sram_pll (
    .clk_in        (clk25),
    .arst_n        (reset_n),
    .clk_out       (sram_clk),
    .clk_phase     (sram_clk_ph),
    .lock          (sram_lock),
    .locked_before (sram_locked_before)
  );

  top_pll #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .CLKOP_DIV    (7),
    .CLKOP_CPHASE (3)
  ) warp_pll (
    .clk_in        (clk25),
    .arst_n        (reset_n),
    .clk_out       (warp_clk),
    .clk_phase     (warp_phase_unused),
    .lock          (warp_lock),
    .locked_before (warp_locked_before)
  );

  top_pll #(
    .CLKI_DIV     (4),
    .CLKFB_DIV    (11),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (3)
  ) pix_pll (
    .clk_in        (clk27),
    .arst_n        (reset_n),
    .clk_out       (pix_clk),
    .clk_phase     (pix_phase_unused),
    .lock          (pix_lock),
    .locked_before (pix_locked_before)
  );

  // resets
  // A PLL holds the power-up reset of its domain only until its first lock.
  // A later loss of lock holds the domain reset alone, like SOFT_RESET, because
  // the power-up reset would clear the handshake toggles and last-seen flops
  // on one side of each crossing and make the other side replay or invent a
  // message.
  logic [7:0] soft_reset;
  logic [3:0] cam_clk_lost;
  logic reg_por_n, reg_rst_n, sram_por_n, sram_rst_n;
  logic warp_por_n, warp_rst_n, pix_por_n, pix_rst_n;
  logic [15:0] sram_pad_clear;
  logic [4:0]  pix_pad_clear;
  logic [3:0] cam_por_n, cam_rst_n;

  top_reset reg_reset (
    .clk       (reg_clk),
    .arst_n    (reset_n),
    .hold      (soft_reset[7]),
    .por_n     (reg_por_n),
    .rst_n     (reg_rst_n),
    .pad_clear ()
  );

  top_reset #(.GLOBAL(1), .CLEARS(16)) sram_reset (
    .clk       (sram_clk),
    .arst_n    (reset_n & (sram_lock | sram_locked_before)),
    .hold      (soft_reset[4] | ~sram_lock),
    .por_n     (sram_por_n),
    .rst_n     (sram_rst_n),
    .pad_clear (sram_pad_clear)
  );

  top_reset #(.GLOBAL(1), .CLEARS(0)) warp_reset (
    .clk       (warp_clk),
    .arst_n    (reset_n & (warp_lock | warp_locked_before)),
    .hold      (soft_reset[5] | ~warp_lock),
    .por_n     (warp_por_n),
    .rst_n     (warp_rst_n),
    .pad_clear ()
  );

  top_reset #(.GLOBAL(1), .CLEARS(5)) pix_reset (
    .clk       (pix_clk),
    .arst_n    (reset_n & (pix_lock | pix_locked_before)),
    .hold      (soft_reset[6] | ~pix_lock),
    .por_n     (pix_por_n),
    .rst_n     (pix_rst_n),
    .pad_clear (pix_pad_clear)
  );

  // setup registers, quasi-static while RUN is set
  setup_t setup, setup_pix, setup_warp;
  logic run, run_pix;
  logic [20:0] cam_size_sram;

  cdc_sync #(.WIDTH($bits(setup_t) + 1)) setup_to_pix (
    .clk (pix_clk),
    .d   ({setup, run}),
    .q   ({setup_pix, run_pix})
  );

  cdc_sync #(.WIDTH($bits(setup_t))) setup_to_warp (
    .clk (warp_clk),
    .d   (setup),
    .q   (setup_warp)
  );

  cdc_sync #(.WIDTH(21)) cam_size_to_sram (
    .clk (sram_clk),
    .d   ({setup.cam_width, setup.cam_height}),
    .q   (cam_size_sram)
  );

  // cameras
  logic [3:0] trigger, trigger_toggle, pclk_div;
  logic [3:0] overflow_send, overflow_busy, overflow_valid;
  logic [3:0] cap_empty, cap_rd_en;
  logic [3:0][35:0] cap_data;

  for (genvar c = 0; c < NUM_CAMS; c++) begin : cam
    logic [15:0] d_q;
    logic hsync_q, vsync_q;
    logic [20:0] size_q;

    top_reset reset (
      .clk       (cam_pclk[c]),
      .arst_n    (reset_n),
      .hold      (soft_reset[c] | cam_clk_lost[c]),
      .por_n     (cam_por_n[c]),
      .rst_n     (cam_rst_n[c]),
      .pad_clear ()
    );

    top_in_reg #(.WIDTH(18)) pads (
      .clk (cam_pclk[c]),
      .pad ({cam_d[16*c +: 16], cam_hsync[c], cam_vsync[c]}),
      .q   ({d_q, hsync_q, vsync_q})
    );

    cdc_sync #(.WIDTH(21)) size_sync (
      .clk (cam_pclk[c]),
      .d   ({setup.cam_width, setup.cam_height}),
      .q   (size_q)
    );

    // The divider runs outside capture's reset so the health monitor sees the
    // clock while the capture is held.
    logic divided;

    always_ff @(posedge cam_pclk[c] or negedge cam_por_n[c])
      if (!cam_por_n[c]) divided <= 1'b0;
      else               divided <= ~divided;

    assign pclk_div[c] = divided;

    capture capture (
      .pclk           (cam_pclk[c]),
      .pclk_por_n     (cam_por_n[c]),
      .pclk_rst_n     (cam_rst_n[c]),
      .cam_d          (d_q),
      .cam_hsync      (hsync_q),
      .cam_vsync      (vsync_q),
      .trigger_toggle (trigger_toggle[c]),
      .cam_width      (size_q[20:10]),
      .cam_height     (size_q[9:0]),
      .overflow_send  (overflow_send[c]),
      .overflow_busy  (overflow_busy[c]),
      .sram_clk       (sram_clk),
      .sram_rst_n     (sram_rst_n),
      .fifo_rd_en     (cap_rd_en[c]),
      .fifo_rd_data   (cap_data[c]),
      .fifo_rd_empty  (cap_empty[c])
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic overflow_data;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_handshake #(.WIDTH(1)) overflow_to_regbank (
      .src_clk   (cam_pclk[c]),
      .src_por_n (cam_por_n[c]),
      .src_rst_n (cam_rst_n[c]),
      .src_send  (overflow_send[c]),
      .src_data  (1'b1),
      .src_busy  (overflow_busy[c]),
      .dst_clk   (reg_clk),
      .dst_por_n (reg_por_n),
      .dst_rst_n (reg_rst_n),
      .dst_valid (overflow_valid[c]),
      .dst_data  (overflow_data)
    );
  end

  top_out_reg #(.WIDTH(4)) trigger_pads (
    .clk   (pix_clk),
    .clear (pix_pad_clear[0]),
    .d     (trigger),
    .pad   (cam_trigger)
  );

  // SRAM controllers and pads
  logic        sram_a_req_valid, sram_a_req_write, sram_a_rsp_valid, sram_a_rsp_perr;
  logic [20:0] sram_a_req_addr;
  logic [31:0] sram_a_req_wdata, sram_a_rsp_data;
  logic        sram_b_req_valid, sram_b_req_write, sram_b_rsp_valid, sram_b_rsp_perr;
  logic [20:0] sram_b_req_addr;
  logic [31:0] sram_b_req_wdata, sram_b_rsp_data;

  logic [20:0] pad_a_addr, pad_b_addr;
  logic        pad_a_ce_n, pad_a_we_n, pad_a_adv_ld_n, pad_a_dq_oe;
  logic        pad_b_ce_n, pad_b_we_n, pad_b_adv_ld_n, pad_b_dq_oe;
  logic [35:0] pad_a_dq_o, pad_a_dq_i, pad_b_dq_o, pad_b_dq_i;

  // The data input pads use the rising-edge sample of the IDDRX1F, which
  // arrives two cycles after an input register on sram_clk_ph would (see
  // top_sram_dq), so reads take two cycles more than the controller's default.
  localparam int SRAM_READ_LATENCY = 8;

  sram_ctrl #(.READ_LATENCY(SRAM_READ_LATENCY)) sram_a (
    .clk          (sram_clk),
    .rst_n        (sram_rst_n),
    .req_valid    (sram_a_req_valid),
    .req_write    (sram_a_req_write),
    .req_addr     (sram_a_req_addr),
    .req_wdata    (sram_a_req_wdata),
    .rsp_valid    (sram_a_rsp_valid),
    .rsp_data     (sram_a_rsp_data),
    .rsp_perr     (sram_a_rsp_perr),
    .pad_addr     (pad_a_addr),
    .pad_ce_n     (pad_a_ce_n),
    .pad_we_n     (pad_a_we_n),
    .pad_adv_ld_n (pad_a_adv_ld_n),
    .pad_dq_o     (pad_a_dq_o),
    .pad_dq_oe    (pad_a_dq_oe),
    .pad_dq_i     (pad_a_dq_i)
  );

  sram_ctrl #(.READ_LATENCY(SRAM_READ_LATENCY)) sram_b (
    .clk          (sram_clk),
    .rst_n        (sram_rst_n),
    .req_valid    (sram_b_req_valid),
    .req_write    (sram_b_req_write),
    .req_addr     (sram_b_req_addr),
    .req_wdata    (sram_b_req_wdata),
    .rsp_valid    (sram_b_rsp_valid),
    .rsp_data     (sram_b_rsp_data),
    .rsp_perr     (sram_b_rsp_perr),
    .pad_addr     (pad_b_addr),
    .pad_ce_n     (pad_b_ce_n),
    .pad_we_n     (pad_b_we_n),
    .pad_adv_ld_n (pad_b_adv_ld_n),
    .pad_dq_o     (pad_b_dq_o),
    .pad_dq_oe    (pad_b_dq_oe),
    .pad_dq_i     (pad_b_dq_i)
  );

  top_out_reg #(.WIDTH(24), .SET(24'h000006)) sram_a_control_pads (
    .clk   (sram_clk),
    .clear (sram_pad_clear[2:0]),
    .d     ({pad_a_addr, pad_a_ce_n, pad_a_we_n, pad_a_adv_ld_n}),
    .pad   ({sram_a_addr, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n})
  );

  top_out_reg #(.WIDTH(24), .SET(24'h000006)) sram_b_control_pads (
    .clk   (sram_clk),
    .clear (sram_pad_clear[5:3]),
    .d     ({pad_b_addr, pad_b_ce_n, pad_b_we_n, pad_b_adv_ld_n}),
    .pad   ({sram_b_addr, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n})
  );

  top_sram_dq sram_a_dq_pads (
    .clk   (sram_clk),
    .clear (sram_pad_clear[10:6]),
    .dq_o  (pad_a_dq_o),
    .dq_oe (pad_a_dq_oe),
    .dq_i  (pad_a_dq_i),
    .pad   (sram_a_dq)
  );

  top_sram_dq sram_b_dq_pads (
    .clk   (sram_clk),
    .clear (sram_pad_clear[15:11]),
    .dq_o  (pad_b_dq_o),
    .dq_oe (pad_b_dq_oe),
    .dq_i  (pad_b_dq_i),
    .pad   (sram_b_dq)
  );

  // The SRAMs are clocked by the 180 degree copy, in the middle of the
  // address and data that the pads launch on sram_clk.
  top_clk_out sram_a_clock (.clk(sram_clk_ph), .pad(sram_a_clk));
  top_clk_out sram_b_clock (.clk(sram_clk_ph), .pad(sram_b_clk));

  // bank arbiter and tile server
  logic        tile_rd_req, tile_rsp_valid, tile_rsp_perr, swap;
  logic [20:0] tile_rd_addr;
  logic [31:0] tile_rsp_data;
  logic [7:0]  frame_no;
  logic        event_pp_valid;
  logic [7:0]  event_pp_frame;
  logic        swap_done_send, swap_done_busy;
  logic [7:0]  swap_done_frame;
  logic [3:0]  swap_done_complete;
  logic        status_send, status_busy;
  logic [3:0]  status_complete;
  logic [15:0] status_parity_a, status_parity_b;

  pingpong pingpong (
    .clk                (sram_clk),
    .por_n              (sram_por_n),
    .rst_n              (sram_rst_n),
    .cap_empty          (cap_empty),
    .cap_rd_en          (cap_rd_en),
    .cap_data           (cap_data),
    .sram_a_req_valid   (sram_a_req_valid),
    .sram_a_req_write   (sram_a_req_write),
    .sram_a_req_addr    (sram_a_req_addr),
    .sram_a_req_wdata   (sram_a_req_wdata),
    .sram_a_rsp_valid   (sram_a_rsp_valid),
    .sram_a_rsp_data    (sram_a_rsp_data),
    .sram_a_rsp_perr    (sram_a_rsp_perr),
    .sram_b_req_valid   (sram_b_req_valid),
    .sram_b_req_write   (sram_b_req_write),
    .sram_b_req_addr    (sram_b_req_addr),
    .sram_b_req_wdata   (sram_b_req_wdata),
    .sram_b_rsp_valid   (sram_b_rsp_valid),
    .sram_b_rsp_data    (sram_b_rsp_data),
    .sram_b_rsp_perr    (sram_b_rsp_perr),
    .tile_rd_req        (tile_rd_req),
    .tile_rd_addr       (tile_rd_addr),
    .tile_rsp_valid     (tile_rsp_valid),
    .tile_rsp_data      (tile_rsp_data),
    .tile_rsp_perr      (tile_rsp_perr),
    .event_valid        (event_pp_valid),
    .event_frame        (event_pp_frame),
    .swap               (swap),
    .frame_no           (frame_no),
    .swap_done_send     (swap_done_send),
    .swap_done_busy     (swap_done_busy),
    .swap_done_frame    (swap_done_frame),
    .swap_done_complete (swap_done_complete),
    .status_send        (status_send),
    .status_busy        (status_busy),
    .status_complete    (status_complete),
    .status_parity_a    (status_parity_a),
    .status_parity_b    (status_parity_b),
    .cam_width          (cam_size_sram[20:10]),
    .cam_height         (cam_size_sram[9:0])
  );

  logic [3:0]       req_empty, req_rd_en, fill_wr_en, fill_full;
  logic [3:0][35:0] req_data;
  logic [3:0][71:0] fill_data;
  logic [3:0]       urgent_sram;

  tile_server tile_server (
    .clk        (sram_clk),
    .por_n      (sram_por_n),
    .rst_n      (sram_rst_n),
    .req_empty  (req_empty),
    .req_rd_en  (req_rd_en),
    .req_data   (req_data),
    .lane_urgent(urgent_sram),
    .fill_wr_en (fill_wr_en),
    .fill_data  (fill_data),
    .fill_full  (fill_full),
    .rd_req     (tile_rd_req),
    .rd_addr    (tile_rd_addr),
    .rsp_valid  (tile_rsp_valid),
    .rsp_data   (tile_rsp_data),
    .rsp_perr   (tile_rsp_perr),
    .swap       (swap),
    .frame_no   (frame_no)
  );

  // frame setup and lanes
  logic [7:0]  page_addr;
  logic [15:0] page_data;
  logic [47:0] match_load_data;
  logic        go_send, go_busy, go_valid;
  logic [7:0]  go_frame, go_frame_warp;
  logic [1:0]  go_mode, go_mode_warp;
  logic        swap_done_valid;
  logic [7:0]  swap_done_frame_warp;
  logic [3:0]  swap_done_complete_warp;
  logic        const_we, lane_start;
  logic [3:0]  const_lanes, lane_frame_tag, lane_cam_valid;
  logic [7:0]  const_addr;
  logic [47:0] const_data;
  logic        overlay_send, overlay_busy, overlay_valid;
  overlay_t    overlay, overlay_pix;

  frame_setup frame_setup (
    .clk                (warp_clk),
    .por_n              (warp_por_n),
    .rst_n              (warp_rst_n),
    .setup              (setup_warp),
    .page_addr          (page_addr),
    .page_data          (page_data),
    .match_data         (match_load_data),
    .go_valid           (go_valid),
    .go_frame           (go_frame_warp),
    .swap_done_valid    (swap_done_valid),
    .swap_done_frame    (swap_done_frame_warp),
    .swap_done_complete (swap_done_complete_warp),
    .const_we           (const_we),
    .const_lanes        (const_lanes),
    .const_addr         (const_addr),
    .const_data         (const_data),
    .lane_start         (lane_start),
    .lane_frame_tag     (lane_frame_tag),
    .lane_cam_valid     (lane_cam_valid),
    .overlay_send       (overlay_send),
    .overlay_busy       (overlay_busy),
    .overlay            (overlay)
  );

  logic [3:0]             need_send, need_busy, need_valid;
  strip_msg_t [3:0]       need_pix, need_warp;
  logic [3:0]             done_send, done_busy, done_valid;
  strip_msg_t [3:0]       done_warp, done_pix;
  logic [3:0]             req_wr_en, req_full, fill_rd_en, fill_empty;
  logic [3:0][35:0]       req_wr_data;
  logic [3:0][71:0]       fill_rd_data;
  logic [3:0]             ring_we;
  logic [3:0][13:0]       ring_addr;
  logic [3:0][23:0]       ring_data;
  // lane activity is probed by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             lane_busy, lane_stall;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]             lane_urgent;
  logic [3:0][9:0]        gains;
  logic [3:0]             match_valid;
  match_event_t [3:0]     match_event;

  for (genvar k = 0; k < NUM_LANES; k++) begin : lanes
    lane #(.LANE(k)) lane (
      .clk          (warp_clk),
      .por_n        (warp_por_n),
      .rst_n        (warp_rst_n),
      .const_we     (const_we),
      .const_lanes  (const_lanes),
      .const_addr   (const_addr),
      .const_data   (const_data),
      .start        (lane_start),
      .frame_tag    (lane_frame_tag),
      .cam_valid    (lane_cam_valid),
      .gains        (gains),
      .clip_low     (setup_warp.match_clip_low),
      .clip_high    (setup_warp.match_clip_high),
      .match_valid  (match_valid[k]),
      .match_event  (match_event[k]),
      .need_valid   (need_valid[k]),
      .need         (need_warp[k]),
      .done_send    (done_send[k]),
      .done_busy    (done_busy[k]),
      .done         (done_warp[k]),
      .req_wr_en    (req_wr_en[k]),
      .req_wr_data  (req_wr_data[k]),
      .req_full     (req_full[k]),
      .fill_rd_en   (fill_rd_en[k]),
      .fill_rd_data (fill_rd_data[k]),
      .fill_empty   (fill_empty[k]),
      .ring_we      (ring_we[k]),
      .ring_addr    (ring_addr[k]),
      .ring_data    (ring_data[k]),
      .busy         (lane_busy[k]),
      .stall        (lane_stall[k]),
      .urgent       (lane_urgent[k])
    );

    cdc_fifo #(.WIDTH(36), .ADDR_BITS(9)) request_fifo (
      .wr_clk   (warp_clk),
      .wr_rst_n (warp_rst_n),
      .wr_en    (req_wr_en[k]),
      .wr_data  (req_wr_data[k]),
      .wr_full  (req_full[k]),
      .rd_clk   (sram_clk),
      .rd_rst_n (sram_rst_n),
      .rd_en    (req_rd_en[k]),
      .rd_data  (req_data[k]),
      .rd_empty (req_empty[k])
    );

    // every lane's entries hold a pair of words (2 EBRs)
    cdc_fifo #(.WIDTH(72), .ADDR_BITS(9)) fill_fifo (
      .wr_clk   (sram_clk),
      .wr_rst_n (sram_rst_n),
      .wr_en    (fill_wr_en[k]),
      .wr_data  (fill_data[k]),
      .wr_full  (fill_full[k]),
      .rd_clk   (warp_clk),
      .rd_rst_n (warp_rst_n),
      .rd_en    (fill_rd_en[k]),
      .rd_data  (fill_rd_data[k]),
      .rd_empty (fill_empty[k])
    );

    cdc_handshake #(.WIDTH($bits(strip_msg_t))) need_crossing (
      .src_clk   (pix_clk),
      .src_por_n (pix_por_n),
      .src_rst_n (pix_rst_n),
      .src_send  (need_send[k]),
      .src_data  (need_pix[k]),
      .src_busy  (need_busy[k]),
      .dst_clk   (warp_clk),
      .dst_por_n (warp_por_n),
      .dst_rst_n (warp_rst_n),
      .dst_valid (need_valid[k]),
      .dst_data  (need_warp[k])
    );

    cdc_handshake #(.WIDTH($bits(strip_msg_t))) done_crossing (
      .src_clk   (warp_clk),
      .src_por_n (warp_por_n),
      .src_rst_n (warp_rst_n),
      .src_send  (done_send[k]),
      .src_data  (done_warp[k]),
      .src_busy  (done_busy[k]),
      .dst_clk   (pix_clk),
      .dst_por_n (pix_por_n),
      .dst_rst_n (pix_rst_n),
      .dst_valid (done_valid[k]),
      .dst_data  (done_pix[k])
    );
  end

  // brightness matching, on the events of the bird's-eye lanes 0 and 1
  logic        match_send, match_busy;
  logic [20:0] match_message;

  /* verilator lint_off UNUSEDSIGNAL */
  match_event_t [3:2] match_event_unused;
  logic [3:2]         match_valid_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign match_event_unused = match_event[3:2];
  assign match_valid_unused = match_valid[3:2];

  match_update match_update (
    .clk         (warp_clk),
    .por_n       (warp_por_n),
    .rst_n       (warp_rst_n),
    .match_step  (setup_warp.match_step),
    .clip_high   (setup_warp.match_clip_high),
    .min_count   (setup_warp.match_min_count),
    .gain_min    (setup_warp.match_gain_min),
    .gain_max    (setup_warp.match_gain_max),
    .go_valid    (go_valid),
    .go_mode     (go_mode_warp),
    .lane_start  (lane_start),
    .cam_valid   (lane_cam_valid),
    .const_we    (const_we),
    .const_lanes (const_lanes),
    .const_addr  (const_addr),
    .const_data  (const_data),
    .load_select (page_addr),
    .load_data   (match_load_data),
    .match_valid (match_valid[1:0]),
    .match_event (match_event[1:0]),
    .gains       (gains),
    .status_send (match_send),
    .status_data (match_message),
    .status_busy (match_busy)
  );

  // Urgency only orders the tile server's reads, so a level through two
  // flops is enough, and a value a few sram_clk cycles old costs nothing.
  cdc_sync #(.WIDTH(4)) urgent_to_sram (
    .clk (sram_clk),
    .d   (lane_urgent),
    .q   (urgent_sram)
  );

  // video output
  logic        event_send, event_busy, event_pp_busy, event_reg_busy;
  logic [7:0]  event_frame;
  logic        underflow_send, underflow_busy;
  logic [7:0]  underflow_frame;
  logic [10:0] underflow_strips;
  logic [7:0]  vid_r_d, vid_g_d, vid_b_d;
  logic        vid_de_d, vid_hsync_d, vid_vsync_d;

  video_out video_out (
    .clk              (pix_clk),
    .por_n            (pix_por_n),
    .rst_n            (pix_rst_n),
    .setup            (setup_pix),
    .run              (run_pix),
    .warp_clk         (warp_clk),
    .ring_we          (ring_we),
    .ring_addr        (ring_addr),
    .ring_data        (ring_data),
    .event_send       (event_send),
    .event_busy       (event_busy),
    .event_frame      (event_frame),
    .need_send        (need_send),
    .need_busy        (need_busy),
    .need             (need_pix),
    .done_valid       (done_valid),
    .done             (done_pix),
    .overlay_valid    (overlay_valid),
    .overlay          (overlay_pix),
    .trigger          (trigger),
    .trigger_toggle   (trigger_toggle),
    .vid_r            (vid_r_d),
    .vid_g            (vid_g_d),
    .vid_b            (vid_b_d),
    .vid_de           (vid_de_d),
    .vid_hsync        (vid_hsync_d),
    .vid_vsync        (vid_vsync_d),
    .underflow_send   (underflow_send),
    .underflow_busy   (underflow_busy),
    .underflow_frame  (underflow_frame),
    .underflow_strips (underflow_strips)
  );

  top_out_reg #(.WIDTH(27)) video_pads (
    .clk   (pix_clk),
    .clear (pix_pad_clear[4:1]),
    .d     ({vid_r_d, vid_g_d, vid_b_d, vid_de_d, vid_hsync_d, vid_vsync_d}),
    .pad   ({vid_r, vid_g, vid_b, vid_de, vid_hsync, vid_vsync})
  );

  // The display clock goes out inverted, so its rising edge falls in the
  // middle of the data that the pads launch on pix_clk.
  top_clk_out #(.INVERT(1'b1)) video_clock (.clk(pix_clk), .pad(vid_clk));

  // The frame event goes to pingpong and regbank together, and video_out
  // sees one busy until both have taken it.
  assign event_busy = event_pp_busy | event_reg_busy;

  cdc_handshake #(.WIDTH(8)) event_to_pingpong (
    .src_clk   (pix_clk),
    .src_por_n (pix_por_n),
    .src_rst_n (pix_rst_n),
    .src_send  (event_send & ~event_busy),
    .src_data  (event_frame),
    .src_busy  (event_pp_busy),
    .dst_clk   (sram_clk),
    .dst_por_n (sram_por_n),
    .dst_rst_n (sram_rst_n),
    .dst_valid (event_pp_valid),
    .dst_data  (event_pp_frame)
  );

  logic       event_reg_valid;
  logic [7:0] event_reg_frame;

  // The event is taken by the page copy and go, which run on the power-up
  // reset alone, so it is delivered through a reset of reg_clk as well. A
  // frame event dropped there would leave its frame without go and show it
  // as fill.
  cdc_handshake #(.WIDTH(8)) event_to_regbank (
    .src_clk   (pix_clk),
    .src_por_n (pix_por_n),
    .src_rst_n (pix_rst_n),
    .src_send  (event_send & ~event_busy),
    .src_data  (event_frame),
    .src_busy  (event_reg_busy),
    .dst_clk   (reg_clk),
    .dst_por_n (reg_por_n),
    .dst_rst_n (reg_por_n),
    .dst_valid (event_reg_valid),
    .dst_data  (event_reg_frame)
  );

  cdc_handshake #(.WIDTH(10)) go_to_frame_setup (
    .src_clk   (reg_clk),
    .src_por_n (reg_por_n),
    .src_rst_n (reg_rst_n),
    .src_send  (go_send),
    .src_data  ({go_mode, go_frame}),
    .src_busy  (go_busy),
    .dst_clk   (warp_clk),
    .dst_por_n (warp_por_n),
    .dst_rst_n (warp_rst_n),
    .dst_valid (go_valid),
    .dst_data  ({go_mode_warp, go_frame_warp})
  );

  cdc_handshake #(.WIDTH(12)) swap_done_to_frame_setup (
    .src_clk   (sram_clk),
    .src_por_n (sram_por_n),
    .src_rst_n (sram_rst_n),
    .src_send  (swap_done_send),
    .src_data  ({swap_done_frame, swap_done_complete}),
    .src_busy  (swap_done_busy),
    .dst_clk   (warp_clk),
    .dst_por_n (warp_por_n),
    .dst_rst_n (warp_rst_n),
    .dst_valid (swap_done_valid),
    .dst_data  ({swap_done_frame_warp, swap_done_complete_warp})
  );

  logic        status_valid;
  logic [3:0]  status_complete_reg;
  logic [15:0] status_parity_a_reg, status_parity_b_reg;

  cdc_handshake #(.WIDTH(36)) status_to_regbank (
    .src_clk   (sram_clk),
    .src_por_n (sram_por_n),
    .src_rst_n (sram_rst_n),
    .src_send  (status_send),
    .src_data  ({status_complete, status_parity_a, status_parity_b}),
    .src_busy  (status_busy),
    .dst_clk   (reg_clk),
    .dst_por_n (reg_por_n),
    .dst_rst_n (reg_rst_n),
    .dst_valid (status_valid),
    .dst_data  ({status_complete_reg, status_parity_a_reg, status_parity_b_reg})
  );

  logic        match_valid_reg;
  logic [4:0]  match_addr_reg;
  logic [15:0] match_data_reg;

  cdc_handshake #(.WIDTH(21)) match_status_to_regbank (
    .src_clk   (warp_clk),
    .src_por_n (warp_por_n),
    .src_rst_n (warp_rst_n),
    .src_send  (match_send),
    .src_data  (match_message),
    .src_busy  (match_busy),
    .dst_clk   (reg_clk),
    .dst_por_n (reg_por_n),
    .dst_rst_n (reg_rst_n),
    .dst_valid (match_valid_reg),
    .dst_data  ({match_addr_reg, match_data_reg})
  );

  // the frame number of an underflow report is kept for the testbench
  logic       underflow_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] underflow_frame_reg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] underflow_strips_reg;

  cdc_handshake #(.WIDTH(19)) underflow_to_regbank (
    .src_clk   (pix_clk),
    .src_por_n (pix_por_n),
    .src_rst_n (pix_rst_n),
    .src_send  (underflow_send),
    .src_data  ({underflow_frame, underflow_strips}),
    .src_busy  (underflow_busy),
    .dst_clk   (reg_clk),
    .dst_por_n (reg_por_n),
    .dst_rst_n (reg_rst_n),
    .dst_valid (underflow_valid),
    .dst_data  ({underflow_frame_reg, underflow_strips_reg})
  );

  cdc_handshake #(.WIDTH($bits(overlay_t))) overlay_to_video (
    .src_clk   (warp_clk),
    .src_por_n (warp_por_n),
    .src_rst_n (warp_rst_n),
    .src_send  (overlay_send),
    .src_data  (overlay),
    .src_busy  (overlay_busy),
    .dst_clk   (pix_clk),
    .dst_por_n (pix_por_n),
    .dst_rst_n (pix_rst_n),
    .dst_valid (overlay_valid),
    .dst_data  (overlay_pix)
  );

  // register bank
  logic miso, miso_oe;

  regbank regbank (
    .clk              (reg_clk),
    .por_n            (reg_por_n),
    .rst_n            (reg_rst_n),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (miso),
    .spi_miso_oe      (miso_oe),
    .setup            (setup),
    .run              (run),
    .warp_clk         (warp_clk),
    .page_addr        (page_addr),
    .page_data        (page_data),
    .event_valid      (event_reg_valid),
    .event_frame      (event_reg_frame),
    .go_send          (go_send),
    .go_busy          (go_busy),
    .go_frame         (go_frame),
    .go_mode          (go_mode),
    .status_valid     (status_valid),
    .status_complete  (status_complete_reg),
    .status_parity_a  (status_parity_a_reg),
    .status_parity_b  (status_parity_b_reg),
    .underflow_valid  (underflow_valid),
    .underflow_strips (underflow_strips_reg),
    .overflow_valid   (overflow_valid),
    .overflow_pending (overflow_send),
    .match_valid      (match_valid_reg),
    .match_addr       (match_addr_reg),
    .match_data       (match_data_reg),
    .pclk_div         (pclk_div),
    .cam_clk_lost     (cam_clk_lost),
    .soft_reset       (soft_reset),
    .irq_n            (irq_n),
    .led              (led)
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

endmodule
