// cdc_fifo under random clocks and one-sided resets
`timescale 1ns / 1ps
module tb_cdc_fifo #(
  parameter bit WRITE_STAGE    = 1'b1,
  parameter int FULL_MARGIN    = 8,
  // cycles from the producer's look at wr_full to its write at the port
  parameter int PRODUCER_DELAY = 2
);

  localparam int WIDTH = 36;
  localparam int ADDR_BITS = 9;

  int unsigned seed = 1;
  int          run_words = 40000;
  int          errors = 0;

  // clocks
  logic wr_clk = 0, rd_clk = 0;
  real  wr_half = 5.0, rd_half = 4.0;
  bit   wr_clk_run = 1;

  always begin
    #(wr_half);
    if (wr_clk_run) wr_clk = !wr_clk;
  end
  always #(rd_half) rd_clk = !rd_clk;

  // resets
  logic wr_arst_n = 0, rd_arst_n = 0;
  logic wr_rst_n, rd_rst_n;
  reset_sync wr_sync (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  reset_sync rd_sync (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  logic             wr_en = 0, rd_en = 0;
  logic [WIDTH-1:0] wr_data = '0, rd_data;
  logic             wr_full, rd_empty;

  cdc_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .WRITE_STAGE(WRITE_STAGE), .FULL_MARGIN(FULL_MARGIN)) dut (.*);

  function automatic logic [WIDTH-1:0] encode(int unsigned value);
    logic [17:0] low = value[17:0];
    return {low, low ^ 18'h2a5c3};
  endfunction

  // scoreboard
  typedef struct { int unsigned value; bit flushable; } entry_t;
  entry_t      expected[$];
  int unsigned next_value = 0;
  int          delivered = 0, flushed = 0, delivered_since_reset = 0;
  bit          writing = 1;
  int          write_percent = 70, read_percent = 70;
  int          first_after_wr = 0, first_after_rd = 0;

  task automatic mark_flushable();
    foreach (expected[i]) expected[i].flushable = 1;
  endtask

  always @(negedge wr_rst_n or negedge rd_rst_n) mark_flushable();

  // writer
  always @(posedge wr_clk) begin
    if (dut.wr_block) mark_flushable();
    if (!wr_rst_n && !wr_full) begin
      $display("ERROR %0t write port open in reset", $time);
      errors++;
    end
    if (WRITE_STAGE ? wr_en && !dut.wr_block : wr_en && !wr_full) begin
      expected.push_back('{next_value, 0});
      next_value++;
    end
    if (WRITE_STAGE && dut.port_en && dut.full_q && !dut.wr_block) begin
      $display("ERROR %0t write lost at a full memory", $time);
      errors++;
    end
  end

  logic wr_rst_seen = 0, wr_first = 0;
  always @(posedge wr_clk) begin
    wr_first    <= wr_rst_n && !wr_rst_seen;
    wr_rst_seen <= wr_rst_n;
  end

  // With the write stage the producer obeys wr_full, and its decision reaches
  // the port PRODUCER_DELAY cycles later.
  bit producer_line[$];

  always @(negedge wr_clk) begin
    if (WRITE_STAGE) begin
      producer_line.push_back(writing && !wr_full && next_value < run_words &&
                              $urandom_range(99) < write_percent);
      if (producer_line.size() > PRODUCER_DELAY) wr_en <= producer_line.pop_front();
      // a late write that lands in the first cycle after the reset
      if (wr_first) begin
        wr_en <= 1;
        first_after_wr++;
      end
    end else
    // an access in the first cycle after the reset ends, and on unblocking
    if (!writing)
      wr_en <= 0;
    else if (wr_first || (!wr_full && dut.wr_guard.block == 0 && $urandom_range(99) < 2)) begin
      wr_en <= 1;
      if (wr_first) first_after_wr++;
    end else
      wr_en <= next_value < run_words && $urandom_range(99) < write_percent;
    wr_data <= encode(next_value);
  end

  // reader
  always @(posedge rd_clk) begin
    if (!rd_rst_n && !rd_empty) begin
      $display("ERROR %0t read port open in reset", $time);
      errors++;
    end
    if (dut.rd_clear)
      while (expected.size() > 0 && expected[0].flushable) begin
        void'(expected.pop_front());
        flushed++;
      end
    if (rd_en && !rd_empty) begin
      int unsigned value = {14'd0, rd_data[35:18]};
      if ((rd_data[35:18] ^ 18'h2a5c3) != rd_data[17:0]) begin
        $display("ERROR %0t garbage word %h", $time, rd_data);
        errors++;
      end else begin
        while (expected.size() > 0 && expected[0].flushable && expected[0].value[17:0] != value[17:0]) begin
          void'(expected.pop_front());
          flushed++;
        end
        if (expected.size() == 0) begin
          $display("ERROR %0t word %0d not expected (duplicate or stale)", $time, value);
          errors++;
        end else if (expected[0].value[17:0] != value[17:0]) begin
          $display("ERROR %0t read %0d, expected %0d", $time, value, expected[0].value);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
          delivered++;
          delivered_since_reset++;
        end
      end
    end
  end

  logic rd_rst_seen = 0, rd_first = 0;
  always @(posedge rd_clk) begin
    rd_first    <= rd_rst_n && !rd_rst_seen;
    rd_rst_seen <= rd_rst_n;
  end

  always @(negedge rd_clk) begin
    if (rd_first) first_after_rd++;
    rd_en <= rd_first || $urandom_range(99) < read_percent;
  end

  // stimulus
  task automatic pick_clocks();
    wr_half = 1.5 + $urandom_range(1000) / 100.0;
    rd_half = 1.5 + $urandom_range(1000) / 100.0;
  endtask

  task automatic reset_side(input bit write_side, input bit stop_clock);
    int hold = 1 + $urandom_range(200);
    if (write_side) wr_arst_n = 0; else rd_arst_n = 0;
    if (stop_clock) wr_clk_run = 0;
    #(hold * 1.0);
    if (stop_clock) begin
      #(500.0 + $urandom_range(2000));
      wr_clk_run = 1;
      #(wr_half * 8);
    end
    if (write_side) wr_arst_n = 1; else rd_arst_n = 1;
  endtask

  int resets_wr = 0, resets_rd = 0, resets_both = 0, clock_stops = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", run_words));
    void'($urandom(seed));
    pick_clocks();
    #100;
    wr_arst_n = 1;
    rd_arst_n = 1;

    while (next_value < run_words) begin
      #(500.0 + $urandom_range(8000));
      case ($urandom_range(9))
        0: pick_clocks();
        1: begin write_percent = $urandom_range(100); read_percent = $urandom_range(100); end
        2: read_percent = 0;
        3: write_percent = 100;
        4, 5: begin
          bit stop;
          stop = $urandom_range(3) == 0;
          resets_wr++;
          clock_stops += int'(stop);
          reset_side(1, stop);
        end
        6, 7: begin resets_rd++; reset_side(0, 0); end
        8: begin
          resets_both++;
          fork
            reset_side(1, 0);
            begin #($urandom_range(40) * 1.0); reset_side(0, 0); end
          join
        end
        default: begin write_percent = 70; read_percent = 70; end
      endcase
      if (wr_clk_run == 0) wr_clk_run = 1;
    end

    // drain
    writing = 0;
    read_percent = 100;
    #(50000.0);
    foreach (expected[i])
      if (!expected[i].flushable) begin
        $display("ERROR word %0d never delivered", expected[i].value);
        errors++;
        break;
      end
    if (delivered < run_words / 4) begin
      $display("ERROR only %0d words delivered", delivered);
      errors++;
    end
    if (resets_wr + resets_both == 0 || resets_rd + resets_both == 0 || first_after_wr == 0 || first_after_rd == 0) begin
      $display("ERROR reset cases not exercised");
      errors++;
    end
    $display("cdc_fifo write stage %0d, margin %0d, producer delay %0d", WRITE_STAGE, FULL_MARGIN, PRODUCER_DELAY);
    $display("cdc_fifo seed %0d: %0d delivered, %0d flushed, resets wr %0d rd %0d both %0d, clock stops %0d, first-cycle accesses %0d/%0d",
             seed, delivered, flushed, resets_wr, resets_rd, resets_both, clock_stops, first_after_wr, first_after_rd);
    if (errors != 0) begin
      $display("FAIL cdc_fifo %0d errors", errors);
      $fatal(1);
    end
    $display("PASS cdc_fifo");
    $finish;
  end

endmodule
