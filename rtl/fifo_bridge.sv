// Near read port for a first-word fall-through FIFO that sits across the die.
// The far FIFO's empty flag and head word are registered on arrival and its
// read enable leaves a register, so no logic waits on the long wire. The head
// word moves into a one-word hold when the far read is issued, and the next
// far read waits two cycles until the registered flag shows the far FIFO
// after that read. One word every three cycles is taken at most.
module fifo_bridge #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             far_empty,
  input  logic [WIDTH-1:0] far_data,
  output logic             far_rd_en,

  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             idle
);

  logic             far_empty_q;
  logic [WIDTH-1:0] far_data_q;
  logic [1:0]       wait_count;
  logic             hold_valid;
  logic             take;

  // arrival registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) far_empty_q <= 1'b1;
    else        far_empty_q <= far_empty;

  always_ff @(posedge clk)
    far_data_q <= far_data;

  // Take the far head word. The hold must be empty already, so the near read
  // enable stays out of this path. The rate is unchanged because the wait is
  // longer than the hold.
  assign take = !far_empty_q && wait_count == 2'd0 && !hold_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      far_rd_en  <= 1'b0;
      wait_count <= '0;
      hold_valid <= 1'b0;
    end else begin
      far_rd_en  <= take;
      wait_count <= take ? 2'd2 : wait_count - 2'(wait_count != 2'd0);
      hold_valid <= take || (hold_valid && !rd_en);
    end

  always_ff @(posedge clk)
    if (take) rd_data <= far_data_q;

  assign rd_empty = !hold_valid;

  // Idle means the far FIFO was seen empty after the last far read took
  // effect, and nothing is held here.
  assign idle = !hold_valid && far_empty_q && wait_count == 2'd0;

endmodule
