module tce_candidates
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic signed [16:0] disp_min,
  input  logic signed [16:0] disp_max,

  input  logic               a_valid,
  output logic               a_ready,
  input  rect_row_t          a_row,
  input  logic               b_valid,
  output logic               b_ready,
  input  rect_row_t          b_row,

  input  logic               stall,
  output logic               slot_valid,
  output logic [LANES-1:0]   slot_pair,
  output logic [15:0]        slot_xa [LANES],
  output logic signed [16:0] slot_d [LANES],
  output logic [11:0]        slot_row [LANES],
  output logic [15:0]        slot_base [LANES],
  output logic [LANES-1:0]   slot_closes,
  output logic [LANES-1:0]   slot_row_end,
  output logic [LANES-1:0]   slot_profile_end
);

  // row buffers
  logic [127:0] a_peaks [2];
  logic [127:0] b_peaks [2];
  logic [11:0]  row [2];
  logic         last [2];
  logic [15:0]  base [2];
  logic [1:0]   full;
  logic         load_index;
  logic         issue_index;
  logic [15:0]  row_count;
  logic         load;
  logic [1:0]   buffer_clk;

  assign a_ready = ~full[load_index] & b_valid;
  assign b_ready = ~full[load_index] & a_valid;
  assign load = a_valid & b_valid & ~full[load_index];

  for (genvar index = 0; index < 2; index++) begin : buffer
    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (load_index == index)),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk[index])
    );

    logic [127:0] a_stored;
    logic [127:0] b_stored;
    logic [11:0]  row_stored;
    logic         last_stored;
    logic [15:0]  base_stored;

    always_ff @(posedge buffer_clk[index]) begin
      a_stored <= a_row.peaks;
      b_stored <= b_row.peaks;
      row_stored <= a_row.row;
      last_stored <= a_row.last;
      base_stored <= row_count - {4'd0, a_row.row};
    end

    assign a_peaks[index] = a_stored;
    assign b_peaks[index] = b_stored;
    assign row[index] = row_stored;
    assign last[index] = last_stored;
    assign base[index] = base_stored;
  end

  // b_row carries the same row number and marker as a_row
  logic unused_b_fields;
  assign unused_b_fields = ^{b_row.row, b_row.last};

  // slot positions
  logic [5:0] slot;
  logic       current_full;
  logic       next_full;
  logic [6:0] end_position;
  logic       issue;

  assign current_full = full[issue_index];
  assign next_full = full[~issue_index];
  assign end_position = {1'b0, slot} + 7'(LANES);
  assign issue = current_full & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      load_index <= 1'b0;
      issue_index <= 1'b0;
      row_count <= '0;
      slot <= '0;
    end else begin
      if (load) begin
        full[load_index] <= 1'b1;
        load_index <= ~load_index;
        row_count <= row_count + 16'd1;
      end
      if (issue) begin
        if (end_position[6]) begin
          full[issue_index] <= 1'b0;
          issue_index <= ~issue_index;
          slot <= next_full ? end_position[5:0] : 6'd0;
        end else begin
          slot <= end_position[5:0];
        end
      end
    end
  end

  // pair test per lane
  logic [LANES-1:0]   pair;
  logic [15:0]        xa [LANES];
  logic signed [16:0] disparity [LANES];
  logic [11:0]        pair_row [LANES];
  logic [15:0]        pair_base [LANES];
  logic [LANES-1:0]   closes;
  logic [LANES-1:0]   row_end;
  logic [LANES-1:0]   profile_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : pairing
    logic [6:0]  position;
    logic        source;
    logic        present;
    logic [2:0]  a_slot;
    logic [2:0]  b_slot;
    logic [15:0] xb;

    assign position = {1'b0, slot} + 7'(lane);
    assign source = position[6] ? ~issue_index : issue_index;
    assign present = position[6] ? next_full : 1'b1;
    assign a_slot = position[5:3];
    assign b_slot = position[2:0];
    assign xa[lane] = a_peaks[source][16 * a_slot +: 16];
    assign xb = b_peaks[source][16 * b_slot +: 16];
    assign disparity[lane] = $signed({1'b0, xa[lane]}) - $signed({1'b0, xb});
    assign pair[lane] = present
                      & (xa[lane] != EMPTY_PEAK)
                      & (xb != EMPTY_PEAK)
                      & (disparity[lane] >= disp_min)
                      & (disparity[lane] <= disp_max);
    assign pair_row[lane] = row[source];
    assign pair_base[lane] = base[source];
    assign closes[lane] = present & (b_slot == 3'd7);
    assign row_end[lane] = present & (position[5:0] == 6'd63);
    assign profile_end[lane] = row_end[lane] & last[source];
  end

  // issue register, held by the group stall
  logic issue_clk;

  tce_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= current_full;
    end
  end

  always_ff @(posedge issue_clk) begin
    slot_pair <= pair;
    slot_xa <= xa;
    slot_d <= disparity;
    slot_row <= pair_row;
    slot_base <= pair_base;
    slot_closes <= closes;
    slot_row_end <= row_end;
    slot_profile_end <= profile_end;
  end

endmodule
