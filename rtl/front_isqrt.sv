// Pipelined integer square root, two root bits per stage
module front_isqrt #(
  parameter int ROOT_BITS = 17,
  localparam int IN_WIDTH = 2 * ROOT_BITS,
  localparam int STAGES   = (ROOT_BITS + 1) / 2
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic [IN_WIDTH-1:0]  value,
  output logic [ROOT_BITS-1:0] root
);

  // the remainder never exceeds twice the root
  localparam int REM_WIDTH = ROOT_BITS + 2;

  logic [IN_WIDTH-1:0]  rest      [STAGES+1];
  logic [REM_WIDTH-1:0] remainder [STAGES+1];
  logic [ROOT_BITS-1:0] partial   [STAGES+1];

  assign rest[0]      = value;
  assign remainder[0] = '0;
  assign partial[0]   = '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int STEPS = (2 * s + 2 <= ROOT_BITS) ? 2 : 1;

    logic [IN_WIDTH-1:0]  rest_next;
    logic [REM_WIDTH-1:0] rem_next;
    logic [ROOT_BITS-1:0] root_next;

    always_comb begin
      logic [REM_WIDTH+1:0] bringdown;
      logic [REM_WIDTH+2:0] difference;
      rest_next = rest[s];
      rem_next  = remainder[s];
      root_next = partial[s];
      for (int k = 0; k < STEPS; k++) begin
        bringdown  = {rem_next, rest_next[IN_WIDTH-1 -: 2]};
        rest_next  = rest_next << 2;
        difference = {1'b0, bringdown} - (REM_WIDTH+3)'({root_next, 2'b01});
        root_next  = {root_next[ROOT_BITS-2:0], !difference[REM_WIDTH+2]};
        rem_next   = difference[REM_WIDTH+2] ? bringdown[REM_WIDTH-1:0] : difference[REM_WIDTH-1:0];
      end
    end

    always_ff @(posedge clk)
      if (en) begin
        rest[s+1]      <= rest_next;
        remainder[s+1] <= rem_next;
        partial[s+1]   <= root_next;
      end
  end

  assign root = partial[STAGES];

endmodule
