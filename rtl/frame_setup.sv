// Per-frame lane constants and outline overlay from the active page.
// A go starts a generated microprogram on a small 64-bit datapath (one 35x35 multiplier, a trig unit with the
// octant sine/cosine pair, a radix-4 divider and a square root) that issues one operation a cycle with no
// interlocks, because the generator has already spaced every dependent pair. Constant and overlay writes leave
// in program order. When the program has drained, the overlay is sent and the lanes start once swap_done of
// the same frame is in; a new go restarts everything with the new frame.
module frame_setup
  import svm_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,

  input  setup_t       setup,
  output logic [7:0]   page_addr,
  input  logic [15:0]  page_data,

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
    OP_NOP, OP_LDI, OP_LDP, OP_LDS, OP_ADD, OP_SUB, OP_AND, OP_ANDN, OP_OR, OP_XOR,
    OP_ABS, OP_MIN, OP_MAX, OP_SLT, OP_SHL, OP_SRA, OP_SHV, OP_MUL, OP_MSB, OP_SIN,
    OP_COS, OP_DIVS, OP_SQRS, OP_DIVR, OP_WRC, OP_WRO, OP_MSKN, OP_MSKP
  } opcode_t;

  typedef struct packed {
    logic       valid;
    opcode_t    op;
    logic [7:0] dst;
    logic [6:0] imm;
  } stage_t;

  localparam int SQRT_BITS = 8;

  // sequencing
  logic                       running;
  logic [11:0]                pc;
  logic                       last_pc;
  logic                       fetched, fetched_rom;
  logic [35:0]                instr, rom_data;
  logic [15:0]                nop_left;
  logic                       hold;
  logic                       issue;

  opcode_t    r_op;
  logic [7:0] r_dst, r_a, r_b;
  logic [6:0] r_imm;
  logic [15:0] r_count;

  assign r_op    = opcode_t'(instr[35:31]);
  assign r_dst   = instr[30:23];
  assign r_a     = instr[22:15];
  assign r_b     = instr[14:7];
  assign r_imm   = instr[6:0];
  assign r_count = {r_a, r_b};

  // a NOP run holds the fetch for its count less one
  assign hold  = fetched && r_op == OP_NOP && r_count > 16'd1 && nop_left != 16'd1;
  assign issue = fetched && r_op != OP_NOP;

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
    end else if (go_valid) begin
      running     <= 1'b1;
      pc          <= '0;
      fetched_rom <= 1'b0;
      fetched     <= 1'b0;
      nop_left    <= '0;
    end else begin
      if (hold)
        nop_left <= nop_left == 16'd0 ? r_count - 16'd1 : nop_left - 16'd1;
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

  // register file, one EBR copy per read port
  logic [63:0] regs_a [256];
  logic [63:0] regs_b [256];
  logic [63:0] rf_a, rf_b;
  logic        wb_we;
  logic [7:0]  wb_addr;
  logic [63:0] wb_data;

  always_ff @(posedge clk) begin
    if (wb_we) regs_a[wb_addr] <= wb_data;
    rf_a <= regs_a[r_a];
  end

  always_ff @(posedge clk) begin
    if (wb_we) regs_b[wb_addr] <= wb_data;
    rf_b <= regs_b[r_b];
  end

  assign page_addr = r_a;

  // operand stage
  stage_t      o_stage, x1_stage, x2_stage, x3_stage, x4_stage;
  logic [7:0]  o_a, o_b;
  logic [63:0] op_a, op_b;
  logic [5:0]  o_imm;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      o_stage <= '0;
    else if (go_valid)
      o_stage <= '0;
    else
      o_stage <= '{valid: issue, op: r_op, dst: r_dst, imm: r_imm};

  always_ff @(posedge clk) begin
    o_a    <= r_a;
    o_b    <= r_b;
    o_imm  <= r_imm[5:0];
  end

  function automatic logic [63:0] setup_field(input logic [7:0] index);
    case (index)
      8'd0:    setup_field = 64'(setup.lane_width);
      8'd1:    setup_field = 64'(setup.v_active);
      8'd2:    setup_field = 64'(setup.cam_width);
      8'd3:    setup_field = 64'(setup.cam_height);
      default: setup_field = '0;
    endcase
  endfunction

  // register 0 reads as zero, and page and setup loads come in through operand a
  always_ff @(posedge clk) begin
    case (o_stage.op)
      OP_LDI:  op_a <= 64'(signed'({o_a, o_b})) << o_imm;
      OP_LDP:  op_a <= o_imm[0] ? 64'(signed'(page_data)) : 64'(page_data);
      OP_LDS:  op_a <= setup_field(o_a);
      default: op_a <= o_a == 8'd0 ? '0 : rf_a;
    endcase
    op_b <= o_b == 8'd0 ? '0 : rf_b;
  end

  // X1: ALU, multiplier partial products, trig fold, unit start
  function automatic logic [63:0] msb_index(input logic [63:0] value);
    logic [63:0] v;
    logic [5:0]  index;
    v = value;
    for (int level = 5; level >= 0; level--) begin
      index[level] = |(v >> (1 << level));
      if (index[level]) v = v >> (1 << level);
    end
    msb_index = 64'(index);
  endfunction

  logic [63:0] x2_result;
  logic [63:0] unit_result;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      x1_stage <= '0;
    else if (go_valid)
      x1_stage <= '0;
    else
      x1_stage <= o_stage;

  always_ff @(posedge clk)
    case (x1_stage.op)
      OP_ADD:  x2_result <= op_a + op_b;
      OP_SUB:  x2_result <= op_a - op_b;
      OP_AND:  x2_result <= op_a & op_b;
      OP_ANDN: x2_result <= op_a & ~op_b;
      OP_OR:   x2_result <= op_a | op_b;
      OP_XOR:  x2_result <= op_a ^ op_b;
      OP_ABS:  x2_result <= op_a[63] ? -op_a : op_a;
      OP_MIN:  x2_result <= $signed(op_a) < $signed(op_b) ? op_a : op_b;
      OP_MAX:  x2_result <= $signed(op_a) > $signed(op_b) ? op_a : op_b;
      OP_SLT:  x2_result <= {64{$signed(op_a) < $signed(op_b)}};
      OP_DIVR: x2_result <= unit_result;
      OP_MSKN: x2_result <= op_b[63] ? op_a : '0;
      OP_MSKP: x2_result <= op_b[63] ? '0 : op_a;
      default: x2_result <= op_a;
    endcase

  // shifts and MSB take X2 to keep the ALU short, with the amounts decoded in X1
  logic [63:0] x2_a;
  logic [5:0]  x2_left;
  logic [6:0]  x2_right;
  logic [63:0] x3_left, x3_right, x3_msb;
  logic [1:0]  x2_kind, x3_kind;   // 0 left, 1 right, 2 MSB
  logic signed [6:0] shift_amount;

  assign shift_amount = signed'(op_b[6:0]);

  always_ff @(posedge clk) begin
    x2_a <= op_a;
    case (x1_stage.op)
      OP_SHL: begin
        x2_kind  <= 2'd0;
        x2_left  <= x1_stage.imm[5:0];
      end
      OP_SRA: begin
        x2_kind  <= 2'd1;
        x2_right <= 7'(x1_stage.imm[5:0]);
      end
      OP_SHV, OP_WRC: begin
        x2_kind  <= shift_amount < 0 ? 2'd1 : 2'd0;
        x2_left  <= shift_amount[5:0];
        x2_right <= 7'(-shift_amount);
      end
      default:
        x2_kind  <= 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    x3_left  <= x2_a << x2_left;
    x3_right <= 64'($signed(x2_a) >>> x2_right);
    x3_msb   <= msb_index(x2_a);
    x3_kind  <= x2_kind;
  end

  // 35x35 multiply as four 18x18 products, summed over X2 and X3 and scaled in X4
  logic signed [17:0] mul_al, mul_ah, mul_bl, mul_bh;
  logic signed [35:0] pp_ll, pp_lh, pp_hl, pp_hh;
  logic signed [69:0] sum_outer, product;
  logic signed [37:0] sum_inner;

  assign mul_al = {1'b0, op_a[16:0]};
  assign mul_ah = op_a[34:17];
  assign mul_bl = {1'b0, op_b[16:0]};
  assign mul_bh = op_b[34:17];

  always_ff @(posedge clk) begin
    pp_ll <= mul_al * mul_bl;
    pp_lh <= mul_al * mul_bh;
    pp_hl <= mul_ah * mul_bl;
    pp_hh <= mul_ah * mul_bh;
    sum_outer <= (70'(pp_hh) <<< 34) + 70'(pp_ll);
    sum_inner <= 38'(pp_lh) + 38'(pp_hl);
    product <= sum_outer + (70'(sum_inner) <<< 17);
  end

  // trig: fold the angle into the first octant and read the table pair at the same address
  logic [2:0]  octant;
  logic [12:0] reduced;
  logic        trig_cos;
  logic [8:0]  trig_index;
  logic [4:0]  trig_step, x2_step;
  logic        x2_take_cos, x2_negate, x3_negate, x4_negate;
  logic [30:0] sin_q, cos_q;

  assign octant     = x1_stage.op == OP_COS || x1_stage.op == OP_SIN ? op_a[15:13] : 3'd0;
  assign reduced    = octant[0] ? ~op_a[12:0] : op_a[12:0];
  assign trig_cos   = x1_stage.op == OP_COS;
  assign trig_index = reduced[12:4];
  assign trig_step  = 5'(reduced[3:0]) + 5'(octant[0]);

  logic signed [17:0] step_delta, step_delta_negated;
  logic [16:0]        step_half_square;

  fs_trig_rom trig_rom (
    .clk         (clk),
    .addr        (trig_index),
    .step        (x2_step),
    .sin_q       (sin_q),
    .cos_q       (cos_q),
    .delta       (step_delta),
    .delta_neg   (step_delta_negated),
    .half_square (step_half_square)
  );

  always_ff @(posedge clk) begin
    x2_step     <= trig_step;
    x2_take_cos <= trig_cos ^ (octant[0] ^ octant[1]);
    x2_negate   <= trig_cos ? octant[2] ^ octant[1] : octant[2];
  end

  logic signed [17:0] trig_slope;
  logic [30:0]        trig_base, x4_base;
  logic [10:0]        trig_base_hi;
  logic signed [17:0] trig_delta;
  logic [16:0]        trig_half_square;
  logic signed [35:0] trig_first;
  logic [27:0]        trig_second;

  always_ff @(posedge clk) begin
    trig_base        <= x2_take_cos ? cos_q : sin_q;
    trig_slope       <= 18'(x2_take_cos ? sin_q[30:13] : cos_q[30:13]);
    trig_base_hi     <= x2_take_cos ? cos_q[30:20] : sin_q[30:20];
    trig_delta       <= x2_take_cos ? step_delta_negated : step_delta;
    trig_half_square <= step_half_square;
    x3_negate        <= x2_negate;
    x4_negate        <= x3_negate;
    trig_first       <= trig_slope * trig_delta;
    trig_second      <= trig_base_hi * trig_half_square;
    x4_base          <= trig_base;
  end

  logic signed [31:0] trig_up, trig_down;
  assign trig_up   = 32'(x4_base) + 32'(trig_first >>> 14) - 32'(trig_second >> 18);
  assign trig_down = 32'(trig_second >> 18) - 32'(x4_base) - 32'(trig_first >>> 14);

  // divider and square root, started in X1 and read back by DIVR
  typedef enum logic [2:0] {UNIT_IDLE, UNIT_SHIFT, UNIT_ALIGN, UNIT_DIVIDE, UNIT_ROOT, UNIT_DONE} unit_phase_t;

  unit_phase_t  unit_phase;
  logic [63:0]  div_magnitude;
  logic [5:0]   div_shift;
  logic [95:0]  div_num;
  logic [95:0]  div_top;
  logic [47:0]  div_den;
  logic [5:0]   div_qbits;
  logic [6:0]   div_even;
  logic         div_neg;
  logic         div_first;
  logic [48:0]  div_rem;
  logic [63:0]  div_low;
  logic [63:0]  div_quot;
  logic [63:0]  div_limit;
  logic         div_sat;
  logic [5:0]   div_steps;
  logic [15:0]  root_rem;
  logic [15:0]  root;
  logic [15:0]  root_one;
  logic [15:0]  root_trial;
  logic [3:0]   root_bit;
  logic         last_root;
  logic [50:0]  rem4, den1, den2, den3;

  assign root_trial = root + root_one;
  assign rem4       = {div_rem, div_low[63:62]};
  assign den1       = 51'(div_den);
  assign den2       = 51'(div_den) << 1;
  assign den3       = den1 + den2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      unit_phase <= UNIT_IDLE;
    else if (go_valid)
      unit_phase <= UNIT_IDLE;
    else if (x1_stage.valid && x1_stage.op == OP_DIVS)
      unit_phase <= UNIT_SHIFT;
    else if (x1_stage.valid && x1_stage.op == OP_SQRS)
      unit_phase <= UNIT_ROOT;
    else
      case (unit_phase)
        UNIT_SHIFT:  unit_phase <= UNIT_ALIGN;
        UNIT_ALIGN:  unit_phase <= UNIT_DIVIDE;
        UNIT_DIVIDE: if (div_steps == 6'd1) unit_phase <= UNIT_DONE;
        UNIT_ROOT:   if (root_bit == 4'd1) unit_phase <= UNIT_DONE;
        default:     unit_phase <= UNIT_IDLE;
      endcase

  always_ff @(posedge clk) begin
    if (x1_stage.valid && x1_stage.op == OP_DIVS) begin
      div_magnitude <= op_a[63] ? -op_a : op_a;
      div_shift     <= x1_stage.imm[5:0];
      div_den       <= op_b[47:0];
      div_qbits     <= x1_stage.dst[5:0];
      div_even      <= 7'(x1_stage.dst[5:0]) + 7'(x1_stage.dst[0]);
      div_neg       <= x1_stage.imm[6] && op_a[63];
      last_root     <= 1'b0;
    end
    if (x1_stage.valid && x1_stage.op == OP_SQRS) begin
      root_rem  <= op_a[15:0];
      root      <= '0;
      root_one  <= 16'h4000;
      root_bit  <= 4'(SQRT_BITS);
      last_root <= 1'b1;
    end

    case (unit_phase)
      UNIT_SHIFT: begin
        div_num   <= 96'(div_magnitude) << div_shift;
        div_limit <= (64'd1 << div_qbits) - 1'b1;
      end
      UNIT_ALIGN: begin
        div_top   <= div_num >> div_even;
        div_rem   <= 49'(div_num >> div_even);
        div_low   <= 64'(div_num << (7'd64 - div_even));
        div_quot  <= '0;
        div_steps <= 6'(div_even >> 1);
        div_first <= 1'b1;
      end
      UNIT_DIVIDE: begin
        div_first <= 1'b0;
        if (div_first)
          div_sat <= div_top[95:48] != '0 || div_top[47:0] >= div_den;
        div_steps <= div_steps - 1'b1;
        div_low   <= div_low << 2;
        if (rem4 >= den3) begin
          div_rem  <= 49'(rem4 - den3);
          div_quot <= {div_quot[61:0], 2'd3};
        end else if (rem4 >= den2) begin
          div_rem  <= 49'(rem4 - den2);
          div_quot <= {div_quot[61:0], 2'd2};
        end else if (rem4 >= den1) begin
          div_rem  <= 49'(rem4 - den1);
          div_quot <= {div_quot[61:0], 2'd1};
        end else begin
          div_rem  <= 49'(rem4);
          div_quot <= {div_quot[61:0], 2'd0};
        end
      end
      UNIT_ROOT: begin
        root_bit <= root_bit - 1'b1;
        root_one <= root_one >> 2;
        if (root_rem >= root_trial) begin
          root_rem <= root_rem - root_trial;
          root     <= (root >> 1) + root_one;
        end else begin
          root     <= root >> 1;
        end
      end
      default: ;
    endcase
  end

  // a quotient with ones above qbits saturates
  logic [63:0] div_value;
  assign div_value = (div_sat || (div_quot & ~div_limit) != '0) ? div_limit : div_quot;

  always_ff @(posedge clk)
    unit_result <= last_root ? 64'(root[7:0]) : (div_neg ? -div_value : div_value);

  // X2 to X4: results meet, then write back
  logic [63:0] x3_result, x4_result, x4_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      x2_stage <= '0;
      x3_stage <= '0;
      x4_stage <= '0;
    end else if (go_valid) begin
      x2_stage <= '0;
      x3_stage <= '0;
      x4_stage <= '0;
    end else begin
      x2_stage <= x1_stage;
      x3_stage <= x2_stage;
      x4_stage <= x3_stage;
    end

  always_ff @(posedge clk) begin
    x3_result <= x2_result;
    if (x3_stage.op inside {OP_SHL, OP_SRA, OP_SHV, OP_WRC, OP_MSB})
      x4_result <= x3_kind == 2'd0 ? x3_left : x3_kind == 2'd1 ? x3_right : x3_msb;
    else
      x4_result <= x3_result;
  end

  always_comb
    case (x4_stage.op)
      OP_SIN, OP_COS: x4_value = 64'(x4_negate ? trig_down : trig_up);
      OP_MUL:         x4_value = 64'(product >>> x4_stage.imm);
      default:        x4_value = x4_result;
    endcase

  // write back, constant bus and overlay
  logic [3:0] enable_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wb_we     <= 1'b0;
      const_we  <= 1'b0;
    end else begin
      wb_we    <= x4_stage.valid && x4_stage.dst != 8'd0 &&
                  !(x4_stage.op inside {OP_DIVS, OP_SQRS, OP_WRC, OP_WRO}) && !go_valid;
      const_we <= x4_stage.valid && x4_stage.op == OP_WRC && !go_valid;
    end

  always_ff @(posedge clk) begin
    wb_addr     <= x4_stage.dst;
    wb_data     <= x4_value;
    const_lanes <= x4_stage.imm[3:0];
    const_addr  <= x4_stage.dst;
    const_data  <= x4_value[47:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overlay     <= '0;
      enable_bits <= '0;
    end else if (x4_stage.valid && !go_valid) begin
      if (x4_stage.op == OP_WRC && x4_stage.dst == 8'(LC_ENABLE))
        enable_bits <= x4_value[3:0];
      if (x4_stage.op == OP_WRO) begin
        if (x4_stage.dst == 8'd128)
          overlay.fill_rgb <= x4_value[23:0];
        else if (x4_stage.dst == 8'd129)
          overlay.outline_rgb <= x4_value[23:0];
        else if (!x4_stage.dst[7])
          case (x4_stage.dst[2:0])
            3'd0: overlay.edges[x4_stage.dst[6:3]].en <= x4_value[0];
            3'd1: overlay.edges[x4_stage.dst[6:3]].ys <= x4_value[10:0];
            3'd2: overlay.edges[x4_stage.dst[6:3]].ye <= x4_value[10:0];
            3'd3: overlay.edges[x4_stage.dst[6:3]].x0 <= x4_value[28:0];
            3'd4: overlay.edges[x4_stage.dst[6:3]].dx <= x4_value[28:0];
            default: ;
          endcase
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
                     x3_stage.valid || x4_stage.valid || wb_we || const_we;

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

      if (go_valid) begin
        frame           <= go_frame;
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
  assign unused = ^{por_n, x4_stage.imm[6:4], setup};

endmodule
