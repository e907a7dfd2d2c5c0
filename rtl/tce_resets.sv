module tce_resets (
  input  logic clk_core,
  input  logic clk_peak,
  input  logic rst_core_n,
  input  logic rst_peak_n,
  input  logic test_mode,
  input  logic core_ready,
  output logic core_reset,
  output logic core_flush,
  output logic peak_reset
);

  // own reset of each domain
  logic peak_own_reset;
  logic core_own_reset;

  tce_reset_sync u_peak_reset_sync (
    .clk       (clk_peak),
    .rst_n_pin (rst_peak_n),
    .test_mode (test_mode),
    .rst       (peak_own_reset)
  );

  tce_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_own_reset)
  );

  // core reset seen on clk_peak
  logic core_pin_seen_n;
  logic core_reset_seen;

  tce_sync u_core_pin_sync (
    .clk (clk_peak),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_pin_seen_n)
  );

  assign core_reset_seen = ~core_pin_seen_n;

  // wait for the core grid clear
  // the inputs stay in reset until the core has left its reset and cleared
  // the grids, so that no beat is taken before the core can use it
  logic core_ready_seen;

  tce_sync u_ready_sync (
    .clk (clk_peak),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // core_ready falls only once the core has taken the acknowledged reset, so
  // the inputs also wait for that fall after seeing the reset pin
  logic ready_fall_pending;

  always_ff @(posedge clk_peak) begin
    ready_fall_pending <= core_reset_seen | (ready_fall_pending & core_ready_seen);
  end

  assign peak_reset = peak_own_reset | core_reset_seen
                    | (~test_mode & (ready_fall_pending | ~core_ready_seen));

  // requests to clk_core
  // both stay high four cycles after their reset ends, so that every read side
  // stays in reset until the delayed write pointer jump of its crossing has
  // passed the synchronizers, even after a reset of one cycle
  logic [3:0] peak_own_trail;
  logic [3:0] core_seen_trail;
  logic       flush_request;
  logic       core_acknowledge;

  always_ff @(posedge clk_peak) begin
    peak_own_trail <= {peak_own_trail[2:0], peak_own_reset};
    core_seen_trail <= {core_seen_trail[2:0], core_reset_seen};
    flush_request <= peak_own_reset | (|peak_own_trail);
    core_acknowledge <= core_reset_seen | (|core_seen_trail);
  end

  // core side
  logic       flush_seen;
  logic       acknowledge_seen;
  logic [7:0] acknowledge_trail;

  tce_sync u_flush_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (flush_request),
    .q   (flush_seen)
  );

  tce_sync u_acknowledge_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge clk_core) begin
    acknowledge_trail <= {acknowledge_trail[6:0], acknowledge_seen};
  end

  // the core reset lasts at least eight cycles from the acknowledgement, so a
  // pulse too short for the core synchronizer still covers the pointer jump,
  // while a normal reset releases with that synchronizer, before any tready
  // can rise
  assign core_reset = test_mode ? core_own_reset
                    : acknowledge_seen & (core_own_reset | ~acknowledge_trail[7]);
  assign core_flush = flush_seen;

endmodule
