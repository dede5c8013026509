// Power-up and domain resets of one clock domain
module top_reset #(
  parameter int COPIES     = 1,
  parameter int POR_COPIES = COPIES,
  parameter int CLEARS     = 0
) (
  input  logic              clk,
  input  logic              arst_n,
  input  logic              hold,
  output logic [POR_COPIES-1:0] por_n,
  output logic [COPIES-1:0] rst_n,
  output logic [CLEARS > 0 ? CLEARS - 1 : 0:0] pad_clear
);

  logic por_sync_n, rst_sync_n, domain_arst_n;

  assign domain_arst_n = arst_n & ~hold;

  reset_sync por_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .rst_n  (por_sync_n)
  );

  reset_sync domain_sync (
    .clk    (clk),
    .arst_n (domain_arst_n),
    .rst_n  (rst_sync_n)
  );

  // Every unit and every group of pads gets its own release flop, one stage
  // after the synchronizer, so that each flop can sit next to its loads and
  // all of them release in the same cycle. The copies are kept, or synthesis
  // would merge them back into one flop that drives the whole die.
  for (genvar i = 0; i < POR_COPIES; i++) begin : por_copies
    (* keep *)
    always_ff @(posedge clk or negedge arst_n)
      if (!arst_n) por_n[i] <= 1'b0;
      else         por_n[i] <= por_sync_n;
  end

  for (genvar i = 0; i < COPIES; i++) begin : copies
    (* keep *)
    always_ff @(posedge clk or negedge domain_arst_n)
      if (!domain_arst_n) rst_n[i] <= 1'b0;
      else                rst_n[i] <= rst_sync_n;
  end

  // pad register clears, active high, released with the power-up copies
  if (CLEARS == 0) begin : no_clears
    assign pad_clear = 1'b0;
  end

  for (genvar i = 0; i < CLEARS; i++) begin : clears
    (* keep *)
    always_ff @(posedge clk or negedge arst_n)
      if (!arst_n) pad_clear[i] <= 1'b1;
      else         pad_clear[i] <= ~por_sync_n;
  end

endmodule
