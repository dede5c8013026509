// Brightness matching: pair table, program interface and status sender
//
// While measurement is open (lane start to the next go) the matching pixels of
// the two bird's-eye lanes are added into one distributed-RAM pair table, one
// read-modify-write a cycle. The update itself runs in frame_setup's program,
// which reads the table, the gains and the inputs of the measured frame through
// load_select and load_data, and writes the gains, the white levels, the table
// clear and each status message as constant writes that this unit decodes.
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

  input  logic [7:0]         load_select,
  output logic [47:0]        load_data,

  input  logic [1:0]         match_valid,
  input  match_event_t [1:0] match_event,

  output logic [3:0][9:0]    gains,

  output logic               status_send,
  output logic [20:0]        status_data,
  input  logic               status_busy
);

  localparam logic [1:0] MODE_AUTO = 2'd0;
  localparam logic [9:0] GAIN_ONE = 10'd512;
  localparam int PAIRS = 6;

  // pair cameras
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

  // constant writes
  // The footprint and lane 1's base are written before the lane start and
  // hold through the measurement, because the program that writes the next
  // ones starts only after go has closed it.
  logic [11:0] box_x0, box_x1, box_y0, box_y1;
  logic [8:0]  lane1_base;

  wire footprint_write = const_we && const_addr == 8'(LC_FOOTPRINT);
  wire base_write      = const_we && const_lanes[1] && const_addr == 8'(LC_LANE_BASE);
  wire outline_write   = const_we && const_addr == 8'(LC_MATCH_OUTLINE);
  wire gains_write     = const_we && const_addr == 8'(LC_MATCH_GAINS);
  wire white_write     = const_we && const_addr == 8'(LC_MATCH_WHITE);
  wire clear_write     = const_we && const_addr == 8'(LC_MATCH_CLEAR);
  wire message_write   = const_we && const_addr == 8'(LC_MATCH_MESSAGE);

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

  // inputs of the measured frame
  logic       open;
  logic [1:0] mode;
  logic       outline_next, outline_measured;
  logic [3:0] valid_measured;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open             <= 1'b0;
      mode             <= MODE_AUTO;
      outline_next     <= 1'b0;
      outline_measured <= 1'b0;
      valid_measured   <= '0;
    end else begin
      if (go_valid)
        open <= 1'b0;
      else if (lane_start)
        open <= 1'b1;
      if (go_valid)
        mode <= go_mode;
      if (outline_write)
        outline_next <= const_data[0];
      if (lane_start) begin
        outline_measured <= outline_next;
        valid_measured   <= cam_valid;
      end
    end

  // gains in use and white levels
  logic [3:0][7:0] white_level;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gains       <= {NUM_CAMS{GAIN_ONE}};
      white_level <= '1;
    end else begin
      if (gains_write)
        gains <= const_data[39:0];
      if (white_write)
        white_level <= const_data[31:0];
    end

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
  logic [1:0] event_past_white;
  logic [1:0] taken_past_white;
  logic       past_white;

  always_comb
    for (int k = 0; k < 2; k++)
      taken_past_white[k] = match_event[k].y_lo >= white_level[pair_high(match_event[k].pair)] ||
                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];

  // footprint test
  // The box and lane 1's base also hold through the measurement, so this
  // test is made as the event is taken too. Made on the served event, its
  // carry chains sat between the intake flags and the table's write enable.
  // The bounds are tested by subtraction, because yosys maps a compare to a
  // carry chain and about a LUT a bit, but a subtraction to the chain alone.
  logic [1:0]  event_in_footprint;
  logic [1:0]  taken_in_footprint;
  logic [9:0]  column [2];
  logic [12:0] above_x0 [2], below_x1 [2], above_y0 [2], below_y1 [2];

  always_comb
    for (int k = 0; k < 2; k++) begin
      column[k]   = 10'(match_event[k].col) + (k == 1 ? 10'(lane1_base) : 10'd0);
      above_x0[k] = 13'(column[k]) - {1'b0, box_x0};
      below_x1[k] = {1'b0, box_x1} - 13'(column[k]);
      above_y0[k] = 13'(match_event[k].line) - {1'b0, box_y0};
      below_y1[k] = {1'b0, box_y1} - 13'(match_event[k].line);
      taken_in_footprint[k] = !above_x0[k][12] && !below_x1[k][12] && !above_y0[k][12] && !below_y1[k][12];
    end

  always_ff @(posedge clk) begin
    if (match_valid[0]) begin
      event0                <= match_event[0];
      event_past_white[0]   <= taken_past_white[0];
      event_in_footprint[0] <= taken_in_footprint[0];
    end
    if (match_valid[1]) begin
      event1                <= match_event[1];
      event_past_white[1]   <= taken_past_white[1];
      event_in_footprint[1] <= taken_in_footprint[1];
    end
  end

  // served event
  match_event_t served;
  logic         in_footprint;
  logic         adding, add_enable;
  logic [7:0]   add_lo, add_hi;

  assign served       = serve1 ? event1 : event0;
  assign in_footprint = serve1 ? event_in_footprint[1] : event_in_footprint[0];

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
  logic [2:0]  clear_addr;
  logic [3:0]  table_write;
  logic        table_we;
  logic [28:0] table_lo, table_hi, load_lo, load_hi;
  logic [20:0] table_n, load_n;
  logic [7:0]  select;

  // The measurement and the program each read their own copy of the table,
  // which keeps an address select off both paths. Entries 6 to 15 are never
  // written and read zero from configuration on. The clear reads entries 8
  // to 15 and copies their zeros into the six pair entries through the
  // adders, and a load of pair 6 or 7 reads zero as the select map wants.
  assign table_write = clearing ? {1'b0, clear_addr} : {1'b0, served.pair};
  assign table_we    = clearing || add_enable;

  assign {table_n, table_hi, table_lo} = pair_table[{clearing, served.pair}];
  assign {load_n, load_hi, load_lo}    = pair_table[{1'b0, select[2:0]}];

  always_ff @(posedge clk)
    if (table_we)
      pair_table[table_write] <= {table_n + 21'(adding), table_hi + 29'(add_hi), table_lo + 29'(add_lo)};

  // table clear, after a reset and on each clear write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clear_write) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 3'd1;
      if (clear_addr == 3'(PAIRS - 1))
        clearing <= 1'b0;
    end

  // load select
  // The select is registered and the field is read from the register, as an
  // EBR reads its address register. The select comes straight from the ROM's
  // output mux in frame_setup, which leaves no time for the table read and
  // the field select in the same cycle.
  logic [28:0] load_field;

  always_ff @(posedge clk)
    select <= load_select;

  always_comb begin
    load_field = '0;
    case (select[7:3])
      5'h00: load_field = 29'(load_n);
      5'h01: load_field = load_lo;
      5'h02: load_field = load_hi;
      5'h03:
        case (select[2:0])
          3'd0, 3'd1, 3'd2, 3'd3: load_field = 29'(gains[select[1:0]]);
          3'd4:                   load_field = 29'(valid_measured);
          3'd5:                   load_field = 29'(mode);
          3'd6:                   load_field = 29'(outline_measured);
          default: ;
        endcase
      5'h04:
        case (select[2:0])
          3'd0:    load_field = 29'(match_step);
          3'd1:    load_field = 29'(min_count);
          3'd2:    load_field = 29'(gain_min);
          3'd3:    load_field = 29'(gain_max);
          3'd4:    load_field = 29'(clip_high);
          default: ;
        endcase
      default: ;
    endcase
  end

  assign load_data = 48'(load_field);

  // status message
  // A message written while another is still held replaces it. The program
  // spaces its messages so that this only happens while reg_clk is stopped.
  // MATCH_STATUS carries the count with this update in it, so the first one
  // after power-up reads 1, as controllers written for release 2.1 expect.
  logic        message_full;
  logic [20:0] message;
  logic [7:0]  update_count, count_next;
  logic        status_message;

  assign status_message = const_data[20:16] == 5'd0;
  assign count_next     = update_count + 8'd1;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n)
      update_count <= '0;
    else if (message_write && status_message)
      update_count <= count_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      message_full <= 1'b0;
    else if (message_write)
      message_full <= 1'b1;
    else if (status_send)
      message_full <= 1'b0;

  always_ff @(posedge clk)
    if (message_write)
      message <= status_message ? {const_data[20:16], count_next, const_data[7:0]} : const_data[20:0];

  assign status_send = message_full && !status_busy;
  assign status_data = message;

  logic unused;
  assign unused = ^{const_lanes[3:2], const_lanes[0], const_data[47:40], served.col, served.line,
                    above_x0[0][11:0], below_x1[0][11:0], above_y0[0][11:0], below_y1[0][11:0],
                    above_x0[1][11:0], below_x1[1][11:0], above_y0[1][11:0], below_y1[1][11:0]};

`ifdef VERILATOR
  // rendering window, event spacing and program order checks
  logic            rendering;
  logic            cleared_since_go, gains_since_go;
  logic [3:0][9:0] gains_before;

  initial rendering = 1'b0;

  function automatic logic in_box(input logic [9:0] x, input logic [10:0] y);
    return 12'(x) >= box_x0 && 12'(x) <= box_x1 && 12'(y) >= box_y0 && 12'(y) <= box_y1;
  endfunction

  function automatic logic [7:0] white_expected(input logic [9:0] gain_in_use);
    logic [17:0] level;
    level = (18'(clip_high) * 18'(gain_in_use < gain_min ? gain_min : gain_in_use)) >> 9;
    return level > 18'd255 ? 8'd255 : level[7:0];
  endfunction

  always_ff @(posedge clk)
    gains_before <= gains;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rendering        <= 1'b0;
      cleared_since_go <= 1'b0;
      gains_since_go   <= 1'b0;
    end else begin
      if (go_valid)
        rendering <= 1'b0;
      else if (lane_start)
        rendering <= 1'b1;
      if (go_valid) begin
        cleared_since_go <= 1'b0;
        gains_since_go   <= 1'b0;
      end else begin
        if (clear_write)
          cleared_since_go <= 1'b1;
        if (gains_write)
          gains_since_go <= 1'b1;
      end
      if (rendering && gains != gains_before)
        $fatal(1, "match_update: gains changed while the lanes render");
      if (gains_write && !go_valid && !cleared_since_go)
        $fatal(1, "match_update: gains written before the table clear");
      if (lane_start && (!cleared_since_go || !gains_since_go || clearing))
        $fatal(1, "match_update: lane start before the table clear and the gains write (clear %0d, gains %0d)",
               cleared_since_go, gains_since_go);
      if (clearing && adding)
        $fatal(1, "match_update: match event served during the table clear");
      if (adding && in_footprint != in_box(10'(served.col) + 10'(serve1 ? lane1_base : 9'd0), served.line))
        $fatal(1, "match_update: footprint test of the taken event differs from the box at its serve");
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
