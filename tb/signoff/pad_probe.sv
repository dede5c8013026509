// Pad logic of svm_top alone (its pins, PLLs and pad modules), for routed pad timing
module svm_top (
  input  logic clk25, clk27,
  input  logic [3:0] cam_pclk, input logic [63:0] cam_d, input logic [3:0] cam_hsync, cam_vsync,
  output logic [3:0] cam_trigger,
  output logic sram_a_clk, output logic [20:0] sram_a_addr, inout wire [35:0] sram_a_dq,
  output logic sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n,
  output logic vid_clk, output logic [7:0] vid_r, vid_g, vid_b, output logic vid_de, vid_hsync, vid_vsync
);
  logic sram_clk, sram_clk_ph, pix_clk, sram_lock, pix_lock, unused_phase;
  logic sram_por_n, pix_por_n;
  top_pll #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5),
            .CLKOS_CPHASE(4), .CLKOS_FPHASE(4)) sram_pll (.clk_in(clk25), .clk_out(sram_clk), .clk_phase(sram_clk_ph), .lock(sram_lock));
  top_pll #(.CLKI_DIV(4), .CLKFB_DIV(11), .CLKOP_DIV(8), .CLKOP_CPHASE(3)) pix_pll (.clk_in(clk27), .clk_out(pix_clk), .clk_phase(unused_phase), .lock(pix_lock));
  reset_sync sram_reset (.clk(sram_clk), .arst_n(sram_lock), .rst_n(sram_por_n));
  reset_sync pix_reset (.clk(pix_clk), .arst_n(pix_lock), .rst_n(pix_por_n));

  // every input reaches an output through a few flops, so nothing is trimmed
  logic [3:0][17:0] q;
  logic [3:0] acc;
  for (genvar c = 0; c < 4; c++) begin : cam
    top_in_reg #(.WIDTH(18)) pads (.clk(cam_pclk[c]), .pad({cam_d[16*c +: 16], cam_hsync[c], cam_vsync[c]}), .q(q[c]));
    always_ff @(posedge cam_pclk[c]) acc[c] <= ^q[c];
  end
  logic [3:0] acc_s;
  cdc_sync #(.WIDTH(4)) cam_to_pix (.clk(pix_clk), .d(acc), .q(acc_s));
  logic [26:0] video;
  always_ff @(posedge pix_clk) video <= {video[25:0], ^acc_s};
  top_out_reg #(.WIDTH(4)) trigger_pads (.clk(pix_clk), .clear(~pix_por_n), .d(video[3:0]), .pad(cam_trigger));
  top_out_reg #(.WIDTH(27)) video_pads (.clk(pix_clk), .clear({4{~pix_por_n}}), .d(video), .pad({vid_r, vid_g, vid_b, vid_de, vid_hsync, vid_vsync}));
  top_clk_out #(.INVERT(1'b1)) video_clock (.clk(pix_clk), .pad(vid_clk));
  logic [35:0] dq_i, dq_o;
  logic [23:0] ctl;
  always_ff @(posedge sram_clk) begin dq_o <= {dq_o[34:0], ^dq_i}; ctl <= dq_o[23:0]; end
  top_out_reg #(.WIDTH(24), .SET(24'h000006)) sram_a_control_pads (.clk(sram_clk), .clear({3{~sram_por_n}}), .d(ctl),
    .pad({sram_a_addr, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n}));
  top_sram_dq sram_a_dq_pads (.clk(sram_clk), .clear({5{~sram_por_n}}), .dq_o(dq_o), .dq_oe(dq_o[35]), .dq_i(dq_i), .pad(sram_a_dq));
  top_clk_out sram_a_clock (.clk(sram_clk_ph), .pad(sram_a_clk));
endmodule
