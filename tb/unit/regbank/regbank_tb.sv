// Register bank unit test with an SPI master model

module regbank_tb;
  import svm_pkg::*;

  localparam real REG_HALF  = 20.0;   // 25 MHz
  localparam real WARP_HALF = 5.556;  // 90 MHz
  localparam real SCK_HALF  = 120.0;  // reg_clk / 6

  logic clk = 1'b0, warp_clk = 1'b0;
  logic por_n = 1'b0, hard_rst_n = 1'b0;
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso, spi_miso_oe;
  setup_t setup;
  logic run;
  logic [7:0] page_addr = '0;
  logic [15:0] page_data;
  logic event_valid = 1'b0;
  logic [7:0] event_frame = '0;
  logic go_send, go_busy = 1'b0;
  logic [7:0] go_frame;
  logic [1:0] go_mode;
  logic status_valid = 1'b0;
  logic [3:0] status_complete = '0;
  logic [15:0] status_parity_a = '0, status_parity_b = '0;
  logic underflow_valid = 1'b0;
  logic [10:0] underflow_strips = '0;
  logic [3:0] overflow_valid = '0;
  logic [3:0] overflow_pending = '0;
  logic match_valid = 1'b0;
  logic [4:0] match_addr = '0;
  logic [15:0] match_data = '0;
  logic [3:0] pclk_div = '0;
  logic [3:0] cam_clk_lost;
  logic [7:0] soft_reset;
  logic irq_n;
  logic [3:0] led;
  logic rst_n;

  always #(REG_HALF) clk = ~clk;
  always #(WARP_HALF) warp_clk = ~warp_clk;

  // bit 7 of SOFT_RESET resets the bank through the same path as in svm_top
  reset_sync reg_reset (.clk(clk), .arst_n(hard_rst_n & ~soft_reset[7]), .rst_n(rst_n));

  regbank dut (.*);

  // camera clocks divided by two, each running unless stopped
  logic [3:0] cam_running = 4'hF;
  real cam_half [4] = '{13.0, 14.7, 12.4, 16.1};

  for (genvar c = 0; c < 4; c++) begin : cams
    initial forever begin
      #(cam_half[c] * 2.0);
      if (cam_running[c]) pclk_div[c] = ~pclk_div[c];
    end
  end

  int passed = 0, failed = 0;

  task automatic check(input string what, input logic [15:0] got, input logic [15:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // SPI master, mode 0, MSB first
  logic [15:0] miso_word;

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

  task automatic spi_begin();
    spi_cs_n = 1'b0;
    #(SCK_HALF);
  endtask

  task automatic spi_end();
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(SCK_HALF * 2.0);
  endtask

  task automatic reg_write(input logic [14:0] addr, input logic [15:0] value);
    logic [15:0] unused;
    spi_begin();
    spi_word({1'b0, addr}, unused);
    spi_word(value, unused);
    spi_end();
  endtask

  task automatic reg_read(input logic [14:0] addr, output logic [15:0] value);
    logic [15:0] unused;
    spi_begin();
    spi_word({1'b1, addr}, unused);
    spi_word(16'h0000, value);
    spi_end();
  endtask

  task automatic expect_reg(input string what, input logic [14:0] addr, input logic [15:0] want);
    logic [15:0] value;
    reg_read(addr, value);
    check(what, value, want);
  endtask

  // go is caught by a monitor, because it can come and go inside frame_event
  bit         go_seen = 1'b0;
  logic [7:0] go_seen_frame;

  int         go_count = 0;

  always @(posedge clk)
    if (go_send) begin
      go_seen       <= 1'b1;
      go_seen_frame <= go_frame;
      go_count++;
    end

  task automatic frame_event(input logic [7:0] frame);
    @(posedge clk);
    go_seen = 1'b0;
    event_frame <= frame;
    event_valid <= 1'b1;
    @(posedge clk);
    event_valid <= 1'b0;
  endtask

  // waits for go and returns its frame, or 16'hFFFF on a time-out
  task automatic wait_go(output logic [15:0] frame);
    frame = 16'hFFFF;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (go_seen) begin
        frame = {8'd0, go_seen_frame};
        break;
      end
    end
  endtask

  task automatic read_active(input logic [7:0] addr, output logic [15:0] value);
    @(posedge warp_clk);
    page_addr <= addr;
    @(posedge warp_clk);
    @(posedge warp_clk);
    value = page_data;
  endtask

  // Events that the tests meet with a bus access in one reg_clk cycle. The
  // access is found on the falling edge before the rising edge that takes it.
  // The access is watched by its own process, not by a fork, because a fork
  // in the long initial block loses its join variable when the block is split
  // into several C++ functions (seen with Verilator 5.046).
  localparam int EVENT_OVERFLOW = 0, EVENT_UNDERFLOW = 1, EVENT_PARITY = 2, EVENT_FRAME = 3;

  task automatic pulse_overflow(input int camera);
    @(posedge clk);
    overflow_valid[camera] <= 1'b1;
    @(posedge clk);
    overflow_valid <= '0;
  endtask

  task automatic underflow_message(input logic [10:0] strips);
    @(posedge clk);
    underflow_strips <= strips;
    underflow_valid  <= 1'b1;
    @(posedge clk);
    underflow_valid  <= 1'b0;
  endtask

  task automatic raise_event(input int kind);
    case (kind)
      EVENT_OVERFLOW:  overflow_valid[0] = 1'b1;
      EVENT_UNDERFLOW: begin
        underflow_strips = 11'd1;
        underflow_valid  = 1'b1;
      end
      EVENT_PARITY: begin
        status_parity_a = status_parity_a + 16'd1;
        status_valid    = 1'b1;
      end
      default: begin
        go_seen     = 1'b0;
        event_frame = 8'h40;
        event_valid = 1'b1;
      end
    endcase
    @(negedge clk);
    overflow_valid  = '0;
    underflow_valid = 1'b0;
    status_valid    = 1'b0;
    event_valid     = 1'b0;
  endtask

  int          meetings = 0;
  int          meet_kind = -1;
  logic [14:0] meet_addr;
  bit          meet_read;

  always @(negedge clk)
    if (meet_kind >= 0 && (meet_read ? dut.bus_rd : dut.bus_wr) && dut.bus_addr == meet_addr) begin
      meetings++;
      raise_event(meet_kind);
      meet_kind = -1;
    end

  task automatic clear_with_event(input logic [15:0] bits, input int kind);
    meet_addr = 15'h003;
    meet_read = 1'b0;
    meet_kind = kind;
    reg_write(15'h003, bits);
  endtask

  task automatic read_with_event(input logic [14:0] addr, input int kind, output logic [15:0] value);
    meet_addr = addr;
    meet_read = 1'b1;
    meet_kind = kind;
    reg_read(addr, value);
  endtask

  logic [15:0] page_model [256];

  // one matching status message as the warp_clk handshake delivers it
  task automatic match_message(input logic [4:0] addr, input logic [15:0] data);
    @(posedge clk);
    match_addr  <= addr;
    match_data  <= data;
    match_valid <= 1'b1;
    @(posedge clk);
    match_valid <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // messages of one update in program order, MATCH_STATUS last; first and
  // last pick a run of them, so that a cut update can be sent
  localparam logic [4:0] MATCH_ORDER [17] = '{5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13,
                                              5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd0};

  task automatic match_update_messages(input logic [15:0] tag, input int first = 0, input int last = 16);
    for (int i = first; i <= last; i++)
      match_message(MATCH_ORDER[i], tag + 16'(MATCH_ORDER[i]));
  endtask

  task automatic expect_partial(input string what, input logic want);
    logic [15:0] value;
    reg_read(15'h002, value);
    check(what, {15'd0, value[15]}, {15'd0, want});
  endtask

  task automatic expect_overflow(input string what, input logic want);
    logic [15:0] value;
    reg_read(15'h002, value);
    check(what, {15'd0, value[13]}, {15'd0, want});
  endtask

  // MATCH_PARTIAL: set by a cut update, cleared only by a whole one, kept by
  // every reset, like the status RAM
  task automatic match_partial_cases();
    logic [15:0] value;

    expect_partial("MATCH_PARTIAL clear after configuration", 1'b0);
    match_update_messages(16'h1000);
    expect_partial("MATCH_PARTIAL clear after a whole update", 1'b0);
    expect_reg("MATCH_STATUS of the whole update", 15'h040, 16'h1000);

    // a warp_clk reset after the gain messages
    match_update_messages(16'h2000, 0, 3);
    expect_partial("MATCH_PARTIAL set by an update cut after its gains", 1'b1);
    expect_reg("MATCH_GAIN[0] of the cut update", 15'h044, 16'h2004);
    expect_reg("MATCH_STATUS still of the update before", 15'h040, 16'h1000);
    repeat (200) @(posedge clk);
    expect_partial("MATCH_PARTIAL held until the next update", 1'b1);
    match_update_messages(16'h3000);
    expect_partial("MATCH_PARTIAL clear after the next whole update", 1'b0);

    // messages lost on their way, MATCH_STATUS still arrives
    match_update_messages(16'h4000, 0, 9);
    match_message(5'd0, 16'h4000);
    expect_partial("MATCH_PARTIAL kept by a MATCH_STATUS after lost messages", 1'b1);
    expect_reg("MATCH_STATUS after lost messages", 15'h040, 16'h4000);
    match_update_messages(16'h5000, 0, 4);
    match_update_messages(16'h6000);
    expect_partial("MATCH_PARTIAL clear after a whole update that follows a cut one", 1'b0);

    // a reset of reg_clk alone that drops the middle of an update
    match_update_messages(16'h7000, 0, 5);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    match_update_messages(16'h7000, 10, 16);
    expect_partial("MATCH_PARTIAL after a reset of reg_clk that dropped messages", 1'b1);
    match_update_messages(16'h8000);
    expect_partial("MATCH_PARTIAL clear after the update that follows the reset", 1'b0);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_partial("MATCH_PARTIAL stays clear through a reset between updates", 1'b0);

    // no interrupt from it
    reg_write(15'h004, 16'h7FFF);
    match_update_messages(16'h9000, 0, 2);
    repeat (3) @(posedge clk);
    check("MATCH_PARTIAL raises no interrupt", {15'd0, irq_n}, 16'd1);
    reg_write(15'h004, 16'h0000);
    match_update_messages(16'hA000);
    reg_read(15'h002, value);
    check("MATCH_PARTIAL clear and MATCH_HELD from the last MATCH_STATUS", value & 16'hC000, 16'h0000);
  endtask

  // A camera whose clock stops right after a dropped word: the pending flag
  // is reported once the clock is lost, and the waiting message is dropped
  // when the camera rejoins.
  task automatic overflow_stop_cases();
    logic [15:0] value;

    reg_write(15'h003, 16'h3E00);
    expect_overflow("CAPTURE_OVERFLOW clear before the stopped camera", 1'b0);
    // An SPI read takes about 200 cycles, longer than the time-out, so the
    // status is looked at directly around the loss.
    overflow_pending[1] = 1'b1;
    cam_running[1] = 1'b0;
    @(posedge cam_clk_lost[1]);
    check("no report before the clock is lost", {15'd0, dut.status[13]}, 16'd0);
    repeat (4) @(posedge clk);
    check("report within 4 cycles of the loss", {15'd0, dut.status[13]}, 16'd1);
    reg_read(15'h002, value);
    check("camera 1 lost with its drop reported", value & 16'h200F, 16'h2002);
    reg_write(15'h003, 16'h2000);
    repeat (100) @(posedge clk);
    expect_overflow("a clear holds while the camera is lost", 1'b0);

    // rejoin: the waiting message arrives and is dropped
    cam_running[1] = 1'b1;
    repeat (40) @(posedge clk);
    check("camera 1 clock back", {12'd0, cam_clk_lost}, 16'h0000);
    overflow_pending[1] = 1'b0;
    pulse_overflow(1);
    expect_overflow("the waiting message of a reported drop is dropped", 1'b0);
    pulse_overflow(1);
    expect_overflow("the next drop after the rejoin is reported", 1'b1);
    reg_write(15'h003, 16'h2000);

    // a stop without a drop reports nothing
    cam_running[3] = 1'b0;
    repeat (100) @(posedge clk);
    reg_read(15'h002, value);
    check("camera 3 lost without a drop", value & 16'h200F, 16'h0008);
    cam_running[3] = 1'b1;
    repeat (40) @(posedge clk);

    // A reset of reg_clk while the camera is lost clears the bit, and the
    // drop is reported again once the clock is found lost again.
    overflow_pending[0] = 1'b1;
    cam_running[0] = 1'b0;
    repeat (80) @(posedge clk);
    expect_overflow("camera 0 drop reported at the loss", 1'b1);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check("CAPTURE_OVERFLOW cleared by the reset of reg_clk", {15'd0, dut.status[13]}, 16'd0);
    repeat (80) @(posedge clk);
    expect_overflow("camera 0 drop reported again after the reset", 1'b1);
    reg_write(15'h003, 16'h2000);
    cam_running[0] = 1'b1;
    repeat (40) @(posedge clk);
    overflow_pending[0] = 1'b0;
    pulse_overflow(0);
    expect_overflow("waiting message dropped after the reset as well", 1'b0);
  endtask

  // flips, frame events and page writes that meet
  task automatic flip_meetings();
    logic [15:0] value, frame;

    // a flip requested in the cycle of a frame event waits for the next one
    reg_write(15'h1A4, 16'h4444);
    page_model[8'hA4] = 16'h4444;
    meet_addr = 15'h001;
    meet_read = 1'b0;
    meet_kind = EVENT_FRAME;
    reg_write(15'h001, 16'h0003);
    wait_go(frame);
    check("go without a copy for the event that met the flip", frame, 16'h0040);
    expect_reg("flip still pending after the event that met it", 15'h002, 16'h0100);
    read_active(8'hA4, value);
    check("active page unchanged by the event that met the flip", value, 16'h0000);
    frame_event(8'h41);
    wait_go(frame);
    check("go after the copy at the next event", frame, 16'h0041);
    read_active(8'hA4, value);
    check("active page copied at the next event", value, 16'h4444);

    // FLIP written again while pending has no effect
    reg_write(15'h001, 16'h0003);
    reg_write(15'h001, 16'h0003);
    frame_event(8'h42);
    wait_go(frame);
    check("go after a flip written twice", frame, 16'h0042);
    expect_reg("one flip for two requests", 15'h002, 16'h0000);

    // frame events while go waits give one go with the newest frame
    go_busy = 1'b1;
    go_count = 0;
    frame_event(8'h43);
    repeat (10) @(posedge clk);
    frame_event(8'h44);
    repeat (10) @(posedge clk);
    go_busy = 1'b0;
    wait_go(frame);
    repeat (10) @(posedge clk);
    check("one go for two events while busy", 16'(go_count), 16'd1);
    check("go carries the newest frame", frame, 16'h0044);

    // a page write during the copy is ignored and flagged
    reg_write(15'h001, 16'h0003);
    frame_event(8'h45);
    reg_write(15'h1A5, 16'h5555);
    wait_go(frame);
    check("go after a page write during the copy", frame, 16'h0045);
    expect_reg("page write during the copy rejected", 15'h002, 16'h1000);
    expect_reg("shadow unchanged by the rejected write", 15'h1A5, 16'h0000);
    reg_write(15'h003, 16'h1000);

    // a frame event during the copy gives one go after it, for the newer frame
    reg_write(15'h001, 16'h0003);
    frame_event(8'h46);
    repeat (20) @(posedge clk);
    go_count = 0;
    frame_event(8'h47);
    wait_go(frame);
    repeat (10) @(posedge clk);
    check("one go for an event during the copy", 16'(go_count), 16'd1);
    check("go after the copy carries the newer frame", frame, 16'h0047);
  endtask

  logic [15:0] value, frame;
  int errors;

  initial begin
    for (int i = 0; i < 256; i++) page_model[i] = '0;
    #(REG_HALF * 7);
    por_n = 1'b1;
    hard_rst_n = 1'b1;
    #(REG_HALF * 10);

    // identity, defaults and MISO tristate
    check("MISO released while CS# high", {15'd0, spi_miso_oe}, 16'd0);
    expect_reg("ID", 15'h000, 16'h5356);
    expect_reg("H_TOTAL reset", 15'h011, 16'd2200);
    expect_reg("TRIGGER_LINE[3] reset", 15'h023, 16'd1109);
    expect_reg("CAM_HEIGHT reset", 15'h031, 16'd800);
    check("setup.h_total", {4'd0, setup.h_total}, 16'd2200);
    check("setup.trigger_polarity", {12'd0, setup.trigger_polarity}, 16'h000F);

    // burst read with auto-increment
    begin
      logic [15:0] words [3];
      logic [15:0] unused;
      reg_write(15'h004, 16'h1234);
      spi_begin();
      spi_word(16'h8003, unused);
      for (int i = 0; i < 3; i++) spi_word(16'h0000, words[i]);
      spi_end();
      check("burst STATUS_CLEAR", words[0], 16'h0000);
      check("burst IRQ_ENABLE", words[1], 16'h1234);
      check("burst SOFT_RESET", words[2], 16'h0000);
      reg_write(15'h004, 16'h0000);
    end

    // setup writes, then rejection while running
    reg_write(15'h011, 16'd300);
    expect_reg("H_TOTAL written", 15'h011, 16'd300);
    check("setup.h_total follows", {4'd0, setup.h_total}, 16'd300);
    reg_write(15'h004, 16'h1000);
    reg_write(15'h001, 16'h0001);
    check("run", {15'd0, run}, 16'd1);
    reg_write(15'h011, 16'd999);
    expect_reg("H_TOTAL kept while running", 15'h011, 16'd300);
    expect_reg("STATUS write rejected", 15'h002, 16'h1000);
    check("irq on reject", {15'd0, irq_n}, 16'd0);
    reg_write(15'h003, 16'h1000);
    expect_reg("STATUS cleared", 15'h002, 16'h0000);
    repeat (3) @(posedge clk);
    check("irq released", {15'd0, irq_n}, 16'd1);

    // burst write of the shadow page, read back
    begin
      logic [15:0] unused;
      spi_begin();
      spi_word(16'h0100, unused);
      for (int i = 0; i < 40; i++) begin
        spi_word(16'hA000 + 16'(i), unused);
        page_model[i] = 16'hA000 + 16'(i);
      end
      spi_end();
    end
    expect_reg("shadow 0x105", 15'h105, 16'hA005);
    read_active(8'h05, value);
    check("active untouched before flip", value, 16'h0000);

    // flip: pending, writes rejected, copy at the event, go after it
    reg_write(15'h001, 16'h0003);
    expect_reg("FLIP_PENDING", 15'h002, 16'h0100);
    expect_reg("CONTROL FLIP reads 0", 15'h001, 16'h0001);
    reg_write(15'h106, 16'hDEAD);
    expect_reg("STATUS pending and rejected", 15'h002, 16'h1100);
    expect_reg("shadow kept", 15'h106, 16'hA006);
    reg_write(15'h003, 16'h1000);
    frame_event(8'h21);
    wait_go(frame);
    check("go after copy", frame, 16'h0021);
    expect_reg("flip done", 15'h002, 16'h0000);
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      read_active(8'(i), value);
      if (value !== page_model[i]) errors++;
    end
    check("active page equals shadow", 16'(errors), 16'd0);

    // partial update keeps every register not written
    reg_write(15'h1A3, 16'h7777);
    page_model[8'hA3] = 16'h7777;
    reg_write(15'h001, 16'h0003);
    frame_event(8'h22);
    wait_go(frame);
    check("go after second flip", frame, 16'h0022);
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      read_active(8'(i), value);
      if (value !== page_model[i]) errors++;
    end
    check("partial update", 16'(errors), 16'd0);

    // go without flip waits for busy to drop
    go_busy = 1'b1;
    frame_event(8'h23);
    repeat (20) @(posedge clk);
    check("go held while busy", {15'd0, go_send}, 16'd0);
    go_busy = 1'b0;
    wait_go(frame);
    check("go without flip", frame, 16'h0023);
    expect_reg("FRAME_COUNT", 15'h006, 16'd3);

    // reads during a copy still see the shadow page
    reg_write(15'h001, 16'h0003);
    frame_event(8'h24);
    expect_reg("shadow read during copy", 15'h1A3, 16'h7777);
    wait_go(frame);
    check("go after read during copy", frame, 16'h0024);

    flip_meetings();

    // Reset in mid-transfer: the rest of the transfer is ignored. Decoded out
    // of step from the reset on, these words would write 0x00AA to IRQ_ENABLE.
    begin
      logic [15:0] unused;
      reg_write(15'h001, 16'h0000);
      spi_begin();
      fork
        spi_word(16'h7F00, unused);
        begin
          #(SCK_HALF * 15);
          hard_rst_n = 1'b0;
          #(REG_HALF * 6);
          hard_rst_n = 1'b1;
        end
      join
      spi_word(16'h0400, unused);
      spi_word(16'hAA00, unused);
      spi_end();
      expect_reg("IRQ_ENABLE after reset in transfer", 15'h004, 16'h1000);
      expect_reg("H_TOTAL kept through the domain reset", 15'h011, 16'd300);
      reg_write(15'h004, 16'h0055);
      expect_reg("first transfer after reset", 15'h004, 16'h0055);
    end

    // clock monitor: a stopped camera is lost and rejoins
    repeat (100) @(posedge clk);
    check("all clocks present", {12'd0, cam_clk_lost}, 16'd0);
    cam_running[2] = 1'b0;
    repeat (70) @(posedge clk);
    check("camera 2 clock lost", {12'd0, cam_clk_lost}, 16'h0004);
    expect_reg("STATUS camera 2 lost", 15'h002, 16'h0004);
    check("irq on lost camera", {15'd0, irq_n}, 16'd0);
    cam_running[2] = 1'b1;
    repeat (40) @(posedge clk);
    check("camera 2 clock back", {12'd0, cam_clk_lost}, 16'h0000);

    // frame health from pingpong status
    @(posedge clk);
    status_complete <= 4'b1011;
    status_parity_b <= 16'd5;
    status_valid    <= 1'b1;
    @(posedge clk);
    status_valid    <= 1'b0;
    expect_reg("STATUS frame lost, valid, parity B", 15'h002, 16'h08B4);
    expect_reg("PARITY_COUNT_B", 15'h009, 16'd5);
    reg_write(15'h003, 16'h0800);
    @(posedge clk);
    status_complete <= 4'b1111;
    status_valid    <= 1'b1;
    @(posedge clk);
    status_valid    <= 1'b0;
    expect_reg("STATUS camera complete again, no new parity error", 15'h002, 16'h00F0);
    expect_reg("PARITY_COUNT_B kept", 15'h009, 16'd5);
    @(posedge clk);
    status_parity_b <= 16'd7;
    status_valid    <= 1'b1;
    @(posedge clk);
    status_valid    <= 1'b0;
    expect_reg("STATUS new parity errors", 15'h002, 16'h08F0);
    expect_reg("PARITY_COUNT_B follows", 15'h009, 16'd7);

    // underflow and capture overflow
    repeat (2) begin
      @(posedge clk);
      underflow_strips <= 11'd3;
      underflow_valid  <= 1'b1;
      @(posedge clk);
      underflow_valid  <= 1'b0;
    end
    pulse_overflow(1);
    expect_reg("UNDERFLOW_COUNT", 15'h007, 16'd6);
    expect_reg("STATUS sticky bits", 15'h002, 16'h2AF0);
    reg_write(15'h003, 16'h3E00);
    expect_reg("STATUS sticky cleared", 15'h002, 16'h00F0);

    // CAPTURE_OVERFLOW stays clear after a clear until the next overflow
    repeat (50) @(posedge clk);
    expect_reg("CAPTURE_OVERFLOW stays clear", 15'h002, 16'h00F0);
    pulse_overflow(3);
    expect_reg("CAPTURE_OVERFLOW set again", 15'h002, 16'h20F0);
    reg_write(15'h003, 16'h2000);

    // an event in the cycle of the clear wins
    clear_with_event(16'h2000, EVENT_OVERFLOW);
    expect_reg("overflow in the cycle of its clear", 15'h002, 16'h20F0);
    clear_with_event(16'h0200, EVENT_UNDERFLOW);
    expect_reg("underflow in the cycle of its clear", 15'h002, 16'h22F0);
    clear_with_event(16'h0400, EVENT_PARITY);
    expect_reg("parity error in the cycle of its clear", 15'h002, 16'h26F0);
    reg_write(15'h003, 16'h3E00);
    expect_reg("sticky bits cleared after the meetings", 15'h002, 16'h00F0);

    // a clear of one bit in the cycle of another bit's event leaves the event
    clear_with_event(16'h0200, EVENT_OVERFLOW);
    expect_reg("clear of another bit keeps the event", 15'h002, 16'h20F0);
    reg_write(15'h003, 16'h2000);

    // a counter read in the cycle it steps returns the old value
    begin
      logic [15:0] old_count, new_count;
      reg_read(15'h007, old_count);
      read_with_event(15'h007, EVENT_UNDERFLOW, new_count);
      check("UNDERFLOW_COUNT read in the cycle it steps", new_count, old_count);
      expect_reg("UNDERFLOW_COUNT after the meeting", 15'h007, old_count + 16'd1);
      reg_read(15'h006, old_count);
      read_with_event(15'h006, EVENT_FRAME, new_count);
      check("FRAME_COUNT read in the cycle it steps", new_count, old_count);
      expect_reg("FRAME_COUNT after the meeting", 15'h006, old_count + 16'd1);
      wait_go(frame);
      reg_write(15'h003, 16'h3E00);
    end

    // parity counts survive a reset of this domain alone
    @(posedge clk);
    status_parity_a <= 16'd3;
    status_valid    <= 1'b1;
    @(posedge clk);
    status_valid    <= 1'b0;
    reg_write(15'h003, 16'h3E00);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_reg("PARITY_COUNT_A kept through the domain reset", 15'h008, 16'd3);
    expect_reg("PARITY_COUNT_B kept through the domain reset", 15'h009, 16'd7);
    @(posedge clk);
    status_valid <= 1'b1;
    @(posedge clk);
    status_valid <= 1'b0;
    expect_reg("no parity bit for an unchanged count after the reset", 15'h002, 16'h00F0);

    // soft resets are stretched, and bit 7 resets the bank itself
    fork
      reg_write(15'h005, 16'h0021);
      begin
        @(posedge soft_reset[5]);
        for (int i = 0; i < 8; i++) begin
          @(posedge clk);
          if (soft_reset != 8'h21) errors = 100;
        end
        check("soft reset stretched", 16'(errors), 16'd0);
      end
    join
    repeat (30) @(posedge clk);
    check("soft reset released", {8'd0, soft_reset}, 16'd0);
    reg_write(15'h001, 16'h0001);
    reg_write(15'h011, 16'd999);
    reg_write(15'h005, 16'h0080);
    repeat (40) @(posedge clk);
    expect_reg("IRQ_ENABLE after bank soft reset", 15'h004, 16'h0055);
    expect_reg("ID after bank soft reset", 15'h000, 16'h5356);
    expect_reg("CONTROL RUN kept", 15'h001, 16'h0001);
    expect_reg("H_TOTAL kept", 15'h011, 16'd300);
    expect_reg("STATUS cleared by bank soft reset", 15'h002, 16'h0000);
    expect_reg("FRAME_COUNT cleared by bank soft reset", 15'h006, 16'h0000);
    expect_reg("UNDERFLOW_COUNT cleared by bank soft reset", 15'h007, 16'h0000);

    // a frame of 540 fill strips, then the count saturates
    underflow_message(11'd540);
    expect_reg("UNDERFLOW_COUNT after a frame of 540 strips", 15'h007, 16'd540);
    expect_reg("STATUS underflow after a frame of 540 strips", 15'h002, 16'h0200);
    repeat (120) underflow_message(11'd540);
    expect_reg("UNDERFLOW_COUNT after 121 frames of 540 strips", 15'h007, 16'd65340);
    underflow_message(11'd540);
    expect_reg("UNDERFLOW_COUNT saturates past 0xFFFF", 15'h007, 16'hFFFF);
    underflow_message(11'd540);
    expect_reg("UNDERFLOW_COUNT held at 0xFFFF", 15'h007, 16'hFFFF);
    expect_reg("STATUS underflow with the count saturated", 15'h002, 16'h0200);
    reg_write(15'h003, 16'h0200);
    expect_reg("STATUS underflow cleared", 15'h002, 16'h0000);
    expect_reg("UNDERFLOW_COUNT kept by the clear", 15'h007, 16'hFFFF);

    // A domain reset during a page copy lets the copy finish and go follow.
    reg_write(15'h001, 16'h0000);
    reg_write(15'h140, 16'hBEEF);
    page_model[8'h40] = 16'hBEEF;
    reg_write(15'h001, 16'h0003);
    frame_event(8'h30);
    repeat (60) @(posedge clk);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check("copying through the domain reset", {15'd0, dut.copying}, 16'd1);
    hard_rst_n = 1'b1;
    wait_go(frame);
    check("go after a reset during the copy", frame, 16'h0030);
    errors = 0;
    for (int i = 0; i < 256; i++) begin
      read_active(8'(i), value);
      if (value !== page_model[i]) errors++;
    end
    check("active page whole after a reset during the copy", 16'(errors), 16'd0);
    expect_reg("flip done after a reset during the copy", 15'h002, 16'h0000);

    // A flip requested before a domain reset is cancelled by it.
    reg_write(15'h001, 16'h0002);
    expect_reg("FLIP_PENDING before the domain reset", 15'h002, 16'h0100);
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_reg("flip cancelled by the domain reset", 15'h002, 16'h0000);
    frame_event(8'h31);
    wait_go(frame);
    check("go without a copy after the cancelled flip", frame, 16'h0031);

    match_partial_cases();
    overflow_stop_cases();
    match_update_messages(16'hB000, 0, 1);

    // the power-up reset restores the setup defaults and stops the display
    reg_write(15'h001, 16'h0001);
    por_n = 1'b0;
    hard_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    por_n = 1'b1;
    hard_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expect_reg("H_TOTAL after power-up reset", 15'h011, 16'd2200);
    expect_reg("CONTROL after power-up reset", 15'h001, 16'h0000);
    expect_reg("IRQ_ENABLE after power-up reset", 15'h004, 16'h0000);
    expect_partial("MATCH_PARTIAL kept through the power-up reset", 1'b1);

    check("every planned meeting happened", 16'(meetings), 16'd7);

    $display("regbank_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "regbank_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "regbank_tb: time-out");
  end

endmodule
