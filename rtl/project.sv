// Projection of one camera sample into its source image
//
// Every sample runs down a fixed 35-stage pipeline: normalize by the leading
// one of Z, reciprocal by exact division, normalized coordinates, cone test,
// radial polynomial, intrinsics and image bounds, with the weight path (exact
// square root and division) beside the polynomial. All stages move on one
// registered enable, held in many identical flops, which only drops when the
// small output queue fills because tile_cache stalls. The last stage writes
// the record straight into the queue. Fields that the record only needs for
// in-range samples (ui, vi, fx, fy, w) are exact whenever the sample is in
// its cone.
module project
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         const_we,
  input  logic [7:0]   const_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  const_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         in_valid,
  output logic         in_ready,
  input  ray_sample_t  in_sample,

  output logic         out_valid,
  input  logic         out_ready,
  output proj_sample_t out_sample
);

  localparam int LATENCY = 35;

  typedef struct packed {
    logic [1:0]  cam;
    logic        first;
    logic        last;
    logic        none;
    logic [8:0]  col;
    logic [10:0] line;
  } side_t;

  // camera constants, one small distributed RAM per kind read by camera
  localparam int FX = 0, FY = 1, CX = 2, CY = 3, K1 = 4, K2 = 5, K3 = 6, R2MAX = 7;

  logic [15:0] intrinsic [8];
  logic [1:0]  intrinsic_cam [8];
  logic [10:0] cam_width;
  logic [9:0]  cam_height;

  for (genvar k = 0; k < 8; k++) begin : g_intrinsic
    (* ram_style = "distributed" *)
    logic [15:0] table_cam [NUM_CAMS];

    always_ff @(posedge clk)
      if (const_we && const_addr >= 8'(LC_INTRINSICS) && const_addr[2:0] == 3'(k))
        table_cam[const_addr[4:3]] <= const_data[15:0];

    assign intrinsic[k] = table_cam[intrinsic_cam[k]];
  end

  always_ff @(posedge clk) begin
    if (const_we && const_addr == 8'(LC_CAM_WIDTH))  cam_width  <= const_data[10:0];
    if (const_we && const_addr == 8'(LC_CAM_HEIGHT)) cam_height <= const_data[9:0];
  end

  // pipeline enable copies, one for every four groups of at most about 64
  // loads, so about 256 pins each
  // All copies load the same value and reset alike, so they agree on every
  // cycle. The keep attribute stops synthesis from merging them back into one
  // flop whose net would span the whole pipeline. A copy per group gave the
  // placer more control sets than it could legalise.
  localparam int E_CONTROL = 0, E_INPUT_X = 1, E_INPUT_YZ = 2, E_SHIFT = 3, E_WINDOW = 4,
                 E_RECIP = 5, E_XM = 14, E_XM_12 = 15, E_XN = 16, E_YN = 19,
                 E_CLAMP = 22, E_SQUARE = 23, E_CONE = 24, E_CAM = 25, E_SIDE = 26,
                 E_SIDE_34 = 27, E_H2_IN = 28, E_H2 = 29, E_H1_IN = 32, E_H1 = 33,
                 E_POLY = 36, E_XC = 37, E_XD = 38, E_YD = 41, E_U = 44, E_V = 47,
                 E_ROOT = 50, E_WEIGHT = 59, GROUPS = 67;
  localparam int SHARE = 4, COPIES = (GROUPS + SHARE - 1) / SHARE;

  logic [GROUPS-1:0]    advance_copy;
  logic                 advance, advance_next;
  logic [LATENCY:1]     valid;
  proj_sample_t         result;
  (* ram_style = "distributed" *)
  proj_sample_t         queue [4];
  logic [1:0]           queue_head, queue_tail;
  logic [2:0]           queue_count, queue_count_next;
  logic                 push, pop;

  assign advance   = advance_copy[E_CONTROL];
  assign in_ready  = advance;
  assign push      = advance && valid[LATENCY];
  assign pop       = out_valid && out_ready;
  assign out_valid = queue_count != 0;
  assign out_sample = queue[queue_head];
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  // The enable is registered and allows a push only while the queue keeps a
  // free entry without counting this cycle's pop, so tile_cache's ready never
  // reaches the large fanout. A full queue then costs one cycle more.
  assign advance_next = queue_count + 3'(push) < 3'd4;

  logic [COPIES-1:0] enable_copy;

  for (genvar g = 0; g < COPIES; g++) begin : enable_copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) enable_copy[g] <= 1'b0;
      else        enable_copy[g] <= advance_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : enable_groups
    assign advance_copy[g] = enable_copy[g / SHARE];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid       <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (advance) valid <= {valid[LATENCY-1:1], in_valid};
      if (push) queue_tail <= queue_tail + 2'd1;
      if (pop)  queue_head <= queue_head + 2'd1;
    end

  always_ff @(posedge clk)
    if (push) queue[queue_tail] <= result;

  // stage 1: input, bits 47:7 only since the shift below is at least 7
  side_t              side_1;
  logic signed [40:0] x_1, y_1, z_1;

  always_ff @(posedge clk)
    if (advance_copy[E_INPUT_X]) begin
      side_1 <= '{cam: in_sample.cam, first: in_sample.first, last: in_sample.last,
                  none: in_sample.none, col: in_sample.col, line: in_sample.line};
      x_1 <= in_sample.x[47:7];
    end

  always_ff @(posedge clk)
    if (advance_copy[E_INPUT_YZ]) begin
      y_1 <= in_sample.y[47:7];
      z_1 <= in_sample.z[47:7];
    end

  // stage 2: leading one of Z and the saturation of Xm and Ym
  // X >> sh leaves 22 bits exactly when no bit from e + 4 up differs from the
  // sign, with e the leading one of Z. The mask marks those bits from 28 to
  // 46, which is all that can matter with e >= 24.
  logic [4:0]         offset, offset_2;
  logic [18:0]        above;
  logic               x_over_2, y_over_2;
  logic signed [40:0] x_2, y_2;
  logic [39:0]        z_2;

  always_comb begin
    offset = '0;
    for (int i = 0; i < 23; i++)
      if (z_1[17 + i]) offset = 5'(i);
  end

  always_comb begin
    logic seen;
    seen = |z_1[39:37];
    for (int j = 18; j >= 0; j--) begin
      seen     = seen || z_1[18 + j];
      above[j] = !seen;
    end
  end

  always_ff @(posedge clk)
    if (advance_copy[E_SHIFT]) begin
      offset_2 <= offset;
      x_over_2 <= |((x_1[39:21] ^ {19{x_1[40]}}) & above);
      y_over_2 <= |((y_1[39:21] ^ {19{y_1[40]}}) & above);
      x_2      <= x_1;
      y_2      <= y_1;
      z_2      <= z_1[39:0];
    end

  // stage 3: Xm, Ym and the 18 significant bits of Z
  logic signed [21:0] xm_3, ym_3;
  logic [17:0]        zm_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] x_window, y_window;
  logic [39:0]        z_window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_window = x_2 >>> offset_2;
  assign y_window = y_2 >>> offset_2;
  assign z_window = z_2 >> offset_2;

  function automatic logic signed [21:0] saturate(logic over, logic negative,
                                                  logic signed [21:0] window);
    if (!over)         return window;
    else if (negative) return 22'sh200000;
    else               return 22'sh1FFFFF;
  endfunction

  always_ff @(posedge clk)
    if (advance_copy[E_WINDOW]) begin
      xm_3 <= saturate(x_over_2, x_2[40], x_window[21:0]);
      ym_3 <= saturate(y_over_2, y_2[40], y_window[21:0]);
      zm_3 <= z_window[17:0];
    end

  // stages 4 to 12: reciprocal
  // R is above 2**17 for every Zm, so its top bit is known and the division
  // starts after it with the remainder 2**18 - 1 - Zm.
  logic [16:0] recip_12;

  front_divide #(.WIDTH(18), .Q_BITS(17), .FILL(1'b1)) reciprocal (
    .clk, .en(advance_copy[E_RECIP +: 9]), .remainder_in(~zm_3), .divisor_in(zm_3), .quotient(recip_12)
  );

  // The last stage of each delay that feeds a multiplier is a flip-flop,
  // because a distributed RAM read in front of the multiplier misses 120 MHz.
  logic signed [21:0] xm_11, ym_11, xm_12, ym_12;

  front_delay #(.WIDTH(44), .DEPTH(8)) xm_delay (
    .clk, .en(advance_copy[E_XM]), .d({xm_3, ym_3}), .q({xm_11, ym_11})
  );
  front_delay #(.WIDTH(44), .DEPTH(1)) xm_delay_12 (
    .clk, .en(advance_copy[E_XM_12]), .d({xm_11, ym_11}), .q({xm_12, ym_12})
  );

  // stages 13 to 15: xn = Xm * R >> 18, with R = 2**17 + R'
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] xn_full_15, yn_full_15;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] xn_15, yn_15;

  front_mul #(.A_WIDTH(22), .B_WIDTH(17), .ADD_WIDTH(22), .HIGH_DSP(1)) xn_mul (
    .clk, .en(advance_copy[E_XN +: 3]), .a(xm_12), .b(recip_12), .addend(xm_12), .p(xn_full_15)
  );
  front_mul #(.A_WIDTH(22), .B_WIDTH(17), .ADD_WIDTH(22), .HIGH_DSP(1)) yn_mul (
    .clk, .en(advance_copy[E_YN +: 3]), .a(ym_12), .b(recip_12), .addend(ym_12), .p(yn_full_15)
  );

  assign xn_15 = xn_full_15[39:18];
  assign yn_15 = yn_full_15[39:18];

  // stage 16: clamp for the square, and xn for the distortion product
  // The clamp only touches samples far outside any cone, whose squared radius
  // stays above the largest R2MAX after clamping. The distortion product only
  // needs in-cone values, where |xn| < 2**20.
  logic signed [17:0] xs_16, ys_16;
  logic signed [20:0] xc_16, yc_16;

  // The value leaves the 18-bit range exactly when its top two bits differ,
  // which keeps the clamp free of carry chains.
  function automatic logic signed [17:0] clamp18(logic signed [18:0] value);
    if (value[18] == value[17]) return value[17:0];
    else if (value[18])         return -18'sd131071;
    else                        return 18'sd131071;
  endfunction

  always_ff @(posedge clk)
    if (advance_copy[E_CLAMP]) begin
      xs_16 <= clamp18(xn_15[21:3]);
      ys_16 <= clamp18(yn_15[21:3]);
      xc_16 <= xn_15[20:0];
      yc_16 <= yn_15[20:0];
    end

  // stage 17: squares
  logic [35:0] sqx_17, sqy_17;

  always_ff @(posedge clk)
    if (advance_copy[E_SQUARE]) begin
      sqx_17 <= 36'(xs_16 * xs_16);
      sqy_17 <= 36'(ys_16 * ys_16);
    end

  // stage 18: r2q
  logic [22:0] r2q_18;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36:0] square_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_sum = {1'b0, sqx_17} + {1'b0, sqy_17};

  always_ff @(posedge clk)
    if (advance_copy[E_CONE]) r2q_18 <= square_sum[35:13];

  // Only the camera is needed where constants are read, so from stage 16 it
  // has its own chain and the other side fields wait in a few 16-entry delays.
  logic [1:0] cam_16, cam_18, cam_19, cam_20, cam_24, cam_31, cam_32;
  side_t      side_16, side_19, side_34, side_35;
  logic       in_cone_19, in_cone_34, in_cone_35;

  front_delay #(.WIDTH(2), .DEPTH(2)) cam_delay_18 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_16), .q(cam_18));
  front_delay #(.WIDTH(2), .DEPTH(1)) cam_delay_19 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_18), .q(cam_19));
  front_delay #(.WIDTH(2), .DEPTH(1)) cam_delay_20 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_19), .q(cam_20));
  front_delay #(.WIDTH(2), .DEPTH(4)) cam_delay_24 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_20), .q(cam_24));
  front_delay #(.WIDTH(2), .DEPTH(7)) cam_delay_31 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_24), .q(cam_31));
  front_delay #(.WIDTH(2), .DEPTH(1)) cam_delay_32 (
    .clk, .en(advance_copy[E_CAM]), .d(cam_31), .q(cam_32));

  front_delay #(.WIDTH($bits(side_t)), .DEPTH(15)) side_delay_16 (
    .clk, .en(advance_copy[E_SIDE]), .d(side_1), .q(side_16));

  assign cam_16 = side_16.cam;

  front_delay #(.WIDTH($bits(side_t)), .DEPTH(3)) side_delay_19 (
    .clk, .en(advance_copy[E_SIDE]), .d(side_16), .q(side_19));
  front_delay #(.WIDTH($bits(side_t) + 1), .DEPTH(15)) side_delay_34 (
    .clk, .en(advance_copy[E_SIDE_34]), .d({side_19, in_cone_19}), .q({side_34, in_cone_34}));
  front_delay #(.WIDTH($bits(side_t) + 1), .DEPTH(1)) side_delay_35 (
    .clk, .en(advance_copy[E_SIDE_34]), .d({side_34, in_cone_34}), .q({side_35, in_cone_35}));

  assign intrinsic_cam[R2MAX] = cam_18;
  assign intrinsic_cam[K3]    = cam_19;
  assign intrinsic_cam[K2]    = cam_20;
  assign intrinsic_cam[K1]    = cam_24;
  assign intrinsic_cam[FX]    = cam_32;
  assign intrinsic_cam[FY]    = cam_32;
  assign intrinsic_cam[CX]    = cam_32;
  assign intrinsic_cam[CY]    = cam_32;

  // stage 19: cone test and r2h
  // r2h keeps 17 bits, which is exact inside every cone since R2MAX << 3 is
  // below 2**19.
  logic [16:0] r2h_19;

  always_ff @(posedge clk)
    if (advance_copy[E_CONE]) begin
      in_cone_19 <= r2q_18 <= {4'b0, intrinsic[R2MAX], 3'b0};
      r2h_19     <= r2q_18[18:2];
    end

  // stage 20: K3 * r2h
  logic signed [33:0] k3_product_20;

  always_ff @(posedge clk)
    if (advance_copy[E_H2_IN]) k3_product_20 <= $signed(intrinsic[K3]) * $signed({1'b0, r2h_19});

  // stage 21: h2
  logic signed [22:0] h2_21;

  always_ff @(posedge clk)
    if (advance_copy[E_H2_IN]) h2_21 <= 23'(k3_product_20 >>> 11) + 23'($signed({intrinsic[K2], 4'b0}));

  logic [16:0] r2h_21, r2h_25;

  front_delay #(.WIDTH(17), .DEPTH(2)) r2h_delay_21 (
    .clk, .en(advance_copy[E_H2_IN]), .d(r2h_19), .q(r2h_21));
  front_delay #(.WIDTH(17), .DEPTH(4)) r2h_delay_25 (
    .clk, .en(advance_copy[E_H1_IN]), .d(r2h_21), .q(r2h_25));

  // stages 22 to 24: h2 * r2h
  logic signed [40:0] h2_product_24;

  front_mul #(.A_WIDTH(23), .B_WIDTH(17), .HIGH_DSP(1)) h2_mul (
    .clk, .en(advance_copy[E_H2 +: 3]), .a(h2_21), .b(r2h_21), .addend(1'b0), .p(h2_product_24)
  );

  // stage 25: h1
  logic signed [27:0] h1_25;

  always_ff @(posedge clk)
    if (advance_copy[E_H1_IN]) h1_25 <= 28'(h2_product_24 >>> 13) + 28'($signed({intrinsic[K1], 6'b0}));

  // stages 26 to 28: h1 * r2h
  logic signed [45:0] h1_product_28;

  front_mul #(.A_WIDTH(28), .B_WIDTH(17), .HIGH_DSP(1)) h1_mul (
    .clk, .en(advance_copy[E_H1 +: 3]), .a(h1_25), .b(r2h_25), .addend(1'b0), .p(h1_product_28)
  );

  // stage 29: p saturates to 18 bits
  logic [17:0]        poly_29;
  logic signed [28:0] poly_raw;

  assign poly_raw = 29'((33'(h1_product_28 >>> 13) + 33'sd8) >>> 4) + 29'sd65536;

  always_ff @(posedge clk)
    if (advance_copy[E_POLY]) begin
      if (poly_raw < 0)                  poly_29 <= '0;
      else if (poly_raw > 29'sd262143)   poly_29 <= 18'h3FFFF;
      else                               poly_29 <= poly_raw[17:0];
    end

  logic signed [20:0] xc_28, yc_28, xc_29, yc_29;

  front_delay #(.WIDTH(42), .DEPTH(12)) xc_delay (
    .clk, .en(advance_copy[E_XC]), .d({xc_16, yc_16}), .q({xc_28, yc_28})
  );
  front_delay #(.WIDTH(42), .DEPTH(1)) xc_delay_29 (
    .clk, .en(advance_copy[E_XC]), .d({xc_28, yc_28}), .q({xc_29, yc_29})
  );

  // stages 30 to 32: xd = xn * p >> 16, the top bit of p as a term at 2**17
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] xd_full_32, yd_full_32;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] xd_32, yd_32;

  front_mul #(.A_WIDTH(21), .B_WIDTH(17), .ADD_WIDTH(21)) xd_mul (
    .clk, .en(advance_copy[E_XD +: 3]), .a(xc_29), .b(poly_29[16:0]),
    .addend(poly_29[17] ? xc_29 : 21'sd0), .p(xd_full_32)
  );
  front_mul #(.A_WIDTH(21), .B_WIDTH(17), .ADD_WIDTH(21)) yd_mul (
    .clk, .en(advance_copy[E_YD +: 3]), .a(yc_29), .b(poly_29[16:0]),
    .addend(poly_29[17] ? yc_29 : 21'sd0), .p(yd_full_32)
  );

  assign xd_32 = xd_full_32[38:16];
  assign yd_32 = yd_full_32[38:16];

  // stages 33 to 35: u = (FX * xd >> 15) + (CX << 2), with CX as a term at 2**17
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] u_full_35, v_full_35;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] u_35, v_35;

  front_mul #(.A_WIDTH(23), .B_WIDTH(16), .ADD_WIDTH(17), .HIGH_DSP(1)) u_mul (
    .clk, .en(advance_copy[E_U +: 3]), .a(xd_32), .b(intrinsic[FX]),
    .addend($signed({1'b0, intrinsic[CX]})), .p(u_full_35)
  );
  front_mul #(.A_WIDTH(23), .B_WIDTH(16), .ADD_WIDTH(17), .HIGH_DSP(1)) v_mul (
    .clk, .en(advance_copy[E_V +: 3]), .a(yd_32), .b(intrinsic[FY]),
    .addend($signed({1'b0, intrinsic[CY]})), .p(v_full_35)
  );

  assign u_35 = u_full_35[39:15];
  assign v_35 = v_full_35[39:15];

  // stages 19 to 27: weight root, at least 2048
  // Only in-cone weights matter, and there r2q is below 2**19.
  logic [16:0] root_27;

  front_isqrt #(.ROOT_BITS(17), .FLOOR_BITS(11)) weight_root (
    .clk, .en(advance_copy[E_ROOT +: 9]), .value({r2q_18[18:0], 15'b0}), .root(root_27)
  );

  // stages 28 to 35: w = 2**26 / max(rq, 2048)
  logic [15:0] weight_35;

  front_divide #(.WIDTH(17), .Q_BITS(16), .FILL(1'b0)) weight_divide (
    .clk, .en(advance_copy[E_WEIGHT +: 8]), .remainder_in(17'd1024), .divisor_in(root_27), .quotient(weight_35)
  );

  // image bounds and the record, written into the queue in stage 35
  logic        in_image;
  logic [16:0] u_limit;
  logic [16:0] v_limit;

  assign u_limit  = {cam_width - 11'd2, 6'b0};
  assign v_limit  = {1'b0, cam_height - 10'd1, 6'b0};
  assign in_image = !u_35[24] && !v_35[24] && u_35 < $signed({8'b0, u_limit}) &&
                    v_35 < $signed({8'b0, v_limit});

  always_comb begin
    result.cam      = side_35.cam;
    result.first    = side_35.first;
    result.last     = side_35.last;
    result.none     = side_35.none;
    result.col      = side_35.col;
    result.line     = side_35.line;
    result.in_range = in_cone_35 && in_image && !side_35.none;
    result.ui       = u_35[16:6];
    result.vi       = v_35[15:6];
    result.fx       = u_35[5:0];
    result.fy       = v_35[5:0];
    result.w        = weight_35;
  end

`ifdef VERILATOR
  // copy check, armed by the first reset
  logic copy_check_armed;

  initial copy_check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) copy_check_armed <= 1'b1;
    else if (copy_check_armed && enable_copy != {COPIES{enable_copy[0]}})
      $fatal(1, "project: enable copies disagree");
`endif

endmodule
