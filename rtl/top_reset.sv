// Power-up and domain resets of one clock domain
module top_reset (
  input  logic clk,
  input  logic arst_n,
  input  logic hold,
  output logic por_n,
  output logic rst_n
);

  reset_sync por_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (por_n)
  );

  reset_sync domain_sync (
    .clk    (clk),
    .arst_n (arst_n & ~hold),
    .rst_n  (rst_n)
  );

endmodule
