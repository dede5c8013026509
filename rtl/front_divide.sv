// Pipelined restoring division, two quotient bits per stage
//
// The caller gives the remainder after the leading dividend bits (which must
// be below the divisor) and the value of every later dividend bit, which is
// the same for all of them in both of our uses.
module front_divide #(
  parameter int WIDTH  = 18,
  parameter int Q_BITS = 18,
  parameter bit FILL   = 1'b1,
  localparam int STAGES = (Q_BITS + 1) / 2
) (
  input  logic              clk,
  input  logic [STAGES-1:0] en,
  input  logic [WIDTH-1:0]  remainder_in,
  input  logic [WIDTH-1:0]  divisor_in,
  output logic [Q_BITS-1:0] quotient
);

  logic [WIDTH-1:0]  remainder [STAGES+1];
  logic [WIDTH-1:0]  divisor   [STAGES+1];
  logic [Q_BITS-1:0] partial   [STAGES+1];

  assign remainder[0] = remainder_in;
  assign divisor[0]   = divisor_in;
  assign partial[0]   = '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int STEPS = (2 * s + 2 <= Q_BITS) ? 2 : 1;

    logic [WIDTH-1:0]  rem_next;
    logic [Q_BITS-1:0] q_next;

    // one subtraction per step, its borrow decides the quotient bit
    always_comb begin
      logic [WIDTH:0]   trial;
      logic [WIDTH+1:0] difference;
      rem_next = remainder[s];
      q_next   = partial[s];
      for (int k = 0; k < STEPS; k++) begin
        trial      = {rem_next, FILL};
        difference = {1'b0, trial} - {2'b0, divisor[s]};
        q_next     = {q_next[Q_BITS-2:0], !difference[WIDTH+1]};
        rem_next   = difference[WIDTH+1] ? trial[WIDTH-1:0] : difference[WIDTH-1:0];
      end
    end

    always_ff @(posedge clk)
      if (en[s]) begin
        remainder[s+1] <= rem_next;
        divisor[s+1]   <= divisor[s];
        partial[s+1]   <= q_next;
      end
  end

  assign quotient = partial[STAGES];

endmodule
