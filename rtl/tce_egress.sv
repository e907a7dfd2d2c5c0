module tce_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic [11:0] last_row,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [95:0] in_record,
  output logic        in_credit,
  output logic [5:0]  queue_free,
  input  logic        status_valid,
  output logic        status_ready,
  input  logic [17:0] status_data,
  input  logic        pflags_valid_a,
  input  logic [1:0]  pflags_a,
  input  logic        pflags_valid_b,
  input  logic [1:0]  pflags_b,
  input  logic        pflags_valid_c,
  input  logic [1:0]  pflags_c,
  input  logic [1:0]  held_flags_a,
  input  logic [1:0]  held_flags_b,
  input  logic [1:0]  held_flags_c,
  input  logic        profile_start,
  input  logic        cfg_incomplete,
  input  logic        cfg_discarded,
  output logic        core_idle,
  output logic [95:0] pt_tdata,
  output logic        pt_tlast,
  output logic        pt_tvalid,
  input  logic        pt_tready
);

  localparam int DEPTH = 32;
  localparam int CAMERAS = 3;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [11:0] RESIDUAL_SATURATED = 12'd4094;

  // per-camera core flags, two profiles deep
  logic       skip_owed;

  logic [1:0] pflags_in [CAMERAS];
  logic       pflags_push [CAMERAS];
  logic [1:0] pflags_head [CAMERAS];
  logic       pflags_present [CAMERAS];
  logic [1:0] pflags_open [CAMERAS];
  logic [1:0] held_flags [CAMERAS];
  logic       flags_pop;

  assign pflags_in[0] = pflags_a;
  assign pflags_in[1] = pflags_b;
  assign pflags_in[2] = pflags_c;
  assign pflags_push[0] = pflags_valid_a;
  assign pflags_push[1] = pflags_valid_b;
  assign pflags_push[2] = pflags_valid_c;
  assign held_flags[0] = held_flags_a;
  assign held_flags[1] = held_flags_b;
  assign held_flags[2] = held_flags_c;

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_pflags
    logic [1:0] flags_entry [2];
    logic [1:0] count;
    logic       slot;

    assign slot = (count == 2'd2) | ((count == 2'd1) & ~flags_pop);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        count <= '0;
        flags_entry[0] <= '0;
        flags_entry[1] <= '0;
      end else begin
        if (flags_pop) begin
          flags_entry[0] <= flags_entry[1];
        end
        if (pflags_push[camera] && !(count == 2'd2 && !flags_pop)) begin
          flags_entry[slot] <= pflags_in[camera];
        end
        if (pflags_push[camera] && !flags_pop && count != 2'd2) begin
          count <= count + 2'd1;
        end else if (!pflags_push[camera] && flags_pop) begin
          count <= count - 2'd1;
        end
      end
    end

    assign pflags_head[camera] = flags_entry[0];
    assign pflags_present[camera] = (count != 2'd0);

    // flags of profiles still open
    // The front entry, or the entry being pushed into an empty queue,
    // belongs to an owed end record when there is one.
    assign pflags_open[camera] = (flags_entry[1] & {2{count == 2'd2}})
                               | (flags_entry[0] & {2{count != 2'd0 && !skip_owed}})
                               | (pflags_in[camera] & {2{pflags_push[camera] && (count != 2'd0 || !skip_owed)}})
                               | held_flags[camera];
  end

  // end record flags
  logic        flags_available;
  logic [23:0] camera_flags;

  assign flags_available = status_valid & pflags_present[0] & pflags_present[1] & pflags_present[2];
  assign camera_flags = {pflags_head[2], status_data[17:12],
                         pflags_head[1], status_data[11:6],
                         pflags_head[0], status_data[5:0]};
  assign status_ready = flags_pop;

  // queue state
  logic [96:0]      entry [DEPTH];
  logic [DEPTH-1:0] owed;
  logic [4:0]       write_index;
  logic [4:0]       read_index;
  logic [5:0]       count;
  logic [5:0]       count_next;
  logic [6:0]       reserved;
  logic [6:0]       reserved_next;
  logic             full;
  logic             pop;
  logic             head_owed;
  logic [96:0]      head;

  assign full = (count == 6'(DEPTH));

  // profiles and end records
  logic        flush_seen;
  logic        flush_rise;
  logic [2:0]  open_profiles;
  logic [23:0] point_count;
  logic        discarded;
  logic        abort_request;
  logic        abort_rise;
  logic [1:0]  aborts_waiting;
  logic [1:0]  aborts_waiting_next;
  logic        abort_write;
  logic [5:0]  abort_flags;
  logic [5:0]  collected_flags;
  logic        record_write;
  logic        end_write;
  logic        end_complete;
  logic        saturated_point;
  logic        saturated;
  logic [7:0]  global_flags;
  logic [95:0] end_record;
  logic [96:0] write_data;

  assign flush_rise = flush & ~flush_seen;
  assign record_write = in_valid & ~flush;
  assign end_write = record_write & in_end;
  assign end_complete = end_write & ~|owed & flags_available;
  assign saturated_point = record_write & ~in_end & (in_record[83:72] == RESIDUAL_SATURATED);

  assign abort_rise = flush_rise & (open_profiles != 3'd0 || profile_start);
  assign abort_request = abort_rise | (aborts_waiting != 2'd0);
  assign abort_write = abort_request & ~full;
  assign aborts_waiting_next = aborts_waiting + 2'(abort_rise) - 2'(abort_write);

  assign skip_owed = |owed;
  assign collected_flags = {pflags_open[2], pflags_open[1], pflags_open[0]};

  always_comb begin
    global_flags = {4'b0000, saturated, discarded | cfg_discarded, cfg_incomplete, 1'b0};
    end_record = {last_row, 12'hFFF, point_count, 8'h00, REVISION, global_flags, 24'h000000};
    if (abort_write) begin
      end_record[24] = 1'b1;
      if (aborts_waiting != 2'd0) begin
        end_record[23:22] = abort_flags[5:4];
        end_record[15:14] = abort_flags[3:2];
        end_record[7:6] = abort_flags[1:0];
      end else begin
        end_record[23:22] = collected_flags[5:4];
        end_record[15:14] = collected_flags[3:2];
        end_record[7:6] = collected_flags[1:0];
      end
    end else if (end_complete) begin
      end_record[23:0] = camera_flags;
    end
    if (in_end || abort_write) begin
      write_data = {1'b1, end_record};
    end else begin
      write_data = {1'b0, in_record};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_seen <= 1'b0;
      open_profiles <= '0;
      point_count <= '0;
      discarded <= 1'b0;
      saturated <= 1'b0;
      aborts_waiting <= '0;
      abort_flags <= '0;
    end else begin
      flush_seen <= flush;

      if (flush) begin
        open_profiles <= '0;
      end else begin
        open_profiles <= open_profiles + 3'(profile_start) - 3'(end_write);
      end

      if (end_write || abort_write) begin
        point_count <= '0;
      end else if (record_write && point_count != 24'hFF_FFFF) begin
        point_count <= point_count + 24'd1;
      end

      if (end_write || abort_write) begin
        discarded <= 1'b0;
      end else if (cfg_discarded) begin
        discarded <= 1'b1;
      end

      if (end_write || abort_write) begin
        saturated <= 1'b0;
      end else if (saturated_point) begin
        saturated <= 1'b1;
      end

      // a second peak reset while the first end record still waits for
      // room has had no records and keeps no camera flags
      aborts_waiting <= aborts_waiting_next;
      if (abort_rise && aborts_waiting == 2'd0 && !abort_write) begin
        abort_flags <= collected_flags;
      end else if (abort_write) begin
        abort_flags <= '0;
      end
    end
  end

  assign core_idle = (open_profiles == 3'd0) & (aborts_waiting == 2'd0);

  // queue
  // one entry and every waiting end record are kept back from the
  // triangulator's credits, so an aborted profile always finds room
  assign count_next = count + 6'(record_write | abort_write) - 6'(pop);
  assign reserved = 7'(count) + 7'(aborts_waiting);
  assign reserved_next = 7'(count_next) + 7'(aborts_waiting_next);
  assign head = entry[read_index];
  assign head_owed = owed[read_index];

  always_ff @(posedge clk) begin
    if (record_write || abort_write) begin
      entry[write_index] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      owed <= '0;
      queue_free <= 6'(DEPTH - 1);
      in_credit <= 1'b0;
    end else begin
      if (record_write || abort_write) begin
        write_index <= write_index + 5'd1;
      end
      if (pop) begin
        read_index <= read_index + 5'd1;
      end
      count <= count_next;
      queue_free <= (reserved_next >= 7'(DEPTH - 1)) ? 6'd0 : 6'(7'(DEPTH - 1) - reserved_next);
      in_credit <= pop & (reserved < 7'(DEPTH));

      if (flush) begin
        owed <= '0;
      end else begin
        if (pop) begin
          owed[read_index] <= 1'b0;
        end
        if (end_write && !end_complete) begin
          owed[write_index] <= 1'b1;
        end
      end
    end
  end

  // output register and skid
  // pt_tready reaches only the load enables of the output register, and
  // the queue pops on registered state alone
  logic        skid_valid;
  logic [96:0] skid;
  logic        advance;
  logic [96:0] head_merged;

  assign pop = ~skid_valid & (count != 6'd0) & (~head_owed | flags_available);
  assign flags_pop = end_complete | (pop & head_owed);
  assign advance = ~pt_tvalid | pt_tready;

  always_comb begin
    head_merged = head;
    if (head_owed) begin
      head_merged[23:0] = head[23:0] | camera_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_tvalid <= 1'b0;
      pt_tlast <= 1'b0;
      pt_tdata <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
    end else begin
      if (advance) begin
        pt_tvalid <= skid_valid | pop;
      end
      if (advance && skid_valid) begin
        {pt_tlast, pt_tdata} <= skid;
      end else if (advance && pop) begin
        {pt_tlast, pt_tdata} <= head_merged;
      end
      skid_valid <= (skid_valid | pop) & ~advance;
      if (pop) begin
        skid <= head_merged;
      end
    end
  end

endmodule
