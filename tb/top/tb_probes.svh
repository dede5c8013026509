// Internal nets of svm_top that the testbench watches
// Reset nets time the one-domain reset tests. The strip messages, lane activity
// and the tile cache's miss slots feed the underflow expectation, the lane
// statistics and the frame-start check. Nothing else looks inside the top.
`define TB_RST_SRAM   dut.sram_rst_n
`define TB_RST_WARP   dut.warp_rst_n
`define TB_RST_PIX    dut.pix_rst_n
`define TB_RST_REG    dut.reg_rst_n
`define TB_RST_CAM(c) dut.cam_rst_n[c]
`define TB_CLK_REG    dut.reg_clk

// display side of the strip messages and the frame event
`define TB_CLK_PIX        dut.pix_clk
`define TB_DONE_VALID     dut.done_valid
`define TB_DONE(k)        dut.done_pix[k]
`define TB_EVENT_SEND     dut.event_send
`define TB_EVENT_FRAME    dut.event_frame

// lanes
`define TB_CLK_WARP       dut.warp_clk
`define TB_LANE_START     dut.lane_start
`define TB_LANE_BUSY      dut.lane_busy
`define TB_LANE_STALL     dut.lane_stall
`define TB_LANE_DONE_SEND dut.done_send
`define TB_LANE_DONE(k)   dut.done_warp[k]
`define TB_MISS_BUSY(k)   dut.lanes[k].lane.cache.miss_busy

// bank swap
`define TB_CLK_SRAM       dut.sram_clk
`define TB_SWAP           dut.swap
`define TB_SRAM_PAD_CLEAR dut.sram_pad_clear
`define TB_SRAM_A_IDLE    (dut.pad_a_ce_n && dut.pad_a_we_n && !dut.pad_a_dq_oe)
`define TB_SRAM_B_IDLE    (dut.pad_b_ce_n && dut.pad_b_we_n && !dut.pad_b_dq_oe)
