`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 16;
  localparam int SECOND_EXTRA = 7;
  localparam int REPORT_LIMIT = 4;

  // both clocks in shift, 25 MHz
  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // design under test
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tce dut (
    .clk_core     (clk),
    .clk_peak     (clk),
    .rst_core_n   (1'b1),
    .rst_peak_n   (1'b1),
    .cam_a_tdata  (64'h0),
    .cam_a_tuser  (14'h0),
    .cam_a_tlast  (1'b0),
    .cam_a_tvalid (1'b0),
    .cam_a_tready (),
    .cam_b_tdata  (64'h0),
    .cam_b_tuser  (14'h0),
    .cam_b_tlast  (1'b0),
    .cam_b_tvalid (1'b0),
    .cam_b_tready (),
    .cam_c_tdata  (64'h0),
    .cam_c_tuser  (14'h0),
    .cam_c_tlast  (1'b0),
    .cam_c_tvalid (1'b0),
    .cam_c_tready (),
    .pt_tdata     (),
    .pt_tlast     (),
    .pt_tvalid    (),
    .pt_tready    (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chains.svh"

  function automatic int longest();
    int length = 0;
    foreach (REPORTED_LENGTH[chain])
      if (REPORTED_LENGTH[chain] > length)
        length = REPORTED_LENGTH[chain];
    return length;
  endfunction

  localparam int FIRST_CYCLES = longest() + MARGIN;
  localparam int SECOND_CYCLES = longest() + MARGIN + SECOND_EXTRA;
  localparam int CYCLES = FIRST_CYCLES + SECOND_CYCLES;

  // patterns
  // Every chain gets its own sequence, so that a chain whose flops have moved
  // to another chain of the same length shows the wrong one at its output.
  bit          applied [CHAINS][CYCLES];
  int unsigned compared [CHAINS];
  int unsigned output_errors [CHAINS];
  int unsigned state_errors [CHAINS];
  int unsigned errors = 0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    foreach (applied[chain]) begin
      state = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle == FIRST_CYCLES)
          state = 32'h6C07_8965 ^ (chain * 32'h85EB_CA6B);
        state = next_random(state);
        applied[chain][cycle] = state[16];
      end
    end
  end

  // structure
  task automatic check_structure();
    if (SCAN_FLOPS != CHAINED_FLOPS) begin
      $display("scan: %0d flops in the netlist besides the unused spares, %0d of them on a chain", SCAN_FLOPS, CHAINED_FLOPS);
      errors++;
    end
    if (TRACE_FAULTS > 0) begin
      show_trace_faults();
      errors += TRACE_FAULTS;
    end
    foreach (REPORTED_LENGTH[chain]) begin
      if (REPORTED_LENGTH[chain] == 0) begin
        $display("scan: chain %0d has no reported length", chain);
        errors++;
      end
      if (!TRACE_COMPLETE[chain] || TRACED_LENGTH[chain] != REPORTED_LENGTH[chain]) begin
        $display("scan: chain %0d traces %0d flops back from scan_out, %0s, against %0d reported",
                 chain, TRACED_LENGTH[chain], TRACE_COMPLETE[chain] ? "from its scan_in" : "not from its scan_in",
                 REPORTED_LENGTH[chain]);
        errors++;
      end
    end
  endtask

  // scan_out after the capture of cycle
  task automatic check_outputs(int cycle);
    int   length;
    logic want;
    foreach (REPORTED_LENGTH[chain]) begin
      length = REPORTED_LENGTH[chain];
      if (cycle - length + 1 < 0)
        continue;
      want = applied[chain][cycle - length + 1] ^ OUTPUT_INVERTED[chain];
      compared[chain]++;
      if (scan_out[chain] !== want) begin
        output_errors[chain]++;
        if (output_errors[chain] <= REPORT_LIMIT)
          $display("scan: chain %0d cycle %0d: scan_out %b, expected %b, the input of cycle %0d",
                   chain, cycle, scan_out[chain], want, cycle - length + 1);
      end
    end
  endtask

  // every flop after the capture of cycle
  task automatic check_state(int cycle);
    int   index;
    logic want;
    sample_chains();
    foreach (TRACED_LENGTH[chain])
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        index = TRACED_OFFSET[chain] + position;
        want = applied[chain][cycle - position] ^ state_inverted[index];
        if (chain_state[index] !== want) begin
          state_errors[chain]++;
          if (state_errors[chain] <= REPORT_LIMIT)
            $display("scan: chain %0d flop %0d after cycle %0d holds %b, expected %b",
                     chain, position + 1, cycle, chain_state[index], want);
        end
      end
  endtask

  // shift
  initial begin
    foreach (compared[chain]) begin
      compared[chain] = 0;
      output_errors[chain] = 0;
      state_errors[chain] = 0;
    end
    check_structure();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0)
        check_outputs(cycle - 1);
      if (cycle == FIRST_CYCLES)
        check_state(cycle - 1);
      foreach (scan_in[chain])
        scan_in[chain] = applied[chain][cycle];
    end
    @(negedge clk);
    check_outputs(CYCLES - 1);
    check_state(CYCLES - 1);

    // results
    $display("scan: chain clock length compared output_errors state_errors");
    foreach (REPORTED_LENGTH[chain]) begin
      $display("scan: %0d %s %0d %0d %0d %0d", chain, ON_PEAK[chain] ? "clk_peak" : "clk_core",
               REPORTED_LENGTH[chain], compared[chain], output_errors[chain], state_errors[chain]);
      errors += output_errors[chain] + state_errors[chain];
      if (compared[chain] < REPORTED_LENGTH[chain] + MARGIN) begin
        $display("scan: chain %0d compared only %0d cycles", chain, compared[chain]);
        errors++;
      end
    end
    $display("scan: %0d cycles of %0.1f ns, %0d flops in %0d chains", CYCLES, PERIOD, CHAINED_FLOPS, CHAINS);
    if (errors == 0)
      $display("scan: PASS");
    else
      $error("scan: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
