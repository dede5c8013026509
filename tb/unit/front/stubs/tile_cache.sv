// Stand-in for tile_cache: in-order pass-through with zero taps and a random stall
module tile_cache
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [3:0]   frame_tag,
  input  logic [3:0]   cam_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         need_known,
  input  logic [7:0]   need_strip,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_valid,
  output logic         in_ready,
  input  proj_sample_t in_sample,
  output logic         out_valid,
  output tap_sample_t  out_sample,
  output logic         req_wr_en,
  output logic [35:0]  req_wr_data,
  input  logic         req_full,
  output logic         fill_rd_en,
  input  logic [71:0]  fill_rd_data,
  input  logic         fill_empty,
  output logic         stall,
  output logic         urgent
);

  assign urgent = 1'b0;

  logic [15:0] lfsr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lfsr <= 16'hACE1;
    else        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  // Random single-cycle stalls, and a burst of 16 in every 128 cycles that
  // backs up into ray_gen even when it sends one sample every other cycle.
  logic [6:0] burst;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) burst <= '0;
    else        burst <= burst + 7'd1;

  assign in_ready = (lfsr[0] | lfsr[3]) && burst[6:4] != 3'b111;
  assign stall    = !in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= in_valid && in_ready;

  always_ff @(posedge clk) begin
    out_sample   <= '0;
    out_sample.s <= in_sample;
  end

  assign req_wr_en   = 1'b0;
  assign req_wr_data = '0;
  assign fill_rd_en  = 1'b0;

  wire unused = &{1'b0, por_n, frame_start, frame_tag, cam_valid, req_full, fill_rd_data,
                  fill_empty};

endmodule
