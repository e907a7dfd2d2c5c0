`timescale 1ns/1ps

module reset_x_tb;

  // The reset acts on the outputs within about 50 ns (three clk_peak cycles
  // to acknowledge rst_core_n, then three clk_core cycles), so checking starts
  // after 20 clk_core cycles. Every later sample must be 0 or 1.
  localparam int SETTLE_CYCLES = 20;
  localparam int RESET_CYCLES = 64;
  localparam int PHASE_CYCLES = 1000;

  // clocks
  logic clk_core = 1'b0;
  logic clk_peak = 1'b0;

  always #3.125 clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #5.0 clk_peak = ~clk_peak;
  end

  // inputs
  // Stream data, user and last stay unknown while tvalid is low, and scan_in
  // is unknown, so that no control output may depend on them.
  logic        rst_core_n = 1'b0;
  logic        rst_peak_n = 1'b0;
  logic [63:0] cam_tdata [3];
  logic [13:0] cam_tuser [3];
  logic [2:0]  cam_tlast = 'x;
  logic [2:0]  cam_tvalid = '0;
  logic [2:0]  cam_tready;
  logic [95:0] pt_tdata;
  logic        pt_tlast;
  logic        pt_tvalid;
  logic        pt_tready = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  initial begin
    foreach (cam_tdata[i]) begin
      cam_tdata[i] = 'x;
      cam_tuser[i] = 'x;
    end
  end

  tce dut (
    .clk_core     (clk_core),
    .clk_peak     (clk_peak),
    .rst_core_n   (rst_core_n),
    .rst_peak_n   (rst_peak_n),
    .cam_a_tdata  (cam_tdata[0]),
    .cam_a_tuser  (cam_tuser[0]),
    .cam_a_tlast  (cam_tlast[0]),
    .cam_a_tvalid (cam_tvalid[0]),
    .cam_a_tready (cam_tready[0]),
    .cam_b_tdata  (cam_tdata[1]),
    .cam_b_tuser  (cam_tuser[1]),
    .cam_b_tlast  (cam_tlast[1]),
    .cam_b_tvalid (cam_tvalid[1]),
    .cam_b_tready (cam_tready[1]),
    .cam_c_tdata  (cam_tdata[2]),
    .cam_c_tuser  (cam_tuser[2]),
    .cam_c_tlast  (cam_tlast[2]),
    .cam_c_tvalid (cam_tvalid[2]),
    .cam_c_tready (cam_tready[2]),
    .pt_tdata     (pt_tdata),
    .pt_tlast     (pt_tlast),
    .pt_tvalid    (pt_tvalid),
    .pt_tready    (pt_tready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // output checks
  logic        checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  logic [2:0]  ready_seen = '0;

  task automatic sample(input string clock);
    samples++;
    if ($isunknown({cam_tready, pt_tvalid, pt_tlast, scan_out})) begin
      unknown++;
      if (unknown <= 10) begin
        $error("unknown control output at %0t on %s: cam_tready %b pt_tvalid %b pt_tlast %b scan_out %b",
               $realtime, clock, cam_tready, pt_tvalid, pt_tlast, scan_out);
      end
    end
    foreach (cam_tready[i]) if (cam_tready[i] === 1'b1) ready_seen[i] = 1'b1;
  endtask

  // A design that never leaves reset would pass the checks, so every stream
  // input must become ready again after each reset.
  task automatic expect_ready(input string phase);
    if (ready_seen != 3'b111) begin
      $error("cam_tready not high on every input %s (seen %b)", phase, ready_seen);
      unknown++;
    end
    ready_seen = '0;
  endtask

  always @(negedge clk_core) if (checking) sample("clk_core");
  always @(negedge clk_peak) if (checking) sample("clk_peak");

  // pt_tready toggles so that the egress handshake is exercised both ways
  always @(posedge clk_core) pt_tready <= ~pt_tready;

  // reset sequence
  // Both resets start low, then each domain is reset alone once more after
  // the grid clear, with the checks running throughout.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    $display("checking from %0t", $realtime);

    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    rst_peak_n <= 1'b1;
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
    $display("both resets released at %0t", $realtime);

    repeat (PHASE_CYCLES) @(posedge clk_core);
    expect_ready("after both resets");
    rst_core_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    $display("rst_core_n pulsed alone, released at %0t", $realtime);

    repeat (PHASE_CYCLES) @(posedge clk_core);
    expect_ready("after rst_core_n alone");
    rst_peak_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_peak);
    rst_peak_n <= 1'b1;
    $display("rst_peak_n pulsed alone, released at %0t", $realtime);

    repeat (PHASE_CYCLES) @(posedge clk_core);
    expect_ready("after rst_peak_n alone");

    $display("xcheck: %0d samples, %0d unknown", samples, unknown);
    if (unknown == 0) $display("xcheck: PASS");
    else $error("xcheck: FAIL");
    $finish;
  end

endmodule
