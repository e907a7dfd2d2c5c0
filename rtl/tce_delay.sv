module tce_delay
  import tce_pkg::*;
(
  input  logic        wclk,
  input  logic        wrst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_beat,
  input  logic        in_row_end,

  input  logic        rclk,
  input  logic        rrst,
  input  logic [11:0] last_row,
  input  logic [15:0] c_written,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_beat,
  output logic        out_row_end
);

  logic        sram_wenable;
  logic [7:0]  sram_waddr;
  logic [31:0] sram_wdata;
  logic        sram_renable;
  logic [7:0]  sram_raddr;
  logic [31:0] sram_rdata;

  tce_sram_dp_256x32 u_sram (
    .wclk    (wclk),
    .wenable (sram_wenable),
    .waddr   (sram_waddr),
    .wdata   (sram_wdata),
    .rclk    (rclk),
    .renable (sram_renable),
    .raddr   (sram_raddr),
    .rdata   (sram_rdata)
  );

  // write side reset trail
  // same scheme as tce_cdc_fifo, so the read side is already in reset when
  // the row pointer jumps back to zero
  logic [5:0] reset_trail;
  logic       pointer_reset;
  logic       write_resetting;

  always_ff @(posedge wclk) begin
    reset_trail <= {reset_trail[4:0], wrst};
  end

  assign pointer_reset = reset_trail[2];
  assign write_resetting = wrst | (|reset_trail);

  // rows stored
  logic [6:0] write_rows;
  logic [6:0] write_rows_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_seen;
  logic [6:0] read_rows_seen;

  // no synchronizer takes a reset, so that no gate sits before its first stage
  for (genvar i = 0; i < 7; i++) begin : g_read_sync
    tce_sync u_sync (
      .clk (wclk),
      .rst (1'b0),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_rows_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // word writes, four per row
  logic [63:0] write_beat;
  logic        write_beat_end;
  logic        write_beat_valid;
  logic        padding;
  logic [1:0]  write_word;
  logic        writing;
  logic        commit;
  logic        beat_done;
  logic        start_padding;
  logic        register_free;
  logic        starts_row;
  logic        room;
  logic        room_after_commit;
  logic        slot_free;
  logic        accept;
  logic [6:0]  write_rows_after;
  logic [6:0]  rows_used_after;

  assign writing = write_beat_valid | padding;
  assign commit = writing & (write_word == 2'd3);
  assign beat_done = write_beat_valid & write_word[0];
  assign start_padding = beat_done & write_beat_end & (write_word == 2'd1);
  assign register_free = (padding ? commit : (~write_beat_valid | beat_done)) & ~start_padding;
  assign starts_row = (writing ? write_word + 2'd1 : write_word) == 2'd0;
  assign slot_free = commit ? room_after_commit : room;
  assign in_ready = ~write_resetting & register_free & (~starts_row | slot_free);
  assign accept = in_valid & in_ready;
  assign write_rows_next = write_rows + 7'd1;

  // room for the next rows, registered from the pointer that the cycle leaves
  assign write_rows_after = commit ? write_rows_next : write_rows;
  assign rows_used_after = write_rows_after - read_rows_seen;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      room <= 1'b0;
      room_after_commit <= 1'b0;
    end else begin
      room <= rows_used_after < 7'd64;
      room_after_commit <= rows_used_after < 7'd63;
    end
  end

  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_beat_valid <= 1'b0;
      write_beat_end <= 1'b0;
      padding <= 1'b0;
      write_word <= '0;
    end else begin
      if (writing) begin
        write_word <= write_word + 2'd1;
      end
      if (start_padding) begin
        padding <= 1'b1;
      end else if (commit) begin
        padding <= 1'b0;
      end
      if (accept) begin
        write_beat_valid <= 1'b1;
        write_beat_end <= in_row_end;
      end else if (beat_done) begin
        write_beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (accept) begin
      write_beat <= in_beat;
    end
  end

  always_ff @(posedge wclk) begin
    if (pointer_reset) begin
      write_rows <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_rows <= write_rows_next;
      write_gray <= write_rows_next ^ (write_rows_next >> 1);
    end
  end

  assign sram_wenable = writing;
  assign sram_waddr = {write_rows[5:0], write_word};

  always_comb begin
    if (padding) begin
      sram_wdata = {2{EMPTY_PEAK}};
    end else if (write_word[0]) begin
      sram_wdata = write_beat[63:32];
    end else begin
      sram_wdata = write_beat[31:0];
    end
  end

  // rows written, seen on the read side
  logic [6:0] write_gray_seen;

  for (genvar i = 0; i < 7; i++) begin : g_write_sync
    tce_sync u_sync (
      .clk (rclk),
      .rst (1'b0),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  // release rule
  logic [6:0]  read_rows;
  logic [6:0]  read_rows_next;
  logic [15:0] sequence_ahead;
  logic [15:0] profile_base;
  logic [11:0] profile_row;
  logic [15:0] written;
  logic [15:0] profile_end;
  logic        ahead_written;
  logic        profile_written;
  logic        row_released;
  logic [1:0]  finish_trail;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      written <= '0;
    end else begin
      written <= c_written;
    end
  end

  always_ff @(posedge rclk) begin
    profile_end <= profile_base + {4'd0, last_row} + 16'd1;
  end

  assign ahead_written = $signed(written - sequence_ahead) >= 16'sd0;
  assign profile_written = $signed(written - profile_end) >= 16'sd0;

  // profile_end and the decision are both registered, so for two cycles
  // after a row finishes they may still describe that row, and no row may
  // start then
  always_ff @(posedge rclk) begin
    if (rrst) begin
      row_released <= 1'b0;
    end else begin
      row_released <= (write_gray_seen != read_gray) & (ahead_written | profile_written);
    end
  end

  // word reads
  logic       reading;
  logic [1:0] read_word;
  logic [1:0] beats_in_flight;
  logic [1:0] beats_held;
  logic       credit;
  logic       row_finish;

  assign credit = ({1'b0, beats_held} + {1'b0, beats_in_flight}) < 3'd2;
  assign sram_renable = reading ? (read_word[0] | credit)
                                 : (row_released & ~(|finish_trail) & credit);
  assign sram_raddr = {read_rows[5:0], read_word};
  assign row_finish = sram_renable & (read_word == 2'd3);
  assign read_rows_next = read_rows + 7'd1;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      reading <= 1'b0;
      read_word <= '0;
      read_rows <= '0;
      read_gray <= '0;
      sequence_ahead <= 16'(RELEASE_AHEAD);
      profile_base <= '0;
      profile_row <= '0;
    end else if (sram_renable) begin
      read_word <= read_word + 2'd1;
      reading <= ~row_finish;
      if (row_finish) begin
        read_rows <= read_rows_next;
        read_gray <= read_rows_next ^ (read_rows_next >> 1);
        sequence_ahead <= sequence_ahead + 16'd1;
        if (profile_row == last_row) begin
          profile_row <= '0;
          profile_base <= sequence_ahead - 16'(RELEASE_AHEAD - 1);
        end else begin
          profile_row <= profile_row + 12'd1;
        end
      end
    end
  end

  // capture at the macro, then pair the words into beats
  logic [31:0] captured_word;
  logic        read_pending;
  logic [1:0]  read_pending_word;
  logic        captured_valid;
  logic [1:0]  captured_index;
  logic [31:0] low_word;
  logic        beat_push;

  always_ff @(posedge rclk) begin
    captured_word <= sram_rdata;
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      finish_trail <= 2'b11;
      read_pending <= 1'b0;
      read_pending_word <= '0;
      captured_valid <= 1'b0;
      captured_index <= '0;
    end else begin
      finish_trail <= {finish_trail[0], row_finish};
      read_pending <= sram_renable;
      read_pending_word <= read_word;
      captured_valid <= read_pending;
      captured_index <= read_pending_word;
    end
  end

  always_ff @(posedge rclk) begin
    if (captured_valid && !captured_index[0]) begin
      low_word <= captured_word;
    end
  end

  assign beat_push = captured_valid & captured_index[0];

  // output buffer
  logic [63:0] held_beat [2];
  logic        held_end [2];
  logic        push_index;
  logic        pop_index;
  logic        beat_pop;

  assign beat_pop = out_valid & out_ready;

  always_ff @(posedge rclk) begin
    if (beat_push) begin
      held_beat[push_index] <= {captured_word, low_word};
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      held_end <= '{default: 1'b0};
      push_index <= 1'b0;
      pop_index <= 1'b0;
      beats_held <= '0;
      beats_in_flight <= '0;
    end else begin
      if (beat_push) begin
        held_end[push_index] <= captured_index[1];
      end
      push_index <= push_index ^ beat_push;
      pop_index <= pop_index ^ beat_pop;
      beats_held <= beats_held + {1'b0, beat_push} - {1'b0, beat_pop};
      beats_in_flight <= beats_in_flight + {1'b0, sram_renable & ~read_word[0]} - {1'b0, beat_push};
    end
  end

  assign out_valid = beats_held != 2'd0;
  assign out_beat = held_beat[pop_index];
  assign out_row_end = held_end[pop_index];

endmodule
