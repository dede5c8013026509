// Pipelined integer square root, two root bits per stage
module front_isqrt #(
  parameter int ROOT_BITS = 17,
  localparam int IN_WIDTH = 2 * ROOT_BITS,
  localparam int STAGES   = (ROOT_BITS + 1) / 2
) (
  input  logic                 clk,
  input  logic [STAGES-1:0]    en,
  input  logic [IN_WIDTH-1:0]  value,
  output logic [ROOT_BITS-1:0] root
);

  // the remainder never exceeds twice the root
  localparam int REM_WIDTH = ROOT_BITS + 1;

  logic [IN_WIDTH-1:0]  rest      [STAGES+1];
  logic [REM_WIDTH-1:0] remainder [STAGES+1];
  logic [ROOT_BITS-1:0] partial   [STAGES+1];

  assign rest[0]      = value;
  assign remainder[0] = '0;
  assign partial[0]   = '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int STEPS = (2 * s + 2 <= ROOT_BITS) ? 2 : 1;

    logic [REM_WIDTH-1:0] rem_at  [STEPS+1];
    logic [ROOT_BITS-1:0] root_at [STEPS+1];

    assign rem_at[0]  = remainder[s];
    assign root_at[0] = partial[s];

    // Each step is only as wide as its remainder can be. With j root bits
    // found, the remainder is below 2**(j+1), so the subtraction needs j + 4
    // bits instead of the full width.
    for (genvar k = 0; k < STEPS; k++) begin : g_step
      localparam int J = 2 * s + k;

      logic [J+2:0] bringdown;
      logic [J+3:0] difference;

      assign bringdown     = {rem_at[k][J:0], rest[s][IN_WIDTH-1-2*k -: 2]};
      assign difference    = {1'b0, bringdown} - (J+4)'({root_at[k], 2'b01});
      assign root_at[k+1]  = {root_at[k][ROOT_BITS-2:0], !difference[J+3]};
      assign rem_at[k+1]   = REM_WIDTH'(difference[J+3] ? bringdown[J+1:0] : difference[J+1:0]);
    end

    always_ff @(posedge clk)
      if (en[s]) begin
        rest[s+1]      <= rest[s] << (2 * STEPS);
        remainder[s+1] <= rem_at[STEPS];
        partial[s+1]   <= root_at[STEPS];
      end
  end

  assign root = partial[STAGES];

endmodule
