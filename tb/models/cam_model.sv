// Triggered camera behind a deserializer: YUV 4:2:2 on a 16-bit bus with its own drifting pixel clock
`timescale 1ns / 1ps

module cam_model #(
  parameter int CAM = 0
) (
  output logic        pclk,
  output logic [15:0] d,
  output logic        hsync,
  output logic        vsync,
  input  logic        trigger
);

  import "DPI-C" function int tb_cam_word(input int cam, input int id, input int line, input int word);
  import "DPI-C" function void tb_cam_start(input int cam, input int id, input real time_ns);
  import "DPI-C" function void tb_cam_end(input int cam, input int id, input real time_ns, input int complete);
  import "DPI-C" function void tb_cam_trigger(input int cam, input real time_ns);
  import "DPI-C" function void tb_cam_first_pixel(input int cam, input int id, input real time_ns);

  // settings, changed by the testbench between frames
  real period = 26.0;          // ns, 37 to 40 MHz
  real drift = 0.3;            // ns, peak deviation of the period
  int  drift_cycles = 40000;   // cycles from one drift peak to the other
  bit  active_high = 1'b1;
  int  trigger_delay = 40;     // pixel clocks from the trigger edge to VSYNC
  int  width = 64;
  int  height = 40;
  int  vsync_cycles = 4;
  int  vsync_gap = 16;
  int  line_gap = 24;
  int  stall_max = 15;         // longest extra blanking after a line, 0 for none
  bit  stop_clock = 1'b0;
  bit  skip_vsync = 1'b0;      // the next frame goes out without its VSYNC pulse

  // counts, the frame log itself is kept on the model side
  int frames = 0;
  int triggers = 0;
  int missed_triggers = 0;
  bit complete = 1'b0;

  typedef enum logic [2:0] {IDLE, DELAY, VSYNC, VGAP, LINE, HGAP} state_t;
  state_t state = IDLE;
  int     count = 0;
  int     line = 0;
  int     column = 0;
  int     frame = 0;
  logic [31:0] word = '0;
  logic [31:0] lfsr = 32'h1234_5678 + 32'(CAM) * 32'h0101_0101;
  logic   trigger_seen = 1'b0;
  bit     aborted = 1'b0;

  initial begin
    d = '0;
    hsync = 1'b0;
    vsync = 1'b0;
  end

  // pixel clock with a slow triangular drift
  initial begin
    real half;
    real offset;
    int cycle;
    pclk = 1'b0;
    cycle = 0;
    forever begin
      if (stop_clock) begin
        pclk = 1'b0;
        wait (!stop_clock);
      end
      offset = drift * (2.0 * real'(cycle % (2 * drift_cycles)) / real'(drift_cycles) - 1.0);
      if (cycle % (2 * drift_cycles) >= drift_cycles)
        offset = drift * (3.0 - 2.0 * real'(cycle % (2 * drift_cycles)) / real'(drift_cycles));
      half = (period + offset) / 2.0;
      #(half) pclk = 1'b1;
      #(half) pclk = 1'b0;
      cycle++;
    end
  end

  // A clock that stops ends the frame in progress, as a deserializer losing lock would.
  always @(posedge stop_clock) aborted = 1'b1;

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // bus changes on the falling edge
  always @(negedge pclk) begin
    logic level;
    logic active_edge;
    lfsr = step(lfsr);

    if (aborted) begin
      aborted = 1'b0;
      if (state > DELAY) tb_cam_end(CAM, frame, $realtime, 0);
      state = IDLE;
      hsync = 1'b0;
      vsync = 1'b0;
    end

    level = trigger;
    active_edge = active_high ? (level && !trigger_seen) : (!level && trigger_seen);
    trigger_seen = level;
    if (active_edge) begin
      tb_cam_trigger(CAM, $realtime);
      triggers++;
      if (state == IDLE) begin
        state = DELAY;
        count = trigger_delay;
      end else begin
        missed_triggers++;
      end
    end

    hsync = 1'b0;
    d = lfsr[15:0];
    case (state)
      IDLE: ;
      DELAY: begin
        if (count > 0) count--;
        else begin
          frame = frames;
          frames++;
          tb_cam_start(CAM, frame, $realtime);
          complete = !skip_vsync;
          vsync = !skip_vsync;
          skip_vsync = 1'b0;
          count = vsync_cycles - 1;
          state = VSYNC;
        end
      end
      VSYNC: begin
        if (count > 0) count--;
        else begin
          vsync = 1'b0;
          count = vsync_gap;
          state = VGAP;
        end
      end
      VGAP: begin
        if (count > 0) count--;
        else begin
          line = 0;
          column = 0;
          state = LINE;
        end
      end
      default: ;
    endcase

    if (state == LINE) begin
      if (line == 0 && column == 0) tb_cam_first_pixel(CAM, frame, $realtime);
      if (column[0] == 1'b0) word = tb_cam_word(CAM, frame, line, column / 2);
      hsync = 1'b1;
      d = column[0] ? word[15:0] : word[31:16];
      column++;
      if (column == width) begin
        line++;
        column = 0;
        // HSYNC low ends a line, so a stall can only stretch the blanking
        count = line_gap + (stall_max > 0 ? int'(lfsr[12:8]) % (stall_max + 1) : 0);
        state = HGAP;
        if (line == height) begin
          tb_cam_end(CAM, frame, $realtime, int'(complete));
          state = IDLE;
        end
      end
    end else if (state == HGAP) begin
      if (count > 0) count--;
      else state = LINE;
    end
  end

endmodule
