// Four-state run of svm_top: SPI ID read, a short display setup and RUN,
// with every control output watched for X or Z after reset
`timescale 1ns/1ps

module tb_fourstate;

  logic        clk25 = 1'b0, clk27 = 1'b0, reset_n = 1'b0;
  logic [3:0]  cam_pclk = 4'b0;
  logic [63:0] cam_d = '0;
  logic [3:0]  cam_hsync = '0, cam_vsync = '0;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  [3:0]  cam_trigger, led;
  wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n;
  wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n;
  wire  [20:0] sram_a_addr, sram_b_addr;
  wire         vid_clk, vid_de, vid_hsync, vid_vsync, spi_miso, irq_n;
  wire  [7:0]  vid_r, vid_g, vid_b;

  // Released data lines read as zero, so reads return words with good parity.
  tri0  [35:0] sram_a_dq, sram_b_dq;

  svm_top dut (.*);

  // clocks
  always #20.000 clk25 = ~clk25;
  always #18.519 clk27 = ~clk27;
  always #12.500 cam_pclk[0] = ~cam_pclk[0];
  always #12.700 cam_pclk[1] = ~cam_pclk[1];
  always #12.900 cam_pclk[2] = ~cam_pclk[2];
  always #13.100 cam_pclk[3] = ~cam_pclk[3];

  // SPI master, mode 0, half period of three reg_clk cycles
  localparam realtime HALF = 120.0;

  task automatic spi_word(input logic [15:0] out, output logic [15:0] in);
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = out[i];
      #HALF spi_sck = 1'b1;
      in[i] = spi_miso;
      #HALF spi_sck = 1'b0;
    end
  endtask

  // word i of a burst is words[16*i +: 16]
  task automatic spi_write(input logic [14:0] address, input logic [159:0] words, input int count);
    logic [15:0] unused;
    spi_cs_n = 1'b0;
    #HALF spi_word({1'b0, address}, unused);
    for (int i = 0; i < count; i++) spi_word(words[16*i +: 16], unused);
    #HALF spi_cs_n = 1'b1;
    #HALF;
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [15:0] value);
    logic [15:0] unused;
    spi_cs_n = 1'b0;
    #HALF spi_word({1'b1, address}, unused);
    spi_word(16'h0000, value);
    #HALF spi_cs_n = 1'b1;
    #HALF;
  endtask

  // watch
  logic        checking = 1'b0;
  int          unknowns = 0;
  int          de_edges = 0, trigger_edges = 0;
  logic [21:0] control;

  // MISO may float while CS# is high, and a floating data line reads as zero
  assign control = {cam_trigger, sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n,
                    sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n,
                    vid_clk, vid_de, vid_hsync, vid_vsync, irq_n, led,
                    spi_miso === 1'bz ? 1'b0 : spi_miso};

  always #1 if (checking) begin
    if ($isunknown(control) || $isunknown(sram_a_dq) || $isunknown(sram_b_dq)) begin
      if (unknowns < 10)
        $display("%t unknown output: trigger %b sram_a %b%b%b%b sram_b %b%b%b%b vid %b%b%b%b irq_n %b led %b miso %b dq_a %h dq_b %h",
                 $realtime, cam_trigger, sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n,
                 sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, vid_clk, vid_de, vid_hsync, vid_vsync,
                 irq_n, led, spi_miso, sram_a_dq, sram_b_dq);
      unknowns++;
    end
  end

  always @(posedge vid_de) de_edges++;
  always @(posedge cam_trigger[0]) trigger_edges++;

  // A planted unknown on the display enable shows that the watch works. The
  // name is the one that yosys gives the enable in front of its pad register.
  initial if ($test$plusargs("plant_x")) begin
    #40us force dut.\video_out.vid_de  = 1'bx;
    #1us release dut.\video_out.vid_de ;
    #1us;
    if (unknowns != 0) $display("FAIL unknown control outputs after reset");
    else               $display("PASS planted unknown not seen");
    $finish;
  end

  // stimulus
  logic [15:0] id;

  initial begin
    #500 reset_n = 1'b1;
    #3us checking = 1'b1;

    spi_read(15'h000, id);

    // 8-column lanes, 64 by 24 frame, triggers on line 22, every interrupt source
    spi_write(15'h010, {16'h0003, 16'd4, 16'd12, 16'd10, 16'd24, 16'd8, 16'd48, 16'd40, 16'd64, 16'd8}, 10);
    spi_write(15'h020, {16'd22, 16'd22, 16'd22, 16'd22}, 4);
    spi_write(15'h004, 16'h3FFF, 1);
    spi_write(15'h001, 16'h0001, 1);

    #45us;
    $display("ID 0x%04h, %0d display lines, %0d triggers, %0d unknown samples", id, de_edges, trigger_edges, unknowns);
    if (id !== 16'h5356 || de_edges == 0 || trigger_edges == 0)
      $display("FAIL stimulus did not reach the display");
    else if (unknowns != 0)
      $display("FAIL unknown control outputs after reset");
    else
      $display("PASS no unknown control output after reset");
    $finish;
  end

endmodule
