module tce_window
  import tce_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             c_valid,
  output logic             c_ready,
  input  rect_row_t        c_row,
  output logic [15:0]      c_written,

  input  logic [LANES-1:0] issue_valid,
  input  logic [LANES-1:0] issue_request,
  input  logic [15:0]      issue_cseq [LANES],
  input  logic [LANES-1:0] issue_closes,
  input  logic [LANES-1:0] issue_row_end,
  input  logic [LANES-1:0] issue_profile_end,
  input  logic             credit_one,
  input  logic             credit_two,

  output logic [LANES-1:0] serve,
  output logic             hold,
  output logic             stall,
  output logic [1:0]       reserve,
  output logic [127:0]     return_row [LANES],

  output logic             group_done,
  output logic [LANES-1:0] group_requested,
  output logic [LANES-1:0] group_closes,
  output logic             group_profile_end
);

  // group state
  logic group_valid;
  logic closes_any;
  logic profile_end_any;
  logic eligible;
  logic advance;

  assign group_valid = |issue_valid;
  assign closes_any = |issue_closes;
  assign profile_end_any = |issue_profile_end;
  assign eligible = group_valid & (~closes_any | credit_one) & (~profile_end_any | credit_two);

  // write scheduling state
  logic       write_pending;
  logic       rule_ok;
  logic [3:0] wait_count;
  logic       force_write;
  logic [1:0] write_bank;
  logic [3:0] blocked;
  logic       write_now;

  assign force_write = wait_count[3];
  assign write_bank = c_written[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : blocking
    assign blocked[bank] = force_write & (write_bank == bank);
  end

  // bank allocation
  // Rows of one group lie within 253 sequence numbers of each other, so the
  // low eight bits identify a row inside the group.
  logic [LANES-1:0] granted;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] first;
  logic [LANES-1:0] finished;
  logic [1:0]       lane_bank [LANES];
  logic [3:0]       bank_read;
  logic [5:0]       bank_word [4];

  assign pending = issue_request & ~granted;

  for (genvar lane = 0; lane < LANES; lane++) begin : allocation
    assign lane_bank[lane] = issue_cseq[lane][1:0];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = pending[lane];
      serve[lane] = eligible & pending[lane] & ~blocked[lane_bank[lane]];
      for (int lower = 0; lower < lane; lower++) begin
        if (lane_bank[lower] == lane_bank[lane]) begin
          first[lane] = first[lane] & ~pending[lower];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        if (first[lower] & (lane_bank[lower] == lane_bank[lane])
            & (issue_cseq[lower][7:2] != issue_cseq[lane][7:2])) begin
          serve[lane] = 1'b0;
        end
      end
    end
  end

  assign finished = ~issue_request | granted | serve;
  assign advance = eligible & (&finished);
  assign hold = group_valid & ~advance;
  assign reserve = advance ? {profile_end_any, closes_any & ~profile_end_any} : 2'd0;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = 1'b0;
      bank_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first[lane] & (lane_bank[lane] == 2'(bank))) begin
          bank_read[bank] = 1'b1;
          bank_word[bank] = bank_word[bank] | issue_cseq[lane][7:2];
        end
      end
      bank_read[bank] = bank_read[bank] & eligible & ~blocked[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      stall <= 1'b0;
    end else begin
      granted <= advance ? '0 : (granted | serve);
      stall <= hold;
    end
  end

  // c row writes
  logic        accept;
  logic [15:0] verified;

  assign c_ready = ~write_pending;
  assign accept = c_valid & ~write_pending;
  assign write_now = write_pending & rule_ok & (force_write | ~bank_read[write_bank]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      rule_ok <= 1'b0;
      wait_count <= '0;
      c_written <= '0;
    end else begin
      write_pending <= accept | (write_pending & ~write_now);
      rule_ok <= $signed(verified + 16'(WRITE_BEHIND) - c_written) >= 16'sd0;
      if (write_now | ~write_pending) begin
        wait_count <= '0;
      end else if (rule_ok & ~force_write) begin
        wait_count <= wait_count + 4'd1;
      end
      c_written <= c_written + {15'd0, write_now};
    end
  end

  // c row fields other than the peaks are implied by the write count
  logic unused_c_fields;
  assign unused_c_fields = ^{c_row.row, c_row.last};

  // banks
  logic [127:0] capture [4];

  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    logic         write_here;
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [127:0] wdata;
    logic [127:0] rdata;
    logic         read_done;
    logic         wdata_clk;
    logic         capture_clk;
    logic [127:0] captured;

    assign write_here = write_now & (write_bank == bank);

    always_ff @(posedge clk) begin
      if (rst) begin
        enable <= 1'b0;
        write <= 1'b0;
        read_done <= 1'b0;
      end else begin
        enable <= bank_read[bank] | write_here;
        write <= write_here;
        read_done <= enable & ~write;
      end
    end

    always_ff @(posedge clk) begin
      address <= bank_read[bank] ? bank_word[bank] : c_written[7:2];
    end

    tce_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (accept & (write_bank == bank)),
      .test_enable (test_mode),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= c_row.peaks;
    end

    tce_sram_sp_64x64 u_low (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (wdata[63:0]),
      .rdata  (rdata[63:0])
    );

    tce_sram_sp_64x64 u_high (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (wdata[127:64]),
      .rdata  (rdata[127:64])
    );

    tce_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata;
    end

    assign capture[bank] = captured;
  end

  // return crossbar
  // A row reads as empty unless it was written and fewer than 256 rows were
  // written after it.
  logic [1:0] return_bank [LANES][3];
  logic [2:0] return_hit [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : crossbar
    logic hit;

    assign hit = 16'(c_written + ~issue_cseq[lane]) < 16'd256;

    always_ff @(posedge clk) begin
      return_bank[lane][0] <= lane_bank[lane];
      return_bank[lane][1] <= return_bank[lane][0];
      return_bank[lane][2] <= return_bank[lane][1];
      return_hit[lane] <= {return_hit[lane][1:0], hit};
    end

    assign return_row[lane] = return_hit[lane][2] ? capture[return_bank[lane][2]] : '1;
  end

  // group results follow the advance by six cycles
  logic [5:0]       done_stage;
  logic [LANES-1:0] requested_stage [6];
  logic [LANES-1:0] closes_stage [6];
  logic [5:0]       profile_end_stage;
  logic [1:0]       row_end_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_stage <= '0;
      row_end_stage <= '0;
      verified <= '0;
    end else begin
      done_stage <= {done_stage[4:0], advance};
      row_end_stage <= {row_end_stage[0], advance & (|issue_row_end)};
      verified <= verified + {15'd0, row_end_stage[1]};
    end
  end

  always_ff @(posedge clk) begin
    requested_stage[0] <= issue_request;
    closes_stage[0] <= issue_closes;
    profile_end_stage[0] <= profile_end_any;
    for (int stage = 1; stage < 6; stage++) begin
      requested_stage[stage] <= requested_stage[stage - 1];
      closes_stage[stage] <= closes_stage[stage - 1];
      profile_end_stage[stage] <= profile_end_stage[stage - 1];
    end
  end

  assign group_done = done_stage[5];
  assign group_requested = requested_stage[5];
  assign group_closes = closes_stage[5];
  assign group_profile_end = profile_end_stage[5];

endmodule
