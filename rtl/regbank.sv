// Register file behind the SPI port, with the calibration and view pages and
// the camera health monitor. Page writes land in a shadow page, and a FLIP
// request copies the whole shadow page into the active page at the next frame
// event, after which go is sent to frame_setup (which reads the active page
// from warp_clk through a dual-clock EBR). Cameras are flagged lost when their
// divided pixel clock stops or when pingpong reports an incomplete frame.
// Configuration, RUN, the parity counts and a page copy in progress are kept
// through a reset of reg_clk alone, so the display runs on while the port and
// status restart.
module regbank
  import svm_pkg::*;
(
  input  logic        clk,
  input  logic        por_n,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output setup_t      setup,
  output logic        run,

  input  logic        warp_clk,
  input  logic [7:0]  page_addr,
  output logic [15:0] page_data,

  input  logic        event_valid,
  input  logic [7:0]  event_frame,
  output logic        go_send,
  input  logic        go_busy,
  output logic [7:0]  go_frame,
  output logic [1:0]  go_mode,

  input  logic        status_valid,
  input  logic [3:0]  status_complete,
  input  logic [15:0] status_parity_a,
  input  logic [15:0] status_parity_b,

  input  logic        underflow_valid,
  input  logic [10:0] underflow_strips,
  input  logic [3:0]  overflow_valid,
  input  logic [3:0]  overflow_pending,

  input  logic        match_valid,
  input  logic [4:0]  match_addr,
  input  logic [15:0] match_data,

  input  logic [3:0]  pclk_div,
  output logic [3:0]  cam_clk_lost,

  output logic [7:0]  soft_reset,
  output logic        irq_n,
  output logic [3:0]  led
);

  localparam logic [15:0] ID_VALUE = 16'h5356;

  // register addresses
  localparam logic [14:0] A_ID            = 15'h000;
  localparam logic [14:0] A_CONTROL       = 15'h001;
  localparam logic [14:0] A_STATUS        = 15'h002;
  localparam logic [14:0] A_STATUS_CLEAR  = 15'h003;
  localparam logic [14:0] A_IRQ_ENABLE    = 15'h004;
  localparam logic [14:0] A_SOFT_RESET    = 15'h005;
  localparam logic [14:0] A_FRAME_COUNT   = 15'h006;
  localparam logic [14:0] A_UNDERFLOW     = 15'h007;
  localparam logic [14:0] A_PARITY_A      = 15'h008;
  localparam logic [14:0] A_PARITY_B      = 15'h009;
  localparam logic [14:0] A_MATCH_CONTROL = 15'h00A;

  localparam int CLOCK_TIMEOUT = 64;
  localparam int CLOCK_RETURN  = 8;

  // SPI side
  logic        bus_rd, bus_wr;
  logic [14:0] bus_addr;
  logic [15:0] bus_wdata, bus_rdata;

  spi_slave spi (
    .clk       (clk),
    .rst_n     (rst_n),
    .sck       (spi_sck),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .miso_oe   (spi_miso_oe),
    .bus_rd    (bus_rd),
    .bus_wr    (bus_wr),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata)
  );

  // address decode
  wire is_page  = bus_addr[14:8] == 7'h01;
  wire is_setup = (bus_addr >= 15'h010 && bus_addr <= 15'h019)
                | (bus_addr >= 15'h020 && bus_addr <= 15'h028)
                | bus_addr == 15'h030 | bus_addr == 15'h031
                | (bus_addr >= 15'h038 && bus_addr <= 15'h03D);
  wire is_match = bus_addr[14:5] == 10'h002;

  logic [4:0] setup_index;
  always_comb begin
    if (bus_addr[5:4] == 2'b01)
      setup_index = {1'b0, bus_addr[3:0]};
    else if (bus_addr[5:4] == 2'b10)
      setup_index = 5'd10 + {1'b0, bus_addr[3:0]};
    else if (bus_addr[3])
      setup_index = 5'd21 + {2'd0, bus_addr[2:0]};
    else
      setup_index = 5'd19 + {4'd0, bus_addr[0]};
  end

  // setup registers, in the order 0x010-0x019, 0x020-0x028, 0x030-0x031, 0x038-0x03D
  localparam int SETUP_COUNT = 27;
  localparam logic [SETUP_COUNT*16-1:0] SETUP_RESET = {
    16'd819, 16'd320, 16'd240, 16'd20, 16'd2048, 16'd10,
    16'd800, 16'd1280,
    16'h000F, 16'd64, 16'd64, 16'd64, 16'd64, 16'd1109, 16'd1109, 16'd1109, 16'd1109,
    16'h0003, 16'd16, 16'd1089, 16'd1084, 16'd1125, 16'd1080, 16'd2052, 16'd2008, 16'd2200, 16'd480
  };

  logic [15:0] setup_reg [SETUP_COUNT];
  logic        control_run;
  logic        flip_pending;
  logic [14:0] irq_enable;
  logic [1:0]  match_control;
  logic        match_held, match_partial;
  logic [4:0]  sticky;
  logic [3:0]  clock_lost, frame_lost, cam_valid;
  logic [15:0] frame_count, underflow_count, parity_count_a, parity_count_b;

  logic       copying;
  logic       page_locked;

  wire setup_write = bus_wr & is_setup;
  wire page_write  = bus_wr & is_page;
  wire rejected    = (setup_write & control_run) | (page_write & page_locked);

  // control and setup writes, cleared by the power-up reset only
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      control_run   <= 1'b0;
      irq_enable    <= '0;
      match_control <= '0;
      for (int i = 0; i < SETUP_COUNT; i++)
        setup_reg[i] <= SETUP_RESET[i*16 +: 16];
    end else if (bus_wr) begin
      if (bus_addr == A_CONTROL)
        control_run <= bus_wdata[0];
      if (bus_addr == A_IRQ_ENABLE)
        irq_enable <= bus_wdata[14:0];
      if (bus_addr == A_MATCH_CONTROL)
        match_control <= bus_wdata[1:0];
      if (setup_write && !control_run)
        setup_reg[setup_index] <= bus_wdata;
    end
  end

  assign run = control_run;

  // fields in setup_t order, camera 3 first within each array
  assign setup = {
    setup_reg[0][8:0],
    setup_reg[1][11:0], setup_reg[2][11:0], setup_reg[3][11:0],
    setup_reg[4][10:0], setup_reg[5][10:0], setup_reg[6][10:0], setup_reg[7][10:0],
    setup_reg[8][10:0],
    setup_reg[9][1:0],
    setup_reg[13][10:0], setup_reg[12][10:0], setup_reg[11][10:0], setup_reg[10][10:0],
    setup_reg[17][11:0], setup_reg[16][11:0], setup_reg[15][11:0], setup_reg[14][11:0],
    setup_reg[18][3:0],
    setup_reg[19][10:0],
    setup_reg[20][9:0],
    setup_reg[21][7:0],
    setup_reg[22],
    setup_reg[23][7:0],
    setup_reg[24][7:0],
    setup_reg[25][9:0],
    setup_reg[26][9:0]
  };

  // shadow page
  logic [15:0] shadow [256];
  logic [7:0]  shadow_addr;
  logic [15:0] shadow_q;

  // both pages power up as zeros
  logic [15:0] active [256];

  initial
    for (int i = 0; i < 256; i++) begin
      shadow[i] = '0;
      active[i] = '0;
    end

  // copy engine, which yields the shadow read port to SPI reads
  logic       copy_valid;
  logic [7:0] copy_addr, copy_addr_q;
  logic       go_wait;

  assign shadow_addr = bus_rd ? bus_addr[7:0] : copy_addr;
  assign page_locked = flip_pending | copying;

  always_ff @(posedge clk) begin
    if (page_write && !page_locked)
      shadow[bus_addr[7:0]] <= bus_wdata;
    shadow_q <= shadow[shadow_addr];
  end

  // active page, read from warp_clk
  always_ff @(posedge clk)
    if (copy_valid)
      active[copy_addr_q] <= shadow_q;

  always_ff @(posedge warp_clk)
    page_data <= active[page_addr];

  // flip request, cancelled by a reset of this domain
  wire flip_request = bus_wr & (bus_addr == A_CONTROL) & bus_wdata[1];
  wire copy_last    = copy_valid && copy_addr_q == 8'hFF;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)            flip_pending <= 1'b0;
    else if (copy_last)    flip_pending <= 1'b0;
    else if (flip_request) flip_pending <= 1'b1;

  // A copy that has begun runs to its end through a reset of this domain, so
  // the active page is never left half old and half new.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      copying     <= 1'b0;
      copy_valid  <= 1'b0;
      copy_addr   <= '0;
      copy_addr_q <= '0;
      go_wait     <= 1'b0;
      go_frame    <= '0;
    end else begin
      copy_valid  <= copying & ~bus_rd;
      copy_addr_q <= copy_addr;

      if (event_valid) begin
        go_frame <= event_frame;
        if (flip_pending && !copying) begin
          copying   <= 1'b1;
          copy_addr <= '0;
        end else if (!copying) begin
          go_wait <= 1'b1;
        end
      end

      if (copying && !bus_rd) begin
        copy_addr <= copy_addr + 8'd1;
        if (copy_addr == 8'hFF)
          copying <= 1'b0;
      end

      // the last word lands in the cycle after copying drops
      if (copy_last)
        go_wait <= 1'b1;

      if (go_send)
        go_wait <= 1'b0;
    end
  end

  // The go handshake takes nothing while this domain is in reset, so go waits.
  assign go_send = go_wait & ~go_busy & rst_n;
  assign go_mode = match_control;

  // matching status from warp_clk, one register a message
  // The RAM is cleared by no reset, so a reset of either domain alone keeps
  // the last values. The gains read as one until the first update.
  (* ram_style = "distributed" *) logic [15:0] match_status [32];

  initial
    for (int i = 0; i < 32; i++)
      match_status[i] = i >= 4 && i < 8 ? 16'h0200 : 16'h0000;

  always_ff @(posedge clk)
    if (match_valid)
      match_status[match_addr] <= match_data;

  // MATCH_HELD follows the HELD bit of the last MATCH_STATUS message. Like
  // the RAM it keeps its value through a reset of reg_clk alone.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n)
      match_held <= 1'b0;
    else if (match_valid && match_addr == 5'd0)
      match_held <= match_data[0];

  // whole update
  // MATCH_PARTIAL is set by every message but MATCH_STATUS, and a MATCH_STATUS
  // clears it only when the other 16 have all come in since the one before.
  // A warp_clk reset that cuts an update short, or a reset here that drops
  // some of its messages, therefore leaves it set until the next whole update.
  // Like the RAM it describes, it is cleared by no reset.
  localparam logic [31:0] MATCH_MESSAGES = 32'h003F_3FF0;

  logic [31:0] match_seen;

  initial begin
    match_seen    = '0;
    match_partial = 1'b0;
  end

  always_ff @(posedge clk)
    if (match_valid) begin
      if (match_addr == 5'd0) begin
        match_seen    <= '0;
        match_partial <= (match_seen & MATCH_MESSAGES) != MATCH_MESSAGES;
      end else begin
        match_seen[match_addr] <= 1'b1;
        match_partial          <= 1'b1;
      end
    end

  // A divided camera clock above 12.5 MHz aliases when sampled in reg_clk,
  // but its edges still show every few cycles, far more often than the
  // 64-cycle time-out. Only a divided clock near 25 MHz (a 50 MHz camera
  // clock, beyond the specification's 40 MHz) would look stopped.
  logic [3:0] pclk_div_s, pclk_div_last;
  logic [6:0] idle_count [NUM_CAMS];
  logic [2:0] return_count [NUM_CAMS];

  cdc_sync #(.WIDTH(4), .STAGES(2)) pclk_sync (
    .clk (clk),
    .d   (pclk_div),
    .q   (pclk_div_s)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclk_div_last <= '0;
      clock_lost    <= '0;
      for (int c = 0; c < NUM_CAMS; c++) begin
        idle_count[c]   <= '0;
        return_count[c] <= '0;
      end
    end else begin
      pclk_div_last <= pclk_div_s;
      for (int c = 0; c < NUM_CAMS; c++) begin
        if (pclk_div_s[c] != pclk_div_last[c]) begin
          idle_count[c] <= '0;
          if (clock_lost[c]) begin
            return_count[c] <= return_count[c] + 3'd1;
            if (return_count[c] == 3'(CLOCK_RETURN - 1))
              clock_lost[c] <= 1'b0;
          end
        end else if (idle_count[c] == 7'(CLOCK_TIMEOUT - 1)) begin
          clock_lost[c]   <= 1'b1;
          return_count[c] <= '0;
        end else begin
          idle_count[c] <= idle_count[c] + 7'd1;
        end
      end
    end
  end

  assign cam_clk_lost = clock_lost;

  // overflow of a stopped camera
  // A drop in the last pixel clocks before a camera stops leaves its message
  // waiting in the camera domain. The pending flag then holds still, so it is
  // read here through a synchronizer once the clock is declared lost, and
  // the waiting message, which arrives when the camera rejoins, is dropped.
  logic [3:0] overflow_pending_s, overflow_taken, overflow_lost, overflow_message;

  cdc_sync #(.WIDTH(4), .STAGES(2)) overflow_sync (
    .clk (clk),
    .d   (overflow_pending),
    .q   (overflow_pending_s)
  );

  assign overflow_lost    = clock_lost & overflow_pending_s & ~overflow_taken;
  assign overflow_message = overflow_valid & ~overflow_taken;

  // frame health, status bits and counters
  wire clear_write = bus_wr & (bus_addr == A_STATUS_CLEAR);

  function automatic logic [15:0] add_saturate(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // The parity counts are copies of the counts in pingpong, which only the
  // power-up reset clears, so a reset of this domain alone keeps them too.
  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      parity_count_a <= '0;
      parity_count_b <= '0;
    end else if (status_valid) begin
      parity_count_a <= status_parity_a;
      parity_count_b <= status_parity_b;
    end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lost      <= '0;
      cam_valid       <= '0;
      sticky          <= '0;
      overflow_taken  <= '0;
      frame_count     <= '0;
      underflow_count <= '0;
    end else begin
      if (clear_write)
        sticky <= sticky & ~bus_wdata[13:9];

      if (event_valid)
        frame_count <= frame_count + 16'd1;

      // pingpong reports running parity counts, so a change means new errors
      if (status_valid) begin
        cam_valid      <= status_complete;
        frame_lost     <= ~status_complete;
        if (status_parity_a != parity_count_a)
          sticky[1] <= 1'b1;
        if (status_parity_b != parity_count_b)
          sticky[2] <= 1'b1;
      end

      if (underflow_valid && underflow_strips != 11'd0) begin
        sticky[0]       <= 1'b1;
        underflow_count <= add_saturate(underflow_count, {5'd0, underflow_strips});
      end

      if (rejected)
        sticky[3] <= 1'b1;
      overflow_taken <= (overflow_taken | overflow_lost) & ~overflow_valid;
      if (|overflow_message || |overflow_lost)
        sticky[4] <= 1'b1;
    end
  end

  logic [14:0] status;
  assign status = {match_held, sticky, page_locked, cam_valid, clock_lost | frame_lost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_n <= 1'b1;
    else
      irq_n <= ~|(status & irq_enable);
  end

  // read data, one cycle after bus_rd
  logic        read_page;
  logic [15:0] read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_page  <= 1'b0;
      read_value <= '0;
    end else if (bus_rd) begin
      read_page <= is_page;
      if (is_setup)
        read_value <= setup_reg[setup_index];
      else if (is_match)
        read_value <= match_status[bus_addr[4:0]];
      else
        case (bus_addr)
          A_ID:            read_value <= ID_VALUE;
          A_CONTROL:       read_value <= {15'd0, control_run};
          A_STATUS:        read_value <= {match_partial, status};
          A_IRQ_ENABLE:    read_value <= {1'd0, irq_enable};
          A_FRAME_COUNT:   read_value <= frame_count;
          A_UNDERFLOW:     read_value <= underflow_count;
          A_PARITY_A:      read_value <= parity_count_a;
          A_PARITY_B:      read_value <= parity_count_b;
          A_MATCH_CONTROL: read_value <= {14'd0, match_control};
          default:         read_value <= '0;
        endcase
    end
  end

  assign bus_rdata = read_page ? shadow_q : read_value;

  // Soft resets are stretched on por_n alone, so a pulse on bit 7 outlives the
  // reset of this unit that it causes.
  logic [3:0] stretch_count;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      soft_reset    <= '0;
      stretch_count <= '0;
    end else if (bus_wr && bus_addr == A_SOFT_RESET && bus_wdata[7:0] != 8'd0) begin
      soft_reset    <= soft_reset | bus_wdata[7:0];
      stretch_count <= 4'd15;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end else begin
      soft_reset <= '0;
    end
  end

  // lamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      led <= '0;
    else begin
      led[0] <= control_run;
      led[1] <= |(clock_lost | frame_lost);
      led[2] <= |sticky;
      led[3] <= frame_count[4];
    end
  end

endmodule
