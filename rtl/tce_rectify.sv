module tce_rectify
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] last_row,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_x,
  input  logic [2:0]  in_offset,
  input  logic        in_row_end,
  input  logic        in_profile_end,
  input  logic        range_event,

  output logic        out_valid,
  input  logic        out_ready,
  output rect_row_t   out_row,

  output logic        pflags_valid,
  output logic [1:0]  pflags,
  output logic [1:0]  held_flags
);

  // ring slots follow a row count that runs on across profiles, so the next
  // profile can fill while the last rows of the previous one wait to leave
  logic [11:0] sensor_row;
  logic [2:0]  sensor_slot;
  logic [11:0] emit_row;
  logic [7:0]  emit_slot;
  logic [2:0]  backlog;
  logic        input_done;

  logic [15:0] slot_peaks [8][8];
  logic [3:0]  slot_count [8];

  // sensor row s files into rows s - 3 to s + 3 and the eighth slot holds
  // one finished row, so input waits once the output is five rows behind
  assign in_ready = (backlog < 3'd5);

  // filing
  logic       take;
  logic       row_end_take;
  logic       profile_end_take;
  logic [2:0] target;
  logic [7:0] row_fits;
  logic       file;
  logic       full;
  logic       store;
  logic       overflow;

  // check the rows of all seven offsets when the sensor row advances, to
  // keep an adder and a compare off the slot write enables
  logic [11:0] following_row;
  logic [7:0]  following_fits;

  assign following_row = in_profile_end ? 12'd0 : sensor_row + 12'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [2:0]  offset;
      logic signed [13:0] rectified;
      offset = 3'(i);
      rectified = $signed({2'b00, following_row}) + 14'(offset);
      following_fits[i] = (offset != -3'sd4)
                        && rectified >= 0
                        && rectified <= $signed({2'b00, last_row});
    end
  end

  assign take = (in_valid | in_row_end) & in_ready;
  assign row_end_take = take & in_row_end;
  assign profile_end_take = row_end_take & in_profile_end;
  assign target = sensor_slot + in_offset;
  assign file = take & in_valid & row_fits[in_offset];
  assign full = slot_count[target][3];
  assign store = file & ~full;
  assign overflow = file & full;

  always_ff @(posedge clk) begin
    if (rst) begin
      sensor_row <= '0;
      sensor_slot <= '0;
      row_fits <= 8'b0000_1111;
    end else if (row_end_take) begin
      sensor_row <= following_row;
      sensor_slot <= sensor_slot + 3'd1;
      row_fits <= following_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      slot_peaks[target][slot_count[target][2:0]] <= in_x;
    end
  end

  // emission
  logic emit;
  logic emit_last;

  assign emit = (backlog >= 3'd4 || input_done) && (!out_valid || out_ready);
  assign emit_last = (emit_row == last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++) begin
        slot_count[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (emit && emit_slot[j]) begin
          slot_count[j] <= '0;
        end else if (store && target == 3'(j)) begin
          slot_count[j] <= slot_count[j] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_row <= '0;
      emit_slot <= 8'b0000_0001;
      input_done <= 1'b0;
      backlog <= '0;
    end else begin
      backlog <= backlog + {2'b00, row_end_take} - {2'b00, emit};
      if (profile_end_take) begin
        input_done <= 1'b1;
      end else if (emit && emit_last) begin
        input_done <= 1'b0;
      end
      if (emit) begin
        emit_row <= emit_last ? 12'd0 : emit_row + 12'd1;
        emit_slot <= {emit_slot[6:0], emit_slot[7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic [3:0]   emit_count;
  logic [127:0] emit_peaks;

  always_comb begin
    emit_count = '0;
    emit_peaks = '0;
    for (int j = 0; j < 8; j++) begin
      if (emit_slot[j]) begin
        emit_count = emit_count | slot_count[j];
        for (int i = 0; i < 8; i++) begin
          emit_peaks[16*i +: 16] = emit_peaks[16*i +: 16] | slot_peaks[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_row.row <= emit_row;
      out_row.last <= emit_last;
      for (int i = 0; i < 8; i++) begin
        out_row.peaks[16*i +: 16] <= (4'(i) < emit_count) ? emit_peaks[16*i +: 16] : EMPTY_PEAK;
      end
    end
  end

  // profile flags
  logic range_seen;
  logic overflow_seen;
  logic [1:0] profile_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_seen <= 1'b0;
      overflow_seen <= 1'b0;
      profile_flags <= '0;
    end else if (profile_end_take) begin
      range_seen <= 1'b0;
      overflow_seen <= 1'b0;
      profile_flags <= {range_seen | range_event, overflow_seen | overflow};
    end else begin
      range_seen <= range_seen | range_event;
      overflow_seen <= overflow_seen | overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pflags_valid <= 1'b0;
      pflags <= '0;
    end else begin
      pflags_valid <= out_valid & out_ready & out_row.last;
      if (out_valid && out_ready && out_row.last) begin
        pflags <= profile_flags;
      end
    end
  end

  // flags not yet handed over
  // A clk_peak reset clears this unit in the cycle in which egress writes
  // the aborted end record, so egress reads them here instead.
  logic end_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else if (profile_end_take) begin
      end_pending <= 1'b1;
    end else if (out_valid && out_ready && out_row.last) begin
      end_pending <= 1'b0;
    end
  end

  assign held_flags = {range_seen, overflow_seen} | (profile_flags & {2{end_pending}});

endmodule
