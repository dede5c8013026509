// Brightness matching: pair table, frame update and status
//
// While measurement is open (lane start to the next go) the matching pixels of
// the two bird's-eye lanes are added into one distributed-RAM pair table, one
// read-modify-write a cycle. At go a sequencer with one adder, one restoring
// divider and one multiplier reads the table, forms each pair's count and
// mean difference, moves the gains and clears the table, long before
// frame_setup's program ends. The status then goes to reg_clk as one message a
// register, MATCH_STATUS last. While the sequencer is idle its multiplier
// keeps each camera's white level after its gain up to date, and an event
// whose side reaches the other camera's level is left out.
module match_update
  import svm_pkg::*;
(
  input  logic               clk,
  input  logic               por_n,
  input  logic               rst_n,

  input  logic [7:0]         match_step,
  input  logic [7:0]         clip_high,
  input  logic [15:0]        min_count,
  input  logic [9:0]         gain_min,
  input  logic [9:0]         gain_max,

  input  logic               go_valid,
  input  logic [1:0]         go_mode,
  input  logic               lane_start,
  input  logic [3:0]         cam_valid,

  input  logic               const_we,
  input  logic [3:0]         const_lanes,
  input  logic [7:0]         const_addr,
  input  logic [47:0]        const_data,

  input  logic [1:0]         match_valid,
  input  match_event_t [1:0] match_event,

  output logic [3:0][9:0]    gains,

  output logic               status_send,
  output logic [20:0]        status_data,
  input  logic               status_busy
);

  localparam logic [1:0] MODE_AUTO = 2'd0, MODE_OFF = 2'd1, MODE_MANUAL = 2'd3;
  localparam logic [9:0] GAIN_ONE = 10'd512;
  localparam int PAIRS = 6;

  // pair cameras and the pairs of each camera
  function automatic logic [1:0] pair_low(input logic [2:0] p);
    case (p)
      3'd0, 3'd1, 3'd2: pair_low = 2'd0;
      3'd3, 3'd4:       pair_low = 2'd1;
      default:          pair_low = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] pair_high(input logic [2:0] p);
    case (p)
      3'd0:       pair_high = 2'd1;
      3'd1, 3'd3: pair_high = 2'd2;
      default:    pair_high = 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] camera_pair(input logic [1:0] c, input logic [1:0] k);
    case ({c, k})
      4'h0: camera_pair = 3'd0;
      4'h1: camera_pair = 3'd1;
      4'h2: camera_pair = 3'd2;
      4'h4: camera_pair = 3'd0;
      4'h5: camera_pair = 3'd3;
      4'h6: camera_pair = 3'd4;
      4'h8: camera_pair = 3'd1;
      4'h9: camera_pair = 3'd3;
      4'hA: camera_pair = 3'd5;
      4'hC: camera_pair = 3'd2;
      4'hD: camera_pair = 3'd4;
      default: camera_pair = 3'd5;
    endcase
  endfunction

  // constant bus snoop
  // The footprint and lane 1's base are written before the lane start and
  // hold through the measurement, because the program that writes the next
  // ones starts only after go has closed it.
  logic [11:0] box_x0, box_x1, box_y0, box_y1;
  logic [8:0]  lane1_base;
  logic        manual_wanted;

  wire manual_write    = const_we && const_addr == 8'(LC_GAIN_MANUAL);
  wire footprint_write = const_we && const_addr == 8'(LC_FOOTPRINT);
  wire base_write      = const_we && const_lanes[1] && const_addr == 8'(LC_LANE_BASE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      box_x0     <= 12'hFFF;
      box_x1     <= '0;
      box_y0     <= 12'hFFF;
      box_y1     <= '0;
      lane1_base <= '0;
    end else begin
      if (footprint_write)
        {box_y1, box_y0, box_x1, box_x0} <= const_data;
      if (base_write)
        lane1_base <= const_data[8:0];
    end

  // measurement window
  logic open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          open <= 1'b0;
    else if (go_valid)   open <= 1'b0;
    else if (lane_start) open <= 1'b1;

  // event intake
  // An event waits in its input register until it is served. A lane sends at
  // most one event every two cycles, so the one that waited is always served
  // next and no register is overwritten while full.
  match_event_t event0, event1;
  logic         event0_full, event1_full, event1_waited;
  logic         serve0, serve1;
  logic         accept;

  assign accept = open && !go_valid;

  assign serve1 = event1_full && (!event0_full || event1_waited);
  assign serve0 = event0_full && !serve1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event0_full   <= 1'b0;
      event1_full   <= 1'b0;
      event1_waited <= 1'b0;
    end else begin
      event0_full   <= (match_valid[0] && accept) || (event0_full && !serve0);
      event1_full   <= (match_valid[1] && accept) || (event1_full && !serve1);
      event1_waited <= event1_full && !serve1;
    end

  // partner test: each side against the white level of the other camera
  // after that camera's gain (specification, "Pair table"). The levels hold
  // through the measurement, so the test is made as the event is taken, to
  // keep it off the table's read-modify-write path.
  (* ram_style = "distributed" *) logic [7:0] white_level [4];
  logic [1:0] event_past_white;
  logic [1:0] taken_past_white;
  logic       past_white;

  always_comb
    for (int k = 0; k < 2; k++)
      taken_past_white[k] = match_event[k].y_lo >= white_level[pair_high(match_event[k].pair)] ||
                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];

  always_ff @(posedge clk) begin
    if (match_valid[0]) begin
      event0              <= match_event[0];
      event_past_white[0] <= taken_past_white[0];
    end
    if (match_valid[1]) begin
      event1              <= match_event[1];
      event_past_white[1] <= taken_past_white[1];
    end
  end

  // footprint test
  // The bounds are tested by subtraction, because yosys maps a compare to a
  // carry chain and about a LUT a bit, but a subtraction to the chain alone.
  match_event_t served;
  logic [9:0]   column;
  logic [12:0]  above_x0, below_x1, above_y0, below_y1;
  logic         in_footprint;
  logic         adding, add_enable;
  logic [7:0]   add_lo, add_hi;

  assign served = serve1 ? event1 : event0;
  assign column = 10'(served.col) + (serve1 ? 10'(lane1_base) : 10'd0);

  assign above_x0 = 13'(column) - {1'b0, box_x0};
  assign below_x1 = {1'b0, box_x1} - 13'(column);
  assign above_y0 = 13'(served.line) - {1'b0, box_y0};
  assign below_y1 = {1'b0, box_y1} - 13'(served.line);
  assign in_footprint = !above_x0[12] && !below_x1[12] && !above_y0[12] && !below_y1[12];

  // The served event goes straight into the table. Its sums are gated with
  // adding, which costs nothing beside the lane mux.
  assign past_white = serve1 ? event_past_white[1] : event_past_white[0];
  assign adding     = serve0 || serve1;
  assign add_enable = adding && !in_footprint && !past_white;
  assign add_lo     = served.y_lo & {8{adding}};
  assign add_hi     = served.y_hi & {8{adding}};

  // pair table
  // one RAM of {n, s_hi, s_lo}, so the 79 bits pack into 20 columns
  (* ram_style = "distributed" *) logic [78:0] pair_table [16];

  initial
    for (int i = 0; i < 16; i++)
      pair_table[i] = '0;

  logic        clearing;
  logic [3:0]  update_addr;
  logic [3:0]  table_read, table_write;
  logic        table_we;
  logic [28:0] table_lo, table_hi;
  logic [20:0] table_n;

  assign table_write = clearing ? update_addr : {1'b0, served.pair};
  assign table_we    = clearing || add_enable;

  assign {table_n, table_hi, table_lo} = pair_table[table_read];

  always_ff @(posedge clk)
    if (table_we)
      pair_table[table_write] <= {table_n + 21'(adding), table_hi + 29'(add_hi), table_lo + 29'(add_lo)};

  // update sequence
  typedef enum logic [4:0] {
    S_IDLE, S_DRAIN, S_DRAIN_LAST, S_CLEAR,
    S_PAIR_COUNT, S_PAIR_FIRST, S_PAIR_SECOND, S_PAIR_SIGN, S_PAIR_DIFF,
    S_DECIDE, S_CAMERA, S_CAMERA_OWN, S_CAMERA_COPY, S_CAMERA_OTHER,
    S_CAMERA_PRODUCT, S_CAMERA_MULTIPLY, S_CAMERA_TARGET, S_DELTA, S_DELTA_END,
    S_MOVE, S_MOVE_SUM, S_MOVE_STEP, S_MOVE_ADD, S_MOVE_GAIN,
    S_MANUAL, S_FINISH, S_DIVIDE
  } state_t;

  typedef enum logic [1:0] {DIV_DIFF, DIV_RATIO, DIV_DELTA} divide_t;

  state_t      state;
  divide_t     divide_kind;
  logic        after_reset;
  logic        go_pending;
  logic [1:0]  go_pending_mode, mode;
  logic [3:0]  valid_measured, valid_update;
  logic [2:0]  pair;
  logic [1:0]  camera, pair_slot;
  logic        swapped;
  logic [PAIRS-1:0] used;
  logic [3:0]  has_pair;
  logic        held;

  // datapath registers
  logic signed [31:0] sum_b;
  logic [30:0]        sum_a;
  logic [30:0]        remainder;
  logic [21:0]        quotient;
  logic               quotient_over;
  logic [5:0]         divide_left;
  logic [4:0]         bit_pointer;
  logic               bits_done;
  logic signed [23:0] shift_total;
  logic               shift_negative, shift_round;
  logic signed [23:0] move;
  logic [7:0]         step_size;
  logic               step_down;

  // Each camera's target less its gain, in 2^-17, waits between the two
  // camera passes.
  (* ram_style = "distributed" *) logic signed [18:0] offset_table [4];

  // table operand: the low or high sum of the entry, negated for a subtraction
  logic        operand_high, operand_negate;
  logic [31:0] operand;
  logic signed [31:0] sum_next;

  assign operand  = {3'b0, operand_high ? table_hi : table_lo} ^ {32{operand_negate}};
  assign sum_next = sum_b + signed'(operand) + 32'(operand_negate);

  // camera under work
  logic [9:0] gain;
  logic       camera_valid, camera_low;

  assign gain         = gains[camera];
  assign camera_valid = valid_update[camera];
  assign camera_low   = pair_low(pair) == camera;

  // The measurement owns the table while it is open, the sequencer otherwise.
  // In the camera pass the pair register walks the camera's three pairs.
  // Entries 8 to 15 are never written and read zero from configuration on, so
  // the clear copies one of them into the six pair entries through the adders.
  assign table_read = adding ? {1'b0, served.pair} : {clearing, pair};

  // pair status values
  logic [15:0] count_value, diff_value;
  logic        diff_big;

  assign count_value = |sum_a[20:16] ? 16'hFFFF : sum_a[15:0];
  assign diff_big    = quotient_over || |quotient[21:15];

  always_comb
    if (sum_a == '0)
      diff_value = '0;
    else if (!swapped)
      diff_value = diff_big ? 16'h7FFF : {1'b0, quotient[14:0]};
    else
      diff_value = diff_big ? 16'h8000 : -{1'b0, quotient[14:0]};

  // divider: one quotient bit a cycle, dividend bits from the top of sum_b
  // or of the shift total, then zeros
  // Each dividend bit is fetched a cycle ahead to keep the bit select out of
  // the subtractor's path. The top bit is always zero (sum_b stays below
  // 2^31 and the shift total's top bit is its sign), so it needs no fetch.
  logic [30:0] divisor;
  logic        dividend_bit;
  logic [31:0] shifted;
  logic [32:0] trial;
  logic        quotient_bit;
  logic [2:0]  valid_count;

  assign valid_count = 3'(valid_update[0]) + 3'(valid_update[1]) + 3'(valid_update[2]) + 3'(valid_update[3]);

  assign divisor = divide_kind == DIV_DELTA ? 31'(valid_count) : sum_a;

  assign shifted      = {remainder, dividend_bit};
  assign trial        = {1'b0, shifted} - {2'b0, divisor};
  assign quotient_bit = !trial[32];

  // multiplier: g * r in the camera pass, g * STEP in the move pass and
  // g * CLIP_HIGH for the white levels while idle
  // An invalid camera takes a ratio of one, preset in the quotient, so that
  // its target is 256 g. The product is registered to keep the multiplier and
  // the shift total's carry chain apart. In the move pass the register holds
  // g * STEP >> 8, and its bits 9:2 are the limit.
  logic               moving;
  logic               ratio_big;
  logic [16:0]        ratio;
  logic [16:0]        multiplicand;
  logic               level_valid, write_valid;
  logic [9:0]         multiplier_gain;
  logic [1:0]         level_camera, write_camera;
  logic [26:0]        product;
  logic [18:0]        target;
  logic signed [18:0] target_offset;
  logic [7:0]         limit;

  assign ratio         = ratio_big ? 17'h1FFFF : quotient[16:0];
  assign moving        = state == S_MOVE || state == S_MOVE_SUM;
  assign multiplicand  = level_valid ? 17'(clip_high) : moving ? 17'(match_step) : ratio;
  assign product       = 27'(multiplier_gain) * 27'(multiplicand);
  assign target_offset = signed'(target - {1'b0, gain, 8'd0});
  assign limit         = target[9:2];

  // The gain operand is registered. Every product is used two cycles after
  // its camera is set, so the register always holds the right gain.
  always_ff @(posedge clk) begin
    ratio_big       <= quotient_over || |quotient[21:17];
    multiplier_gain <= state == S_IDLE && gain < gain_min ? gain_min : gain;
    target          <= 19'(product >> 8);
  end

  // white levels
  // Each idle cycle takes one camera's gain, raised to GAIN_MIN, multiplies
  // it by CLIP_HIGH a cycle later and writes min(255, product >> 9) a cycle
  // after that. The gains change only outside the idle state, and the lanes
  // start thousands of cycles after it is reached again. The raise keeps a
  // manual gain near zero from dropping every event of its pairs, which
  // would hold the gains in auto for good.
  always_ff @(posedge clk) begin
    level_valid  <= state == S_IDLE;
    level_camera <= camera;
    write_valid  <= level_valid;
    write_camera <= level_camera;
    if (write_valid)
      white_level[write_camera] <= |target[18:9] ? 8'hFF : target[8:1];
  end

  // step and new gain
  // The step is the move truncated toward zero. Below zero its size is
  // ~m >> 8, plus one when the low byte of m is zero.
  logic        move_negative;
  logic [15:0] move_size;
  logic [11:0] gain_moved;
  logic [9:0]  gain_new;

  assign move_negative = move[23];
  assign move_size     = (move[23:8] ^ {16{move_negative}}) + 16'(move_negative && move[7:0] == 8'd0);
  assign gain_new      = $signed(gain_moved) < $signed({2'b0, gain_min}) ? gain_min :
                         $signed(gain_moved) > $signed({2'b0, gain_max}) ? gain_max : gain_moved[9:0];

  // status RAM, COUNT at entry p and DIFF at entry 8 + p
  (* ram_style = "distributed" *) logic [15:0] status_table [16];
  logic        status_we;
  logic [3:0]  status_write;
  logic [15:0] status_value;

  always_ff @(posedge clk)
    if (status_we)
      status_table[status_write] <= status_value;

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= S_CLEAR;
      after_reset     <= 1'b1;
      clearing        <= 1'b1;
      update_addr     <= '0;
      mode            <= MODE_AUTO;
      valid_measured  <= '0;
      valid_update    <= '0;
      manual_wanted   <= 1'b0;
      go_pending      <= 1'b0;
      go_pending_mode <= MODE_AUTO;
      held            <= 1'b0;
      pair            <= '0;
      pair_slot       <= '0;
      camera          <= '0;
      divide_kind     <= DIV_DIFF;
    end else begin
      if (lane_start)
        valid_measured <= cam_valid;

      if (go_valid && go_mode == MODE_MANUAL && (state == S_IDLE || after_reset))
        manual_wanted <= 1'b1;

      // A go during the clear after a reset waits for it. Any other go that
      // finds the sequencer busy is dropped.
      if (go_valid && after_reset) begin
        go_pending      <= 1'b1;
        go_pending_mode <= go_mode;
      end

      if (manual_write && manual_wanted)
        manual_wanted <= 1'b0;

      case (state)
        // Events taken up to the go are written within two cycles of it.
        S_IDLE: begin
          camera <= camera + 2'd1;
          if (go_valid || go_pending) begin
            go_pending   <= 1'b0;
            mode         <= go_valid ? go_mode : go_pending_mode;
            valid_update <= valid_measured;
            pair         <= '0;
            state        <= S_DRAIN;
          end
        end
        S_DRAIN:      state <= S_DRAIN_LAST;
        S_DRAIN_LAST: state <= S_PAIR_COUNT;

        S_CLEAR: begin
          update_addr <= update_addr + 4'd1;
          if (update_addr == 4'(PAIRS - 1)) begin
            clearing    <= 1'b0;
            update_addr <= '0;
            after_reset <= 1'b0;
            state       <= after_reset ? S_IDLE : S_MANUAL;
          end
        end

        // pair pass: COUNT, |s_hi - s_lo| into sum_b, then DIFF by division
        S_PAIR_COUNT: state <= S_PAIR_FIRST;
        S_PAIR_FIRST: state <= S_PAIR_SECOND;
        S_PAIR_SECOND: state <= S_PAIR_SIGN;
        S_PAIR_SIGN:
          if (sum_b < 0 && !swapped)
            state <= S_PAIR_FIRST;
          else begin
            divide_kind <= DIV_DIFF;
            state       <= S_DIVIDE;
          end
        S_PAIR_DIFF: begin
          pair  <= pair + 3'd1;
          state <= pair == 3'(PAIRS - 1) ? S_DECIDE : S_PAIR_COUNT;
        end

        // mode and hold
        S_DECIDE: begin
          held   <= |(valid_update & ~has_pair);
          camera <= '0;
          if (mode == MODE_AUTO && !(|(valid_update & ~has_pair)) && valid_update != '0)
            state <= S_CAMERA;
          else begin
            clearing    <= 1'b1;
            update_addr <= '0;
            state       <= S_CLEAR;
          end
        end

        // first camera pass: A, then A + B, the ratio and the target
        S_CAMERA: begin
          pair_slot <= '0;
          pair      <= camera_pair(camera, 2'd0);
          state     <= camera_valid ? S_CAMERA_OWN : S_CAMERA_PRODUCT;
        end
        S_CAMERA_OWN: begin
          pair_slot <= pair_slot + 2'd1;
          pair      <= camera_pair(camera, pair_slot + 2'd1);
          if (pair_slot == 2'd2) begin
            pair_slot <= '0;
            pair      <= camera_pair(camera, 2'd0);
            state     <= S_CAMERA_COPY;
          end
        end
        S_CAMERA_COPY: state <= S_CAMERA_OTHER;
        S_CAMERA_OTHER: begin
          pair_slot <= pair_slot + 2'd1;
          pair      <= camera_pair(camera, pair_slot + 2'd1);
          if (pair_slot == 2'd2) begin
            divide_kind <= DIV_RATIO;
            state       <= S_DIVIDE;
          end
        end
        S_CAMERA_PRODUCT:  state <= S_CAMERA_MULTIPLY;
        S_CAMERA_MULTIPLY: state <= S_CAMERA_TARGET;
        S_CAMERA_TARGET: begin
          camera <= camera + 2'd1;
          state  <= camera == 2'd3 ? S_DELTA : S_CAMERA;
        end

        // shift so that the gains sum to four
        S_DELTA: begin
          divide_kind <= DIV_DELTA;
          state       <= S_DIVIDE;
        end
        S_DELTA_END: state <= S_MOVE;

        // second camera pass: move, step clamp and range clamp
        S_MOVE:
          if (!camera_valid) begin
            camera <= camera + 2'd1;
            if (camera == 2'd3) begin
              clearing    <= 1'b1;
              update_addr <= '0;
              state       <= S_CLEAR;
            end
          end else
            state <= S_MOVE_SUM;
        S_MOVE_SUM:  state <= S_MOVE_STEP;
        S_MOVE_STEP: state <= S_MOVE_ADD;
        S_MOVE_ADD:  state <= S_MOVE_GAIN;
        S_MOVE_GAIN: begin
          camera <= camera + 2'd1;
          if (camera == 2'd3) begin
            clearing    <= 1'b1;
            update_addr <= '0;
            state       <= S_CLEAR;
          end else
            state <= S_MOVE;
        end

        S_MANUAL:
          if (!manual_wanted || mode != MODE_MANUAL)
            state <= S_FINISH;

        S_FINISH: state <= S_IDLE;

        S_DIVIDE:
          if (divide_left == 6'd1)
            case (divide_kind)
              DIV_DIFF:  state <= S_PAIR_DIFF;
              DIV_RATIO: state <= S_CAMERA_PRODUCT;
              default:   state <= S_DELTA_END;
            endcase

        default: state <= S_IDLE;
      endcase
    end

  // gains in use
  // A new gain of the move pass wins over one, and one over the manual gains,
  // should two arrive together.
  logic gain_one, gain_manual;

  assign gain_one    = state == S_DECIDE && mode == MODE_OFF;
  assign gain_manual = manual_write && manual_wanted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int c = 0; c < NUM_CAMS; c++)
        gains[c] <= GAIN_ONE;
    else
      for (int c = 0; c < NUM_CAMS; c++)
        if (state == S_MOVE_GAIN && camera == 2'(c))
          gains[c] <= gain_new;
        else if (gain_one)
          gains[c] <= GAIN_ONE;
        else if (gain_manual)
          gains[c] <= const_data[10*c +: 10];

  // pair usage, from the count under the pair pass
  always_ff @(posedge clk)
    if (state == S_PAIR_FIRST)
      used[pair] <= valid_update[pair_low(pair)] && valid_update[pair_high(pair)] &&
                    sum_a[20:0] >= 21'(min_count);

  always_comb
    for (int c = 0; c < NUM_CAMS; c++) begin
      has_pair[c] = 1'b0;
      for (int k = 0; k < 3; k++)
        has_pair[c] = has_pair[c] || used[camera_pair(2'(c), 2'(k))];
    end

  // table operand of each step
  always_comb begin
    operand_high   = 1'b0;
    operand_negate = 1'b0;
    case (state)
      S_PAIR_FIRST:   operand_high = !swapped;
      S_PAIR_SECOND:  {operand_high, operand_negate} = {swapped, 1'b1};
      S_CAMERA_OWN:   operand_high = !camera_low;
      S_CAMERA_OTHER: operand_high = camera_low;
      default: ;
    endcase
  end

  // sums and divider
  always_ff @(posedge clk) begin
    case (state)
      S_PAIR_COUNT, S_CAMERA: sum_b <= '0;
      S_PAIR_FIRST, S_PAIR_SECOND: sum_b <= sum_next;
      S_PAIR_SIGN:
        if (sum_b < 0 && !swapped)
          sum_b <= '0;
      S_CAMERA_OWN, S_CAMERA_OTHER:
        if (used[pair])
          sum_b <= sum_next;
      default: ;
    endcase

    if (state == S_PAIR_COUNT)
      swapped <= 1'b0;
    else if (state == S_PAIR_SIGN && sum_b < 0)
      swapped <= 1'b1;

    // sum_a holds n in the pair pass, as the divisor and for the status, and A
    // in the camera pass
    if (state == S_PAIR_COUNT)
      sum_a <= 31'(table_n);
    else if (state == S_CAMERA_COPY)
      sum_a <= sum_b[30:0];

    case (state)
      S_CAMERA:
        if (!camera_valid) begin
          quotient      <= 22'h10000;
          quotient_over <= 1'b0;
        end
      S_PAIR_SIGN, S_CAMERA_OTHER, S_DELTA: begin
        remainder     <= '0;
        quotient      <= '0;
        quotient_over <= 1'b0;
        bits_done     <= 1'b0;
        dividend_bit  <= 1'b0;
      end
      S_DIVIDE: begin
        remainder     <= quotient_bit ? trial[30:0] : shifted[30:0];
        quotient      <= {quotient[20:0], quotient_bit ^ (divide_kind == DIV_DELTA && shift_negative)};
        quotient_over <= quotient_over || quotient[21];
        dividend_bit  <= bits_done ? 1'b0 :
                         divide_kind == DIV_DELTA ? shift_total[bit_pointer] ^ shift_negative :
                         sum_b[bit_pointer];
        if (bit_pointer == '0)
          bits_done <= 1'b1;
        bit_pointer <= bit_pointer - 5'd1;
        divide_left <= divide_left - 6'd1;
      end
      default: ;
    endcase

    // dividend widths: |d| << 4 in 36 steps, (A + B) << 15 in 47, |D| in 24
    case (state)
      S_PAIR_SIGN: begin
        bit_pointer <= 5'd30;
        divide_left <= 6'd36;
      end
      S_CAMERA_OTHER: begin
        bit_pointer <= 5'd30;
        divide_left <= 6'd47;
      end
      S_DELTA: begin
        bit_pointer <= 5'd22;
        divide_left <= 6'd24;
      end
      default: ;
    endcase
  end

  // shift total, move and step
  // For a negative total we divide ~D = |D| - 1, shift in inverted quotient
  // bits, and add back the one that a remainder of |V| - 1 leaves.
  always_ff @(posedge clk) begin
    if (state == S_DECIDE)
      shift_total <= 24'sd524288;
    if (state == S_CAMERA_TARGET) begin
      offset_table[camera] <= target_offset;
      shift_total          <= shift_total - 24'(target);
    end
    if (state == S_DELTA)
      shift_negative <= shift_total < 0;
    if (state == S_DELTA_END)
      shift_round <= shift_negative && remainder[2:0] != valid_count - 3'd1;
    if (state == S_MOVE_SUM)
      move <= 24'(offset_table[camera]) + 24'($signed(quotient)) + 24'(shift_round);
    if (state == S_MOVE_STEP) begin
      step_down <= move_negative;
      step_size <= move_size > 16'(limit) ? limit : move_size[7:0];
    end
    if (state == S_MOVE_ADD)
      gain_moved <= step_down ? 12'(gain) - 12'(step_size) : 12'(gain) + 12'(step_size);
  end

  // status writes
  always_comb begin
    status_we    = state == S_PAIR_FIRST || state == S_PAIR_DIFF;
    status_write = {state == S_PAIR_DIFF, 3'b0} | 4'(pair);
    status_value = state == S_PAIR_DIFF ? diff_value : count_value;
  end

  // status messages: gains, COUNT, DIFF, then MATCH_STATUS
  logic       sending;
  logic [4:0] message;
  logic [7:0] update_count;
  logic [3:0] status_valid;
  logic       status_held;
  logic [4:0] message_addr;
  logic [15:0] message_value;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) update_count <= '0;
    else if (state == S_FINISH) update_count <= update_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sending      <= 1'b0;
      message      <= '0;
      status_valid <= '0;
      status_held  <= 1'b0;
    end else if (state == S_FINISH) begin
      sending      <= 1'b1;
      message      <= '0;
      status_valid <= valid_update;
      status_held  <= held;
    end else if (status_send) begin
      message <= message + 5'd1;
      if (message == 5'd16)
        sending <= 1'b0;
    end

  always_comb
    if (message < 5'd4) begin
      message_addr  = 5'd4 + message;
      message_value = 16'(gains[message[1:0]]);
    end else if (message < 5'd10) begin
      message_addr  = 5'd4 + message;
      message_value = status_table[4'(message - 5'd4)];
    end else if (message < 5'd16) begin
      message_addr  = 5'd6 + message;
      message_value = status_table[4'(message - 5'd2)];
    end else begin
      message_addr  = 5'd0;
      message_value = {update_count, status_valid, 3'b0, status_held};
    end

  assign status_send = sending && !status_busy;
  assign status_data = {message_addr, message_value};

  logic unused;
  assign unused = ^{const_lanes[3:2], const_lanes[0], trial[31], above_x0[11:0], below_x1[11:0],
                    above_y0[11:0], below_y1[11:0]};

`ifdef VERILATOR
  // rendering window and event spacing checks
  logic            rendering;
  logic [3:0][9:0] gains_before;

  initial rendering = 1'b0;

  function automatic logic [7:0] white_expected(input logic [9:0] gain_in_use);
    logic [17:0] level;
    level = (18'(clip_high) * 18'(gain_in_use < gain_min ? gain_min : gain_in_use)) >> 9;
    return level > 18'd255 ? 8'd255 : level[7:0];
  endfunction

  always_ff @(posedge clk)
    gains_before <= gains;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rendering <= 1'b0;
    else begin
      if (go_valid)
        rendering <= 1'b0;
      else if (lane_start)
        rendering <= 1'b1;
      if (rendering && gains != gains_before)
        $fatal(1, "match_update: gains changed while the lanes render");
      if (lane_start && (state != S_IDLE || go_pending))
        $fatal(1, "match_update: update not finished at the lane start");
      if ((match_valid[0] && event0_full && !serve0) || (match_valid[1] && event1_full && !serve1))
        $fatal(1, "match_update: match event overwritten before it was served");
      if (rendering && (adding || (|match_valid && accept)))
        for (int c = 0; c < NUM_CAMS; c++)
          if (white_level[c] != white_expected(gains[c]))
            $fatal(1, "match_update: white level %0d of camera %0d out of date at an event (gain %0d)",
                   white_level[c], c, gains[c]);
    end
`endif

endmodule
