// Ray generator of one lane
//
// Every camera coordinate of every plane, and with two planes the selector,
// is stepped exactly, so each value equals C + xl*A + y*B modulo 2**48. The
// two cameras of a pair take turns on one adder, each adding its own
// increment from a distributed RAM that holds all five steps of both, so a
// pixel takes two cycles. One pre-select unit per camera pair works on the
// same halves while the coordinates wait in a slot memory, and the issue
// stage sends one sample per passing camera.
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

  output logic        busy,
  output logic        report_hold
);

  // With one plane there is no selector, and every pixel uses plane 0.
  localparam int UNITS    = NUM_CAMS / 2;
  localparam int PAIRS    = UNITS * PLANES * 3;
  localparam int STEPPERS = PAIRS + (PLANES > 1 ? 1 : 0);
  localparam int SELECTOR = PAIRS;
  localparam int COORDS   = NUM_CAMS * 3 * PLANES;
  localparam int VALUES   = COORDS + (PLANES > 1 ? 1 : 0);
  localparam int LAST     = VALUES - 1;

  // project never reads the low 7 bits, because Z >= 2**24 gives sh >= 7
  localparam int KEEP = 41;

  // step memory entries, at kind*2 + half
  localparam logic [2:0] LINE   = 3'd0;  // B
  localparam logic [2:0] COLUMN = 3'd1;  // A - 7B
  localparam logic [2:0] STRIP  = 3'd2;  // B - (L-1)A
  localparam logic [2:0] SEED   = 3'd3;  // C
  localparam logic [2:0] EIGHT  = 3'd4;  // 8B

  typedef enum logic [2:0] {IDLE, SETUP, CLEAR, APPLY, WAIT, RUN} state_t;

  // loaded constants
  (* no_rw_check *) logic [47:0] store [256];
  logic [47:0] store_q;
  logic [7:0]  store_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        selector_write;  // zero with one plane
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  slope_load [NUM_CAMS];
  logic [3:0]  enable_load;
  logic [8:0]  width_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] lines_load;  // a multiple of 8
  /* verilator lint_on UNUSEDSIGNAL */

  // The constant bus reaches the store through one more register stage,
  // because the lane register that drives it also feeds project and the
  // lane constants. A write lands one cycle later than the bus, which is
  // still before start (frame_setup leaves three cycles), and the copy check
  // below stops the simulation on any store write during the setup.
  logic        store_we;
  logic [7:0]  store_write_addr;
  logic [47:0] store_write_data;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) store_we <= 1'b0;
    else        store_we <= const_we;

  (* keep *)
  always_ff @(posedge clk) begin
    store_write_addr <= const_addr;
    store_write_data <= const_data;
  end

  always_ff @(posedge clk) begin
    if (store_we) store[store_write_addr] <= store_write_data;
    store_q <= store[store_addr];
  end

  // With two planes the setup also writes the five selector steps into a
  // distributed RAM, where the selector reads them while the lane runs. It
  // is read at kind, a register, so no walk logic reaches a block RAM
  // address.
  logic [47:0] setup_sum;
  logic [3:0]  table_address;
  logic [47:0] selector_step;

  always_ff @(posedge clk)
    if (const_we) begin
      if (const_addr[7:2] == 6'(LC_SLOPE >> 2)) slope_load[const_addr[1:0]] <= const_data[5:0];
      if (const_addr == 8'(LC_ENABLE))     enable_load <= const_data[3:0];
      if (const_addr == 8'(LC_LANE_WIDTH)) width_load  <= const_data[8:0];
      if (const_addr == 8'(LC_V_ACTIVE))   lines_load  <= const_data[10:0];
    end

  // frame copies, taken at start
  logic [5:0] slope [NUM_CAMS];
  logic [3:0] enable;
  logic [8:0] last_col;
  logic [7:0] strips;
  logic [7:0] last_strip;

  always_ff @(posedge clk)
    if (start) begin
      slope      <= slope_load;
      enable     <= enable_load;
      last_col   <= width_load - 9'd1;
      strips     <= lines_load[10:3];
      last_strip <= lines_load[10:3] - 8'd1;
    end

  // control state
  state_t      state, state_next;
  logic [7:0]  strip, strip_next;
  logic [7:0]  target, target_next;
  logic [7:0]  apply_count, apply_count_next;
  logic [2:0]  kind, kind_next;
  logic        phase, phase_next;
  logic [8:0]  col, col_next;
  logic [2:0]  line_in_strip, line_in_strip_next;
  logic        line_last, line_last_next;
  logic        col_last, col_last_next;
  logic        col_penultimate;
  logic        col_step;
  logic        strip_fresh_next;
  logic        front_advance;
  logic        advance;
  logic        emit;
  logic        flush;
  logic        drop;
  logic        may_start;
  logic        watch_drop;
  logic        report_hold_next;

  // issue registers read ahead of the issue stage
  logic        issue_valid, issue_valid_next;
  logic        issue_last, issue_last_next;
  logic [2:0]  issue_slot;
  logic [2:0]  slot_4;

  // The strip tests are registered and ignored for one cycle after the strip
  // changes, to keep the compare out of the emit path. A strip that should
  // have been dropped then emits one pixel at most, which the flush removes
  // long before it reaches the issue stage.
  logic drop_q, drop_q_next, may_start_q, strip_fresh;

  // A strip on display is dropped too, because the display has already
  // chosen fill for it. Strip 0 is the exception: its message comes at the
  // frame event, before it is shown, so it is dropped only at n = 1.
  assign drop_q_next = need_known && need_strip != '0 && need_strip >= strip;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drop_q      <= 1'b0;
      may_start_q <= 1'b0;
    end else begin
      drop_q      <= drop_q_next;
      may_start_q <= need_known ? ({1'b0, strip} <= {1'b0, need_strip} + 9'd2) : (strip <= 8'd1);
    end

  // A drop seeks to n + 2, whose slot held strip n - 1, or to the last strip
  // when n + 2 is past it. The lane stops only when n is the last strip.
  // These are registered off need_strip in step with drop_q.
  logic [8:0] seek_sum;
  logic [7:0] seek_target;
  logic       seek_stop, seek_skips;

  assign seek_sum = {1'b0, need_strip} + 9'd2;

  always_ff @(posedge clk) begin
    seek_stop   <= need_strip >= last_strip;
    seek_skips  <= seek_sum <= {1'b0, last_strip};
    seek_target <= seek_sum <= {1'b0, last_strip} ? seek_sum[7:0] : last_strip;
  end

  // A seek that skips strip t - 1 holds back every done report until the
  // need of t - 1 has come. The display chooses fill for t - 1 before it
  // sends that message, and t - 1's slot still holds strip t - 3.
  logic hold_release;

  assign hold_release = need_known && {1'b0, need_strip} + 9'd1 >= {1'b0, target};

  // Drops are watched while a strip runs and while the next one waits. A
  // seek ignores them until it lands.
  assign watch_drop = state == RUN || state == WAIT;
  assign drop       = drop_q && !strip_fresh;
  assign may_start  = may_start_q && !strip_fresh;
  assign emit       = state == RUN && front_advance && !drop;
  assign flush      = start || (watch_drop && drop);

  // setup sequencer
  logic [4:0]  setup_value;
  logic [1:0]  setup_cam;
  logic        setup_plane;
  logic [1:0]  setup_axis;
  logic [4:0]  setup_step, setup_step_next;
  logic        setup_done;
  logic        setup_selector;
  logic [1:0]  setup_group;
  logic [4:0]  setup_stepper;
  logic [1:0]  operand_index;
  logic        table_we;
  logic [2:0]  table_kind;
  logic        selector_clear, selector_add;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] setup_next;  // the selector sign, with two planes
  /* verilator lint_on UNUSEDSIGNAL */

  assign setup_selector  = PLANES > 1 && setup_value == 5'(COORDS);
  assign setup_done      = setup_value == 5'(LAST) && setup_step == 5'd20;
  assign setup_group     = PLANES > 1 ? {setup_cam[1], setup_plane} : {1'b0, setup_cam[1]};
  assign setup_stepper   = setup_selector ? 5'(SELECTOR) :
                           5'({setup_group, 1'b0}) + 5'(setup_group) + 5'(setup_axis);
  assign setup_step_next = start || state != SETUP || setup_step == 5'd20 ? 5'd0 : setup_step + 5'd1;

  // A, B or C at 0, 3 and 6 from the value. The offset stays below 16, so
  // it needs no adder into the camera and plane bits.
  logic [3:0] setup_offset;

  always_comb begin
    setup_offset = 4'(setup_axis) + (operand_index == 2'd2 ? 4'd6 : operand_index == 2'd1 ? 4'd3 : 4'd0);
    if (setup_selector)
      store_addr = 8'(LC_SEL_A) | 8'(operand_index);
    else
      store_addr = {1'b0, setup_cam, setup_plane, setup_offset};
  end

  // selector steps
  if (PLANES > 1) begin : g_selector_steps
    logic [47:0] steps [8];

    always_ff @(posedge clk)
      if (selector_write) steps[table_address[3:1]] <= setup_sum;

    assign selector_step = steps[kind];
  end else begin : g_no_selector_steps
    assign selector_step = '0;
  end

  ray_setup #(.SELECTOR(PLANES > 1)) setup (
    .clk, .running(state == SETUP), .next_running(state_next == SETUP),
    .step(setup_step), .step_next(setup_step_next), .last_col, .store_q, .selector_step,
    .clear(selector_clear), .add(selector_add),
    .sum(setup_sum), .next(setup_next), .operand_index, .table_we, .table_kind
  );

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
    end else if (setup_step != 5'd20) begin
      setup_step <= setup_step_next;
    end else begin
      setup_step  <= setup_step_next;
      setup_value <= setup_value + 5'd1;
      setup_axis  <= (setup_axis == 2'd2) ? 2'd0 : setup_axis + 2'd1;
      if (setup_axis == 2'd2) begin
        if (PLANES > 1) setup_plane <= !setup_plane;
        if (PLANES == 1 || setup_plane) setup_cam <= setup_cam + 2'd1;
      end
    end

  // The step memory writes are registered to keep the decode off them, so
  // each lands in the cycle after its sum is formed, while setup_sum still
  // holds it.
  logic [STEPPERS-1:0] table_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) table_write <= '0;
    else
      for (int s = 0; s < STEPPERS; s++)
        table_write[s] <= table_we && setup_stepper == 5'(s);

  always_ff @(posedge clk) table_address <= {table_kind, !setup_selector && setup_cam[0]};

  // step controls
  // Every group of up to three steppers has its own copies of the step
  // controls, loaded from the same next-state logic so that all copies agree
  // in every cycle. One flop for all steppers would drive about 1,300 pins,
  // and one per value gave the placer more control sets than it could
  // legalise. The keep attribute stops synthesis from merging the copies.
  localparam int SHARE  = 3;
  localparam int GROUPS = (STEPPERS + SHARE - 1) / SHARE;

  logic [GROUPS-1:0] clear_copy, apply_copy, step_copy;
  logic [GROUPS-1:0] value_valid, value_last, value_blocked;
  logic [GROUPS-1:0][3:0] address_copy;
  logic [GROUPS-1:0] rotate;
  logic              step_next;
  logic              blocked_next;

  assign step_next = state_next == RUN && !(drop_q_next && !strip_fresh_next);

  for (genvar g = 0; g < GROUPS; g++) begin : g_step_copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        clear_copy[g]    <= 1'b0;
        apply_copy[g]    <= 1'b0;
        step_copy[g]     <= 1'b0;
        value_valid[g]   <= 1'b0;
        value_blocked[g] <= 1'b0;
      end else begin
        clear_copy[g]    <= state_next == CLEAR;
        apply_copy[g]    <= state_next == APPLY;
        step_copy[g]     <= step_next;
        value_valid[g]   <= issue_valid_next;
        value_blocked[g] <= blocked_next;
      end

    (* keep *)
    always_ff @(posedge clk) begin
      value_last[g]   <= issue_last_next;
      address_copy[g] <= {kind_next, phase_next};
    end

    // a setup step, or a half pixel that stage 4 can pass on
    assign rotate[g] = apply_copy[g] || (step_copy[g] &&
                       (!value_blocked[g] || !value_valid[g] || (out_ready && value_last[g])));
  end

  // steppers
  // The values of a pair sit in current and waiting. Each rotation adds the
  // increment of the value in current and swaps the two, so after two
  // rotations both have taken one step and current holds the value of the
  // camera that the phase names.
  logic [47:0] current [PAIRS];

  for (genvar s = 0; s < PAIRS; s++) begin : g_pair
    localparam int G = s / SHARE;

    logic [47:0] steps [16];
    logic [47:0] waiting, sum;

    always_ff @(posedge clk)
      if (table_write[s]) steps[table_address] <= setup_sum;

    assign sum = current[s] + steps[address_copy[G]];

    always_ff @(posedge clk)
      if (clear_copy[G]) begin
        current[s] <= '0;
        waiting    <= '0;
      end else if (rotate[G]) begin
        current[s] <= waiting;
        waiting    <= sum;
      end
  end

  // The selector steps once a pixel, on the second half, and its sign picks
  // the plane. Each coordinate of each unit has its own copy of that sign.
  logic [UNITS*3-1:0] plane;

  if (PLANES > 1) begin : g_selector
    localparam int G = SELECTOR / SHARE;

    assign selector_write = table_write[SELECTOR];
    assign selector_clear = clear_copy[G];
    assign selector_add   = rotate[G] && address_copy[G][0];

    for (genvar p = 0; p < UNITS * 3; p++) begin : g_plane_copies
      (* keep *)
      always_ff @(posedge clk)
        if (selector_clear)    plane[p] <= 1'b0;
        else if (selector_add) plane[p] <= setup_next[47];
    end
  end else begin : g_one_plane
    assign selector_write = 1'b0;
    assign selector_clear = 1'b0;
    assign selector_add   = 1'b0;
    assign plane          = '0;
  end

  // coordinates of the current half, unit u holding cameras 2u and 2u+1
  logic [UNITS-1:0][2:0][47:0] coords;

  always_comb
    for (int u = 0; u < UNITS; u++)
      for (int k = 0; k < 3; k++)
        coords[u][k] = plane[u*3 + k] && PLANES > 1 ? current[(u*PLANES + PLANES - 1)*3 + k] :
                                                     current[u*PLANES*3 + k];

  // walk
  logic line_ends, col_ends, rotate_now;

  assign line_ends  = line_in_strip == 3'd6;
  assign col_ends   = line_last ? col_penultimate : col_last;
  assign rotate_now = state == APPLY || emit;
  assign phase_next = state == CLEAR ? 1'b0 : phase ^ rotate_now;

  // A seek to strip t clears the values, adds the seed once and then the
  // eight-line step t times. The last pixel of a strip steps straight into
  // the next strip.
  always_comb begin
    state_next         = state;
    strip_next         = strip;
    target_next        = target;
    apply_count_next   = apply_count;
    kind_next          = kind;
    col_next           = col;
    line_in_strip_next = line_in_strip;
    line_last_next     = line_last;
    col_last_next      = col_last;
    strip_fresh_next   = strip_fresh;
    col_step           = 1'b0;
    report_hold_next   = report_hold && !hold_release;

    if (start) begin
      state_next       = SETUP;
      target_next      = '0;
      report_hold_next = 1'b0;
    end else begin
      strip_fresh_next = 1'b0;

      case (state)
        SETUP:
          if (setup_done) state_next = CLEAR;
        CLEAR: begin
          state_next       = APPLY;
          kind_next        = SEED;
          apply_count_next = 8'd1;
        end
        APPLY:
          if (phase) begin
            apply_count_next = apply_count - 8'd1;
            if (apply_count == 8'd1) begin
              if (kind == SEED && target != 0) begin
                kind_next        = EIGHT;
                apply_count_next = target;
              end else begin
                state_next       = WAIT;
                strip_next       = target;
                strip_fresh_next = 1'b1;
              end
            end
          end
        WAIT:
          if (strip >= strips) state_next = IDLE;
          else if (drop) begin
            target_next      = seek_target;
            state_next       = seek_stop ? IDLE : CLEAR;
            report_hold_next = !seek_stop && seek_skips;
          end else if (may_start) begin
            state_next         = RUN;
            col_next           = '0;
            line_in_strip_next = '0;
            line_last_next     = 1'b0;
            col_last_next      = last_col == 0;
            kind_next          = LINE;
          end
        RUN:
          if (drop) begin
            target_next      = seek_target;
            state_next       = seek_stop ? IDLE : CLEAR;
            report_hold_next = !seek_stop && seek_skips;
          end else if (emit && phase) begin
            line_in_strip_next = line_in_strip + 3'd1;
            line_last_next     = line_ends;
            col_last_next      = col_ends;
            kind_next          = !line_ends ? LINE : col_ends ? STRIP : COLUMN;
            if (line_last) begin
              col_next = col + 9'd1;
              col_step = 1'b1;
              if (col_last) begin
                strip_next       = strip + 8'd1;
                strip_fresh_next = 1'b1;
                state_next       = WAIT;
              end
            end
          end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      strip         <= '0;
      target        <= '0;
      apply_count   <= '0;
      kind          <= LINE;
      phase         <= 1'b0;
      col           <= '0;
      line_in_strip <= '0;
      line_last     <= 1'b0;
      col_last      <= 1'b0;
      strip_fresh   <= 1'b0;
      report_hold   <= 1'b0;
    end else begin
      state         <= state_next;
      strip         <= strip_next;
      target        <= target_next;
      apply_count   <= apply_count_next;
      kind          <= kind_next;
      phase         <= phase_next;
      col           <= col_next;
      line_in_strip <= line_in_strip_next;
      line_last     <= line_last_next;
      col_last      <= col_last_next;
      strip_fresh   <= strip_fresh_next;
      report_hold   <= report_hold_next;
    end

  // The next column is the last, registered because kind_next reaches the
  // store address and the compare would sit in that path.
  always_ff @(posedge clk)
    if (state == WAIT)  col_penultimate <= last_col == 9'd1;
    else if (col_step) col_penultimate <= col + 9'd2 == last_col;

  // Coordinates wait in a slot memory, indexed by the half and a slot number
  // that travels with the pixel. At most five pixels are between emit and
  // the end of issue, so a slot is never rewritten while it is still read.
  logic [2:0] write_slot, write_slot_next;

  assign write_slot_next = emit && phase ? write_slot + 3'd1 : write_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_slot <= '0;
    else        write_slot <= write_slot_next;

  // issue copies, one for each pre-select unit and its slot memories and one
  // for the rest
  localparam int PIPE_GROUPS = UNITS + 1;
  localparam int PIPE_REST   = UNITS;

  logic [PIPE_GROUPS-1:0] pipe_valid, pipe_last, pipe_blocked, pipe_advance, pipe_phase;
  logic [2:0]             pipe_write_slot [PIPE_GROUPS];

  for (genvar g = 0; g < PIPE_GROUPS; g++) begin : g_pipe_copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pipe_valid[g]      <= 1'b0;
        pipe_blocked[g]    <= 1'b0;
        pipe_phase[g]      <= 1'b0;
        pipe_write_slot[g] <= '0;
      end else begin
        pipe_valid[g]      <= issue_valid_next;
        pipe_blocked[g]    <= blocked_next;
        pipe_phase[g]      <= phase_next;
        pipe_write_slot[g] <= write_slot_next;
      end

    (* keep *)
    always_ff @(posedge clk) pipe_last[g] <= issue_last_next;

    assign pipe_advance[g] = !pipe_blocked[g] || !pipe_valid[g] || (out_ready && pipe_last[g]);
  end

  // Each coordinate half of each unit has its own slot memory. It is written
  // on every pipeline advance, not only on emit, to keep the walk state off
  // its write enables. A write that is not an emit goes to the slot of the
  // next pixel, which no pixel in flight uses, and the emit of that pixel
  // writes it again (checked below).
  localparam int HALF = KEEP / 2;

  logic [UNITS-1:0][2:0][KEEP-1:0] kept;

  always_comb
    for (int u = 0; u < UNITS; u++)
      for (int k = 0; k < 3; k++)
        kept[u][k] = coords[u][k][47 -: KEEP];

  // pre-select stage 1: high parts, with the camera constants of the half
  logic [4:1]                       valid;
  logic [4:1]                       odd;
  logic [UNITS-1:0][23:0]           xh_1, yh_1, zh_1;
  logic [UNITS-1:0][5:0]            slope_1;
  logic [UNITS-1:0]                 enable_1;
  logic [2:0]                       slot_1;
  logic [8:0]                       col_1;
  logic [10:0]                      line_1;

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (pipe_advance[u]) begin
        xh_1[u]     <= coords[u][0][47:24];
        yh_1[u]     <= coords[u][1][47:24];
        zh_1[u]     <= coords[u][2][47:24];
        slope_1[u]  <= slope[u*2 + int'(pipe_phase[u])];
        enable_1[u] <= enable[u*2 + int'(pipe_phase[u])];
      end
    end
    if (pipe_advance[PIPE_REST]) begin
      slot_1 <= write_slot;
      col_1  <= col;
      line_1 <= {strip, line_in_strip};
    end
  end

  // stage 2: Zh*M in two parts, split at bit 18, each on a multiplier
  logic [UNITS-1:0][23:0] xh_2, yh_2, xh_3, yh_3;
  logic [UNITS-1:0]       z_ok_2, z_ok_4;
  logic [UNITS-1:0][23:0] low_2;
  logic [UNITS-1:0][10:0] high_2;
  logic [UNITS-1:0][6:0]  slope_eight_2;

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++) begin
      if (pipe_advance[u]) begin
        xh_2[u]          <= xh_1[u];
        yh_2[u]          <= yh_1[u];
        z_ok_2[u]        <= !zh_1[u][23] && zh_1[u] != 0 && enable_1[u];
        low_2[u]         <= zh_1[u][17:0] * slope_1[u];
        high_2[u]        <= zh_1[u][22:18] * slope_1[u];
        slope_eight_2[u] <= 7'(slope_1[u]) + 7'd8;
      end
    end

  // stage 3: R = Zh*M + M + 8 (Zh below 2**23 wherever z_ok is set)
  // |h| <= lim + 1 is 8*(|h| - 1) <= Zh*M + M, which for integers is
  // |h| <= R/8, so both signs compare against one bound R >> 3.
  logic [UNITS-1:0][29:0] bound_3;

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++) begin
      if (pipe_advance[u]) begin
        bound_3[u] <= 30'(low_2[u]) + {1'b0, high_2[u], 11'b0, slope_eight_2[u]};
        xh_3[u]    <= xh_2[u];
        yh_3[u]    <= yh_2[u];
      end
    end

  front_delay #(.WIDTH(UNITS), .DEPTH(2)) z_delay (
    .clk, .en(pipe_advance[PIPE_REST]), .d(z_ok_2), .q(z_ok_4)
  );

  // stage 4: compare
  logic [UNITS-1:0] pass_4;
  logic [8:0]       col_4;
  logic [10:0]      line_4;

  function automatic logic in_bound(logic [23:0] high, logic [26:0] bound);
    logic signed [28:0] value, limit;
    value = 29'($signed(high));
    limit = $signed({2'b0, bound});
    return value <= limit && value + limit >= 0;
  endfunction

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++)
      if (pipe_advance[u])
        pass_4[u] <= in_bound(xh_3[u], bound_3[u][29:3]) && in_bound(yh_3[u], bound_3[u][29:3]);

  front_delay #(.WIDTH(23), .DEPTH(3)) pixel_delay (
    .clk, .en(pipe_advance[PIPE_REST]), .d({slot_1, col_1, line_1}), .q({slot_4, col_4, line_4})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      odd   <= '0;
    end else if (pipe_advance[PIPE_REST]) begin
      valid <= flush ? '0 : {valid[3:1], emit};
      odd   <= {odd[3:1], phase};
    end else if (flush) begin
      valid <= '0;
    end

  // The first half of a pixel waits here while its second half is in stage 4.
  logic [UNITS-1:0]    even_pass;
  logic [NUM_CAMS-1:0] pixel_mask;
  logic                pixel_valid;

  always_ff @(posedge clk)
    if (pipe_advance[PIPE_REST] && !odd[4]) even_pass <= pass_4 & z_ok_4;

  always_comb
    for (int u = 0; u < UNITS; u++) begin
      pixel_mask[u*2]     = even_pass[u];
      pixel_mask[u*2 + 1] = pass_4[u] && z_ok_4[u];
    end

  assign pixel_valid   = valid[4] && odd[4];
  assign front_advance = !pixel_valid || advance;

  // stage 4 holds a second half after this cycle
  always_comb begin
    logic valid_4_next, odd_4_next;
    valid_4_next = flush ? 1'b0 : front_advance ? valid[3] : valid[4];
    odd_4_next   = front_advance ? odd[3] : odd[4];
    blocked_next = valid_4_next && odd_4_next;
  end

  // issue
  // The sample leaves from registers, because project may be placed apart.
  // The camera and coordinates of the next sample are read one cycle ahead,
  // from stage 4 when the next sample opens a pixel and from the held slot
  // otherwise, and both choices depend on registers only.
  logic                issue_started;
  logic                issue_first;
  logic [NUM_CAMS-1:0] issue_mask;
  logic [8:0]          issue_col;
  logic [10:0]         issue_line;
  logic                issue_none;
  logic [1:0]          issue_cam;
  logic [NUM_CAMS-1:0] issue_lowest;
  logic [2:0][KEEP-1:0] issue_coords;

  logic                next_from_pipe;
  logic [NUM_CAMS-1:0] next_mask;
  logic [1:0]          next_cam;

  assign issue_lowest   = NUM_CAMS'(1) << issue_cam;
  assign advance        = !issue_valid || (out_ready && issue_last);
  assign next_from_pipe = !issue_valid || issue_last;
  assign next_mask      = next_from_pipe ? pixel_mask : issue_mask & ~issue_lowest;

  function automatic logic [1:0] lowest(logic [NUM_CAMS-1:0] mask);
    logic [1:0] cam;
    cam = '0;
    for (int c = NUM_CAMS - 1; c >= 0; c--)
      if (mask[c]) cam = 2'(c);
    return cam;
  endfunction

  assign next_cam = lowest(next_mask);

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

  assign issue_valid_next = flush ? keep : load ? pixel_valid : issue_valid;
  assign issue_last_next  = load ? single(pixel_mask) :
                            fire ? single(issue_mask & ~issue_lowest) : issue_last;

  // issue_first is kept as a register of its own, not as !issue_started.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_started <= 1'b0;
      issue_first   <= 1'b1;
    end else begin
      issue_valid <= issue_valid_next;
      if (flush) begin
        issue_started <= keep;
        issue_first   <= !keep;
      end else if (load) begin
        issue_started <= 1'b0;
        issue_first   <= 1'b1;
      end else if (fire) begin
        issue_started <= 1'b1;
        issue_first   <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    issue_last <= issue_last_next;
    if (load) begin
      issue_mask <= pixel_mask;
      issue_slot <= slot_4;
      issue_col  <= col_4;
      issue_line <= line_4;
    end else if (fire) begin
      issue_mask <= issue_mask & ~issue_lowest;
    end
  end

  // A load always takes the stage 4 side and a fire without a load the held
  // side, so these follow the lowest camera of issue_mask.
  always_ff @(posedge clk)
    if (load || fire) begin
      issue_cam  <= next_cam;
      issue_none <= next_mask == 0;
    end

  // slot memories and the issue coordinates
  // Each half coordinate repeats the camera choice and the enable above from
  // its own issue copies, to split the select loads six ways. Its memories
  // are written with the half of the unit's camera that the phase names and
  // read at the half of the chosen camera.
  for (genvar k = 0; k < 3; k++) begin : g_issue_coord
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int LOW  = h * HALF;
      localparam int HIGH = h == 0 ? HALF - 1 : KEEP - 1;

      logic                copy_valid, copy_last, change, from_pipe;
      logic [1:0]          cam;
      logic [2:0]          slot;
      logic [HIGH:LOW]     read [UNITS];

      (* keep *)
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) copy_valid <= 1'b0;
        else        copy_valid <= issue_valid_next;

      (* keep *)
      always_ff @(posedge clk) copy_last <= issue_last_next;

      assign from_pipe = !copy_valid || copy_last;
      assign cam       = lowest(from_pipe ? pixel_mask : issue_mask & ~issue_lowest);
      assign slot      = from_pipe ? slot_4 : issue_slot;
      assign change    = ((!copy_valid || (out_ready && copy_last)) && !flush) || (copy_valid && out_ready);

      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        logic [HIGH:LOW] memory [16];

        always_ff @(posedge clk)
          if (pipe_advance[u])
            memory[{pipe_phase[u], pipe_write_slot[u]}] <= kept[u][k][HIGH:LOW];

        assign read[u] = memory[{cam[0], slot}];
      end

      always_ff @(posedge clk)
        if (change) issue_coords[k][HIGH:LOW] <= read[cam[1]];
    end
  end

  assign out_valid = issue_valid;

  always_comb begin
    out_sample       = '0;
    out_sample.cam   = issue_cam;
    out_sample.first = issue_first;
    out_sample.last  = issue_last;
    out_sample.none  = issue_none;
    out_sample.col   = issue_col;
    out_sample.line  = issue_line;
    out_sample.x     = {issue_coords[0], 7'b0};
    out_sample.y     = {issue_coords[1], 7'b0};
    out_sample.z     = {issue_coords[2], 7'b0};
  end

  assign busy = state != IDLE || valid != 0 || issue_valid;

`ifdef VERILATOR
  // copy check
  // The copies above carry keep and must never differ from the flops they
  // stand for. The check is armed by the first reset. Copies without a reset
  // that load every cycle have been loaded by then. The plane copies load
  // only at a clear or a selector step, so they are compared once one of
  // those has loaded them all, which a reset does not undo.
  logic copy_check_armed;
  logic planes_loaded;
  logic blocked;

  initial copy_check_armed = 1'b0;
  initial planes_loaded = 1'b0;

  always_ff @(posedge clk)
    if (selector_clear || selector_add) planes_loaded <= 1'b1;

  assign blocked = valid[4] && odd[4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) copy_check_armed <= 1'b1;
    else begin
      if (copy_check_armed && (
          clear_copy != {GROUPS{state == CLEAR}} || apply_copy != {GROUPS{state == APPLY}} ||
          step_copy != {GROUPS{step_copy[0]}} || value_valid != {GROUPS{issue_valid}} ||
          value_last != {GROUPS{issue_last}} || value_blocked != {GROUPS{blocked}} ||
          pipe_valid != {PIPE_GROUPS{issue_valid}} || pipe_last != {PIPE_GROUPS{issue_last}} ||
          pipe_blocked != {PIPE_GROUPS{blocked}} || pipe_phase != {PIPE_GROUPS{phase}}))
        $fatal(1, "ray_gen: step or issue copies disagree");
      for (int g = 0; g < GROUPS; g++)
        if (copy_check_armed && address_copy[g] != {kind, phase})
          $fatal(1, "ray_gen: step address copy %0d disagrees", g);
      for (int g = 0; g < PIPE_GROUPS; g++)
        if (copy_check_armed && pipe_write_slot[g] != write_slot)
          $fatal(1, "ray_gen: slot address copy %0d disagrees", g);
      for (int p = 1; p < UNITS * 3; p++)
        if (copy_check_armed && planes_loaded && plane[p] != plane[0])
          $fatal(1, "ray_gen: plane copy %0d disagrees", p);
      for (int k = 0; k < 3; k++)
        for (int h = 0; h < 2; h++)
          if (copy_check_armed && (issue_copy_valid[k][h] != issue_valid ||
                                   issue_copy_last[k][h] != issue_last))
            $fatal(1, "ray_gen: issue copy %0d.%0d disagrees", k, h);
    end

  // slot check
  // Every slot entry that a valid sample reads was last written by an emit.
  logic [15:0] slot_emitted;
  logic [2:0]  slot_read;

  assign slot_read = next_from_pipe ? slot_4 : issue_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) slot_emitted <= '0;
    else begin
      if (copy_check_armed && issue_valid_next && (load || fire) && !slot_emitted[{next_cam[0], slot_read}])
        $fatal(1, "ray_gen: sample read from slot %0d half %0d, which an emit did not write last",
               slot_read, next_cam[0]);
      if (front_advance) slot_emitted[{phase, write_slot}] <= emit;
    end

  // The constant writes are one cycle behind the bus, and must never reach
  // the store while the setup reads it.
  always_ff @(posedge clk)
    if (copy_check_armed && store_we && state == SETUP)
      $fatal(1, "ray_gen: constant write during the setup");

  logic [2:0][1:0] issue_copy_valid, issue_copy_last;

  for (genvar k = 0; k < 3; k++) begin : g_issue_check
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign issue_copy_valid[k][h] = g_issue_coord[k].g_half[h].copy_valid;
      assign issue_copy_last[k][h]  = g_issue_coord[k].g_half[h].copy_last;
    end
  end
`endif

endmodule

// Setup arithmetic of ray_gen
//
// One adder derives the five steps of a value from its A, B and C, which the
// constant store gives two steps ahead, and table_we marks each step whose
// sum is an entry. Outside the setup the adder steps the selector with the
// step it is given a cycle ahead. tb/unit/front/ray_step_equiv.ys proves the
// schedule.
//
//   step 2       sum = B                    line step
//   steps 3-5    sum = 2 sum                eight-line step 8B
//   steps 6-8    sum = 2 sum - B            -7B
//   step 9       sum = sum + A              column step A - 7B
//   step 10      sum = C                    seed
//   steps 11-19  sum = 2 sum - bit * A      -(L-1)A, bits 8 to 0 of L-1
//   step 20      sum = sum + B              strip step B - (L-1)A
/* verilator lint_off DECLFILENAME */
module ray_setup #(
  parameter int WIDTH    = 48,
  parameter bit SELECTOR = 1'b1
) (
  input  logic             clk,
  input  logic             running,
  input  logic             next_running,
  input  logic [4:0]       step,
  input  logic [4:0]       step_next,
  input  logic [8:0]       last_col,
  input  logic [WIDTH-1:0] store_q,
  input  logic [WIDTH-1:0] selector_step,
  input  logic             clear,
  input  logic             add,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] next,
  output logic [1:0]       operand_index,
  output logic             table_we,
  output logic [2:0]       table_kind
);

  localparam logic [2:0] LINE   = 3'd0;
  localparam logic [2:0] COLUMN = 3'd1;
  localparam logic [2:0] STRIP  = 3'd2;
  localparam logic [2:0] SEED   = 3'd3;
  localparam logic [2:0] EIGHT  = 3'd4;

  typedef enum logic [1:0] {BASE_ZERO, BASE_SUM, BASE_DOUBLE} base_t;

  typedef struct packed {
    base_t base;
    logic  use_operand;
    logic  negate;
  } control_t;

  // the operand of the step after next
  always_comb
    case (step)
      5'd8:                          operand_index = 2'd2;
      5'd0, 5'd4, 5'd5, 5'd6, 5'd18: operand_index = 2'd1;
      default:                       operand_index = 2'd0;
    endcase

  always_comb begin
    table_we   = running;
    table_kind = LINE;
    case (step)
      5'd2:    table_kind = LINE;
      5'd5:    table_kind = EIGHT;
      5'd9:    table_kind = COLUMN;
      5'd10:   table_kind = SEED;
      5'd20:   table_kind = STRIP;
      default: table_we = 1'b0;
    endcase
  end

  function automatic control_t control(logic [4:0] at);
    control_t result;
    result = '{base: BASE_DOUBLE, use_operand: 1'b1, negate: 1'b1};
    case (at)
      5'd2:             result = '{base: BASE_ZERO, use_operand: 1'b1, negate: 1'b0};
      5'd6:             result.base = BASE_ZERO;
      5'd7, 5'd8:       ;
      5'd9, 5'd20:      result = '{base: BASE_SUM, use_operand: 1'b1, negate: 1'b0};
      5'd10:            result = '{base: BASE_ZERO, use_operand: 1'b1, negate: 1'b0};
      5'd11:            result = '{base: BASE_ZERO, use_operand: last_col[8], negate: 1'b1};
      5'd12, 5'd13, 5'd14, 5'd15,
      5'd16, 5'd17, 5'd18, 5'd19:
                        result.use_operand = last_col[4'(5'd19 - at)];
      default:          result = '{base: BASE_DOUBLE, use_operand: 1'b0, negate: 1'b0};
    endcase
    return result;
  endfunction

  // The operand is gated and inverted a step ahead, into a register of its
  // own, because the constant store has no output register and its read
  // alone takes half the cycle.
  // The store output goes straight into a flip-flop, because the store has
  // no output register and its read alone takes half the cycle. Its gate
  // and inversion, and outside the setup the selector step in its place,
  // are applied in front of the adder beside the base select.
  control_t         operand_control;
  base_t            base;
  logic             negate, use_operand, use_selector;
  logic [WIDTH-1:0] operand, selector_operand, addend, base_value;

  assign operand_control = next_running ? control(step_next) :
                           '{base: BASE_SUM, use_operand: 1'b1, negate: 1'b0};

  always_ff @(posedge clk) begin
    base             <= operand_control.base;
    negate           <= operand_control.negate;
    use_operand      <= operand_control.use_operand;
    operand          <= store_q;
    selector_operand <= selector_step;
    use_selector     <= SELECTOR && !next_running;
  end

  assign addend = use_selector ? selector_operand : (use_operand ? operand : '0) ^ {WIDTH{negate}};

  always_comb
    case (base)
      BASE_ZERO: base_value = '0;
      BASE_SUM:  base_value = sum;
      default:   base_value = sum << 1;
    endcase

  assign next = base_value + addend + WIDTH'(negate);

  always_ff @(posedge clk)
    if (clear)                sum <= '0;
    else if (running || add) sum <= next;

endmodule
/* verilator lint_on DECLFILENAME */
