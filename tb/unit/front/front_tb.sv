// ray_gen and project under test, with project fed either by ray_gen or directly
module front_tb
  import svm_pkg::*;
#(
  parameter int PLANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         const_we,
  input  logic [7:0]   const_addr,
  input  logic [47:0]  const_data,

  input  logic         start,
  input  logic         need_known,
  input  logic [7:0]   need_strip,

  input  logic         direct,
  input  logic         direct_valid,
  input  logic [1:0]   direct_cam,
  input  logic         direct_none,
  input  logic [8:0]   direct_col,
  input  logic [10:0]  direct_line,
  input  logic [47:0]  direct_x,
  input  logic [47:0]  direct_y,
  input  logic [47:0]  direct_z,

  output logic         ray_valid,
  output logic         ray_ready,
  output logic [1:0]   ray_cam,
  output logic         ray_first,
  output logic         ray_last,
  output logic         ray_none,
  output logic [8:0]   ray_col,
  output logic [10:0]  ray_line,
  output logic [47:0]  ray_x,
  output logic [47:0]  ray_y,
  output logic [47:0]  ray_z,
  output logic         ray_busy,
  output logic         ray_hold,

  input  logic         proj_ready,
  output logic         proj_valid,
  output logic [1:0]   proj_cam,
  output logic         proj_first,
  output logic         proj_last,
  output logic         proj_none,
  output logic [8:0]   proj_col,
  output logic [10:0]  proj_line,
  output logic         proj_in_range,
  output logic [10:0]  proj_ui,
  output logic [9:0]   proj_vi,
  output logic [5:0]   proj_fx,
  output logic [5:0]   proj_fy,
  output logic [15:0]  proj_w
);

  ray_sample_t  ray, direct_sample, project_in;
  proj_sample_t proj;
  logic         ray_out_ready, project_in_valid, project_in_ready;

  ray_gen #(.PLANES(PLANES)) rays (
    .clk, .rst_n, .const_we, .const_addr, .const_data,
    .start, .need_known, .need_strip,
    .out_valid(ray_valid), .out_ready(ray_out_ready), .out_sample(ray),
    .busy(ray_busy), .report_hold(ray_hold)
  );

  always_comb begin
    direct_sample       = '0;
    direct_sample.cam   = direct_cam;
    direct_sample.first = 1'b1;
    direct_sample.last  = 1'b1;
    direct_sample.none  = direct_none;
    direct_sample.col   = direct_col;
    direct_sample.line  = direct_line;
    direct_sample.x     = direct_x;
    direct_sample.y     = direct_y;
    direct_sample.z     = direct_z;
  end

  assign project_in       = direct ? direct_sample : ray;
  assign project_in_valid = direct ? direct_valid : ray_valid;
  assign ray_out_ready    = !direct && project_in_ready;
  assign ray_ready        = project_in_ready;

  project projection (
    .clk, .rst_n, .const_we, .const_addr, .const_data,
    .in_valid(project_in_valid), .in_ready(project_in_ready), .in_sample(project_in),
    .out_valid(proj_valid), .out_ready(proj_ready), .out_sample(proj)
  );

  assign ray_cam   = ray.cam;
  assign ray_first = ray.first;
  assign ray_last  = ray.last;
  assign ray_none  = ray.none;
  assign ray_col   = ray.col;
  assign ray_line  = ray.line;
  assign ray_x     = ray.x;
  assign ray_y     = ray.y;
  assign ray_z     = ray.z;

  assign proj_cam      = proj.cam;
  assign proj_first    = proj.first;
  assign proj_last     = proj.last;
  assign proj_none     = proj.none;
  assign proj_col      = proj.col;
  assign proj_line     = proj.line;
  assign proj_in_range = proj.in_range;
  assign proj_ui       = proj.ui;
  assign proj_vi       = proj.vi;
  assign proj_fx       = proj.fx;
  assign proj_fy       = proj.fy;
  assign proj_w        = proj.w;

endmodule
