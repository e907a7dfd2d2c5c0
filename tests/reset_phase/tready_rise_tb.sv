`timescale 1ns/1ps

module tready_rise_tb;

  // The releases step through 50 ns, five clk_peak cycles and more than
  // eight clk_core cycles, by RELEASE_STEP, which meets no clock edge, so that
  // every phase of the release against each clock is taken. The clk_core
  // period is the design's (+core_period).
  real core_period = 6.25;
  localparam real PEAK_PERIOD = 10.0;
  localparam real RELEASE_STEP = 0.37;
  localparam int RELEASES = 136;
  localparam int LOW_CYCLES = 64;

  // bound of the specification, from the first clk_core edge after the
  // release: more than CORE_CYCLES clk_core and PEAK_LOW clk_peak cycles, at
  // most CORE_CYCLES and PEAK_HIGH; +low_raise_ns and +high_cut_ns narrow it
  int core_cycles = 258;
  int peak_low = 2;
  int peak_high = 3;
  real low_raise_ns = 0.0;
  real high_cut_ns = 0.0;

  logic clk_core = 1'b0;
  logic clk_peak = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.371;
    forever #(PEAK_PERIOD / 2.0) clk_peak = ~clk_peak;
  end

  logic        rst_core_n = 1'b0;
  logic        rst_peak_n = 1'b0;
  logic [2:0]  cam_tready;
  logic [95:0] pt_tdata;
  logic        pt_tlast;
  logic        pt_tvalid;
  logic [15:0] scan_out;

  tce dut (
    .clk_core     (clk_core),
    .clk_peak     (clk_peak),
    .rst_core_n   (rst_core_n),
    .rst_peak_n   (rst_peak_n),
    .cam_a_tdata  ('0),
    .cam_a_tuser  ('0),
    .cam_a_tlast  (1'b0),
    .cam_a_tvalid (1'b0),
    .cam_a_tready (cam_tready[0]),
    .cam_b_tdata  ('0),
    .cam_b_tuser  ('0),
    .cam_b_tlast  (1'b0),
    .cam_b_tvalid (1'b0),
    .cam_b_tready (cam_tready[1]),
    .cam_c_tdata  ('0),
    .cam_c_tuser  ('0),
    .cam_c_tlast  (1'b0),
    .cam_c_tvalid (1'b0),
    .cam_c_tready (cam_tready[2]),
    .pt_tdata     (pt_tdata),
    .pt_tlast     (pt_tlast),
    .pt_tvalid    (pt_tvalid),
    .pt_tready    (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clock edge times
  realtime last_core_edge;
  realtime last_peak_edge;

  always @(posedge clk_core)
    last_core_edge = $realtime;

  always @(posedge clk_peak)
    last_peak_edge = $realtime;

  realtime release_time;
  realtime first_edge;
  realtime rise;
  realtime low_bound;
  realtime high_bound;
  realtime least_from_edge = 1.0e9;
  realtime most_from_edge = 0.0;
  realtime least_from_pin = 1.0e9;
  realtime most_from_pin = 0.0;
  int misses = 0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("peak_low=%d", peak_low));
    void'($value$plusargs("peak_high=%d", peak_high));
    void'($value$plusargs("low_raise_ns=%f", low_raise_ns));
    void'($value$plusargs("high_cut_ns=%f", high_cut_ns));
    low_bound = core_cycles * core_period + peak_low * PEAK_PERIOD + low_raise_ns;
    high_bound = core_cycles * core_period + peak_high * PEAK_PERIOD - high_cut_ns;

    // power-on reset of both clocks
    repeat (LOW_CYCLES) @(posedge clk_core);
    #1.0 rst_peak_n = 1'b1;
    #3000.0;

    for (int index = 0; index < RELEASES; index++) begin
      rst_core_n = 1'b0;
      repeat (LOW_CYCLES) @(posedge clk_core);
      @(posedge clk_core);
      #(0.05 + index * RELEASE_STEP);
      rst_core_n = 1'b1;
      release_time = $realtime;
      @(posedge clk_core);
      first_edge = $realtime;
      @(posedge cam_tready[0]);
      rise = last_peak_edge;
      if ($realtime != rise)
        $display("tready_rise: tready rose at %0.3f ns, not at a clk_peak edge", $realtime);
      if (!(cam_tready[1] && cam_tready[2]))
        $display("tready_rise: camera B or C tready not high with camera A's at %0.3f ns", rise);
      if (rise - first_edge <= low_bound || rise - first_edge > high_bound || $realtime != rise
          || !(cam_tready[1] && cam_tready[2])) begin
        misses++;
        $display("tready_rise: FAIL release at %0.3f ns, first clk_core edge %0.3f ns, tready rose %0.3f ns after it",
                 release_time, first_edge, rise - first_edge);
      end
      least_from_edge = rise - first_edge < least_from_edge ? rise - first_edge : least_from_edge;
      most_from_edge = rise - first_edge > most_from_edge ? rise - first_edge : most_from_edge;
      least_from_pin = rise - release_time < least_from_pin ? rise - release_time : least_from_pin;
      most_from_pin = rise - release_time > most_from_pin ? rise - release_time : most_from_pin;
    end

    $display("tready_rise: %0d releases, tready rose %0.3f to %0.3f ns after the first clk_core edge with rst_core_n high",
             RELEASES, least_from_edge, most_from_edge);
    $display("tready_rise: and %0.3f to %0.3f ns after the release of rst_core_n", least_from_pin, most_from_pin);
    $display("tready_rise: bound above %0.3f ns, at most %0.3f ns (%0d clk_core cycles and %0d to %0d clk_peak cycles)",
             low_bound, high_bound, core_cycles, peak_low, peak_high);
    if (misses == 0)
      $display("tready_rise: PASS");
    else
      $display("tready_rise: FAIL, %0d releases outside the bound", misses);
    $finish;
  end

  initial begin
    #2000000.0;
    $display("tready_rise: FAIL, time-out");
    $finish;
  end

endmodule
