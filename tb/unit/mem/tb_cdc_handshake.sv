// cdc_handshake under random clocks and one-sided resets
`timescale 1ns / 1ps
module tb_cdc_handshake;

  localparam int WIDTH = 16;

  int unsigned seed = 1;
  int          run_messages = 3000;
  int          errors = 0;

  logic src_clk = 0, dst_clk = 0;
  real  src_half = 5.0, dst_half = 7.0;
  always #(src_half) src_clk = !src_clk;
  always #(dst_half) dst_clk = !dst_clk;

  logic por_n = 0, src_arst_n = 0, dst_arst_n = 0;
  logic src_por_n, dst_por_n, src_rst_n, dst_rst_n;
  reset_sync src_por_sync (.clk(src_clk), .arst_n(por_n), .rst_n(src_por_n));
  reset_sync dst_por_sync (.clk(dst_clk), .arst_n(por_n), .rst_n(dst_por_n));
  reset_sync src_rst_sync (.clk(src_clk), .arst_n(src_arst_n && por_n), .rst_n(src_rst_n));
  reset_sync dst_rst_sync (.clk(dst_clk), .arst_n(dst_arst_n && por_n), .rst_n(dst_rst_n));

  logic             src_send = 0, src_busy, dst_valid;
  logic [WIDTH-1:0] src_data = '0, dst_data;

  cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

  // scoreboard
  typedef struct { int unsigned value; bit excused; bit acked; } message_t;
  message_t    sent[$];
  int unsigned next_value = 1;
  int          received = 0, dropped = 0, send_percent = 50;
  int          first_after_src = 0;

  // sender
  always @(posedge src_clk) begin
    if (!src_busy)
      foreach (sent[i]) sent[i].acked = 1;
    if (src_send && !src_busy && src_rst_n) begin
      sent.push_back('{next_value, 0, 0});
      next_value++;
    end
  end

  // a destination reset may drop every message not yet delivered, including
  // one whose valid pulse it cuts short
  always @(negedge dst_rst_n)
    foreach (sent[i]) sent[i].excused = 1;
  always @(posedge dst_clk)
    if (!dst_rst_n) foreach (sent[i]) if (!sent[i].acked) sent[i].excused = 1;

  logic src_rst_seen = 0, src_first = 0;
  always @(posedge src_clk) begin
    src_first    <= src_rst_n && !src_rst_seen;
    src_rst_seen <= src_rst_n;
  end

  always @(negedge src_clk) begin
    // send in the first cycle after a source reset, busy or not
    if (src_first) first_after_src++;
    src_send <= next_value <= run_messages && (src_first || $urandom_range(99) < send_percent);
    src_data <= WIDTH'(next_value);
  end

  // receiver
  always @(posedge dst_clk) begin
    if (dst_valid) begin
      while (sent.size() > 0 && sent[0].excused && WIDTH'(sent[0].value) != dst_data) begin
        void'(sent.pop_front());
        dropped++;
      end
      if (sent.size() == 0 || WIDTH'(sent[0].value) != dst_data) begin
        $display("ERROR %0t false or out-of-order event %0d, front %0d excused %0d", $time, dst_data,
                 sent.size() > 0 ? sent[0].value : 0, sent.size() > 0 ? sent[0].excused : 0);
        errors++;
      end else begin
        void'(sent.pop_front());
        received++;
      end
    end
  end

  task automatic pick_clocks();
    src_half = 1.5 + $urandom_range(2000) / 100.0;
    dst_half = 1.5 + $urandom_range(2000) / 100.0;
  endtask

  int resets_src = 0, resets_dst = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("messages=%d", run_messages));
    void'($urandom(seed));
    pick_clocks();
    #200;
    por_n = 1;
    src_arst_n = 1;
    dst_arst_n = 1;

    while (next_value <= run_messages) begin
      #(100.0 + $urandom_range(2000));
      case ($urandom_range(5))
        0: pick_clocks();
        1: send_percent = $urandom_range(100);
        2: begin
          resets_src++;
          src_arst_n = 0;
          #(1.0 + $urandom_range(100));
          src_arst_n = 1;
        end
        3: begin
          resets_dst++;
          dst_arst_n = 0;
          #(1.0 + $urandom_range(100));
          dst_arst_n = 1;
        end
        default: ;
      endcase
    end

    #(5000.0);
    foreach (sent[i])
      if (!sent[i].excused) begin
        $display("ERROR message %0d lost", sent[i].value);
        errors++;
        break;
      end
    if (resets_src == 0 || resets_dst == 0 || first_after_src == 0 || received < run_messages / 2) begin
      $display("ERROR cases not exercised");
      errors++;
    end
    $display("cdc_handshake seed %0d: %0d received, %0d dropped in reset, resets src %0d dst %0d, first-cycle sends %0d",
             seed, received, dropped, resets_src, resets_dst, first_after_src);
    if (errors != 0) begin
      $display("FAIL cdc_handshake %0d errors", errors);
      $fatal(1);
    end
    $display("PASS cdc_handshake");
    $finish;
  end

endmodule
