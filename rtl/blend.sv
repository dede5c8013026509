// Bilinear sample, inverse-distance blend and colour conversion for one lane
//
// Every tap sample is interpolated to Y, U and V with 8 fraction bits, weighted by
// its w and summed into the open pixel. At the last sample of a pixel the three
// sums go through exact restoring dividers that share the weight sum, and the
// quotients are converted to RGB. The hatch and uncovered cases ride the same
// pipeline, so every pixel has the same latency and nothing ever stalls.
module blend
  import svm_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        por_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rst_n,
  input  logic        in_valid,
  input  tap_sample_t in_sample,
  input  logic [3:0]  cam_valid,
  input  logic [23:0] hatch_rgb,
  input  logic [23:0] uncovered_rgb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] lane_base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  output lane_pixel_t out_pixel
);

  localparam int QUOTIENT_BITS = 16;

  localparam logic [1:0] PIXEL_BLEND     = 2'd0;
  localparam logic [1:0] PIXEL_HATCH     = 2'd1;
  localparam logic [1:0] PIXEL_UNCOVERED = 2'd2;

  // input register
  logic        in_valid_q;
  tap_sample_t sample_q;
  logic        cam_ok_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_valid_q <= 1'b0;
    else        in_valid_q <= in_valid;

  always_ff @(posedge clk) begin
    sample_q <= in_sample;
    cam_ok_q <= cam_valid[in_sample.s.cam];
  end

  // tap choice
  logic [7:0] y_tap [4];
  logic [7:0] u_tap [4];
  logic [7:0] v_tap [4];
  logic [5:0] chroma_fx;

  always_comb begin
    if (!sample_q.s.ui[0]) begin
      y_tap[0] = sample_q.d00[31:24];
      y_tap[1] = sample_q.d00[15:8];
      y_tap[2] = sample_q.d10[31:24];
      y_tap[3] = sample_q.d10[15:8];
    end else begin
      y_tap[0] = sample_q.d00[15:8];
      y_tap[1] = sample_q.d01[31:24];
      y_tap[2] = sample_q.d10[15:8];
      y_tap[3] = sample_q.d11[31:24];
    end
    u_tap[0] = sample_q.d00[23:16];
    u_tap[1] = sample_q.d01[23:16];
    u_tap[2] = sample_q.d10[23:16];
    u_tap[3] = sample_q.d11[23:16];
    v_tap[0] = sample_q.d00[7:0];
    v_tap[1] = sample_q.d01[7:0];
    v_tap[2] = sample_q.d10[7:0];
    v_tap[3] = sample_q.d11[7:0];
    chroma_fx = {sample_q.s.ui[0], sample_q.s.fx[5:1]};
  end

  // lerp steps
  typedef struct packed {
    logic        first;
    logic        last;
    logic        counts;
    logic        cam_ok;
    logic [11:0] w;
    logic [8:0]  col;
    logic [10:0] line;
  } sample_info_t;

  // lerps 0 to 5: Y top, Y bottom, U top, U bottom, V top, V bottom
  logic              step_valid;
  sample_info_t      step_info;
  logic [5:0]        step_fy;
  logic [7:0]        step_base [6];
  logic signed [8:0] step_size [6];
  logic [5:0]        step_fraction [6];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) step_valid <= 1'b0;
    else        step_valid <= in_valid_q;

  always_ff @(posedge clk) begin
    step_info.first  <= sample_q.s.first;
    step_info.last   <= sample_q.s.last;
    step_info.counts <= sample_q.s.in_range && !sample_q.s.none;
    step_info.cam_ok <= cam_ok_q;
    step_info.w      <= sample_q.s.w;
    step_info.col    <= sample_q.s.col;
    step_info.line   <= sample_q.s.line;
    step_fy          <= sample_q.s.fy;
    for (int i = 0; i < 2; i++) begin
      step_base[i]       <= y_tap[2*i];
      step_size[i]       <= $signed({1'b0, y_tap[2*i+1]}) - $signed({1'b0, y_tap[2*i]});
      step_fraction[i]   <= sample_q.s.fx;
      step_base[2+i]     <= u_tap[2*i];
      step_size[2+i]     <= $signed({1'b0, u_tap[2*i+1]}) - $signed({1'b0, u_tap[2*i]});
      step_fraction[2+i] <= chroma_fx;
      step_base[4+i]     <= v_tap[2*i];
      step_size[4+i]     <= $signed({1'b0, v_tap[2*i+1]}) - $signed({1'b0, v_tap[2*i]});
      step_fraction[4+i] <= chroma_fx;
    end
  end

  // step times fraction in two halves
  // These small products are shifted adds, so that the multipliers stay free
  // for the wide products further on.
  function automatic logic signed [15:0] times_bits(input logic signed [8:0] value,
                                                    input logic [2:0] bits, input int shift);
    logic signed [15:0] sum;
    sum = '0;
    for (int i = 0; i < 3; i++)
      if (bits[i]) sum = sum + (16'(value) <<< (i + shift));
    return sum;
  endfunction

  logic               part_valid;
  sample_info_t       part_info;
  logic [5:0]         part_fy;
  logic [7:0]         part_base [6];
  logic signed [15:0] part_low  [6];
  logic signed [15:0] part_high [6];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) part_valid <= 1'b0;
    else        part_valid <= step_valid;

  always_ff @(posedge clk) begin
    part_info <= step_info;
    part_fy   <= step_fy;
    for (int i = 0; i < 6; i++) begin
      part_base[i] <= step_base[i];
      part_low[i]  <= times_bits(step_size[i], step_fraction[i][2:0], 0);
      part_high[i] <= times_bits(step_size[i], step_fraction[i][5:3], 3);
    end
  end

  // horizontal lerp
  logic         lerp_valid;
  sample_info_t lerp_info;
  logic [5:0]   lerp_fy;
  logic [15:0]  lerp [6];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lerp_valid <= 1'b0;
    else        lerp_valid <= part_valid;

  always_ff @(posedge clk) begin
    lerp_info <= part_info;
    lerp_fy   <= part_fy;
    for (int i = 0; i < 6; i++)
      lerp[i] <= 16'($signed({2'b0, part_base[i], 6'd0}) + part_low[i] + part_high[i]);
  end

  // vertical step product
  function automatic logic signed [22:0] times_fy(input logic [15:0] top, input logic [15:0] bottom,
                                                  input logic [5:0] fraction);
    logic signed [16:0] step;
    logic signed [6:0]  factor;
    step   = $signed({1'b0, bottom}) - $signed({1'b0, top});
    factor = $signed({1'b0, fraction});
    return step * factor;
  endfunction

  logic               vstep_valid;
  sample_info_t       vstep_info;
  logic [15:0]        vstep_top [3];
  logic signed [22:0] vstep_product [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) vstep_valid <= 1'b0;
    else        vstep_valid <= lerp_valid;

  always_ff @(posedge clk) begin
    vstep_info <= lerp_info;
    for (int i = 0; i < 3; i++) begin
      vstep_top[i]     <= lerp[2*i];
      vstep_product[i] <= times_fy(lerp[2*i], lerp[2*i+1], lerp_fy);
    end
  end

  // vertical lerp
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] finish_lerp(input logic [15:0] top, input logic signed [22:0] product);
    logic signed [23:0] sum;
    sum = $signed({2'b0, top, 6'd0}) + 24'(product);
    return sum[19:4];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic         bil_valid;
  sample_info_t bil_info;
  logic [15:0]  y_bil, u_bil, v_bil;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bil_valid <= 1'b0;
    else        bil_valid <= vstep_valid;

  always_ff @(posedge clk) begin
    bil_info <= vstep_info;
    y_bil    <= finish_lerp(vstep_top[0], vstep_product[0]);
    u_bil    <= finish_lerp(vstep_top[1], vstep_product[1]);
    v_bil    <= finish_lerp(vstep_top[2], vstep_product[2]);
  end

  // weighted samples
  logic         weighted_valid;
  sample_info_t weighted_info;
  logic [27:0]  y_weighted, u_weighted, v_weighted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) weighted_valid <= 1'b0;
    else        weighted_valid <= bil_valid;

  always_ff @(posedge clk) begin
    weighted_info <= bil_info;
    y_weighted    <= bil_info.w * y_bil;
    u_weighted    <= bil_info.w * u_bil;
    v_weighted    <= bil_info.w * v_bil;
  end

  // pixel accumulation
  // A sample that is neither first nor part of an open pixel is dropped, which
  // only happens after a reset that cut a pixel in two.
  logic        pixel_open;
  logic        have_heaviest;
  logic [11:0] heaviest_w;
  logic        heaviest_ok;
  logic [13:0] weight_sum;
  logic [29:0] y_sum, u_sum, v_sum;

  logic        take;
  logic        adds;
  logic        heavier;
  logic        next_have;
  logic        next_ok;
  logic [11:0] next_w;
  logic [13:0] next_weight_sum;
  logic [29:0] next_y_sum, next_u_sum, next_v_sum;

  always_comb begin
    take    = weighted_valid && (weighted_info.first || pixel_open);
    adds    = weighted_info.counts && weighted_info.cam_ok;
    heavier = weighted_info.counts &&
              (weighted_info.first || !have_heaviest || weighted_info.w > heaviest_w);

    next_have = weighted_info.counts || (!weighted_info.first && have_heaviest);
    next_w    = heavier ? weighted_info.w : heaviest_w;
    next_ok   = heavier ? weighted_info.cam_ok : heaviest_ok;

    next_weight_sum = (weighted_info.first ? 14'd0 : weight_sum) + (adds ? 14'(weighted_info.w) : 14'd0);
    next_y_sum      = (weighted_info.first ? 30'd0 : y_sum) + (adds ? 30'(y_weighted) : 30'd0);
    next_u_sum      = (weighted_info.first ? 30'd0 : u_sum) + (adds ? 30'(u_weighted) : 30'd0);
    next_v_sum      = (weighted_info.first ? 30'd0 : v_sum) + (adds ? 30'(v_weighted) : 30'd0);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    pixel_open <= 1'b0;
    else if (take) pixel_open <= !weighted_info.last;

  always_ff @(posedge clk)
    if (take) begin
      have_heaviest <= next_have;
      heaviest_w    <= next_w;
      heaviest_ok   <= next_ok;
      weight_sum    <= next_weight_sum;
      y_sum         <= next_y_sum;
      u_sum         <= next_u_sum;
      v_sum         <= next_v_sum;
    end

  // divider input
  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  col;
    logic [10:0] line;
  } pixel_info_t;

  // Each channel keeps its partial remainder and one word that shifts the
  // dividend bits out at the top while the quotient bits come in at the bottom.
  typedef struct packed {
    logic [13:0] remainder;
    logic [15:0] bits;
  } division_t;

  logic        div_valid [QUOTIENT_BITS+1];
  pixel_info_t div_info  [QUOTIENT_BITS+1];
  logic [13:0] div_by    [QUOTIENT_BITS+1];
  division_t   div_y     [QUOTIENT_BITS+1];
  division_t   div_u     [QUOTIENT_BITS+1];
  division_t   div_v     [QUOTIENT_BITS+1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) div_valid[0] <= 1'b0;
    else        div_valid[0] <= take && weighted_info.last;

  // The sums are below W * 2**16 because each is a weighted mean of values below
  // 2**16, so the top 14 bits already form a remainder smaller than W.
  pixel_info_t pixel_entry;

  always_comb begin
    pixel_entry.col  = weighted_info.col;
    pixel_entry.line = weighted_info.line;
    if (!next_have)    pixel_entry.kind = PIXEL_UNCOVERED;
    else if (!next_ok) pixel_entry.kind = PIXEL_HATCH;
    else               pixel_entry.kind = PIXEL_BLEND;
  end

  always_ff @(posedge clk) begin
    div_info[0] <= pixel_entry;
    div_by[0] <= next_weight_sum;
    div_y[0]  <= next_y_sum;
    div_u[0]  <= next_u_sum;
    div_v[0]  <= next_v_sum;
  end

  // restoring division
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic division_t divide_step(input division_t current, input logic [13:0] divisor);
    logic [14:0] trial;
    logic [15:0] difference;
    logic        fits;
    division_t   next;
    trial      = {current.remainder, current.bits[15]};
    difference = {1'b0, trial} - {2'b0, divisor};
    fits       = !difference[15];
    next.remainder = fits ? difference[13:0] : trial[13:0];
    next.bits      = {current.bits[14:0], fits};
    return next;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar stage = 0; stage < QUOTIENT_BITS; stage++) begin : g_divide
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) div_valid[stage+1] <= 1'b0;
      else        div_valid[stage+1] <= div_valid[stage];

    always_ff @(posedge clk) begin
      div_info[stage+1] <= div_info[stage];
      div_by[stage+1]   <= div_by[stage];
      div_y[stage+1]    <= divide_step(div_y[stage], div_by[stage]);
      div_u[stage+1]    <= divide_step(div_u[stage], div_by[stage]);
      div_v[stage+1]    <= divide_step(div_v[stage], div_by[stage]);
    end
  end

  // colour products
  // The BT.601 constants are fixed shift-and-add sums, each split in two:
  // 5743 = 4096 + 2048 - 512 + 128 - 16 - 1, 1410 = 1024 + 256 + 128 + 2,
  // 2925 = 2048 + 1024 - 128 - 16 - 2 - 1, 7258 = 8192 - 1024 + 128 - 32 - 8 + 2.
  logic               chroma_valid;
  pixel_info_t        chroma_info;
  logic [15:0]        chroma_y;
  logic signed [30:0] red_part [2];
  logic signed [30:0] green_part [4];
  logic signed [30:0] blue_part [2];
  logic signed [30:0] du, dv;

  /* verilator lint_off UNUSEDSIGNAL */
  division_t y_done, u_done, v_done;
  /* verilator lint_on UNUSEDSIGNAL */

  assign y_done = div_y[QUOTIENT_BITS];
  assign u_done = div_u[QUOTIENT_BITS];
  assign v_done = div_v[QUOTIENT_BITS];
  assign du     = 31'($signed({1'b0, u_done.bits}) - 17'sd32768);
  assign dv     = 31'($signed({1'b0, v_done.bits}) - 17'sd32768);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chroma_valid <= 1'b0;
    else        chroma_valid <= div_valid[QUOTIENT_BITS];

  always_ff @(posedge clk) begin
    chroma_info   <= div_info[QUOTIENT_BITS];
    chroma_y      <= y_done.bits;
    red_part[0]   <= (dv <<< 12) + (dv <<< 11) - (dv <<< 9);
    red_part[1]   <= (dv <<< 7) - (dv <<< 4) - dv;
    green_part[0] <= (du <<< 10) + (du <<< 8);
    green_part[1] <= (du <<< 7) + (du <<< 1);
    green_part[2] <= (dv <<< 11) + (dv <<< 10) - (dv <<< 7);
    green_part[3] <= -(dv <<< 4) - (dv <<< 1) - dv;
    blue_part[0]  <= (du <<< 13) - (du <<< 10) + (du <<< 7);
    blue_part[1]  <= -(du <<< 5) - (du <<< 3) + (du <<< 1);
  end

  logic               product_valid;
  pixel_info_t        product_info;
  logic [15:0]        product_y;
  logic signed [30:0] red_product, green_product, blue_product;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) product_valid <= 1'b0;
    else        product_valid <= chroma_valid;

  always_ff @(posedge clk) begin
    product_info  <= chroma_info;
    product_y     <= chroma_y;
    red_product   <= red_part[0] + red_part[1];
    green_product <= (green_part[0] + green_part[1]) + (green_part[2] + green_part[3]);
    blue_product  <= blue_part[0] + blue_part[1];
  end

  // channel sums and clamp
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] clamp_channel(input logic [15:0] luma, input logic signed [30:0] product,
                                               input logic negate);
    logic signed [19:0] offset;
    logic signed [19:0] value;
    offset = 20'(product >>> 12);
    value  = $signed({4'b0, luma}) + (negate ? -offset : offset) + 20'sd128;
    if (value < 0)                return 8'd0;
    else if (value >= 20'sd65536) return 8'd255;
    else                          return value[15:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        rgb_valid;
  pixel_info_t rgb_info;
  logic [23:0] rgb_blend;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rgb_valid <= 1'b0;
    else        rgb_valid <= product_valid;

  always_ff @(posedge clk) begin
    rgb_info  <= product_info;
    rgb_blend <= {clamp_channel(product_y, red_product, 1'b0),
                  clamp_channel(product_y, green_product, 1'b1),
                  clamp_channel(product_y, blue_product, 1'b0)};
  end

  // pixel colour
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] hatch_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hatch_phase = lane_base[4:0] + rgb_info.col[4:0] + rgb_info.line[4:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= rgb_valid;

  always_ff @(posedge clk) begin
    out_pixel.col  <= rgb_info.col;
    out_pixel.line <= rgb_info.line;
    case (rgb_info.kind)
      PIXEL_UNCOVERED: out_pixel.rgb <= uncovered_rgb;
      PIXEL_HATCH:     out_pixel.rgb <= hatch_phase[4] ? hatch_rgb : 24'd0;
      default:         out_pixel.rgb <= rgb_blend;
    endcase
  end

endmodule
