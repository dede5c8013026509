// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stage;

`ifdef VERILATOR
  // The configuration starts every flop at 0, so the domain starts in reset.
  // A random start state must not let a domain run before its first edge
  // when its reset input is low from time 0, with no edge to clear it.
  initial stage = 2'b00;
`endif

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) stage <= 2'b00;
    else         stage <= {stage[0], 1'b1};

  assign rst_n = stage[1];

endmodule
