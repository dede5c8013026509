// Small design with the hierarchy names of svm_top, for the floorplan, lane distance and picture scripts
module lanes_cache (
  input  logic        clk,
  input  logic [9:0]  addr,
  input  logic [17:0] data,
  input  logic        write,
  output logic [17:0] q
);

  logic [17:0] memory [1024];

  always_ff @(posedge clk) begin
    if (write) memory[addr] <= data;
    q <= memory[addr];
  end

endmodule

module lanes_lane (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [17:0] q
);

  logic [17:0] product [3];
  logic [17:0] taps [3];

  for (genvar i = 0; i < 3; i++) begin : g_mul
    logic [35:0] full;
    logic [17:0] a_q, b_q;
    always_ff @(posedge clk) begin
      a_q  <= a + 18'(i);
      b_q  <= b - 18'(i);
      full <= a_q * b_q;
    end
    assign product[i] = full[35:18];
  end

  for (genvar i = 0; i < 3; i++) begin : cache
    lanes_cache bank (.clk(clk), .addr(product[i][9:0]), .data(product[i]), .write(a[i]), .q(taps[i]));
  end

  always_ff @(posedge clk) q <= taps[0] ^ taps[1] ^ taps[2];

endmodule

module lanes_video (
  input  logic            clk,
  input  logic [3:0][17:0] lane_q,
  output logic [17:0]      q
);

  logic [3:0][17:0] ring_q;

  for (genvar k = 0; k < 4; k++) begin : g_ring
    lanes_cache ring (.clk(clk), .addr(lane_q[k][9:0]), .data(lane_q[k]), .write(lane_q[k][17]), .q(ring_q[k]));
  end

  always_ff @(posedge clk) q <= ring_q[0] ^ ring_q[1] ^ ring_q[2] ^ ring_q[3];

endmodule

module lanes (
  input  logic             clk,
  input  logic [3:0][17:0] a,
  input  logic [3:0][17:0] b,
  output logic [17:0]      q
);

  logic [3:0][17:0] lane_q;
  logic [17:0]      video_q;

  for (genvar k = 0; k < 4; k++) begin : lanes
    lanes_lane lane (.clk(clk), .a(a[k]), .b(b[k]), .q(lane_q[k]));
  end

  lanes_video video_out (.clk(clk), .lane_q(lane_q), .q(video_q));

  logic [17:0] count;

  always_ff @(posedge clk) begin
    count <= count + a[0];
    q     <= video_q ^ count;
  end

endmodule
