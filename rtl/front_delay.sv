// Enabled delay line for fields that ride along a pipeline
//
// Short delays stay in flip-flops. From three stages on we keep the values in
// distributed RAM as a circular buffer, which costs a few LUTs per four bits
// instead of one flip-flop per bit and stage. The output is the value written
// DEPTH enables ago, exactly as a shift register that moves only on en.
module front_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : g_wire
    assign q = d;
  end else if (DEPTH < 3) begin : g_regs
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk)
      if (en) begin
        stage[0] <= d;
        for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
      end

    assign q = stage[DEPTH-1];
  end else begin : g_ram
    localparam int ADDR_BITS = $clog2(DEPTH + 1);
    localparam int ENTRIES   = 1 << ADDR_BITS;

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0]     buffer [ENTRIES];
    logic [ADDR_BITS-1:0] write_addr;
    logic [ADDR_BITS-1:0] read_addr;

    // a known start keeps four-state simulation free of X; any start is correct
    initial write_addr = '0;
    initial read_addr  = -ADDR_BITS'(DEPTH);

    // The read address is a register loaded from the write address, so the
    // RAM output depends on no adder. It is right from the first enable on.
    always_ff @(posedge clk)
      if (en) begin
        buffer[write_addr] <= d;
        write_addr         <= write_addr + 1'b1;
        read_addr          <= write_addr - ADDR_BITS'(DEPTH - 1);
      end

    assign q = buffer[read_addr];
  end

endmodule
