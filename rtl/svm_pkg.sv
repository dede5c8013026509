// Shared sizes, lane constant map and stage records
package svm_pkg;

  // sizes
  localparam int NUM_CAMS      = 4;
  localparam int NUM_LANES     = 4;
  localparam int LANE_COLS_MAX = 480;
  localparam int LINES_MAX     = 1080;
  localparam int STRIP_LINES   = 8;
  localparam int RING_STRIPS   = 3;
  localparam int CAM_W_MAX     = 1280;
  localparam int CAM_H_MAX     = 800;
  localparam int ROW_STRIDE    = 640;

  // capture FIFO word kinds
  localparam logic [1:0] CAP_PIXELS      = 2'b00;
  localparam logic [1:0] CAP_LINE_START  = 2'b01;
  localparam logic [1:0] CAP_FRAME_START = 2'b10;
  localparam logic [1:0] CAP_FRAME_END   = 2'b11;

  // lane constant addresses (48-bit words)
  // camera c, plane q, element k at c*32 + q*16 + k, k: A.X A.Y A.Z B.X B.Y B.Z C.X C.Y C.Z
  localparam int LC_SEL_A      = 128;
  localparam int LC_SEL_B      = 129;
  localparam int LC_SEL_C      = 130;
  localparam int LC_SLOPE      = 136;  // +c, bits 5:0
  localparam int LC_ENABLE     = 140;  // bits 3:0
  localparam int LC_HATCH      = 141;  // bits 23:0, R in 23:16
  localparam int LC_UNCOVERED  = 142;  // bits 23:0
  localparam int LC_LANE_BASE  = 143;  // first global column of the lane
  localparam int LC_LANE_WIDTH = 144;
  localparam int LC_V_ACTIVE   = 145;
  localparam int LC_CAM_WIDTH  = 146;
  localparam int LC_CAM_HEIGHT = 147;
  localparam int LC_FOOTPRINT  = 149;  // {y1, y0, x1, x0}, 12 bits each
  // brightness matching, decoded by match_update alone (lanes mask 0)
  localparam int LC_MATCH_OUTLINE = 150;  // bit 0: the page being set up has an outline
  localparam int LC_MATCH_GAINS   = 151;  // {g3, g2, g1, g0}, 10 bits each
  localparam int LC_MATCH_WHITE   = 152;  // {w3, w2, w1, w0}, 8 bits each
  localparam int LC_MATCH_CLEAR   = 153;
  localparam int LC_MATCH_MESSAGE = 154;  // {addr[4:0], value[15:0]}
  // camera c intrinsics at LC_INTRINSICS + c*8 + k, k: FX FY CX CY K1 K2 K3 R2MAX (16-bit)
  localparam int LC_INTRINSICS = 160;

  // ray_gen to project
  typedef struct packed {
    logic [1:0]         cam;
    logic               first;
    logic               last;
    logic               none;
    logic [8:0]         col;
    logic [10:0]        line;
    logic signed [47:0] x;
    logic signed [47:0] y;
    logic signed [47:0] z;
  } ray_sample_t;

  // project to tile_cache
  typedef struct packed {
    logic [1:0]  cam;
    logic        first;
    logic        last;
    logic        none;
    logic [8:0]  col;
    logic [10:0] line;
    logic        in_range;
    logic [10:0] ui;
    logic [9:0]  vi;
    logic [5:0]  fx;
    logic [5:0]  fy;
    logic [15:0] w;
  } proj_sample_t;

  // tile_cache to blend: taps d00 d01 d10 d11, first index line, second column
  typedef struct packed {
    proj_sample_t s;
    logic [31:0]  d00;
    logic [31:0]  d01;
    logic [31:0]  d10;
    logic [31:0]  d11;
  } tap_sample_t;

  // blend to reorder ring
  typedef struct packed {
    logic [8:0]  col;
    logic [10:0] line;
    logic [23:0] rgb;
  } lane_pixel_t;

  // matching pixel of a bird's-eye lane, to match_update
  typedef struct packed {
    logic [2:0]  pair;
    logic [7:0]  y_lo;
    logic [7:0]  y_hi;
    logic [8:0]  col;
    logic [10:0] line;
  } match_event_t;

  // strip messages between a lane and video_out
  typedef struct packed {
    logic [3:0] frame_tag;
    logic [7:0] strip;
  } strip_msg_t;

  // outline edge for video_out, columns global with 16 fraction bits
  typedef struct packed {
    logic               en;
    logic [10:0]        ys;
    logic [10:0]        ye;
    logic signed [28:0] x0;
    logic signed [28:0] dx;
  } edge_t;

  localparam int NUM_EDGES = 16;  // 0 to 7 bird's-eye, 8 to 15 perspective

  typedef struct packed {
    edge_t [NUM_EDGES-1:0] edges;
    logic [23:0]           fill_rgb;
    logic [23:0]           outline_rgb;
  } overlay_t;

  // setup registers, static while CONTROL.RUN is set
  typedef struct packed {
    logic [8:0]       lane_width;
    logic [11:0]      h_total;
    logic [11:0]      h_sync_start;
    logic [11:0]      h_sync_end;
    logic [10:0]      v_active;
    logic [10:0]      v_total;
    logic [10:0]      v_sync_start;
    logic [10:0]      v_sync_end;
    logic [10:0]      event_lead;
    logic [1:0]       sync_polarity;
    logic [3:0][10:0] trigger_line;
    logic [3:0][11:0] trigger_width;
    logic [3:0]       trigger_polarity;
    logic [10:0]      cam_width;
    logic [9:0]       cam_height;
    logic [7:0]       match_step;
    logic [15:0]      match_min_count;
    logic [7:0]       match_clip_low;
    logic [7:0]       match_clip_high;
    logic [9:0]       match_gain_min;
    logic [9:0]       match_gain_max;
  } setup_t;

endpackage
