// capture, its overflow handshake and regbank's health monitor, wired as in svm_top, with the pixel clock stopped after a drop
`timescale 1ns / 1ps
module tb_capture_stop;

  import svm_pkg::*;

  localparam int WIDTH = 64, HEIGHT = 20;
  localparam real REG_HALF = 20.0;
  localparam real SCK_HALF = 120.0;

  int unsigned seed = 1;
  int          passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // clocks
  logic pclk = 0, sram_clk = 0, reg_clk = 0, warp_clk = 0;
  bit   pclk_run = 1;
  real  pclk_half = 12.5;

  always begin
    #(pclk_half);
    if (pclk_run) pclk = !pclk;
  end
  always #3 sram_clk = !sram_clk;
  always #(REG_HALF) reg_clk = !reg_clk;
  always #5.556 warp_clk = !warp_clk;

  // resets as top_reset makes them, the camera domain held while its clock is lost
  logic reset_n = 0;
  logic cam_por_n, cam_rst_n, sram_rst_n, reg_por_n, reg_rst_n;
  logic [3:0] cam_clk_lost;

  reset_sync cam_por_sync (.clk(pclk), .arst_n(reset_n), .rst_n(cam_por_n));
  reset_sync cam_rst_sync (.clk(pclk), .arst_n(reset_n & ~cam_clk_lost[0]), .rst_n(cam_rst_n));
  reset_sync sram_sync (.clk(sram_clk), .arst_n(reset_n), .rst_n(sram_rst_n));
  reset_sync reg_por_sync (.clk(reg_clk), .arst_n(reset_n), .rst_n(reg_por_n));
  reset_sync reg_rst_sync (.clk(reg_clk), .arst_n(reset_n), .rst_n(reg_rst_n));

  // camera 0
  logic [15:0] cam_d = '0;
  logic        cam_hsync = 0, cam_vsync = 0, trigger_toggle = 0;
  logic        overflow_send, overflow_busy, overflow_valid, overflow_data;
  logic        fifo_rd_en, fifo_rd_empty;
  logic [35:0] fifo_rd_data;
  bit          reading = 0;

  assign fifo_rd_en = reading && !fifo_rd_empty;

  capture capture (
    .pclk           (pclk),
    .pclk_por_n     (cam_por_n),
    .pclk_rst_n     (cam_rst_n),
    .cam_d          (cam_d),
    .cam_hsync      (cam_hsync),
    .cam_vsync      (cam_vsync),
    .trigger_toggle (trigger_toggle),
    .cam_width      (11'(WIDTH)),
    .cam_height     (10'(HEIGHT)),
    .overflow_send  (overflow_send),
    .overflow_busy  (overflow_busy),
    .sram_clk       (sram_clk),
    .sram_rst_n     (sram_rst_n),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_rd_empty  (fifo_rd_empty)
  );

  cdc_handshake #(.WIDTH(1)) overflow_to_regbank (
    .src_clk   (pclk),
    .src_por_n (cam_por_n),
    .src_rst_n (cam_rst_n),
    .src_send  (overflow_send),
    .src_data  (1'b1),
    .src_busy  (overflow_busy),
    .dst_clk   (reg_clk),
    .dst_por_n (reg_por_n),
    .dst_rst_n (reg_rst_n),
    .dst_valid (overflow_valid),
    .dst_data  (overflow_data)
  );

  // the divider runs outside the capture's reset, as in svm_top
  logic divided;

  always_ff @(posedge pclk or negedge cam_por_n)
    if (!cam_por_n) divided <= 1'b0;
    else            divided <= ~divided;

  // register bank, cameras 1 to 3 running at a fixed rate
  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso, spi_miso_oe;
  logic [3:0] pclk_others = '0;
  logic [15:0] page_data, match_data = '0;
  logic [7:0] go_frame, soft_reset;
  logic [1:0] go_mode;
  logic go_send, run, irq_n;
  logic [3:0] led;
  setup_t setup;

  always #(26.0) pclk_others[3:1] = ~pclk_others[3:1];

  regbank bank (
    .clk              (reg_clk),
    .por_n            (reg_por_n),
    .rst_n            (reg_rst_n),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .spi_miso_oe      (spi_miso_oe),
    .setup            (setup),
    .run              (run),
    .warp_clk         (warp_clk),
    .page_addr        (8'd0),
    .page_data        (page_data),
    .event_valid      (1'b0),
    .event_frame      (8'd0),
    .go_send          (go_send),
    .go_busy          (1'b0),
    .go_frame         (go_frame),
    .go_mode          (go_mode),
    .status_valid     (1'b0),
    .status_complete  (4'd0),
    .status_parity_a  (16'd0),
    .status_parity_b  (16'd0),
    .underflow_valid  (1'b0),
    .underflow_strips (11'd0),
    .overflow_valid   ({3'd0, overflow_valid}),
    .overflow_pending ({3'd0, overflow_send}),
    .match_valid      (1'b0),
    .match_addr       (5'd0),
    .match_data       (match_data),
    .pclk_div         ({pclk_others[3:1], divided}),
    .cam_clk_lost     (cam_clk_lost),
    .soft_reset       (soft_reset),
    .irq_n            (irq_n),
    .led              (led)
  );

  // SPI master, mode 0
  task automatic spi_word(input logic [15:0] out, output logic [15:0] in);
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = out[i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      in[i] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
  endtask

  task automatic reg_access(input logic [15:0] header, input logic [15:0] out, output logic [15:0] in);
    logic [15:0] unused;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    spi_word(header, unused);
    spi_word(out, in);
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(SCK_HALF * 2.0);
  endtask

  function automatic logic overflow_bit();
    return bank.status[13];
  endfunction

  task automatic clear_overflow();
    logic [15:0] unused;
    reg_access(16'h0003, 16'h2000, unused);
  endtask

  task automatic read_status(output logic [15:0] value);
    reg_access(16'h8002, 16'h0000, value);
  endtask

  // messages that reach regbank, reports at the loss, and drops at the FIFO
  // (counted before the edge that drops the word)
  int messages = 0, loss_reports = 0, drops = 0;

  always @(posedge reg_clk) begin
    if (overflow_valid) messages++;
    if (bank.overflow_lost[0]) loss_reports++;
  end

  always @(negedge pclk)
    if (capture.write && capture.fifo_full) drops++;

  // camera model
  task automatic trigger();
    trigger_toggle = !trigger_toggle;
    repeat (6) @(posedge pclk);
  endtask

  // One frame. With stop_after set, the pixel clock stops right after the
  // edge that drops that many words of this frame.
  task automatic camera_frame(input int stop_after = 0);
    int drops_before = drops;
    @(negedge pclk) cam_vsync = 1;
    repeat (2) @(negedge pclk);
    cam_vsync = 0;
    repeat (4) @(negedge pclk);
    for (int line = 0; line < HEIGHT; line++) begin
      for (int column = 0; column < WIDTH; column++) begin
        cam_hsync = 1;
        cam_d = {8'(line), 8'(column)};
        @(negedge pclk);
        #0.1;
        if (stop_after > 0 && drops - drops_before >= stop_after) begin
          @(posedge pclk);
          #0.1;
          pclk_run = 0;
          return;
        end
      end
      cam_hsync = 0;
      repeat (6) @(negedge pclk);
    end
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  initial begin
    logic [15:0] status;
    int messages_before, drops_seen;
    realtime stopped_at, stopped_first, reported_at;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_half = 12.5 + $urandom_range(40) / 10.0;
    #100;
    reset_n = 1;
    wait_reg(20);

    // A frame with the FIFO unread: the first word that finds it full stops
    // the camera, so the message never leaves its domain before the stop.
    trigger();
    camera_frame(1);
    stopped_at = $realtime;
    stopped_first = stopped_at;
    check(drops == 1 && messages == 0 && overflow_send, "one word dropped and its flag pending at the stop");
    check(!overflow_bit(), "CAPTURE_OVERFLOW clear at the stop");
    wait (overflow_bit() || $realtime - stopped_at > 5000.0);
    reported_at = $realtime;
    check(overflow_bit() && cam_clk_lost[0] && messages == 0 && loss_reports == 1,
          $sformatf("CAPTURE_OVERFLOW set %.0f ns after the stop, by the loss and without the message",
                    reported_at - stopped_at));
    check(reported_at - stopped_at < 3000.0, "reported within 3 us of the stop");

    // A clear holds while the camera is away and through its rejoin, since
    // the waiting message repeats the drop that was reported.
    clear_overflow();
    wait_reg(200);
    check(!overflow_bit(), "a clear holds while the clock is stopped");
    reading = 1;
    pclk_run = 1;
    wait (!cam_clk_lost[0]);
    wait_reg(100);
    check(messages == 1 && !overflow_send, "the waiting message is sent after the rejoin");
    check(!overflow_bit(), "the waiting message of the reported drop sets nothing");

    // A drop while the clock runs is reported by its message.
    reading = 0;
    wait_reg(20);
    messages_before = messages;
    trigger();
    camera_frame();
    wait_reg(20);
    read_status(status);
    check(status[13] && messages > messages_before, "a drop with the clock running is reported by its message");
    reading = 1;
    wait_reg(200);
    clear_overflow();

    // Drops while a message is on its way: the clock stops after the third,
    // which waits in the camera domain behind the handshake.
    reading = 0;
    wait_reg(200);
    clear_overflow();
    messages_before = messages;
    drops_seen = drops;
    trigger();
    camera_frame(3);
    stopped_at = $realtime;
    check(overflow_send && overflow_busy && drops - drops_seen == 3, "a merged drop pending behind a busy handshake at the stop");
    wait_reg(10);
    check(messages == messages_before + 1 && overflow_bit(), "the message of the first drop arrived");
    wait (cam_clk_lost[0]);
    wait_reg(4);
    check(loss_reports == 2, "the merged drop is reported at the loss");
    clear_overflow();
    reading = 1;
    pclk_run = 1;
    wait (!cam_clk_lost[0]);
    wait_reg(100);
    check(messages == messages_before + 2 && !overflow_bit(), "its waiting message arrives after the rejoin and sets nothing");

    $display("capture_stop seed %0d: pixel clock half period %.1f ns, first drop reported %.0f ns after the stop, %0d drops, %0d messages",
             seed, pclk_half, reported_at - stopped_first, drops, messages);
    if (failed != 0) begin
      $display("FAIL capture_stop %0d of %0d checks", failed, passed + failed);
      $fatal(1);
    end
    $display("PASS capture_stop %0d checks", passed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL capture_stop time-out");
    $fatal(1);
  end

endmodule
