// Ray generator of one lane
//
// We keep one 48-bit accumulator for each camera coordinate of every plane
// and, with two planes, for the plane selector, and step them by a per-value
// table of increments (next line, next column, next strip, seed and eight
// lines), so every value equals C + xl*A + y*B modulo 2**48. The tables are
// derived from the loaded A, B and C after each start. A four-stage
// pre-select runs on the high bits while the coordinates wait in a small slot
// memory, and the issue stage sends one sample per passing camera.
module ray_gen
  import svm_pkg::*;
#(
  parameter int PLANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        const_we,
  input  logic [7:0]  const_addr,
  input  logic [47:0] const_data,

  input  logic        start,
  input  logic        need_known,
  input  logic [7:0]  need_strip,

  output logic        out_valid,
  input  logic        out_ready,
  output ray_sample_t out_sample,

  output logic        busy
);

  // With one plane there is no selector, and every pixel uses plane 0.
  localparam int COORDS   = NUM_CAMS * 3;
  localparam int VALUES   = COORDS * PLANES + (PLANES > 1 ? 1 : 0);
  localparam int SELECTOR = COORDS * PLANES;
  localparam int LAST     = VALUES - 1;

  // project never reads the low 7 bits, because Z >= 2**24 gives sh >= 7
  localparam int KEEP = 41;

  // increment table entries
  localparam logic [2:0] STEP_LINE   = 3'd0;  // B
  localparam logic [2:0] STEP_COLUMN = 3'd1;  // A - 7B
  localparam logic [2:0] STEP_STRIP  = 3'd2;  // B - (L-1)A
  localparam logic [2:0] SEED        = 3'd3;  // C
  localparam logic [2:0] STEP_EIGHT  = 3'd4;  // 8B

  typedef enum logic [2:0] {IDLE, SETUP, SEEK_CLEAR, SEEK_BASE, SEEK_STEP, WAIT, RUN} state_t;

  // loaded constants
  logic [47:0] store [256];
  logic [47:0] store_q;
  logic [7:0]  store_addr;
  logic [5:0]  slope_load [NUM_CAMS];
  logic [3:0]  enable_load;
  logic [8:0]  width_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] lines_load;  // a multiple of 8
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (const_we) store[const_addr] <= const_data;
    store_q <= store[store_addr];
  end

  always_ff @(posedge clk)
    if (const_we) begin
      if (const_addr[7:2] == 6'(LC_SLOPE >> 2)) slope_load[const_addr[1:0]] <= const_data[5:0];
      if (const_addr == 8'(LC_ENABLE))     enable_load <= const_data[3:0];
      if (const_addr == 8'(LC_LANE_WIDTH)) width_load  <= const_data[8:0];
      if (const_addr == 8'(LC_V_ACTIVE))   lines_load  <= const_data[10:0];
    end

  // frame copies, taken at start
  logic [5:0] slope [NUM_CAMS];
  logic [6:0] slope_eight [NUM_CAMS];
  logic [3:0] enable;
  logic [8:0] last_col;
  logic [7:0] strips;

  always_ff @(posedge clk)
    if (start) begin
      for (int c = 0; c < NUM_CAMS; c++) begin
        slope[c]       <= slope_load[c];
        slope_eight[c] <= 7'(slope_load[c]) + 7'd8;
      end
      enable   <= enable_load;
      last_col <= width_load - 9'd1;
      strips   <= lines_load[10:3];
    end

  // control state
  state_t      state;
  logic [7:0]  strip;
  logic [7:0]  target;
  logic [7:0]  seek_count;
  logic [8:0]  col;
  logic [2:0]  line_in_strip;
  logic        line_last, col_last;
  logic        advance;
  logic        emit;
  logic        flush;
  logic        drop;
  logic        may_start;
  logic [8:0]  jump;

  assign jump = {1'b0, need_strip} + 9'd1;

  // The strip tests are registered and ignored for one cycle after the strip
  // changes, to keep the compare out of the emit path. A strip that should
  // have been dropped then emits one pixel at most, which the flush removes
  // long before it reaches the issue stage.
  logic drop_q, may_start_q, strip_fresh;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drop_q      <= 1'b0;
      may_start_q <= 1'b0;
    end else begin
      drop_q      <= need_known && need_strip > strip;
      may_start_q <= need_known ? ({1'b0, strip} <= {1'b0, need_strip} + 9'd2) : (strip <= 8'd1);
    end

  assign drop      = drop_q && !strip_fresh;
  assign may_start = may_start_q && !strip_fresh;
  assign emit      = state == RUN && advance && !drop;
  assign flush     = start || ((state == RUN || state == WAIT) && drop);

  // setup sequencer
  logic [4:0]  setup_value;
  logic [1:0]  setup_cam;
  logic        setup_plane;
  logic [1:0]  setup_axis;
  logic [4:0]  setup_step;
  logic [47:0] setup_a, setup_b, setup_c, setup_sum;
  logic        setup_done;
  logic        setup_selector;

  logic        table_we;
  logic [2:0]  table_entry;
  logic [47:0] table_data;

  assign setup_selector = PLANES > 1 && setup_value == 5'(SELECTOR);
  assign setup_done     = setup_value == 5'(LAST) && setup_step == 5'd16;

  always_comb begin
    logic [7:0] offset;
    case (setup_step)
      5'd0:    offset = 8'd0;
      5'd1:    offset = 8'd3;
      default: offset = 8'd6;
    endcase
    if (setup_selector)
      store_addr = 8'(LC_SEL_A) + offset / 8'd3;
    else
      store_addr = {1'b0, setup_cam, setup_plane, 4'b0} + 8'(setup_axis) + offset;
  end

  always_comb begin
    table_we    = state == SETUP;
    table_entry = STEP_LINE;
    table_data  = setup_b;
    case (setup_step)
      5'd3:    begin table_entry = STEP_LINE;   table_data = setup_b;      end
      5'd4:    begin table_entry = STEP_EIGHT;  table_data = setup_b << 3; end
      5'd5:    begin table_entry = STEP_COLUMN; table_data = setup_sum;    end
      5'd6:    begin table_entry = SEED;        table_data = setup_c;      end
      5'd16:   begin table_entry = STEP_STRIP;  table_data = setup_sum;    end
      default: table_we = 1'b0;
    endcase
  end

  // One adder serves the setup: D = (A + B) - 8B, then F = B - (L-1)A by
  // shift and subtract over the bits of L-1.
  logic [47:0] alu_base, alu_operand;
  logic        alu_negate;
  logic [3:0]  multiplier_bit;

  assign multiplier_bit = 4'(5'd14 - setup_step);

  always_comb begin
    alu_base    = setup_sum << 1;
    alu_operand = '0;
    alu_negate  = 1'b1;
    case (setup_step)
      5'd3:  begin alu_base = setup_a;   alu_operand = setup_b;      alu_negate = 1'b0; end
      5'd4:  begin alu_base = setup_sum; alu_operand = setup_b << 3;                    end
      5'd5:  begin alu_base = '0;                                    alu_negate = 1'b0; end
      5'd15: begin alu_base = setup_sum; alu_operand = setup_b;      alu_negate = 1'b0; end
      default:
        if (setup_step >= 5'd6 && setup_step <= 5'd14 && last_col[multiplier_bit])
          alu_operand = setup_a;
    endcase
  end

  always_ff @(posedge clk) begin
    if (setup_step == 5'd1) setup_a <= store_q;
    if (setup_step == 5'd2) setup_b <= store_q;
    if (setup_step == 5'd3) setup_c <= store_q;
    setup_sum <= alu_base + (alu_negate ? ~alu_operand : alu_operand) + 48'(alu_negate);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      setup_value <= '0;
      setup_cam   <= '0;
      setup_plane <= 1'b0;
      setup_axis  <= '0;
      setup_step  <= '0;
    end else if (start || state != SETUP) begin
      setup_value <= '0;
      setup_cam   <= '0;
      setup_plane <= 1'b0;
      setup_axis  <= '0;
      setup_step  <= '0;
    end else if (setup_step != 5'd16) begin
      setup_step <= setup_step + 5'd1;
    end else begin
      setup_step  <= '0;
      setup_value <= setup_value + 5'd1;
      setup_axis  <= (setup_axis == 2'd2) ? 2'd0 : setup_axis + 2'd1;
      if (setup_axis == 2'd2) begin
        if (PLANES > 1) setup_plane <= !setup_plane;
        if (PLANES == 1 || setup_plane) setup_cam <= setup_cam + 2'd1;
      end
    end

  // accumulators
  // op_select is a register, set one cycle ahead of the step it serves,
  // because it addresses the increment tables of every value.
  logic [2:0]  op_select;
  logic        acc_clear;
  logic        acc_add;
  logic [47:0] acc [VALUES];

  assign acc_clear = state == SEEK_CLEAR;
  assign acc_add   = emit || state == SEEK_BASE || (state == SEEK_STEP && seek_count != 0);

  // Table writes are registered to keep the decode off the RAM write
  // enables. The last one lands while the accumulators are being cleared.
  logic [VALUES-1:0] table_hit;
  logic [2:0]        table_entry_q;
  logic [47:0]       table_data_q;

  always_ff @(posedge clk) begin
    for (int v = 0; v < VALUES; v++) table_hit[v] <= table_we && setup_value == 5'(v);
    table_entry_q <= table_entry;
    table_data_q  <= table_data;
  end

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    logic [47:0] increments [8];

    always_ff @(posedge clk)
      if (table_hit[v]) increments[table_entry_q] <= table_data_q;

    always_ff @(posedge clk)
      if (acc_clear)    acc[v] <= '0;
      else if (acc_add) acc[v] <= acc[v] + increments[op_select];
  end

  // walk
  logic       line_last_next, col_last_next;
  logic [2:0] run_select;

  assign line_last_next = line_in_strip == 3'd6;
  assign col_last_next  = line_last ? col + 9'd1 == last_col : col_last;
  assign run_select     = !line_last_next ? STEP_LINE : !col_last_next ? STEP_COLUMN : STEP_STRIP;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      strip         <= '0;
      target        <= '0;
      seek_count    <= '0;
      col           <= '0;
      line_in_strip <= '0;
      line_last     <= 1'b0;
      col_last      <= 1'b0;
      strip_fresh   <= 1'b0;
      op_select     <= SEED;
    end else if (start) begin
      state  <= SETUP;
      target <= '0;
    end else begin
      strip_fresh <= 1'b0;
      case (state)
        SETUP:
          if (setup_done) state <= SEEK_CLEAR;
        SEEK_CLEAR: begin
          state     <= SEEK_BASE;
          op_select <= SEED;
        end
        SEEK_BASE: begin
          state      <= SEEK_STEP;
          seek_count <= target;
          op_select  <= STEP_EIGHT;
        end
        SEEK_STEP:
          if (seek_count != 0) seek_count <= seek_count - 8'd1;
          else begin
            state       <= WAIT;
            strip       <= target;
            strip_fresh <= 1'b1;
          end
        WAIT:
          if (strip >= strips) state <= IDLE;
          else if (drop) begin
            target <= jump[7:0];
            state  <= (jump >= {1'b0, strips}) ? IDLE : SEEK_CLEAR;
          end else if (may_start) begin
            state         <= RUN;
            col           <= '0;
            line_in_strip <= '0;
            line_last     <= 1'b0;
            col_last      <= last_col == 0;
            op_select     <= STEP_LINE;
          end
        RUN:
          if (drop) begin
            target <= jump[7:0];
            state  <= (jump >= {1'b0, strips}) ? IDLE : SEEK_CLEAR;
          end else if (emit) begin
            line_in_strip <= line_in_strip + 3'd1;
            line_last     <= line_last_next;
            col_last      <= col_last_next;
            op_select     <= run_select;
            if (line_last) begin
              col <= col + 9'd1;
              if (col_last) begin
                strip       <= strip + 8'd1;
                strip_fresh <= 1'b1;
                state       <= WAIT;
              end
            end
          end
        default: ;
      endcase
    end

  // plane selection
  logic [NUM_CAMS-1:0][2:0][47:0] coords;

  if (PLANES > 1) begin : g_two_planes
    logic plane;

    assign plane = acc[SELECTOR][47];

    always_comb
      for (int c = 0; c < NUM_CAMS; c++)
        for (int k = 0; k < 3; k++)
          coords[c][k] = acc[c*6 + (plane ? 3 : 0) + k];
  end else begin : g_one_plane
    always_comb
      for (int c = 0; c < NUM_CAMS; c++)
        for (int k = 0; k < 3; k++)
          coords[c][k] = acc[c*3 + k];
  end

  // Coordinates wait in an eight-slot memory, indexed by a slot number that
  // travels with the pixel. At most five pixels are between emit and the end
  // of issue, so a slot is never rewritten while it is still read.
  logic [NUM_CAMS-1:0][2:0][KEEP-1:0] kept;
  logic [NUM_CAMS*3*KEEP-1:0]         slots [8];
  logic [2:0]                         write_slot;

  always_comb
    for (int c = 0; c < NUM_CAMS; c++)
      for (int k = 0; k < 3; k++)
        kept[c][k] = coords[c][k][47 -: KEEP];

  always_ff @(posedge clk)
    if (emit) slots[write_slot] <= kept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    write_slot <= '0;
    else if (emit) write_slot <= write_slot + 3'd1;

  // pre-select stage 1: high parts
  logic [4:1]                       valid;
  logic [NUM_CAMS-1:0][23:0]        xh_1, yh_1, zh_1;
  logic [2:0]                       slot_1;
  logic [8:0]                       col_1;
  logic [10:0]                      line_1;

  always_ff @(posedge clk)
    if (advance) begin
      for (int c = 0; c < NUM_CAMS; c++) begin
        xh_1[c] <= coords[c][0][47:24];
        yh_1[c] <= coords[c][1][47:24];
        zh_1[c] <= coords[c][2][47:24];
      end
      slot_1 <= write_slot;
      col_1  <= col;
      line_1 <= {strip, line_in_strip};
    end

  // stage 2: 8*(|h| - 1) - M as the left side of 8*(|h| - 1) <= Zh*M + M,
  // and Zh*M in two parts, the low 18 bits of Zh on a multiplier
  logic [NUM_CAMS-1:0][27:0] x_side_2, y_side_2, x_side_3, y_side_3;
  logic [NUM_CAMS-1:0]       z_ok_2, z_ok_4;
  logic [NUM_CAMS-1:0][23:0] low_2;
  logic [NUM_CAMS-1:0][7:0]  pair_a_2, pair_b_2;
  logic [NUM_CAMS-1:0][5:0]  top_2;

  function automatic logic [27:0] left_side(logic [23:0] high, logic [5:0] m, logic [6:0] m8);
    return {1'b0, high ^ {24{high[23]}}, 3'b0} - 28'(high[23] ? 7'(m) : m8);
  endfunction

  // The five bits of Zh above 2**18 stay out of the multipliers. Their
  // product with M is summed as gated shifts, in pairs here and in two adder
  // levels in the next stage.
  function automatic logic [7:0] pair(logic [1:0] bits, logic [5:0] m);
    return (bits[0] ? 8'(m) : 8'd0) + (bits[1] ? 8'(m) << 1 : 8'd0);
  endfunction

  always_ff @(posedge clk)
    if (advance)
      for (int c = 0; c < NUM_CAMS; c++) begin
        x_side_2[c] <= left_side(xh_1[c], slope[c], slope_eight[c]);
        y_side_2[c] <= left_side(yh_1[c], slope[c], slope_eight[c]);
        z_ok_2[c]   <= !zh_1[c][23] && zh_1[c] != 0 && enable[c];
        low_2[c]    <= zh_1[c][17:0] * slope[c];
        pair_a_2[c] <= pair(zh_1[c][19:18], slope[c]);
        pair_b_2[c] <= pair(zh_1[c][21:20], slope[c]);
        top_2[c]    <= zh_1[c][22] ? slope[c] : 6'd0;
      end

  // stage 3: Zh*M (Zh below 2**23 wherever z_ok is set)
  logic [NUM_CAMS-1:0][28:0] limit_3;

  always_ff @(posedge clk)
    if (advance)
      for (int c = 0; c < NUM_CAMS; c++) begin
        limit_3[c]  <= {(11'(low_2[c][23:18]) + 11'(pair_a_2[c])) +
                        ((11'(pair_b_2[c]) << 2) + (11'(top_2[c]) << 4)), low_2[c][17:0]};
        x_side_3[c] <= x_side_2[c];
        y_side_3[c] <= y_side_2[c];
      end

  front_delay #(.WIDTH(NUM_CAMS), .DEPTH(2)) z_delay (
    .clk, .en(advance), .d(z_ok_2), .q(z_ok_4)
  );

  // stage 4: compare
  logic [NUM_CAMS-1:0] pass_4;
  logic [2:0]          slot_4;
  logic [8:0]          col_4;
  logic [10:0]         line_4;

  always_ff @(posedge clk)
    if (advance)
      for (int c = 0; c < NUM_CAMS; c++)
        pass_4[c] <= $signed(30'($signed(x_side_3[c]))) <= $signed({1'b0, limit_3[c]}) &&
                     $signed(30'($signed(y_side_3[c]))) <= $signed({1'b0, limit_3[c]});

  front_delay #(.WIDTH(23), .DEPTH(3)) pixel_delay (
    .clk, .en(advance), .d({slot_1, col_1, line_1}), .q({slot_4, col_4, line_4})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        valid <= '0;
    else if (flush)    valid <= '0;
    else if (advance)  valid <= {valid[3:1], emit};

  // issue
  logic                issue_valid;
  logic                issue_started;
  logic [NUM_CAMS-1:0] issue_mask;
  logic [2:0]          issue_slot;
  logic [8:0]          issue_col;
  logic [10:0]         issue_line;
  logic                issue_none;
  logic                issue_last;
  logic [1:0]          issue_cam;
  logic [NUM_CAMS-1:0] issue_lowest;
  logic [NUM_CAMS-1:0][2:0][KEEP-1:0] issue_coords;

  always_comb begin
    issue_cam = '0;
    for (int c = NUM_CAMS - 1; c >= 0; c--)
      if (issue_mask[c]) issue_cam = 2'(c);
  end

  assign issue_lowest = NUM_CAMS'(1) << issue_cam;
  assign issue_none   = issue_mask == 0;
  assign advance      = !issue_valid || (out_ready && issue_last);
  assign issue_coords = slots[issue_slot];

  logic fire, keep, load;

  function automatic logic single(logic [NUM_CAMS-1:0] mask);
    case (mask)
      4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000: return 1'b1;
      default:                                      return 1'b0;
    endcase
  endfunction

  // On a flush, a pixel whose first sample has gone out is finished so that
  // project and blend never see a pixel without its last sample.
  assign fire = issue_valid && out_ready;
  assign keep = issue_valid && (issue_started || fire) && !(fire && issue_last);
  assign load = advance && !flush;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_started <= 1'b0;
    end else if (flush) begin
      issue_valid   <= keep;
      issue_started <= keep;
    end else if (load) begin
      issue_valid   <= valid[4];
      issue_started <= 1'b0;
    end else if (fire) begin
      issue_started <= 1'b1;
    end

  always_ff @(posedge clk)
    if (load) begin
      issue_mask <= pass_4 & z_ok_4;
      issue_last <= single(pass_4 & z_ok_4);
      issue_slot <= slot_4;
      issue_col  <= col_4;
      issue_line <= line_4;
    end else if (fire) begin
      issue_mask <= issue_mask & ~issue_lowest;
      issue_last <= single(issue_mask & ~issue_lowest);
    end

  assign out_valid = issue_valid;

  always_comb begin
    out_sample       = '0;
    out_sample.cam   = issue_cam;
    out_sample.first = !issue_started;
    out_sample.last  = issue_last;
    out_sample.none  = issue_none;
    out_sample.col   = issue_col;
    out_sample.line  = issue_line;
    out_sample.x     = {issue_coords[issue_cam][0], 7'b0};
    out_sample.y     = {issue_coords[issue_cam][1], 7'b0};
    out_sample.z     = {issue_coords[issue_cam][2], 7'b0};
  end

  assign busy = state != IDLE || valid != 0 || issue_valid;

endmodule
