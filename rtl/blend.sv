// Bilinear sample, camera gain, inverse-distance blend and colour conversion
// for one lane
//
// Every tap sample is interpolated to Y, U and V with 4 fraction bits, its Y
// is scaled by its camera's gain, and its weighted values are summed into the
// open pixel. A pixel with a single contributing sample keeps that sample's
// values, because SY / W is then Yg exactly, and only pixels with two or more
// go through division. Those end at most every other cycle, so divider 0
// takes Y and then V one cycle later while divider 1 takes U in that second
// cycle. With MEASURE set, a pixel of exactly two unclipped cameras also
// leaves a match event with the integer parts of their gained Y.
module blend
  import svm_pkg::*;
#(
  parameter bit MEASURE = 1'b0
) (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        por_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rst_n,
  input  logic        in_valid,
  input  tap_sample_t in_sample,
  input  logic [3:0]  cam_valid,
  input  logic [3:0][9:0] gains,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  clip_low,
  input  logic [7:0]  clip_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] hatch_rgb,
  input  logic [23:0] uncovered_rgb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] lane_base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  output lane_pixel_t out_pixel,
  output logic         match_valid,
  output match_event_t match_event
);

  // An in-range sample has w <= 2**15, so wb <= 2**11 and W <= 2**13 with four
  // samples. Every sum is below W * 2**12 and every partial remainder lies in
  // [-W, W).
  localparam int VALUE_BITS     = 12;
  localparam int QUOTIENT_BITS  = VALUE_BITS;
  localparam int WEIGHT_BITS    = 14;
  localparam int SUM_BITS       = 25;
  localparam int DIVIDER_STAGES = QUOTIENT_BITS / 2;
  localparam int BYPASS_STAGES  = DIVIDER_STAGES + 2;
  localparam int COLOUR_STAGES  = 5;

  localparam logic [1:0] PIXEL_SINGLE    = 2'd0;
  localparam logic [1:0] PIXEL_DIVIDE    = 2'd1;
  localparam logic [1:0] PIXEL_HATCH     = 2'd2;
  localparam logic [1:0] PIXEL_UNCOVERED = 2'd3;

  // tap choice and input register
  logic [7:0] y_choice [4];
  logic [5:0] chroma_choice;

  always_comb begin
    if (!in_sample.s.ui[0]) begin
      y_choice[0] = in_sample.d00[31:24];
      y_choice[1] = in_sample.d00[15:8];
      y_choice[2] = in_sample.d10[31:24];
      y_choice[3] = in_sample.d10[15:8];
    end else begin
      y_choice[0] = in_sample.d00[15:8];
      y_choice[1] = in_sample.d01[31:24];
      y_choice[2] = in_sample.d10[15:8];
      y_choice[3] = in_sample.d11[31:24];
    end
    chroma_choice = {in_sample.s.ui[0], in_sample.s.fx[5:1]};
  end

  typedef struct packed {
    logic [1:0]  cam;
    logic        first;
    logic        last;
    logic        counts;
    logic        cam_ok;
    logic [15:0] w;
    logic [8:0]  col;
    logic [10:0] line;
    logic [5:0]  fx;
    logic [5:0]  fy;
  } sample_fields_t;

  logic           in_valid_q;
  sample_fields_t sample_q;
  logic [7:0]     y_tap [4];
  logic [7:0]     u_tap [4];
  logic [7:0]     v_tap [4];
  logic [5:0]     chroma_fx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_valid_q <= 1'b0;
    else        in_valid_q <= in_valid;

  always_ff @(posedge clk) begin
    sample_q.cam    <= in_sample.s.cam;
    sample_q.first  <= in_sample.s.first;
    sample_q.last   <= in_sample.s.last;
    sample_q.counts <= in_sample.s.in_range && !in_sample.s.none;
    sample_q.cam_ok <= cam_valid[in_sample.s.cam];
    sample_q.w      <= in_sample.s.w;
    sample_q.col    <= in_sample.s.col;
    sample_q.line   <= in_sample.s.line;
    sample_q.fx     <= in_sample.s.fx;
    sample_q.fy     <= in_sample.s.fy;
    for (int i = 0; i < 4; i++) y_tap[i] <= y_choice[i];
    chroma_fx <= chroma_choice;
    u_tap[0]  <= in_sample.d00[23:16];
    u_tap[1]  <= in_sample.d01[23:16];
    u_tap[2]  <= in_sample.d10[23:16];
    u_tap[3]  <= in_sample.d11[23:16];
    v_tap[0]  <= in_sample.d00[7:0];
    v_tap[1]  <= in_sample.d01[7:0];
    v_tap[2]  <= in_sample.d10[7:0];
    v_tap[3]  <= in_sample.d11[7:0];
  end

  // sample flags and weight
  typedef struct packed {
    logic        first;
    logic        last;
    logic        counts;
    logic        cam_ok;
    logic [15:0] w;
    logic [8:0]  col;
    logic [10:0] line;
  } sample_info_t;

  typedef struct packed {
    sample_info_t info;
    logic [11:0]  wb;
  } sample_ride_t;

  sample_ride_t ride_in;

  always_comb begin
    ride_in.info.first  = sample_q.first;
    ride_in.info.last   = sample_q.last;
    ride_in.info.counts = sample_q.counts;
    ride_in.info.cam_ok = sample_q.cam_ok;
    ride_in.info.w      = sample_q.w;
    ride_in.info.col    = sample_q.col;
    ride_in.info.line   = sample_q.line;
    ride_in.wb          = sample_q.counts && sample_q.cam_ok ? sample_q.w[15:4] : 12'd0;
  end

  // Horizontal lerps 0 to 5 are Y top, Y bottom, U top, U bottom, V top and
  // V bottom. Each product of a tap difference and a 6-bit fraction is built
  // from three base-4 digits in fabric, because the multipliers are all taken.
  localparam int LERPS = 6;
  localparam int HORIZONTAL_STAGES = 3;
  localparam int RIDE_STAGES = HORIZONTAL_STAGES + 3;

  logic       h_valid [HORIZONTAL_STAGES];
  logic [5:0] h_fy    [HORIZONTAL_STAGES];
  logic [1:0] h_cam   [HORIZONTAL_STAGES];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) for (int s = 0; s < HORIZONTAL_STAGES; s++) h_valid[s] <= 1'b0;
    else begin
      h_valid[0] <= in_valid_q;
      for (int s = 1; s < HORIZONTAL_STAGES; s++) h_valid[s] <= h_valid[s-1];
    end

  always_ff @(posedge clk) begin
    h_fy[0]  <= sample_q.fy;
    h_cam[0] <= sample_q.cam;
    for (int s = 1; s < HORIZONTAL_STAGES; s++) begin
      h_fy[s]  <= h_fy[s-1];
      h_cam[s] <= h_cam[s-1];
    end
  end

  // tap step and three times the step
  logic [7:0]         base_a [LERPS];
  logic signed [8:0]  step_a [LERPS];
  logic signed [10:0] triple_a [LERPS];
  logic [5:0]         fraction_a [LERPS];
  logic [7:0]         left_tap [LERPS];
  logic [7:0]         right_tap [LERPS];
  logic signed [8:0]  step_in [LERPS];

  always_comb
    for (int i = 0; i < 2; i++) begin
      left_tap[i]    = y_tap[2*i];
      right_tap[i]   = y_tap[2*i+1];
      left_tap[2+i]  = u_tap[2*i];
      right_tap[2+i] = u_tap[2*i+1];
      left_tap[4+i]  = v_tap[2*i];
      right_tap[4+i] = v_tap[2*i+1];
    end

  always_comb
    for (int i = 0; i < LERPS; i++) step_in[i] = $signed({1'b0, right_tap[i]}) - $signed({1'b0, left_tap[i]});

  always_ff @(posedge clk)
    for (int i = 0; i < LERPS; i++) begin
      base_a[i]     <= left_tap[i];
      step_a[i]     <= step_in[i];
      triple_a[i]   <= 11'(step_in[i]) + (11'(step_in[i]) <<< 1);
      fraction_a[i] <= i < 2 ? sample_q.fx : chroma_fx;
    end

  // digit products and partial sums
  function automatic logic signed [10:0] digit_product(input logic [1:0] digit, input logic signed [8:0] step,
                                                       input logic signed [10:0] triple);
    case (digit)
      2'd0:    return '0;
      2'd1:    return 11'(step);
      2'd2:    return 11'(step) <<< 1;
      default: return triple;
    endcase
  endfunction

  logic signed [12:0] low_b  [LERPS];
  logic signed [15:0] high_b [LERPS];

  always_ff @(posedge clk)
    for (int i = 0; i < LERPS; i++) begin
      low_b[i]  <= 13'(digit_product(fraction_a[i][1:0], step_a[i], triple_a[i])) +
                   (13'(digit_product(fraction_a[i][3:2], step_a[i], triple_a[i])) <<< 2);
      high_b[i] <= $signed({2'b0, base_a[i], 6'd0}) +
                   (16'(digit_product(fraction_a[i][5:4], step_a[i], triple_a[i])) <<< 4);
    end

  // horizontal lerp, 0 to 16,320
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] lerp_sum [LERPS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]        lerp_c [LERPS];

  always_comb
    for (int i = 0; i < LERPS; i++) lerp_sum[i] = high_b[i] + 16'(low_b[i]);

  always_ff @(posedge clk)
    for (int i = 0; i < LERPS; i++) lerp_c[i] <= lerp_sum[i][13:0];

  // flags, weight and position ride in distributed RAM to the gain stage
  // The weight rides in a line of its own, with its own address registers,
  // because it feeds the multipliers and the flags do not. With one shared
  // read address the RAM columns spread apart, and out of context the address
  // crossed the lane on the worst path.
  sample_ride_t gained_ride;

  if (1) begin : ride_line
    front_delay #(.WIDTH($bits(sample_info_t)), .DEPTH(RIDE_STAGES)) info (
      .clk(clk), .en(1'b1), .d(ride_in.info), .q(gained_ride.info));

    front_delay #(.WIDTH($bits(ride_in.wb)), .DEPTH(RIDE_STAGES)) weight (
      .clk(clk), .en(1'b1), .d(ride_in.wb), .q(gained_ride.wb));
  end

  // vertical step times fy on a multiplier
  logic               vertical_valid;
  logic [1:0]         vertical_cam;
  logic [13:0]        vertical_top [3];
  logic signed [20:0] vertical_product [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) vertical_valid <= 1'b0;
    else        vertical_valid <= h_valid[HORIZONTAL_STAGES-1];

  function automatic logic signed [20:0] times_fy(input logic [13:0] top, input logic [13:0] bottom,
                                                  input logic [5:0] fraction);
    logic signed [14:0] step;
    logic signed [6:0]  factor;
    step   = $signed({1'b0, bottom}) - $signed({1'b0, top});
    factor = $signed({1'b0, fraction});
    return step * factor;
  endfunction

  always_ff @(posedge clk) begin
    vertical_cam <= h_cam[HORIZONTAL_STAGES-1];
    for (int c = 0; c < 3; c++) begin
      vertical_top[c]     <= lerp_c[2*c];
      vertical_product[c] <= times_fy(lerp_c[2*c], lerp_c[2*c+1], h_fy[HORIZONTAL_STAGES-1]);
    end
  end

  // bilinear values, 4 fraction bits; the top term has no bits below 2**4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]           bil_sum [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  bil_valid;
  logic [9:0]            bil_gain;
  logic [VALUE_BITS-1:0] bil [3];

  always_comb
    for (int c = 0; c < 3; c++) bil_sum[c] = 17'({vertical_top[c], 2'b0} + 17'(vertical_product[c] >>> 4));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bil_valid <= 1'b0;
    else        bil_valid <= vertical_valid;

  // The gains come straight from match_update's registers, so this register
  // is the first one after the long wire. They only change while no frame is
  // rendered, which is why no copy is kept in the lane.
  always_ff @(posedge clk) begin
    bil_gain <= gains[vertical_cam];
    for (int c = 0; c < 3; c++) bil[c] <= bil_sum[c][15:4];
  end

  // gain product, Yg = min(4095, (Yb * g) >> 9)
  // U and V wait a stage beside it. The clip flag tests Yb before the gain
  // and the saturation after it.
  logic                       gained_valid;
  logic [2:0][VALUE_BITS-1:0] gained;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]                gain_product;
  /* verilator lint_on UNUSEDSIGNAL */
  sample_info_t               gained_info;

  assign gain_product = bil[0] * bil_gain;
  assign gained_info  = gained_ride.info;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) gained_valid <= 1'b0;
    else        gained_valid <= bil_valid;

  always_ff @(posedge clk) begin
    gained[0] <= gain_product[21] ? '1 : gain_product[20:9];
    gained[1] <= bil[1];
    gained[2] <= bil[2];
  end

  // weighted values on multipliers; a sample that does not add has weight zero
  logic                  weighted_valid;
  sample_info_t          weighted_info;
  logic [11:0]           weighted_wb;
  logic [23:0]           weighted [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) weighted_valid <= 1'b0;
    else        weighted_valid <= gained_valid;

  always_ff @(posedge clk) begin
    weighted_info <= gained_info;
    weighted_wb   <= gained_ride.wb;
    for (int c = 0; c < 3; c++) weighted[c] <= gained_ride.wb * gained[c];
  end

  // pixel accumulation
  // The pixel state is cleared while the first sample of the next pixel is one
  // stage away, which keeps the sums free of a select. A sample that is neither
  // first nor part of an open pixel is dropped, which only happens after a
  // reset that cut a pixel in two.
  logic                          pixel_open;
  logic                          have_heaviest;
  logic                          heaviest_ok;
  logic [15:0]                   heaviest_w;
  logic [1:0]                    contributors;
  logic [WEIGHT_BITS-1:0]        weight_sum;
  logic [SUM_BITS-1:0]           sum [3];
  logic [2:0][VALUE_BITS-1:0]    single;

  logic                          restart;
  logic                          take;
  logic                          adds;
  logic                          heavier;
  logic                          next_have;
  logic                          next_ok;
  logic [1:0]                    next_contributors;
  logic [WEIGHT_BITS-1:0]        next_weight_sum;
  logic [SUM_BITS-1:0]           next_sum [3];

  always_comb begin
    restart = gained_valid && gained_info.first;
    take    = weighted_valid && (weighted_info.first || pixel_open);
    adds    = weighted_info.counts && weighted_info.cam_ok;
    heavier = weighted_info.counts && (!have_heaviest || weighted_info.w > heaviest_w);

    next_have         = have_heaviest || weighted_info.counts;
    next_ok           = heavier ? weighted_info.cam_ok : heaviest_ok;
    next_contributors = adds && contributors != 2'd2 ? contributors + 2'd1 : contributors;
    next_weight_sum   = weight_sum + WEIGHT_BITS'(weighted_wb);
    for (int c = 0; c < 3; c++) next_sum[c] = sum[c] + SUM_BITS'(weighted[c]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    pixel_open <= 1'b0;
    else if (take) pixel_open <= !weighted_info.last;

  always_ff @(posedge clk)
    if (restart) begin
      have_heaviest <= 1'b0;
      contributors  <= '0;
      weight_sum    <= '0;
      for (int c = 0; c < 3; c++) sum[c] <= '0;
    end else if (take) begin
      have_heaviest <= next_have;
      contributors  <= next_contributors;
      weight_sum    <= next_weight_sum;
      for (int c = 0; c < 3; c++) sum[c] <= next_sum[c];
    end

  always_ff @(posedge clk)
    if (take && heavier) begin
      heaviest_w  <= weighted_info.w;
      heaviest_ok <= weighted_info.cam_ok;
    end

  // adding samples taken from the gain stage
  // The values are taken one stage early, from the gain registers, so that
  // they need no copy beside the weighting. The sample's place among the
  // adding samples of its pixel is the contributor count after this cycle's
  // update. A sample taken here that is later dropped leaves no trace, because
  // the next pixel takes its own before it ends.
  logic [1:0] added_before;
  logic       gained_adds;

  always_comb begin
    gained_adds = gained_valid && gained_info.counts && gained_info.cam_ok;
    if (restart)   added_before = '0;
    else if (take) added_before = next_contributors;
    else           added_before = contributors;
  end

  always_ff @(posedge clk)
    if (gained_adds && added_before == 2'd0) single <= gained;

  // pixel end
  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  col;
    logic [10:0] line;
  } pixel_info_t;

  logic        pixel_end;
  pixel_info_t pixel_entry;

  always_comb begin
    pixel_end        = take && weighted_info.last;
    pixel_entry.col  = weighted_info.col;
    pixel_entry.line = weighted_info.line;
    if (!next_have)                  pixel_entry.kind = PIXEL_UNCOVERED;
    else if (!next_ok)               pixel_entry.kind = PIXEL_HATCH;
    else if (next_contributors == 2'd2) pixel_entry.kind = PIXEL_DIVIDE;
    else                             pixel_entry.kind = PIXEL_SINGLE;
  end

  // matching pixel measurement
  if (MEASURE) begin : g_measure
    // A pixel matches if its first two adding samples are from cameras in
    // rising order, neither is clipped, and no other sample counts. Anything
    // else sets spoiled, which the first sample of a pixel clears.
    logic [1:0] bil_camera, gained_camera;
    logic       gained_clip;
    logic [1:0] first_cam, second_cam;
    logic [7:0] first_y, second_y;
    logic       spoiled;
    logic       spoils;
    logic       matching;

    always_ff @(posedge clk) begin
      bil_camera    <= vertical_cam;
      gained_camera <= bil_camera;
      gained_clip   <= bil[0][11:4] <= clip_low || bil[0][11:4] >= clip_high || gain_product[21];
    end

    always_comb
      spoils = gained_info.counts &&
               (!gained_info.cam_ok || added_before == 2'd2 || gained_clip ||
                (added_before == 2'd1 && gained_camera <= first_cam));

    always_ff @(posedge clk) begin
      if (gained_adds && added_before == 2'd0) begin
        first_cam <= gained_camera;
        first_y   <= gained[0][11:4];
      end
      if (gained_adds && added_before == 2'd1) begin
        second_cam <= gained_camera;
        second_y   <= gained[0][11:4];
      end
      if (gained_valid) spoiled <= (spoiled && !restart) || spoils;
    end

    assign matching = pixel_end && next_contributors == 2'd2 && !spoiled;

    function automatic logic [2:0] pair_of(input logic [1:0] low, input logic [1:0] high);
      case ({low, high})
        4'b00_01: return 3'd0;
        4'b00_10: return 3'd1;
        4'b00_11: return 3'd2;
        4'b01_10: return 3'd3;
        4'b01_11: return 3'd4;
        default:  return 3'd5;
      endcase
    endfunction

    // The event holds until the next one, so the update unit can serve it a
    // cycle late.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) match_valid <= 1'b0;
      else        match_valid <= matching;

    always_ff @(posedge clk)
      if (matching) begin
        match_event.pair <= pair_of(first_cam, second_cam);
        match_event.y_lo <= first_y;
        match_event.y_hi <= second_y;
        match_event.col  <= weighted_info.col;
        match_event.line <= weighted_info.line;
      end
  end else begin : g_no_measure
    assign match_valid = 1'b0;
    assign match_event = '0;
  end

  // division requests
  // A request holds divider 0 for two cycles (Y, then V) and divider 1 takes U
  // in the second. Pixels that divide have two samples or more, so the next
  // request comes two cycles later at the earliest and finds both free.
  logic                   div_request;
  logic                   v_turn;
  logic [WEIGHT_BITS-1:0] div_w;
  logic [SUM_BITS-1:0]    div_sum [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      div_request <= 1'b0;
      v_turn      <= 1'b0;
    end else begin
      div_request <= pixel_end && pixel_entry.kind == PIXEL_DIVIDE;
      v_turn      <= div_request;
    end

  always_ff @(posedge clk)
    if (pixel_end && pixel_entry.kind == PIXEL_DIVIDE) begin
      div_w <= next_weight_sum;
      for (int c = 0; c < 3; c++) div_sum[c] <= next_sum[c];
    end

  // non-restoring division, two quotient bits a stage
  // Each stage holds the signed partial remainder and the dividend bits that
  // are still to come, which the quotient bits replace from the bottom. The
  // remainder stays in [-W, W) instead of being restored, and each quotient
  // bit is the complement of the new remainder's sign, which gives exactly
  // the bits of restoring division.
  localparam int PARTIAL_BITS = WEIGHT_BITS + 1;

  logic [SUM_BITS-1:0]      dividend_0;
  logic [PARTIAL_BITS-1:0]  stage_remainder_0 [DIVIDER_STAGES];
  logic [PARTIAL_BITS-1:0]  stage_remainder_1 [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] stage_bits_0      [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] stage_bits_1      [DIVIDER_STAGES];
  logic [WEIGHT_BITS-1:0]   stage_divisor     [DIVIDER_STAGES];
  logic [PARTIAL_BITS-1:0]  next_remainder_0  [DIVIDER_STAGES];
  logic [PARTIAL_BITS-1:0]  next_remainder_1  [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] next_bits_0       [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] next_bits_1       [DIVIDER_STAGES];
  logic [PARTIAL_BITS-1:0]  remainder_0       [DIVIDER_STAGES];
  logic [PARTIAL_BITS-1:0]  remainder_1       [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] bits_0            [DIVIDER_STAGES];
  logic [QUOTIENT_BITS-1:0] bits_1            [DIVIDER_STAGES];
  logic [WEIGHT_BITS-1:0]   divisor           [DIVIDER_STAGES-1];

  assign dividend_0 = v_turn ? div_sum[2] : div_sum[0];

  for (genvar s = 0; s < DIVIDER_STAGES; s++) begin : g_divide
    if (s == 0) begin : g_first
      assign stage_remainder_0[s] = PARTIAL_BITS'(dividend_0[SUM_BITS-1:QUOTIENT_BITS]);
      assign stage_remainder_1[s] = PARTIAL_BITS'(div_sum[1][SUM_BITS-1:QUOTIENT_BITS]);
      assign stage_bits_0[s]      = dividend_0[QUOTIENT_BITS-1:0];
      assign stage_bits_1[s]      = div_sum[1][QUOTIENT_BITS-1:0];
      assign stage_divisor[s]     = div_w;
    end else begin : g_next
      assign stage_remainder_0[s] = remainder_0[s-1];
      assign stage_remainder_1[s] = remainder_1[s-1];
      assign stage_bits_0[s]      = bits_0[s-1];
      assign stage_bits_1[s]      = bits_1[s-1];
      assign stage_divisor[s]     = divisor[s-1];
    end

    blend_divide_pair #(.WIDTH(WEIGHT_BITS), .BITS(QUOTIENT_BITS)) pair_0 (
      .remainder(stage_remainder_0[s]), .bits(stage_bits_0[s]), .divisor(stage_divisor[s]),
      .next_remainder(next_remainder_0[s]), .next_bits(next_bits_0[s]));
    blend_divide_pair #(.WIDTH(WEIGHT_BITS), .BITS(QUOTIENT_BITS)) pair_1 (
      .remainder(stage_remainder_1[s]), .bits(stage_bits_1[s]), .divisor(stage_divisor[s]),
      .next_remainder(next_remainder_1[s]), .next_bits(next_bits_1[s]));
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIVIDER_STAGES; s++) begin
      remainder_0[s] <= next_remainder_0[s];
      remainder_1[s] <= next_remainder_1[s];
      bits_0[s]      <= next_bits_0[s];
      bits_1[s]      <= next_bits_1[s];
    end
    divisor[0] <= div_w;
    for (int s = 1; s < DIVIDER_STAGES - 1; s++) divisor[s] <= divisor[s-1];
  end

  // Y waits one cycle for U and V
  logic [QUOTIENT_BITS-1:0] y_quotient;

  always_ff @(posedge clk) y_quotient <= bits_0[DIVIDER_STAGES-1];

  // pixel kind and single values alongside the dividers
  // Both are written in the cycle of the pixel end. The single values must not
  // wait a cycle, because the next pixel's first sample can replace them then.
  typedef struct packed {
    logic [1:0]                 kind;
    logic [2:0][VALUE_BITS-1:0] values;
  } bypass_t;

  logic    bypass_valid [BYPASS_STAGES];
  bypass_t bypass_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) for (int s = 0; s < BYPASS_STAGES; s++) bypass_valid[s] <= 1'b0;
    else begin
      bypass_valid[0] <= pixel_end;
      for (int s = 1; s < BYPASS_STAGES; s++) bypass_valid[s] <= bypass_valid[s-1];
    end

  front_delay #(.WIDTH($bits(bypass_t)), .DEPTH(BYPASS_STAGES)) bypass_line (
    .clk(clk), .en(1'b1), .d({pixel_entry.kind, single}), .q(bypass_done));

  // The pixel record waits in one line until the output stage, which needs
  // its kind, column and line.
  pixel_info_t rgb_info;

  front_delay #(.WIDTH($bits(pixel_info_t)), .DEPTH(BYPASS_STAGES + COLOUR_STAGES)) info_line (
    .clk(clk), .en(1'b1), .d(pixel_entry), .q(rgb_info));

  logic                  norm_valid;
  logic [VALUE_BITS-1:0] norm_y, norm_u, norm_v;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) norm_valid <= 1'b0;
    else        norm_valid <= bypass_valid[BYPASS_STAGES-1];

  always_ff @(posedge clk)
    if (bypass_done.kind == PIXEL_DIVIDE) begin
      norm_y <= y_quotient;
      norm_u <= bits_1[DIVIDER_STAGES-1];
      norm_v <= bits_0[DIVIDER_STAGES-1];
    end else begin
      norm_y <= bypass_done.values[0];
      norm_u <= bypass_done.values[1];
      norm_v <= bypass_done.values[2];
    end

  // colour conversion
  // The values have 4 fraction bits, so du = 16 * du' with du' = Un - 2048,
  // and every product drops 8 bits instead of 12. Y + 128 is 16 * (Y' + 8).
  // The green term 1410 du' + 2925 dv' is built in fabric, so that its
  // multiplier can take the gain. With m = du' + 2 dv' it is
  // 15 * (94 m + 7 dv') with 94 m = 2 * (16 * 3m - m). Taking the factor 15
  // out of both parts costs two adders more than the multiplier did, where
  // 1410 m on its own would cost three.
  logic                  chroma_valid;
  logic [VALUE_BITS:0]   chroma_y;
  logic signed [11:0]    chroma_du, chroma_dv;
  logic signed [13:0]    chroma_mix;
  logic signed [14:0]    chroma_seven;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chroma_valid <= 1'b0;
    else        chroma_valid <= norm_valid;

  always_ff @(posedge clk) begin
    chroma_y     <= 13'(norm_y) + 13'd8;
    chroma_du    <= $signed({~norm_u[11], norm_u[10:0]});
    chroma_dv    <= $signed({~norm_v[11], norm_v[10:0]});
    chroma_mix   <= 14'($signed({~norm_u[11], norm_u[10:0]})) + (14'($signed({~norm_v[11], norm_v[10:0]})) <<< 1);
    chroma_seven <= (15'($signed({~norm_v[11], norm_v[10:0]})) <<< 3) - 15'($signed({~norm_v[11], norm_v[10:0]}));
  end

  logic                  product_valid;
  logic [VALUE_BITS:0]   product_y;
  logic signed [25:0]    red_product, blue_product;
  logic signed [15:0]    green_triple;
  logic signed [19:0]    green_forty_seven;
  logic signed [14:0]    green_seven;

  assign green_triple = 16'(chroma_mix) + (16'(chroma_mix) <<< 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) product_valid <= 1'b0;
    else        product_valid <= chroma_valid;

  always_ff @(posedge clk) begin
    product_y    <= chroma_y;
    red_product  <= 26'(chroma_dv * 14'sd5743);
    blue_product <= 26'(chroma_du * 14'sd7258);
    green_forty_seven <= (20'(green_triple) <<< 4) - 20'(chroma_mix);
    green_seven       <= chroma_seven;
  end

  logic                  sum_valid;
  logic [VALUE_BITS:0]   sum_y;
  logic signed [18:0]    red_value, blue_value;
  logic signed [20:0]    green_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0]    green_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0]    green_term;
  logic signed [18:0]    luma;

  assign luma       = $signed({2'b0, product_y, 4'b0});
  assign green_sum  = (21'(green_forty_seven) <<< 1) + 21'(green_seven);
  assign green_full = (25'(green_sum) <<< 4) - 25'(green_sum);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sum_valid <= 1'b0;
    else        sum_valid <= product_valid;

  always_ff @(posedge clk) begin
    sum_y         <= product_y;
    red_value     <= luma + 19'(red_product >>> 8);
    blue_value    <= luma + 19'(blue_product >>> 8);
    green_term    <= green_full[24:8];
  end

  // clamp
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] clamp_channel(input logic signed [18:0] value);
    if (value[18])            return 8'd0;
    else if (|value[17:16])   return 8'd255;
    else                      return value[15:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        rgb_valid;
  logic [23:0] rgb_blend;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rgb_valid <= 1'b0;
    else        rgb_valid <= sum_valid;

  always_ff @(posedge clk)
    rgb_blend <= {clamp_channel(red_value),
                  clamp_channel($signed({2'b0, sum_y, 4'b0}) - 19'(green_term)),
                  clamp_channel(blue_value)};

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

// Two non-restoring steps, each taking the next dividend bit from the top of
// bits and putting its quotient bit in at the bottom
/* verilator lint_off DECLFILENAME */
module blend_divide_pair #(
  parameter int WIDTH = 14,
  parameter int BITS  = 12
) (
  input  logic [WIDTH:0]   remainder,
  input  logic [BITS-1:0]  bits,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH:0]   next_remainder,
  output logic [BITS-1:0]  next_bits
);

  logic [WIDTH:0] middle;

  blend_divide_step #(.WIDTH(WIDTH)) first (
    .remainder(remainder), .dividend_bit(bits[BITS-1]), .divisor(divisor), .next(middle));
  blend_divide_step #(.WIDTH(WIDTH)) second (
    .remainder(middle), .dividend_bit(bits[BITS-2]), .divisor(divisor), .next(next_remainder));

  assign next_bits = {bits[BITS-3:0], !middle[WIDTH], !next_remainder[WIDTH]};

endmodule
/* verilator lint_on DECLFILENAME */

// One non-restoring step, 2 * remainder + dividend bit minus the divisor, or
// plus it where the remainder is negative
//
// Synthesis would put a LUT for the add or subtract choice in front of every
// carry cell, so the cells are placed by hand with the choice on each cell's
// C input, as front_divide_step does. Simulation uses the plain expression.
/* verilator lint_off DECLFILENAME */
module blend_divide_step #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH:0]   remainder,
  input  logic             dividend_bit,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH:0]   next
);

  logic           subtract;
  logic [WIDTH:0] shifted;

  assign subtract = !remainder[WIDTH];
  assign shifted  = {remainder[WIDTH-1:0], dividend_bit};

`ifdef SYNTHESIS
  // LUT inputs A shifted, B divisor, C subtract, D high
  localparam logic [15:0] ADD_OR_SUBTRACT = 16'h96AA;
  localparam int CELLS = (WIDTH + 2) / 2;

  logic [2*CELLS-1:0] a_bits, b_bits, sum_bits;
  logic [CELLS:0]     carry;

  assign a_bits   = (2*CELLS)'(shifted);
  assign b_bits   = (2*CELLS)'(divisor);
  assign carry[0] = subtract;
  assign next     = sum_bits[WIDTH:0];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0(ADD_OR_SUBTRACT), .INIT1(ADD_OR_SUBTRACT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(a_bits[2*i]),   .B0(b_bits[2*i]),   .C0(subtract), .D0(1'b1),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(subtract), .D1(1'b1),
      .S0(sum_bits[2*i]), .S1(sum_bits[2*i+1]), .COUT(carry[i+1])
    );
  end
`else
  assign next = subtract ? shifted - {1'b0, divisor} : shifted + {1'b0, divisor};
`endif

endmodule
/* verilator lint_on DECLFILENAME */
