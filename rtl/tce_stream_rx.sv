module tce_stream_rx
  import tce_pkg::*;
#(
  parameter int CAMERA = CAMERA_A
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] s_tdata,
  input  logic [13:0] s_tuser,
  input  logic        s_tlast,
  input  logic        s_tvalid,
  output logic        s_tready,

  input  logic [11:0] last_row,
  input  logic        barrier_open,
  output logic        at_first,
  output logic        closed,
  output logic [5:0]  flags,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_beat,
  output logic        out_row_end,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic        cfg_last
);

  localparam int FLAG_GAP = 0;
  localparam int FLAG_BACKWARD = 1;
  localparam int FLAG_EXTRA = 2;
  localparam int FLAG_CONFIG = 3;
  localparam int FLAG_OUTSIDE = 4;
  localparam int FLAG_SHORT = 5;

  localparam logic [63:0] EMPTY_BEAT = {4{EMPTY_PEAK}};

  // port buffer
  logic [63:0] entry_data [2];
  logic [13:0] entry_user [2];
  logic        entry_last [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic        push;
  logic        pop;

  assign push = s_tvalid & s_tready;
  assign held_next = held + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_index] <= s_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_user <= '{default: '0};
      entry_last <= '{default: 1'b0};
      write_index <= 1'b0;
      read_index <= 1'b0;
      held <= '0;
      s_tready <= 1'b0;
    end else begin
      if (push) begin
        entry_user[write_index] <= s_tuser;
        entry_last[write_index] <= s_tlast;
      end
      write_index <= write_index ^ push;
      read_index <= read_index ^ pop;
      held <= held_next;
      s_tready <= held_next != 2'd2;
    end
  end

  // head beat
  logic        head_valid;
  logic [63:0] head_data;
  logic [11:0] head_row;
  logic [1:0]  head_type;
  logic        head_last;

  assign head_valid = held != 2'd0;
  assign head_data = entry_data[read_index];
  assign head_row = entry_user[read_index][11:0];
  assign head_type = entry_user[read_index][13:12];
  assign head_last = entry_last[read_index];

  // row state
  logic        in_profile;
  logic        closing;
  logic        fresh;
  logic        row_open;
  logic        row_final;
  logic [12:0] next_row;
  logic [11:0] previous_row;

  logic        in_profile_next;
  logic        closing_next;
  logic        fresh_next;
  logic        row_open_next;
  logic        row_final_next;
  logic [12:0] next_row_next;
  logic [11:0] previous_row_next;
  logic        closed_next;

  logic        emit;
  logic        emit_empty;
  logic        emit_row_end;
  logic        cfg_load;
  logic [5:0]  events;

  logic        out_free;
  logic        head_expected;
  logic        head_ahead;
  logic        head_previous;
  logic        head_outside;
  logic        head_final;
  logic        rows_left;
  logic        rows_after;

  assign out_free = ~out_valid | out_ready;
  assign head_expected = {1'b0, head_row} == next_row;
  assign head_ahead = {1'b0, head_row} > next_row;
  assign head_previous = (next_row != 13'd0) & (head_row == previous_row);
  assign head_outside = head_row > last_row;
  assign head_final = (head_type == TYPE_LAST) | (head_row == last_row);
  assign rows_left = next_row <= {1'b0, last_row};
  assign rows_after = next_row < {1'b0, last_row};

  // a configuration beat still waiting for its FIFO must be counted before the
  // barrier can open
  assign at_first = ~in_profile & head_valid & (head_type == TYPE_FIRST) & ~cfg_valid;

  always_comb begin
    in_profile_next = in_profile;
    closing_next = closing;
    fresh_next = fresh;
    row_open_next = row_open;
    row_final_next = row_final;
    next_row_next = next_row;
    previous_row_next = previous_row;
    closed_next = 1'b0;
    emit = 1'b0;
    emit_empty = 1'b0;
    emit_row_end = 1'b0;
    cfg_load = 1'b0;
    pop = 1'b0;
    events = '0;

    if (!in_profile) begin
      // between profiles
      if (head_valid) begin
        if (head_type == TYPE_CONFIG) begin
          if (CAMERA == CAMERA_A) begin
            if (~cfg_valid | cfg_ready) begin
              cfg_load = 1'b1;
              pop = 1'b1;
            end
          end else begin
            pop = 1'b1;
            events[FLAG_CONFIG] = 1'b1;
          end
        end else if (head_type == TYPE_FIRST) begin
          if (barrier_open) begin
            in_profile_next = 1'b1;
            fresh_next = 1'b1;
            row_open_next = 1'b0;
            next_row_next = '0;
          end
        end else begin
          pop = 1'b1;
          events[FLAG_OUTSIDE] = 1'b1;
        end
      end
    end else if (closing) begin
      // fill to the last row, then close
      if (rows_left) begin
        if (out_free) begin
          emit = 1'b1;
          emit_empty = 1'b1;
          emit_row_end = 1'b1;
          next_row_next = next_row + 13'd1;
        end
      end else begin
        closed_next = 1'b1;
        in_profile_next = 1'b0;
        closing_next = 1'b0;
      end
    end else if (head_valid) begin
      if (head_type == TYPE_CONFIG) begin
        pop = 1'b1;
        events[FLAG_CONFIG] = 1'b1;
      end else if (row_open && head_previous) begin
        // second beat, whatever its type
        if (out_free) begin
          emit = 1'b1;
          emit_row_end = 1'b1;
          pop = 1'b1;
          row_open_next = 1'b0;
          closing_next = row_final;
          events[FLAG_SHORT] = row_final & rows_left;
        end
      end else if (head_type == TYPE_FIRST && !fresh) begin
        if (!row_open) begin
          closing_next = 1'b1;
          events[FLAG_SHORT] = rows_left;
        end else if (out_free) begin
          emit = 1'b1;
          emit_empty = 1'b1;
          emit_row_end = 1'b1;
          row_open_next = 1'b0;
          closing_next = 1'b1;
          events[FLAG_SHORT] = rows_left;
        end
      end else if (head_outside) begin
        pop = 1'b1;
        events[FLAG_OUTSIDE] = 1'b1;
      end else if (row_open) begin
        // a later row ends the open one with an empty second beat
        if (head_expected || head_ahead) begin
          if (out_free) begin
            emit = 1'b1;
            emit_empty = 1'b1;
            emit_row_end = 1'b1;
            row_open_next = 1'b0;
            closing_next = row_final;
            events[FLAG_SHORT] = row_final & rows_left;
          end
        end else begin
          pop = 1'b1;
          events[FLAG_BACKWARD] = 1'b1;
        end
      end else if (head_expected) begin
        if (out_free) begin
          emit = 1'b1;
          emit_row_end = head_last;
          pop = 1'b1;
          next_row_next = next_row + 13'd1;
          previous_row_next = next_row[11:0];
          if (head_last) begin
            closing_next = head_final;
            events[FLAG_SHORT] = head_final & rows_after;
          end else begin
            row_open_next = 1'b1;
            row_final_next = head_final;
          end
        end
      end else if (head_ahead) begin
        if (out_free) begin
          emit = 1'b1;
          emit_empty = 1'b1;
          emit_row_end = 1'b1;
          next_row_next = next_row + 13'd1;
          previous_row_next = next_row[11:0];
          events[FLAG_GAP] = 1'b1;
        end
      end else if (head_previous) begin
        pop = 1'b1;
        events[FLAG_EXTRA] = 1'b1;
      end else begin
        pop = 1'b1;
        events[FLAG_BACKWARD] = 1'b1;
      end
    end

    if (pop) begin
      fresh_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_profile <= 1'b0;
      closing <= 1'b0;
      fresh <= 1'b0;
      row_open <= 1'b0;
      row_final <= 1'b0;
      next_row <= '0;
      previous_row <= '0;
      closed <= 1'b0;
      flags <= '0;
    end else begin
      in_profile <= in_profile_next;
      closing <= closing_next;
      fresh <= fresh_next;
      row_open <= row_open_next;
      row_final <= row_final_next;
      next_row <= next_row_next;
      previous_row <= previous_row_next;
      closed <= closed_next;
      flags <= (closed ? 6'd0 : flags) | events;
    end
  end

  // output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_row_end <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
      out_row_end <= emit_row_end;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_beat <= emit_empty ? EMPTY_BEAT : head_data;
    end
  end

  // configuration beats
  if (CAMERA == CAMERA_A) begin : g_config
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_valid <= 1'b0;
        cfg_last <= 1'b0;
      end else if (cfg_load) begin
        cfg_valid <= 1'b1;
        cfg_last <= head_last;
      end else if (cfg_ready) begin
        cfg_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_load) begin
        cfg_addr <= head_data[47:32];
        cfg_data <= head_data[31:0];
      end
    end
  end else begin : g_no_config
    logic unused_cfg_load;

    assign unused_cfg_load = cfg_load;
    assign cfg_valid = 1'b0;
    assign cfg_addr = '0;
    assign cfg_data = '0;
    assign cfg_last = 1'b0;
  end

endmodule
