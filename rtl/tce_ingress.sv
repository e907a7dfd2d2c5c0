module tce_ingress
  import tce_pkg::*;
#(
  parameter int CAMERA = CAMERA_A
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] last_row,

  input  logic        grid_write,
  input  logic [7:0]  grid_addr,
  input  logic [31:0] grid_wdata,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_beat,
  input  logic        in_row_end,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_x,
  output logic [2:0]  out_offset,
  output logic        out_row_end,
  output logic        out_profile_end,
  output logic        profile_start,
  output logic        range_event
);


  function automatic logic [3:0] occupied(input logic [63:0] beat);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = (beat[16*i +: 16] != EMPTY_PEAK);
    end
    return result;
  endfunction

  // one enable holds the whole pipeline, and out_ready is a register compare
  // in the rectifier, so the enable tree gets most of the cycle
  logic advance;

  assign advance = ~((out_valid | out_row_end) & ~out_ready);

  // beat buffers
  logic        take;
  logic        next_valid;
  logic [63:0] next_beat;
  logic        next_row_end;
  logic        current_valid;
  logic [63:0] current_beat;
  logic [3:0]  current_pending;
  logic        current_row_end;

  assign in_ready = ~next_valid;
  assign take = in_valid & in_ready;

  // slot selection
  logic [1:0]  slot;
  logic [3:0]  remaining;
  logic        has_peak;
  logic        beat_done;
  logic        row_done;
  logic [15:0] slot_x;

  always_comb begin
    slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (current_pending[i]) begin
        slot = i[1:0];
      end
    end
  end

  assign has_peak = (current_pending != 4'b0000);
  assign remaining = current_pending & ~(4'b0001 << slot);
  assign beat_done = (remaining == 4'b0000);
  assign row_done = beat_done & current_row_end;
  assign slot_x = current_beat[16*slot +: 16];

  // issue
  logic [11:0] row;
  logic        row_first;
  logic        in_profile;
  logic        band_ready;
  logic        next_ready;
  logic        crossing;
  logic        issue;
  logic        profile_done;
  logic        current_free;

  assign crossing = row_first & (row[7:0] == 8'd0) & (row[11:8] != 4'd0);
  assign issue = current_valid & advance
               & (in_profile | (band_ready & ~grid_write))
               & (~crossing | next_ready);
  assign profile_done = issue & row_done & (row == last_row);
  assign current_free = ~current_valid | (issue & beat_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= next_valid | take;
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      if (next_valid) begin
        current_beat <= next_beat;
        current_pending <= occupied(next_beat);
        current_row_end <= next_row_end;
      end else begin
        current_beat <= in_beat;
        current_pending <= occupied(in_beat);
        current_row_end <= in_row_end;
      end
    end else if (issue) begin
      current_pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !current_free) begin
      next_beat <= in_beat;
      next_row_end <= in_row_end;
    end
  end

  // row count
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      row_first <= 1'b1;
      in_profile <= 1'b0;
    end else if (issue) begin
      row_first <= row_done;
      in_profile <= ~profile_done;
      if (profile_done) begin
        row <= '0;
      end else if (row_done) begin
        row <= row + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_start <= 1'b0;
    end else begin
      profile_start <= issue & ~in_profile;
    end
  end

  // stage 1
  logic        s1_peak;
  logic        s1_row_end;
  logic        s1_profile_end;
  logic [15:0] s1_x;
  logic [7:0]  s1_fy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_peak <= 1'b0;
      s1_row_end <= 1'b0;
      s1_profile_end <= 1'b0;
    end else if (advance) begin
      s1_peak <= issue & has_peak;
      s1_row_end <= issue & row_done;
      s1_profile_end <= profile_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_x <= slot_x;
      s1_fy <= row[7:0];
    end
  end

  // band fetch
  logic        restart;
  logic        job_active;
  logic [1:0]  job_rows;
  logic [3:0]  job_row;
  logic [3:0]  job_col;
  logic        read_issue;
  logic        read_valid;
  logic [3:0]  read_col;
  logic        fill_valid;
  logic [3:0]  fill_col;
  logic        row_filled;
  logic [1:0]  priming;
  logic        shift;
  logic [31:0] grid_rdata;
  logic [31:0] grid_captured;

  // a grid write between profiles may change rows already fetched, so the
  // fetch starts over, and the fetch for the next profile waits until the
  // last item has left stage 1, the only reader of the band; a profile that
  // never left grid rows 0 and 1 keeps its band, so profiles of up to 256
  // rows follow each other without a fetch
  logic        band_moved;
  logic        moved_now;

  assign moved_now = band_moved | (issue & crossing);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      band_moved <= 1'b0;
    end else if (issue && crossing) begin
      band_moved <= 1'b1;
    end
  end

  assign restart = (grid_write & ~in_profile) | (advance & s1_profile_end & band_moved);
  assign read_issue = job_active & ~grid_write;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      job_active <= 1'b1;
      job_rows <= 2'd3;
      job_row <= '0;
      job_col <= '0;
    end else if (issue && crossing) begin
      job_active <= 1'b1;
      job_rows <= 2'd1;
      job_col <= '0;
    end else if (read_issue) begin
      job_col <= job_col + 4'd1;
      if (job_col == 4'd15) begin
        job_rows <= job_rows - 2'd1;
        job_active <= (job_rows != 2'd1);
        job_row <= (job_row == 4'd15) ? 4'd15 : job_row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_valid <= 1'b0;
      fill_valid <= 1'b0;
      row_filled <= 1'b0;
    end else begin
      read_valid <= read_issue;
      fill_valid <= read_valid;
      row_filled <= fill_valid & (fill_col == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    read_col <= job_col;
    fill_col <= read_col;
    grid_captured <= grid_rdata;
  end

  tce_sram_sp_256x32 u_grid (
    .clk    (clk),
    .enable (grid_write | read_issue),
    .write  (grid_write),
    .addr   (grid_write ? grid_addr : {job_row, job_col}),
    .wdata  (grid_wdata),
    .rdata  (grid_rdata)
  );

  // every row is fetched into band_next, and the first two reach band_low
  // and band_high by shifting, to keep a fill path off those 1,024 bits
  assign shift = (issue & crossing) | (row_filled & (priming != 2'd0));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      priming <= 2'd2;
      band_ready <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (row_filled && priming != 2'd0) begin
        priming <= priming - 2'd1;
      end
      if (profile_done && moved_now) begin
        band_ready <= 1'b0;
      end else if (row_filled && priming == 2'd1) begin
        band_ready <= 1'b1;
      end
      if (shift) begin
        next_ready <= 1'b0;
      end else if (row_filled) begin
        next_ready <= 1'b1;
      end
    end
  end

  // grid rows gy, gy + 1 and gy + 2, clamped at 15
  logic [31:0] band_low [16];
  logic [31:0] band_high [16];
  logic [31:0] band_next [16];

  always_ff @(posedge clk) begin
    if (shift) begin
      band_low <= band_high;
      band_high <= band_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      band_next[fill_col] <= grid_captured;
    end
  end

  // stage 2 corner nodes
  // index 0 of each pair is dx and index 1 is dy
  logic [3:0]  gx;
  logic [3:0]  gx1;
  logic [31:0] node_00;
  logic [31:0] node_01;
  logic [31:0] node_10;
  logic [31:0] node_11;

  assign gx = s1_x[15:12];
  assign gx1 = (gx == 4'd15) ? 4'd15 : gx + 4'd1;
  assign node_00 = band_low[gx];
  assign node_01 = band_low[gx1];
  assign node_10 = band_high[gx];
  assign node_11 = band_high[gx1];

  logic               s2_peak;
  logic               s2_row_end;
  logic               s2_profile_end;
  logic [15:0]        s2_x;
  logic [7:0]         s2_fy;
  logic signed [15:0] s2_top_left [2];
  logic signed [15:0] s2_bottom_left [2];
  logic signed [16:0] s2_top_step [2];
  logic signed [16:0] s2_bottom_step [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_peak <= 1'b0;
      s2_row_end <= 1'b0;
      s2_profile_end <= 1'b0;
    end else if (advance) begin
      s2_peak <= s1_peak;
      s2_row_end <= s1_row_end;
      s2_profile_end <= s1_profile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_x <= s1_x;
      s2_fy <= s1_fy;
      for (int f = 0; f < 2; f++) begin
        s2_top_left[f] <= node_00[16*f +: 16];
        s2_bottom_left[f] <= node_10[16*f +: 16];
        s2_top_step[f] <= $signed({node_01[16*f + 15], node_01[16*f +: 16]})
                        - $signed({node_00[16*f + 15], node_00[16*f +: 16]});
        s2_bottom_step[f] <= $signed({node_11[16*f + 15], node_11[16*f +: 16]})
                           - $signed({node_10[16*f + 15], node_10[16*f +: 16]});
      end
    end
  end

  // stage 3 column interpolation
  logic signed [12:0] fx;
  logic signed [29:0] top_sum [2];
  logic signed [29:0] bottom_sum [2];

  assign fx = $signed({1'b0, s2_x[11:0]});

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      top_sum[f] = (30'(s2_top_left[f]) <<< 12) + s2_top_step[f] * fx;
      bottom_sum[f] = (30'(s2_bottom_left[f]) <<< 12) + s2_bottom_step[f] * fx;
    end
  end

  logic               s3_peak;
  logic               s3_row_end;
  logic               s3_profile_end;
  logic [15:0]        s3_x;
  logic [7:0]         s3_fy;
  logic signed [27:0] s3_top [2];
  logic signed [27:0] s3_bottom [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_peak <= 1'b0;
      s3_row_end <= 1'b0;
      s3_profile_end <= 1'b0;
    end else if (advance) begin
      s3_peak <= s2_peak;
      s3_row_end <= s2_row_end;
      s3_profile_end <= s2_profile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_x <= s2_x;
      s3_fy <= s2_fy;
      for (int f = 0; f < 2; f++) begin
        s3_top[f] <= top_sum[f][27:0];
        s3_bottom[f] <= bottom_sum[f][27:0];
      end
    end
  end

  // stage 4 row step
  logic               s4_peak;
  logic               s4_row_end;
  logic               s4_profile_end;
  logic [15:0]        s4_x;
  logic [7:0]         s4_fy;
  logic signed [27:0] s4_top [2];
  logic signed [28:0] s4_step [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_peak <= 1'b0;
      s4_row_end <= 1'b0;
      s4_profile_end <= 1'b0;
    end else if (advance) begin
      s4_peak <= s3_peak;
      s4_row_end <= s3_row_end;
      s4_profile_end <= s3_profile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_x <= s3_x;
      s4_fy <= s3_fy;
      for (int f = 0; f < 2; f++) begin
        s4_top[f] <= s3_top[f];
        s4_step[f] <= 29'(s3_bottom[f]) - 29'(s3_top[f]);
      end
    end
  end

  // stage 5 row interpolation
  // x is added at 2^20 and the rounding of k (+8, >>> 4) at 2^24 inside the
  // same sums, which gives xr and k without two more adders
  logic signed [8:0]  fy;
  logic signed [17:0] corrected_x;
  logic signed [13:0] row_offset;

  assign fy = $signed({1'b0, s4_fy});
  assign corrected_x = 18'(((38'(s4_top[0]) <<< 8) + s4_step[0] * fy + 38'sd524288
                            + $signed({2'b00, s4_x, 20'd0})) >>> 20);
  assign row_offset = 14'(((38'(s4_top[1]) <<< 8) + s4_step[1] * fy + 38'sd524288
                           + 38'sd8388608) >>> 24);

  logic               s5_peak;
  logic               s5_row_end;
  logic               s5_profile_end;
  logic signed [17:0] s5_corrected_x;
  logic signed [13:0] s5_row_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_peak <= 1'b0;
      s5_row_end <= 1'b0;
      s5_profile_end <= 1'b0;
    end else if (advance) begin
      s5_peak <= s4_peak;
      s5_row_end <= s4_row_end;
      s5_profile_end <= s4_profile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_corrected_x <= corrected_x;
      s5_row_offset <= row_offset;
    end
  end

  // range check and output
  // an item with out_valid low and out_row_end high closes a row whose
  // remaining peaks were empty or dropped
  logic out_of_range;

  assign out_of_range = s5_corrected_x < 0
                      || s5_corrected_x > 18'sh0FFFE
                      || s5_row_offset < -14'sd3
                      || s5_row_offset > 14'sd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_row_end <= 1'b0;
      out_profile_end <= 1'b0;
      range_event <= 1'b0;
    end else begin
      range_event <= advance & s5_peak & out_of_range;
      if (advance) begin
        out_valid <= s5_peak & ~out_of_range;
        out_row_end <= s5_row_end;
        out_profile_end <= s5_profile_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_x <= s5_corrected_x[15:0];
      out_offset <= s5_row_offset[2:0];
    end
  end

endmodule
