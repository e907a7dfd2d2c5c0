module tce_barrier (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  at_first,
  input  logic [2:0]  closed,
  input  logic [5:0]  flags_a,
  input  logic [5:0]  flags_b,
  input  logic [5:0]  flags_c,
  input  logic        cfg_packet_end,
  input  logic        core_ready,
  input  logic [2:0]  applied_gray,
  input  logic [11:0] core_last_row,
  output logic        config_full,
  output logic        barrier_open,
  output logic [11:0] last_row,
  output logic        status_valid,
  input  logic        status_ready,
  output logic [17:0] status_data
);

  // core state
  logic       core_ready_seen;
  logic [2:0] applied_gray_seen;
  logic [2:0] applied_seen;

  // no synchronizer takes a reset, so that no gate sits before its first stage
  tce_sync u_ready_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  for (genvar i = 0; i < 3; i++) begin : g_applied_sync
    tce_sync u_sync (
      .clk (clk),
      .rst (1'b0),
      .d   (applied_gray[i]),
      .q   (applied_gray_seen[i])
    );
  end

  assign applied_seen[2] = applied_gray_seen[2];
  assign applied_seen[1] = applied_gray_seen[2] ^ applied_gray_seen[1];
  assign applied_seen[0] = applied_gray_seen[2] ^ applied_gray_seen[1] ^ applied_gray_seen[0];

  // configuration packets sent
  // the core keeps its applied count through a clk_peak reset, so the sent
  // count restarts from it at the first packet after a reset
  logic       counting;
  logic [2:0] sent;
  logic       config_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      sent <= '0;
    end else if (cfg_packet_end) begin
      counting <= 1'b1;
      sent <= (counting ? sent : applied_seen) + 1'b1;
    end
  end

  assign config_settled = ~counting | (sent == applied_seen);

  // the counts are three bits wide, so no eighth packet may wait
  assign config_full = counting & (3'(sent + 3'd1) == applied_seen);

  // barrier
  // core_ready may fall in the cycle that a packet is counted as applied, and
  // the two synchronizers can differ by a cycle, so the condition must hold
  // for two cycles
  logic core_settled;
  logic open;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_settled <= 1'b0;
    end else begin
      core_settled <= core_ready_seen & config_settled;
    end
  end

  assign open = (&at_first) & core_ready_seen & config_settled & core_settled
              & ~barrier_open & ~status_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_open <= 1'b0;
      last_row <= 12'd2047;
    end else begin
      barrier_open <= open;
      if (open) begin
        last_row <= core_last_row;
      end
    end
  end

  // profile status
  logic [2:0] closed_seen;
  logic [5:0] held_a;
  logic [5:0] held_b;
  logic [5:0] held_c;
  logic       all_closed;

  assign all_closed = &(closed_seen | closed);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_seen <= '0;
      held_a <= '0;
      held_b <= '0;
      held_c <= '0;
      status_valid <= 1'b0;
      status_data <= '0;
    end else begin
      if (closed[0]) begin
        held_a <= flags_a;
      end
      if (closed[1]) begin
        held_b <= flags_b;
      end
      if (closed[2]) begin
        held_c <= flags_c;
      end

      if (all_closed) begin
        closed_seen <= '0;
        status_valid <= 1'b1;
        status_data <= {closed[2] ? flags_c : held_c,
                        closed[1] ? flags_b : held_b,
                        closed[0] ? flags_a : held_a};
      end else begin
        closed_seen <= closed_seen | closed;
        if (status_ready) begin
          status_valid <= 1'b0;
        end
      end
    end
  end

endmodule
