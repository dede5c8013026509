// Internal nets of svm_top that the testbench watches
// Reset nets time the one-domain reset tests. The strip messages, lane activity
// and the tile cache's miss slots and fill headers feed the underflow
// expectation, the lane statistics and the frame-start check. The handshakes
// feed the message check, and the PLL locks are forced by the lock-loss test.
// The matching probes give the gains each frame is rendered with and the pair
// table that each update reads. The seek cases force a lane's fill FIFO to
// read empty and watch its ring writes. Nothing else looks inside the top.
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
`define TB_EVENT_REG      dut.event_reg_valid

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

// every cdc_handshake, for the message check
`define TB_HANDSHAKE(path) dut.path

// PLL lock outputs, which the lock-loss test forces low
`define TB_LOCK_SRAM dut.sram_lock
`define TB_LOCK_WARP dut.warp_lock
`define TB_LOCK_PIX  dut.pix_lock

// a fill header of an old epoch at the tile cache's fill port, and the fill
// state one cycle later, which must then be FILL_DROP (2)
`define TB_OLD_FILL(k) (dut.lanes[k].lane.cache.fill_q && dut.lanes[k].lane.cache.fill_word[35:34] == 2'b10 && \
                        dut.lanes[k].lane.cache.fill_word[31:28] != dut.lanes[k].lane.cache.epoch && \
                        dut.lanes[k].lane.cache.rst_n && !dut.lanes[k].lane.cache.frame_start && \
                        !dut.lanes[k].lane.cache.restart_seen)
`define TB_FILL_DROPPING(k) (dut.lanes[k].lane.cache.fill_state == 2'd2)
`define TB_FILL_SLOT_BUSY(k) (dut.lanes[k].lane.cache.miss_busy[dut.lanes[k].lane.cache.fill_word[27:25]])

// a lane's view of its fill FIFO, forced empty to hold the lane back, and its ring writes
`define TB_LANE_FILL_EMPTY(k) dut.lanes[k].lane.fill_empty
`define TB_RING_WE(k)         dut.lanes[k].lane.ring_we
`define TB_RING_ADDR(k)       dut.lanes[k].lane.ring_addr

// brightness matching: the gains and valid cameras each lane start gives the
// lanes, each go's frame and mode, the pair table that the update reads, and
// the program's one write of the new gains
`define TB_MATCH_GAINS    dut.gains
`define TB_LANE_TAG       dut.lane_frame_tag
`define TB_LANE_CAM_VALID dut.lane_cam_valid
`define TB_GO_VALID       dut.go_valid
`define TB_GO_FRAME       dut.go_frame_warp
`define TB_GO_MODE        dut.go_mode_warp
`define TB_PAIR_TABLE     1'b1
`define TB_PAIR_SUM_LO(p) dut.match_update.pair_table[p][28:0]
`define TB_PAIR_SUM_HI(p) dut.match_update.pair_table[p][57:29]
`define TB_PAIR_COUNT(p)  dut.match_update.pair_table[p][78:58]
`define TB_MATCH_GAINS_WRITE (dut.const_we && dut.const_addr == 8'(svm_pkg::LC_MATCH_GAINS))
