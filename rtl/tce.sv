module tce
  import tce_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_peak,
  input  logic        rst_core_n,
  input  logic        rst_peak_n,

  input  logic [63:0] cam_a_tdata,
  input  logic [13:0] cam_a_tuser,
  input  logic        cam_a_tlast,
  input  logic        cam_a_tvalid,
  output logic        cam_a_tready,

  input  logic [63:0] cam_b_tdata,
  input  logic [13:0] cam_b_tuser,
  input  logic        cam_b_tlast,
  input  logic        cam_b_tvalid,
  output logic        cam_b_tready,

  input  logic [63:0] cam_c_tdata,
  input  logic [13:0] cam_c_tuser,
  input  logic        cam_c_tlast,
  input  logic        cam_c_tvalid,
  output logic        cam_c_tready,

  output logic [95:0] pt_tdata,
  output logic        pt_tlast,
  output logic        pt_tvalid,
  input  logic        pt_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_reset;
  logic core_flush;
  logic peak_reset;
  logic core_datapath_reset;
  logic core_ready;

  tce_resets u_resets (
    .clk_core   (clk_core),
    .clk_peak   (clk_peak),
    .rst_core_n (rst_core_n),
    .rst_peak_n (rst_peak_n),
    .test_mode  (test_mode),
    .core_ready (core_ready),
    .core_reset (core_reset),
    .core_flush (core_flush),
    .peak_reset (peak_reset)
  );

  assign core_datapath_reset = core_reset | core_flush;

  // stream receivers
  logic [11:0] peak_last_row;
  logic        barrier_open;
  logic [2:0]  at_first;
  logic [2:0]  closed;
  logic [5:0]  rx_flags [3];

  logic        a_beat_valid;
  logic        a_beat_ready;
  logic [63:0] a_beat;
  logic        a_beat_row_end;
  logic        b_beat_valid;
  logic        b_beat_ready;
  logic [63:0] b_beat;
  logic        b_beat_row_end;
  logic        c_beat_valid;
  logic        c_beat_ready;
  logic [63:0] c_beat;
  logic        c_beat_row_end;

  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_addr;
  logic [31:0] cfg_in_data;
  logic        cfg_in_last;
  logic        cfg_fifo_ready;
  logic        config_full;

  logic        unused_cfg_valid_b;
  logic [15:0] unused_cfg_addr_b;
  logic [31:0] unused_cfg_data_b;
  logic        unused_cfg_last_b;
  logic        unused_cfg_valid_c;
  logic [15:0] unused_cfg_addr_c;
  logic [31:0] unused_cfg_data_c;
  logic        unused_cfg_last_c;

  tce_stream_rx #(.CAMERA(CAMERA_A)) u_rx_a (
    .clk          (clk_peak),
    .rst          (peak_reset),
    .s_tdata      (cam_a_tdata),
    .s_tuser      (cam_a_tuser),
    .s_tlast      (cam_a_tlast),
    .s_tvalid     (cam_a_tvalid),
    .s_tready     (cam_a_tready),
    .last_row     (peak_last_row),
    .barrier_open (barrier_open),
    .at_first     (at_first[CAMERA_A]),
    .closed       (closed[CAMERA_A]),
    .flags        (rx_flags[CAMERA_A]),
    .out_valid    (a_beat_valid),
    .out_ready    (a_beat_ready),
    .out_beat     (a_beat),
    .out_row_end  (a_beat_row_end),
    .cfg_valid    (cfg_in_valid),
    .cfg_ready    (cfg_in_ready),
    .cfg_addr     (cfg_in_addr),
    .cfg_data     (cfg_in_data),
    .cfg_last     (cfg_in_last)
  );

  tce_stream_rx #(.CAMERA(CAMERA_B)) u_rx_b (
    .clk          (clk_peak),
    .rst          (peak_reset),
    .s_tdata      (cam_b_tdata),
    .s_tuser      (cam_b_tuser),
    .s_tlast      (cam_b_tlast),
    .s_tvalid     (cam_b_tvalid),
    .s_tready     (cam_b_tready),
    .last_row     (peak_last_row),
    .barrier_open (barrier_open),
    .at_first     (at_first[CAMERA_B]),
    .closed       (closed[CAMERA_B]),
    .flags        (rx_flags[CAMERA_B]),
    .out_valid    (b_beat_valid),
    .out_ready    (b_beat_ready),
    .out_beat     (b_beat),
    .out_row_end  (b_beat_row_end),
    .cfg_valid    (unused_cfg_valid_b),
    .cfg_ready    (1'b0),
    .cfg_addr     (unused_cfg_addr_b),
    .cfg_data     (unused_cfg_data_b),
    .cfg_last     (unused_cfg_last_b)
  );

  tce_stream_rx #(.CAMERA(CAMERA_C)) u_rx_c (
    .clk          (clk_peak),
    .rst          (peak_reset),
    .s_tdata      (cam_c_tdata),
    .s_tuser      (cam_c_tuser),
    .s_tlast      (cam_c_tlast),
    .s_tvalid     (cam_c_tvalid),
    .s_tready     (cam_c_tready),
    .last_row     (peak_last_row),
    .barrier_open (barrier_open),
    .at_first     (at_first[CAMERA_C]),
    .closed       (closed[CAMERA_C]),
    .flags        (rx_flags[CAMERA_C]),
    .out_valid    (c_beat_valid),
    .out_ready    (c_beat_ready),
    .out_beat     (c_beat),
    .out_row_end  (c_beat_row_end),
    .cfg_valid    (unused_cfg_valid_c),
    .cfg_ready    (1'b0),
    .cfg_addr     (unused_cfg_addr_c),
    .cfg_data     (unused_cfg_data_c),
    .cfg_last     (unused_cfg_last_c)
  );

  // profile barrier and status
  config_t     cfg;
  logic [2:0]  applied_gray;
  logic        status_w_valid;
  logic        status_w_ready;
  logic [17:0] status_w_data;
  logic        status_r_valid;
  logic        status_r_ready;
  logic [17:0] status_r_data;

  tce_barrier u_barrier (
    .clk            (clk_peak),
    .rst            (peak_reset),
    .at_first       (at_first),
    .closed         (closed),
    .flags_a        (rx_flags[CAMERA_A]),
    .flags_b        (rx_flags[CAMERA_B]),
    .flags_c        (rx_flags[CAMERA_C]),
    .cfg_packet_end (cfg_in_valid & cfg_in_ready & cfg_in_last),
    .core_ready     (core_ready),
    .applied_gray   (applied_gray),
    .core_last_row  (cfg.last_row),
    .config_full    (config_full),
    .barrier_open   (barrier_open),
    .last_row       (peak_last_row),
    .status_valid   (status_w_valid),
    .status_ready   (status_w_ready),
    .status_data    (status_w_data)
  );

  tce_cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(2)) u_status_fifo (
    .test_mode (test_mode),
    .wclk      (clk_peak),
    .wrst      (peak_reset),
    .w_valid   (status_w_valid),
    .w_ready   (status_w_ready),
    .w_data    (status_w_data),
    .rclk      (clk_core),
    .rrst      (core_datapath_reset),
    .r_valid   (status_r_valid),
    .r_ready   (status_r_ready),
    .r_data    (status_r_data)
  );

  // configuration crossing
  assign cfg_in_ready = cfg_fifo_ready & ~config_full;

  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [48:0] cfg_out_data;

  tce_cdc_fifo #(.WIDTH(49), .DEPTH_LOG2(3)) u_config_fifo (
    .test_mode (test_mode),
    .wclk      (clk_peak),
    .wrst      (peak_reset),
    .w_valid   (cfg_in_valid & ~config_full),
    .w_ready   (cfg_fifo_ready),
    .w_data    ({cfg_in_last, cfg_in_addr, cfg_in_data}),
    .rclk      (clk_core),
    .rrst      (core_datapath_reset),
    .r_valid   (cfg_out_valid),
    .r_ready   (cfg_out_ready),
    .r_data    (cfg_out_data)
  );

  // delays and camera c crossing
  logic [15:0] c_written;
  logic        a_raw_valid;
  logic        a_raw_ready;
  logic [63:0] a_raw_beat;
  logic        a_raw_row_end;
  logic        b_raw_valid;
  logic        b_raw_ready;
  logic [63:0] b_raw_beat;
  logic        b_raw_row_end;
  logic        c_raw_valid;
  logic        c_raw_ready;
  logic [64:0] c_raw_data;

  tce_delay u_delay_a (
    .wclk        (clk_peak),
    .wrst        (peak_reset),
    .in_valid    (a_beat_valid),
    .in_ready    (a_beat_ready),
    .in_beat     (a_beat),
    .in_row_end  (a_beat_row_end),
    .rclk        (clk_core),
    .rrst        (core_datapath_reset),
    .last_row    (cfg.last_row),
    .c_written   (c_written),
    .out_valid   (a_raw_valid),
    .out_ready   (a_raw_ready),
    .out_beat    (a_raw_beat),
    .out_row_end (a_raw_row_end)
  );

  tce_delay u_delay_b (
    .wclk        (clk_peak),
    .wrst        (peak_reset),
    .in_valid    (b_beat_valid),
    .in_ready    (b_beat_ready),
    .in_beat     (b_beat),
    .in_row_end  (b_beat_row_end),
    .rclk        (clk_core),
    .rrst        (core_datapath_reset),
    .last_row    (cfg.last_row),
    .c_written   (c_written),
    .out_valid   (b_raw_valid),
    .out_ready   (b_raw_ready),
    .out_beat    (b_raw_beat),
    .out_row_end (b_raw_row_end)
  );

  tce_cdc_fifo #(.WIDTH(65), .DEPTH_LOG2(3)) u_c_fifo (
    .test_mode (test_mode),
    .wclk      (clk_peak),
    .wrst      (peak_reset),
    .w_valid   (c_beat_valid),
    .w_ready   (c_beat_ready),
    .w_data    ({c_beat_row_end, c_beat}),
    .rclk      (clk_core),
    .rrst      (core_datapath_reset),
    .r_valid   (c_raw_valid),
    .r_ready   (c_raw_ready),
    .r_data    (c_raw_data)
  );

  // configuration
  logic        core_idle;
  logic [2:0]  grid_write;
  logic [7:0]  grid_addr;
  logic [31:0] grid_wdata;
  logic        cfg_incomplete;
  logic        cfg_discarded;

  tce_config u_config (
    .clk            (clk_core),
    .rst            (core_reset),
    .test_mode      (test_mode),
    .flush          (core_flush),
    .in_valid       (cfg_out_valid),
    .in_ready       (cfg_out_ready),
    .in_last        (cfg_out_data[48]),
    .in_addr        (cfg_out_data[47:32]),
    .in_data        (cfg_out_data[31:0]),
    .core_idle      (core_idle),
    .cfg            (cfg),
    .grid_write     (grid_write),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .core_ready     (core_ready),
    .applied_gray   (applied_gray),
    .cfg_incomplete (cfg_incomplete),
    .cfg_discarded  (cfg_discarded)
  );

  // ingress and rectification
  logic        a_pk_valid;
  logic [15:0] a_pk_x;
  logic [2:0]  a_pk_offset;
  logic        a_pk_row_end;
  logic        a_pk_profile_end;
  logic        a_pk_ready;
  logic        a_range_event;
  logic        b_pk_valid;
  logic [15:0] b_pk_x;
  logic [2:0]  b_pk_offset;
  logic        b_pk_row_end;
  logic        b_pk_profile_end;
  logic        b_pk_ready;
  logic        b_range_event;
  logic        c_pk_valid;
  logic [15:0] c_pk_x;
  logic [2:0]  c_pk_offset;
  logic        c_pk_row_end;
  logic        c_pk_profile_end;
  logic        c_pk_ready;
  logic        c_range_event;
  logic        unused_profile_start_a;
  logic        unused_profile_start_b;
  logic        profile_start;

  tce_ingress #(.CAMERA(CAMERA_A)) u_ingress_a (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .grid_write     (grid_write[CAMERA_A]),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .in_valid       (a_raw_valid),
    .in_ready       (a_raw_ready),
    .in_beat        (a_raw_beat),
    .in_row_end     (a_raw_row_end),
    .out_valid      (a_pk_valid),
    .out_ready      (a_pk_ready),
    .out_x          (a_pk_x),
    .out_offset     (a_pk_offset),
    .out_row_end    (a_pk_row_end),
    .out_profile_end(a_pk_profile_end),
    .profile_start  (unused_profile_start_a),
    .range_event    (a_range_event)
  );

  tce_ingress #(.CAMERA(CAMERA_B)) u_ingress_b (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .grid_write     (grid_write[CAMERA_B]),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .in_valid       (b_raw_valid),
    .in_ready       (b_raw_ready),
    .in_beat        (b_raw_beat),
    .in_row_end     (b_raw_row_end),
    .out_valid      (b_pk_valid),
    .out_ready      (b_pk_ready),
    .out_x          (b_pk_x),
    .out_offset     (b_pk_offset),
    .out_row_end    (b_pk_row_end),
    .out_profile_end(b_pk_profile_end),
    .profile_start  (unused_profile_start_b),
    .range_event    (b_range_event)
  );

  tce_ingress #(.CAMERA(CAMERA_C)) u_ingress_c (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .grid_write     (grid_write[CAMERA_C]),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .in_valid       (c_raw_valid),
    .in_ready       (c_raw_ready),
    .in_beat        (c_raw_data[63:0]),
    .in_row_end     (c_raw_data[64]),
    .out_valid      (c_pk_valid),
    .out_ready      (c_pk_ready),
    .out_x          (c_pk_x),
    .out_offset     (c_pk_offset),
    .out_row_end    (c_pk_row_end),
    .out_profile_end(c_pk_profile_end),
    .profile_start  (profile_start),
    .range_event    (c_range_event)
  );

  rect_row_t   a_row;
  logic        a_row_valid;
  logic        a_row_ready;
  rect_row_t   b_row;
  logic        b_row_valid;
  logic        b_row_ready;
  rect_row_t   c_row;
  logic        c_row_valid;
  logic        c_row_ready;
  logic        pflags_valid [3];
  logic [1:0]  pflags [3];
  logic [1:0]  held_flags [3];

  tce_rectify u_rectify_a (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .in_valid       (a_pk_valid),
    .in_ready       (a_pk_ready),
    .in_x           (a_pk_x),
    .in_offset      (a_pk_offset),
    .in_row_end     (a_pk_row_end),
    .in_profile_end (a_pk_profile_end),
    .range_event    (a_range_event),
    .out_valid      (a_row_valid),
    .out_ready      (a_row_ready),
    .out_row        (a_row),
    .pflags_valid   (pflags_valid[CAMERA_A]),
    .pflags         (pflags[CAMERA_A]),
    .held_flags     (held_flags[CAMERA_A])
  );

  tce_rectify u_rectify_b (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .in_valid       (b_pk_valid),
    .in_ready       (b_pk_ready),
    .in_x           (b_pk_x),
    .in_offset      (b_pk_offset),
    .in_row_end     (b_pk_row_end),
    .in_profile_end (b_pk_profile_end),
    .range_event    (b_range_event),
    .out_valid      (b_row_valid),
    .out_ready      (b_row_ready),
    .out_row        (b_row),
    .pflags_valid   (pflags_valid[CAMERA_B]),
    .pflags         (pflags[CAMERA_B]),
    .held_flags     (held_flags[CAMERA_B])
  );

  tce_rectify u_rectify_c (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .last_row       (cfg.last_row),
    .in_valid       (c_pk_valid),
    .in_ready       (c_pk_ready),
    .in_x           (c_pk_x),
    .in_offset      (c_pk_offset),
    .in_row_end     (c_pk_row_end),
    .in_profile_end (c_pk_profile_end),
    .range_event    (c_range_event),
    .out_valid      (c_row_valid),
    .out_ready      (c_row_ready),
    .out_row        (c_row),
    .pflags_valid   (pflags_valid[CAMERA_C]),
    .pflags         (pflags[CAMERA_C]),
    .held_flags     (held_flags[CAMERA_C])
  );

  // window, candidates, lanes and select
  survivor_t   survivor;
  logic        survivor_valid;
  logic        survivor_ready;

  tce_verify u_verify (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .test_mode      (test_mode),
    .cfg            (cfg),
    .a_valid        (a_row_valid),
    .a_ready        (a_row_ready),
    .a_row          (a_row),
    .b_valid        (b_row_valid),
    .b_ready        (b_row_ready),
    .b_row          (b_row),
    .c_valid        (c_row_valid),
    .c_ready        (c_row_ready),
    .c_row          (c_row),
    .c_written      (c_written),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor       (survivor)
  );

  // triangulation and egress
  logic        record_valid;
  logic        record_end;
  logic [95:0] record;
  logic        record_credit;
  logic [5:0]  queue_free;

  tce_triangulator u_triangulator (
    .clk            (clk_core),
    .rst            (core_datapath_reset),
    .test_mode      (test_mode),
    .cfg            (cfg),
    .in_valid       (survivor_valid),
    .in_ready       (survivor_ready),
    .in_survivor    (survivor),
    .out_valid      (record_valid),
    .out_end        (record_end),
    .out_record     (record),
    .out_credit     (record_credit),
    .queue_free     (queue_free)
  );

  tce_egress u_egress (
    .clk            (clk_core),
    .rst            (core_reset),
    .flush          (core_flush),
    .last_row       (cfg.last_row),
    .in_valid       (record_valid),
    .in_end         (record_end),
    .in_record      (record),
    .in_credit      (record_credit),
    .queue_free     (queue_free),
    .status_valid   (status_r_valid),
    .status_ready   (status_r_ready),
    .status_data    (status_r_data),
    .pflags_valid_a (pflags_valid[CAMERA_A]),
    .pflags_a       (pflags[CAMERA_A]),
    .pflags_valid_b (pflags_valid[CAMERA_B]),
    .pflags_b       (pflags[CAMERA_B]),
    .pflags_valid_c (pflags_valid[CAMERA_C]),
    .pflags_c       (pflags[CAMERA_C]),
    .held_flags_a   (held_flags[CAMERA_A]),
    .held_flags_b   (held_flags[CAMERA_B]),
    .held_flags_c   (held_flags[CAMERA_C]),
    .profile_start  (profile_start),
    .cfg_incomplete (cfg_incomplete),
    .cfg_discarded  (cfg_discarded),
    .core_idle      (core_idle),
    .pt_tdata       (pt_tdata),
    .pt_tlast       (pt_tlast),
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready)
  );

  // scan chains are stitched in the layout, and scan_en, scan_in reach them there
  assign scan_out = '0;

endmodule
