package tce_pkg;

  // sizing
  parameter int LANES = 2;

  // stream formats
  parameter logic [15:0] EMPTY_PEAK = 16'hFFFF;
  parameter logic [1:0] TYPE_ROW = 2'd0;
  parameter logic [1:0] TYPE_FIRST = 2'd1;
  parameter logic [1:0] TYPE_LAST = 2'd2;
  parameter logic [1:0] TYPE_CONFIG = 2'd3;

  // camera numbers
  parameter int CAMERA_A = 0;
  parameter int CAMERA_B = 1;
  parameter int CAMERA_C = 2;

  // row flow
  parameter int RECTIFY_REACH = 3;
  parameter int RELEASE_AHEAD = 58;
  parameter int WRITE_BEHIND = 63;
  parameter int WINDOW_BELOW = 191;
  parameter int WINDOW_ABOVE = 60;

  // configuration registers
  typedef struct packed {
    logic [11:0] last_row;
    logic signed [16:0] disp_min;
    logic signed [16:0] disp_max;
    logic [15:0] tolerance;
    logic signed [23:0] hx0;
    logic signed [23:0] hx1;
    logic signed [23:0] hx2;
    logic signed [31:0] hx3;
    logic signed [23:0] hy0;
    logic signed [23:0] hy1;
    logic signed [23:0] hy2;
    logic signed [31:0] hy3;
    logic signed [23:0] hz0;
    logic signed [23:0] hz1;
    logic signed [23:0] hz2;
    logic signed [31:0] hz3;
    logic signed [17:0] gain;
    logic [23:0] kz;
    logic signed [17:0] kx;
    logic signed [17:0] ky;
    logic [15:0] cx;
    logic [15:0] cy;
  } config_t;

  // rectified row of one camera
  typedef struct packed {
    logic [11:0] row;
    logic last;
    logic [127:0] peaks;
  } rect_row_t;

  // survivor from the select stage
  typedef struct packed {
    logic end_of_profile;
    logic [11:0] row;
    logic [15:0] xa;
    logic signed [16:0] disparity;
    logic [15:0] xc_measured;
    logic signed [19:0] xc_predicted;
    logic [15:0] error;
  } survivor_t;

endpackage
