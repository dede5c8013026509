// Internal nets of svm_top that the testbench watches
// The reset nets time the one-domain reset tests and the access in the first
// cycle after a reset. Nothing else in the testbench looks inside the top.
`define TB_RST_SRAM   dut.sram_rst_n
`define TB_RST_WARP   dut.warp_rst_n
`define TB_RST_PIX    dut.pix_rst_n
`define TB_RST_REG    dut.reg_rst_n
`define TB_RST_CAM(c) dut.cam_rst_n[c]
`define TB_CLK_REG    dut.reg_clk
