// Internal nets of the synthesized svm_top that the testbench watches
// The netlist keeps the clock, PLL lock, pad clear and most crossing nets by
// name. The others are rebuilt from named nets in gate_probes, or tied off
// where synthesis removed them, so only the smoke set of tests (any +tests=
// other than all) is valid.
`define TB_RST_SRAM   dut.sram_rst_n
`define TB_RST_WARP   dut.warp_rst_n
`define TB_RST_PIX    dut.pix_rst_n
`define TB_RST_REG    probes.reg_rst_n
`define TB_RST_CAM(c) probes.cam_rst_n[c]
`define TB_CLK_REG    dut.reg_clk

// display side of the strip messages and the frame event
`define TB_CLK_PIX        dut.pix_clk
`define TB_DONE_VALID     probes.done_valid
`define TB_DONE(k)        probes.done_pix[k]
`define TB_EVENT_SEND     probes.event_send
`define TB_EVENT_FRAME    dut.event_frame
`define TB_EVENT_REG      dut.event_reg_valid

// lanes
`define TB_CLK_WARP       dut.warp_clk
`define TB_LANE_START     dut.lane_start
`define TB_LANE_BUSY      probes.lane_busy
`define TB_LANE_STALL     probes.lane_stall
`define TB_LANE_DONE_SEND probes.done_send
`define TB_LANE_DONE(k)   probes.done_warp[k]
`define TB_MISS_BUSY(k)   probes.miss_busy[k]

// bank swap
`define TB_CLK_SRAM       dut.sram_clk
`define TB_SWAP           probes.swap
`define TB_SRAM_PAD_CLEAR dut.sram_pad_clear
`define TB_SRAM_A_IDLE    (dut.pad_a_ce_n && dut.pad_a_we_n && !dut.pad_a_dq_oe)
`define TB_SRAM_B_IDLE    (dut.pad_b_ce_n && dut.pad_b_we_n && !dut.pad_b_dq_oe)

// every cdc_handshake, for the message check
`define TB_HANDSHAKE(path) probes.path

// PLL lock outputs
`define TB_LOCK_SRAM dut.sram_lock
`define TB_LOCK_WARP dut.warp_lock
`define TB_LOCK_PIX  dut.pix_lock

// The tile cache's fill port is gone from the netlist. The tie-offs never
// show an old fill, so frame_start_old_fill, which needs at least one, fails.
`define TB_OLD_FILL(k)       1'b0
`define TB_FILL_DROPPING(k)  1'b0
`define TB_FILL_SLOT_BUSY(k) 1'b0

// Brightness matching. The gains in use come from the status messages
// (gate_probes), and the pair table and the update's state have no nets, so
// only the gains are checked against the model.
`define TB_MATCH_GAINS    probes.match_gains
`define TB_LANE_TAG       dut.lane_frame_tag
`define TB_LANE_CAM_VALID dut.lane_cam_valid
`define TB_GO_VALID       dut.go_valid
`define TB_GO_FRAME       dut.go_frame_warp
`define TB_GO_MODE        dut.go_mode_warp
`define TB_PAIR_TABLE     1'b0
`define TB_PAIR_SUM_LO(p) 0
`define TB_PAIR_SUM_HI(p) 0
`define TB_PAIR_COUNT(p)  0
`define TB_MATCH_GAINS_WRITE 1'b0

// The seek cases need the lanes' fill flag and ring writes, which have no
// nets. They run only at RTL, because the ring writes never show here.
`define TB_LANE_FILL_EMPTY(k) probes.lane_fill_empty[k]
`define TB_RING_WE(k)         1'b0
`define TB_RING_ADDR(k)       0
