module tce_verify
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  config_t     cfg,

  input  logic        a_valid,
  output logic        a_ready,
  input  rect_row_t   a_row,
  input  logic        b_valid,
  output logic        b_ready,
  input  rect_row_t   b_row,
  input  logic        c_valid,
  output logic        c_ready,
  input  rect_row_t   c_row,
  output logic [15:0] c_written,

  output logic        survivor_valid,
  input  logic        survivor_ready,
  output survivor_t   survivor
);

  // the refinement and triangulation fields belong to the triangulator
  logic unused_cfg_fields;
  assign unused_cfg_fields = ^{cfg.gain, cfg.kz, cfg.kx, cfg.ky, cfg.cx, cfg.cy};

  // candidates
  logic               stall;
  logic               hold;
  logic               slot_valid;
  logic [LANES-1:0]   slot_pair;
  logic [15:0]        slot_xa [LANES];
  logic signed [16:0] slot_d [LANES];
  logic [11:0]        slot_row [LANES];
  logic [15:0]        slot_base [LANES];
  logic [LANES-1:0]   slot_closes;
  logic [LANES-1:0]   slot_row_end;
  logic [LANES-1:0]   slot_profile_end;

  tce_candidates u_candidates (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .disp_min         (cfg.disp_min),
    .disp_max         (cfg.disp_max),
    .a_valid          (a_valid),
    .a_ready          (a_ready),
    .a_row            (a_row),
    .b_valid          (b_valid),
    .b_ready          (b_ready),
    .b_row            (b_row),
    .stall            (stall),
    .slot_valid       (slot_valid),
    .slot_pair        (slot_pair),
    .slot_xa          (slot_xa),
    .slot_d           (slot_d),
    .slot_row         (slot_row),
    .slot_base        (slot_base),
    .slot_closes      (slot_closes),
    .slot_row_end     (slot_row_end),
    .slot_profile_end (slot_profile_end)
  );

  // lanes
  logic [LANES-1:0]   serve;
  logic [LANES-1:0]   issue_valid;
  logic [LANES-1:0]   issue_request;
  logic [15:0]        issue_cseq [LANES];
  logic [LANES-1:0]   issue_closes;
  logic [LANES-1:0]   issue_row_end;
  logic [LANES-1:0]   issue_profile_end;
  logic [127:0]       return_row [LANES];
  logic [LANES-1:0]   result_match;
  logic [15:0]        result_error [LANES];
  logic [15:0]        result_xm [LANES];
  logic signed [19:0] result_xc [LANES];
  logic [11:0]        result_row [LANES];
  logic [15:0]        result_xa [LANES];
  logic signed [16:0] result_d [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    tce_lane u_pipe (
      .clk               (clk),
      .rst               (rst),
      .test_mode         (test_mode),
      .hx0               (cfg.hx0),
      .hx1               (cfg.hx1),
      .hx2               (cfg.hx2),
      .hx3               (cfg.hx3),
      .hy0               (cfg.hy0),
      .hy1               (cfg.hy1),
      .hy2               (cfg.hy2),
      .hy3               (cfg.hy3),
      .hz0               (cfg.hz0),
      .hz1               (cfg.hz1),
      .hz2               (cfg.hz2),
      .hz3               (cfg.hz3),
      .last_row          (cfg.last_row),
      .tolerance         (cfg.tolerance),
      .stall             (stall),
      .hold              (hold),
      .serve             (serve[lane]),
      .in_valid          (slot_valid),
      .in_pair           (slot_pair[lane]),
      .in_xa             (slot_xa[lane]),
      .in_d              (slot_d[lane]),
      .in_row            (slot_row[lane]),
      .in_base           (slot_base[lane]),
      .in_closes         (slot_closes[lane]),
      .in_row_end        (slot_row_end[lane]),
      .in_profile_end    (slot_profile_end[lane]),
      .issue_valid       (issue_valid[lane]),
      .issue_request     (issue_request[lane]),
      .issue_cseq        (issue_cseq[lane]),
      .issue_closes      (issue_closes[lane]),
      .issue_row_end     (issue_row_end[lane]),
      .issue_profile_end (issue_profile_end[lane]),
      .return_row        (return_row[lane]),
      .result_match      (result_match[lane]),
      .result_error      (result_error[lane]),
      .result_xm         (result_xm[lane]),
      .result_xc         (result_xc[lane]),
      .result_row        (result_row[lane]),
      .result_xa         (result_xa[lane]),
      .result_d          (result_d[lane])
    );
  end

  // window
  logic             credit_one;
  logic             credit_two;
  logic [1:0]       reserve;
  logic             group_done;
  logic [LANES-1:0] group_requested;
  logic [LANES-1:0] group_closes;
  logic             group_profile_end;

  tce_window u_window (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .c_valid           (c_valid),
    .c_ready           (c_ready),
    .c_row             (c_row),
    .c_written         (c_written),
    .issue_valid       (issue_valid),
    .issue_request     (issue_request),
    .issue_cseq        (issue_cseq),
    .issue_closes      (issue_closes),
    .issue_row_end     (issue_row_end),
    .issue_profile_end (issue_profile_end),
    .credit_one        (credit_one),
    .credit_two        (credit_two),
    .serve             (serve),
    .hold              (hold),
    .stall             (stall),
    .reserve           (reserve),
    .return_row        (return_row),
    .group_done        (group_done),
    .group_requested   (group_requested),
    .group_closes      (group_closes),
    .group_profile_end (group_profile_end)
  );

  // select
  tce_select u_select (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .reserve           (reserve),
    .credit_one        (credit_one),
    .credit_two        (credit_two),
    .group_done        (group_done),
    .group_requested   (group_requested),
    .group_closes      (group_closes),
    .group_profile_end (group_profile_end),
    .result_match      (result_match),
    .result_error      (result_error),
    .result_xm         (result_xm),
    .result_xc         (result_xc),
    .result_row        (result_row),
    .result_xa         (result_xa),
    .result_d          (result_d),
    .survivor_valid    (survivor_valid),
    .survivor_ready    (survivor_ready),
    .survivor          (survivor)
  );

endmodule
