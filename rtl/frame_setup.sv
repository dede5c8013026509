// Lane constants and outline overlay of a frame, computed from the active page.
// A go starts a generated microprogram on a 48-bit datapath that issues one operation a cycle with no
// interlocks, because the generator has already spaced every dependent pair. Every unit puts its result
// out in the same stage and zero otherwise, so write-back is an OR of the units. When the program has
// drained, the overlay is sent and the lanes start once swap_done of the same frame is in.
module frame_setup
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  input  setup_t       setup,
  output logic [7:0]   page_addr,
  input  logic [15:0]  page_data,
  input  logic [47:0]  match_data,

  input  logic         go_valid,
  input  logic [7:0]   go_frame,
  input  logic         swap_done_valid,
  input  logic [7:0]   swap_done_frame,
  input  logic [3:0]   swap_done_complete,

  output logic         const_we,
  output logic [3:0]   const_lanes,
  output logic [7:0]   const_addr,
  output logic [47:0]  const_data,

  output logic         lane_start,
  output logic [3:0]   lane_frame_tag,
  output logic [3:0]   lane_cam_valid,

  output logic         overlay_send,
  input  logic         overlay_busy,
  output overlay_t     overlay
);

  // opcodes, as numbered by the generator
  typedef enum logic [4:0] {
    OP_NOP, OP_LDI, OP_LDP, OP_LDS, OP_ADD, OP_SUB, OP_ABS, OP_MIN, OP_MAX, OP_MSKN,
    OP_MSKP, OP_MUL, OP_SCL, OP_SIN, OP_COS, OP_DIVH, OP_DIVS, OP_DIVR, OP_WRC, OP_WRO, OP_LDM
  } opcode_t;

  typedef struct packed {
    logic       valid;
    opcode_t    op;
    logic [7:0] dst;
    logic [6:0] imm;
  } stage_t;

  localparam int QBITS = 34;
  localparam logic [2:0] WRC_SHIFT_INDEX = 3'd1;

  // go arrival
  // The go message arrives from a crossing across the die, so it is registered
  // here first. The registered go clears the sequencer, the stages and the
  // hand-off, and it is kept in one copy per group of loads, each loaded from
  // go_valid, so that no single flop drives the whole unit.
  localparam int GO_SEQUENCE = 0, GO_EARLY = 1, GO_LATE = 2, GO_HANDOFF = 3, GO_COPIES = 4;

  logic [GO_COPIES-1:0] go_copy;
  logic [7:0]           go_frame_q;

  for (genvar g = 0; g < GO_COPIES; g++) begin : go_copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) go_copy[g] <= 1'b0;
      else        go_copy[g] <= go_valid;
  end

  always_ff @(posedge clk)
    go_frame_q <= go_frame;

  // sequencing
  logic        running;
  logic [12:0] pc;
  logic        last_pc;
  logic        fetched, fetched_rom;
  logic [35:0] instr, rom_data;
  logic [15:0] nop_left;
  logic        hold;
  logic        issue;

  opcode_t     i_op;
  logic [7:0]  i_dst, i_a, i_b;
  logic [6:0]  i_imm;
  logic [15:0] i_count;

  assign i_op    = opcode_t'(instr[35:31]);
  assign i_dst   = instr[30:23];
  assign i_a     = instr[22:15];
  assign i_b     = instr[14:7];
  assign i_imm   = instr[6:0];
  assign i_count = {i_a, i_b};

  // a NOP run holds the fetch for its count less one
  assign hold  = fetched && i_op == OP_NOP && i_count > 16'd1 && nop_left != 16'd1;
  assign issue = fetched && i_op != OP_NOP;

  fs_program_rom rom (
    .clk  (clk),
    .en   (running && !hold),
    .addr (pc),
    .data (rom_data),
    .last (last_pc)
  );

  // the EBR output is slow, so the instruction is registered once more before decode
  always_ff @(posedge clk)
    if (!hold) instr <= rom_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      pc          <= '0;
      fetched_rom <= 1'b0;
      fetched     <= 1'b0;
      nop_left    <= '0;
    end else if (go_copy[GO_SEQUENCE]) begin
      running     <= 1'b1;
      pc          <= '0;
      fetched_rom <= 1'b0;
      fetched     <= 1'b0;
      nop_left    <= '0;
    end else begin
      if (hold)
        nop_left <= nop_left == 16'd0 ? i_count - 16'd1 : nop_left - 16'd1;
      else
        nop_left <= '0;
      if (!hold) begin
        fetched_rom <= running;
        fetched     <= fetched_rom;
        if (running) begin
          if (last_pc)
            running <= 1'b0;
          else
            pc <= pc + 1'b1;
        end
      end
    end

  // stage control
  stage_t o_stage, x1_stage, x2_stage, x3_stage, x4_stage, x5_stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      o_stage  <= '0;
      x1_stage <= '0;
      x2_stage <= '0;
    end else if (go_copy[GO_EARLY]) begin
      o_stage  <= '0;
      x1_stage <= '0;
      x2_stage <= '0;
    end else begin
      o_stage  <= '{valid: issue, op: i_op, dst: i_dst, imm: i_imm};
      x1_stage <= o_stage;
      x2_stage <= x1_stage;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x3_stage <= '0;
      x4_stage <= '0;
      x5_stage <= '0;
    end else if (go_copy[GO_LATE]) begin
      x3_stage <= '0;
      x4_stage <= '0;
      x5_stage <= '0;
    end else begin
      x3_stage <= x2_stage;
      x4_stage <= x3_stage;
      x5_stage <= x4_stage;
    end

  logic x1_divh, x1_divs, x1_divr, x2_divh, x2_scl, x4_mul, x4_trig;

  assign x1_divh = x1_stage.valid && x1_stage.op == OP_DIVH;
  assign x1_divs = x1_stage.valid && x1_stage.op == OP_DIVS;
  assign x1_divr = x1_stage.valid && x1_stage.op == OP_DIVR;
  assign x2_divh = x2_stage.valid && x2_stage.op == OP_DIVH;
  assign x2_scl  = x2_stage.valid && x2_stage.op == OP_SCL;
  assign x4_mul  = x4_stage.valid && x4_stage.op inside {OP_MUL, OP_WRC};
  assign x4_trig = x4_stage.valid && x4_stage.op inside {OP_SIN, OP_COS};

  // Writes of the x5 stage are decoded a cycle early into flops. A write is
  // dropped when go arrives in its cycle or the one before, which is exactly
  // when the x5 stage would be cleared or the registered go would block it.
  logic x4_keep, x4_wrc, x4_wro;
  logic x5_wrc, x5_wro, wb_we;

  assign x4_keep = x4_stage.valid && !go_copy[GO_LATE] && !go_valid;
  assign x4_wrc  = x4_keep && x4_stage.op == OP_WRC;
  assign x4_wro  = x4_keep && x4_stage.op == OP_WRO;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x5_wrc <= 1'b0;
      x5_wro <= 1'b0;
      wb_we  <= 1'b0;
    end else begin
      x5_wrc <= x4_wrc;
      x5_wro <= x4_wro;
      wb_we  <= x4_keep && x4_stage.dst != 8'd0 &&
                !(x4_stage.op inside {OP_DIVH, OP_DIVS, OP_WRC, OP_WRO});
    end

  // register file, one EBR copy per read port
  logic [47:0] regs_a [256];
  logic [47:0] regs_b [256];
  logic [47:0] rf_a, rf_b;
  logic [47:0] result;

  always_ff @(posedge clk) begin
    if (wb_we) regs_a[x5_stage.dst] <= result;
    rf_a <= regs_a[i_a];
  end

  always_ff @(posedge clk) begin
    if (wb_we) regs_b[x5_stage.dst] <= result;
    rf_b <= regs_b[i_b];
  end

  // The page is addressed with the ROM output, one cycle ahead of i_a, and
  // its word is registered here before the operand select. The page EBR sits
  // in regbank, and its clock-to-out followed by the select would not fit
  // once the two are placed apart. While a NOP run holds the fetch the early
  // address is the next instruction's, which is harmless because a NOP reads
  // no page. The same address is match_update's select for LDM, and that
  // unit reads the field from its own select register as the page EBR does.
  logic [15:0] page_q;
  logic [47:0] match_q;

  assign page_addr = rom_data[22:15];

  always_ff @(posedge clk) begin
    page_q  <= page_data;
    match_q <= match_data;
  end

  // loads other than the page are known at issue
  logic [47:0] load_fixed;
  logic        o_zero_a, o_zero_b, o_load, o_page, o_match;

  function automatic logic [10:0] setup_field(input logic [1:0] index);
    case (index)
      2'd0:    setup_field = 11'(setup.lane_width);
      2'd1:    setup_field = setup.v_active;
      2'd2:    setup_field = setup.cam_width;
      default: setup_field = 11'(setup.cam_height);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    o_load   <= i_op inside {OP_LDI, OP_LDP, OP_LDS, OP_LDM};
    o_page   <= i_op == OP_LDP;
    o_match  <= i_op == OP_LDM;
    o_zero_a <= i_a == 8'd0 && !(i_op inside {OP_LDI, OP_LDP, OP_LDS, OP_LDM});
    o_zero_b <= i_b == 8'd0 || i_op inside {OP_LDI, OP_LDP, OP_LDS, OP_LDM};
    if (i_op == OP_LDI)
      load_fixed <= 48'(signed'(i_count));
    else if (i_op == OP_LDS && i_a[7:2] == 6'd0)
      load_fixed <= 48'(setup_field(i_a[1:0]));
    else
      load_fixed <= '0;
  end

  logic [47:0] page_value, match_value;

  always_comb
    if (!o_page)
      page_value = '0;
    else if (o_stage.imm[2])
      page_value = 48'(page_q[0]);
    else if (o_stage.imm[1])
      page_value = 48'(page_q[7:0]);
    else if (o_stage.imm[0])
      page_value = 48'(signed'(page_q));
    else
      page_value = 48'(page_q);

  assign match_value = o_match ? match_q : '0;

  // operands, register 0 reads as zero
  logic [47:0] op_a, op_b;

  always_ff @(posedge clk) begin
    if (o_zero_a)
      op_a <= '0;
    else
      op_a <= o_load ? load_fixed | page_value | match_value : rf_a;
    if (o_zero_b)
      op_b <= '0;
    else
      op_b <= rf_b;
  end

  // ALU: one adder for ADD, SUB, ABS (0 - b), MIN, MAX and the divider's saturation test, then a select
  logic        x1_sub;
  logic [48:0] x2_sum;
  logic [47:0] x2_a, x2_b;
  logic        x2_sum_neg, x2_b_neg;
  logic        use_sum, use_a, use_b;
  logic [47:0] x3_alu, x4_alu, x5_alu;

  assign x1_sub = x1_stage.op inside {OP_SUB, OP_ABS, OP_MIN, OP_MAX, OP_DIVH};

  always_ff @(posedge clk) begin
    x2_sum <= {op_a[47], op_a} + ({op_b[47], op_b} ^ {49{x1_sub}}) + 49'(x1_sub);
    x2_a   <= op_a;
    x2_b   <= op_b;
  end

  assign x2_sum_neg = x2_sum[48];
  assign x2_b_neg   = x2_b[47];

  always_comb begin
    use_sum = 1'b0;
    use_a   = 1'b0;
    use_b   = 1'b0;
    if (x2_stage.valid)
      case (x2_stage.op)
        OP_ADD, OP_SUB:         use_sum = 1'b1;
        OP_ABS:                 {use_sum, use_b} = {x2_b_neg, !x2_b_neg};
        OP_MIN:                 {use_a, use_b} = {x2_sum_neg, !x2_sum_neg};
        OP_MAX:                 {use_a, use_b} = {!x2_sum_neg, x2_sum_neg};
        OP_MSKN:                use_a = x2_b_neg;
        OP_MSKP:                use_a = !x2_b_neg;
        OP_LDI, OP_LDP, OP_LDS, OP_LDM, OP_WRO: use_a = 1'b1;
        default: ;
      endcase
  end

  always_ff @(posedge clk) begin
    x3_alu <= (x2_sum[47:0] & {48{use_sum}}) | (x2_a & {48{use_a}}) | (x2_b & {48{use_b}});
    x4_alu <= x3_alu;
    x5_alu <= x4_alu;
  end

  // multiplier, 48 x 35 bits as six 18x18 products summed over X2 to X4
  logic signed [17:0] mul_a0, mul_a1, mul_a2, mul_b0, mul_b1;
  logic signed [35:0] pp00, pp10, pp01, pp11, pp20, pp21;
  logic signed [36:0] sum17, sum34;
  logic        [33:0] x3_pp00;
  logic signed [31:0] x3_pp21;
  logic signed [54:0] low;
  logic signed [49:0] high;
  logic signed [83:0] product;
  logic        [7:0]  x2_shift, x3_shift, x4_shift;
  logic        [47:0] x5_mul;

  assign mul_a0 = {1'b0, op_a[16:0]};
  assign mul_a1 = {1'b0, op_a[33:17]};
  assign mul_a2 = 18'(signed'(op_a[47:34]));
  assign mul_b0 = {1'b0, op_b[16:0]};
  assign mul_b1 = op_b[34:17];

  always_ff @(posedge clk) begin
    pp00     <= mul_a0 * mul_b0;
    pp10     <= mul_a1 * mul_b0;
    pp01     <= mul_a0 * mul_b1;
    pp11     <= mul_a1 * mul_b1;
    pp20     <= mul_a2 * mul_b0;
    pp21     <= mul_a2 * mul_b1;
    x2_shift <= 8'b1 << (x1_stage.op == OP_WRC ? WRC_SHIFT_INDEX : x1_stage.imm[2:0]);
  end

  always_ff @(posedge clk) begin
    sum17    <= 37'(pp10) + 37'(pp01);
    sum34    <= 37'(pp11) + 37'(pp20);
    x3_pp00  <= pp00[33:0];
    x3_pp21  <= pp21[31:0];
    x3_shift <= x2_shift;
  end

  always_ff @(posedge clk) begin
    low      <= 55'(signed'({sum17, 17'b0})) + 55'(x3_pp00);
    high     <= 50'(signed'({x3_pp21, 17'b0})) + 50'(sum34);
    x4_shift <= x3_shift;
  end

  assign product = 84'({high, 34'b0}) + 84'(low);

  always_ff @(posedge clk)
    if (!x4_mul)
      x5_mul <= '0;
    else
      x5_mul <= (product[47:0]  & {48{x4_shift[0]}}) | (product[58:11] & {48{x4_shift[1]}}) |
                (product[61:14] & {48{x4_shift[2]}}) | (product[67:20] & {48{x4_shift[3]}}) |
                (product[69:22] & {48{x4_shift[4]}}) | (product[71:24] & {48{x4_shift[5]}}) |
                (product[73:26] & {48{x4_shift[6]}}) | (product[77:30] & {48{x4_shift[7]}});

  // trig: fold the angle into the first octant, then base + slope * step - base * step**2 / 2
  logic [2:0]  octant;
  logic [12:0] reduced;
  logic        x1_cos, take_cos;
  logic [5:0]  x2_step;
  logic        x2_negate, x3_negate, x4_negate;
  logic [30:0] trig_base, x3_base, x4_base;
  logic [17:0] trig_slope, x3_slope;
  logic signed [17:0] step_delta, x3_delta;
  logic [16:0] step_half_square, x3_half_square;
  logic signed [35:0] x4_first;
  logic [27:0] x4_second;
  logic [31:0] trig_value;
  logic [47:0] x5_trig;

  assign x1_cos   = x1_stage.op == OP_COS;
  assign octant   = op_a[15:13];
  assign reduced  = octant[0] ? ~op_a[12:0] : op_a[12:0];
  assign take_cos = x1_cos ^ octant[0] ^ octant[1];

  fs_trig_rom trig_rom (
    .clk         (clk),
    .addr        ({take_cos, reduced[12:4]}),
    .step        (x2_step),
    .base        (trig_base),
    .slope       (trig_slope),
    .delta       (step_delta),
    .half_square (step_half_square)
  );

  always_ff @(posedge clk) begin
    x2_step        <= {take_cos, 5'(reduced[3:0]) + 5'(octant[0])};
    x2_negate      <= x1_cos ? octant[2] ^ octant[1] : octant[2];
    x3_base        <= trig_base;
    x3_slope       <= trig_slope;
    x3_delta       <= step_delta;
    x3_half_square <= step_half_square;
    x3_negate      <= x2_negate;
    x4_first       <= signed'(x3_slope) * x3_delta;
    x4_second      <= x3_base[30:20] * x3_half_square;
    x4_base        <= x3_base;
    x4_negate      <= x3_negate;
  end

  // -v is ~(v - 1), so the negation costs a carry-in and an inversion
  assign trig_value = 32'(x4_base) + 32'(x4_first >>> 14) + ~32'(x4_second >> 18) + 32'(!x4_negate);

  always_ff @(posedge clk)
    if (!x4_trig)
      x5_trig <= '0;
    else
      x5_trig <= 48'(signed'(trig_value ^ {32{x4_negate}}));

  // SCL: 2**(imm - msb(a)), limited to 0..33
  // The leading one is found in bytes first and then among the bytes, which
  // keeps the search a shallow tree instead of one long priority chain.
  function automatic logic [5:0] msb_index(input logic [47:0] value);
    logic [5:0] any;
    logic [2:0] position [6];
    logic [2:0] group;

    for (int g = 0; g < 6; g++) begin
      any[g] = |value[g*8 +: 8];
      position[g] = '0;
      for (int i = 1; i < 8; i++)
        if (value[g*8 + i]) position[g] = 3'(i);
    end

    group = '0;
    for (int g = 1; g < 6; g++)
      if (any[g]) group = 3'(g);

    return {group, position[group]};
  endfunction

  logic [5:0]        x2_msb;
  logic signed [7:0] scale_exponent;
  logic [33:0]       scale;

  assign scale_exponent = 8'(x2_stage.imm) - 8'(x2_msb);
  assign scale          = scale_exponent < 0 ? 34'd1 :
                          scale_exponent > 8'sd33 ? 34'd1 << 33 : 34'd1 << scale_exponent[5:0];

  // divider: DIVH loads the remainder and divisor and the ALU tests remainder >= divisor,
  // DIVS loads the low dividend bits and runs one quotient bit a cycle, DIVR reads the quotient
  logic [47:0] div_rem, div_den;
  logic [33:0] div_quot;
  logic [5:0]  div_count;
  logic        div_sat;
  logic [48:0] div_trial;
  logic        div_bit;

  assign div_trial = {div_rem, div_quot[QBITS-1]} - {1'b0, div_den};
  assign div_bit   = div_sat || !div_trial[48];

  always_ff @(posedge clk)
    if (x2_divh)
      div_sat <= !x2_sum_neg;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      div_count <= '0;
    else if (go_copy[GO_SEQUENCE])
      div_count <= '0;
    else if (x1_divs)
      div_count <= x1_stage.dst[5:0];
    else if (div_count != '0)
      div_count <= div_count - 1'b1;

  always_ff @(posedge clk) begin
    if (x1_divh) begin
      div_rem <= op_a;
      div_den <= op_b;
    end else if (div_count != '0) begin
      div_rem <= div_bit ? div_trial[47:0] : {div_rem[46:0], div_quot[QBITS-1]};
    end
    if (x1_divs)
      div_quot <= op_a[QBITS-1:0];
    else if (div_count != '0)
      div_quot <= {div_quot[QBITS-2:0], div_bit};
  end

  // quotient and scale share one result path
  logic [33:0] x2_misc, x3_misc, x4_misc;
  logic [47:0] x5_misc;

  always_ff @(posedge clk) begin
    x2_msb  <= msb_index(op_a);
    x2_misc <= x1_divr ? div_quot : '0;
    x3_misc <= x2_misc | (x2_scl ? scale : '0);
    x4_misc <= x3_misc;
    x5_misc <= 48'(x4_misc);
  end

  // write back, constant bus and overlay
  logic [3:0] enable_bits;

  assign result = x5_alu | x5_mul | x5_trig | x5_misc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      const_we <= 1'b0;
    else
      const_we <= x5_wrc;

  always_ff @(posedge clk) begin
    const_lanes <= x5_stage.imm[3:0];
    const_addr  <= x5_stage.dst;
    const_data  <= result;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      enable_bits <= '0;
    else if (x5_wrc && x5_stage.dst == 8'(LC_ENABLE))
      enable_bits <= result[3:0];

  // overlay writes
  // The field enables are decoded from the x5 registers into flops of their
  // own and the data gets its own register, so the writes land one cycle
  // after x5 and no decode sits in front of the 1,300 overlay flops.
  localparam int FIELDS = 5;

  logic [NUM_EDGES-1:0][FIELDS-1:0] field_write;
  logic                             fill_write, outline_write;
  logic [28:0]                      overlay_data;
  logic                             overlay_writing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      field_write   <= '0;
      fill_write    <= 1'b0;
      outline_write <= 1'b0;
    end else begin
      for (int e = 0; e < NUM_EDGES; e++)
        for (int f = 0; f < FIELDS; f++)
          field_write[e][f] <= x5_wro && x5_stage.dst == 8'(e * 8 + f);
      fill_write    <= x5_wro && x5_stage.dst == 8'd128;
      outline_write <= x5_wro && x5_stage.dst == 8'd129;
    end

  always_ff @(posedge clk)
    overlay_data <= result[28:0];

  assign overlay_writing = |field_write || fill_write || outline_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overlay.fill_rgb    <= '0;
      overlay.outline_rgb <= '0;
    end else begin
      if (fill_write)    overlay.fill_rgb    <= overlay_data[23:0];
      if (outline_write) overlay.outline_rgb <= overlay_data[23:0];
    end

  for (genvar e = 0; e < NUM_EDGES; e++) begin : edge_fields
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        overlay.edges[e] <= '0;
      end else begin
        if (field_write[e][0]) overlay.edges[e].en <= overlay_data[0];
        if (field_write[e][1]) overlay.edges[e].ys <= overlay_data[10:0];
        if (field_write[e][2]) overlay.edges[e].ye <= overlay_data[10:0];
        if (field_write[e][3]) overlay.edges[e].x0 <= overlay_data[28:0];
        if (field_write[e][4]) overlay.edges[e].dx <= overlay_data[28:0];
      end
  end

  // frame hand-off
  logic [7:0] frame;
  logic       draining, pending_overlay, pending_start;
  logic       swap_seen;
  logic [7:0] swap_frame;
  logic [3:0] swap_complete;
  logic       pipe_busy;

  assign pipe_busy = running || fetched_rom || fetched || o_stage.valid || x1_stage.valid || x2_stage.valid ||
                     x3_stage.valid || x4_stage.valid || x5_stage.valid || const_we || overlay_writing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame           <= '0;
      draining        <= 1'b0;
      pending_overlay <= 1'b0;
      pending_start   <= 1'b0;
      swap_seen       <= 1'b0;
      swap_frame      <= '0;
      swap_complete   <= '0;
      overlay_send    <= 1'b0;
      lane_start      <= 1'b0;
      lane_frame_tag  <= '0;
      lane_cam_valid  <= '0;
    end else begin
      overlay_send <= 1'b0;
      lane_start   <= 1'b0;

      if (swap_done_valid) begin
        swap_seen     <= 1'b1;
        swap_frame    <= swap_done_frame;
        swap_complete <= swap_done_complete;
      end

      if (go_copy[GO_HANDOFF]) begin
        frame           <= go_frame_q;
        draining        <= 1'b1;
        pending_overlay <= 1'b0;
        pending_start   <= 1'b0;
      end else begin
        if (draining && !pipe_busy) begin
          draining        <= 1'b0;
          pending_overlay <= 1'b1;
          pending_start   <= 1'b1;
        end
        if (pending_overlay && !overlay_busy) begin
          pending_overlay <= 1'b0;
          overlay_send    <= 1'b1;
        end
        if (pending_start && swap_seen && swap_frame == frame) begin
          pending_start  <= 1'b0;
          lane_start     <= 1'b1;
          lane_frame_tag <= frame[3:0];
          lane_cam_valid <= swap_complete & enable_bits;
        end
      end
    end

  logic unused;
  assign unused = ^{por_n, x5_stage.op, x5_stage.imm[6:4], setup, pp00[35:34], pp21[35:32], op_b[47:35], i_a[7:2],
                    x2_sum[48], x4_first[13:0], x4_second[17:0], product[83:78]};

`ifdef VERILATOR
  // copy check, armed by the first reset
  logic copy_check_armed;

  initial copy_check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) copy_check_armed <= 1'b1;
    else if (copy_check_armed && go_copy != {GO_COPIES{go_copy[0]}})
      $fatal(1, "frame_setup: go copies disagree");
`endif

endmodule
