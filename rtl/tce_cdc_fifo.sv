module tce_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             test_mode,

  input  logic             wclk,
  input  logic             wrst,
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,

  input  logic             rclk,
  input  logic             rrst,
  output logic             r_valid,
  input  logic             r_ready,
  output logic [WIDTH-1:0] r_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  // write side reset trail
  // the write pointer returns to zero three cycles into wrst, and writes stay
  // blocked six cycles after it, so the read side is already in reset when
  // the pointer jumps back
  logic [5:0] reset_trail;
  logic       pointer_reset;
  logic       write_resetting;

  always_ff @(posedge wclk) begin
    reset_trail <= {reset_trail[4:0], wrst};
  end

  assign pointer_reset = reset_trail[2];
  assign write_resetting = wrst | (|reset_trail);

  // write pointer
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    full;
  logic                    write;

  // no synchronizer takes a reset, so that no gate sits before its first stage
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    tce_sync u_sync (
      .clk (wclk),
      .rst (1'b0),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  // a difference of DEPTH inverts the two top bits of the Gray pointer
  assign full = write_gray == {~read_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1],
                               read_gray_seen[DEPTH_LOG2-2:0]};
  assign w_ready = ~write_resetting & ~full;
  assign write = w_valid & w_ready;
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge wclk) begin
    if (pointer_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // storage, each word clocked only by its own write
  logic [DEPTH-1:0][WIDTH-1:0] words;

  for (genvar index = 0; index < DEPTH; index++) begin : storage
    logic             word_clk;
    logic [WIDTH-1:0] word;

    tce_clock_gate u_gate (
      .clk         (wclk),
      .enable      (write & (write_count[DEPTH_LOG2-1:0] == DEPTH_LOG2'(index))),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= w_data;
    end

    assign words[index] = word;
  end

  // read pointer
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    load;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    tce_sync u_sync (
      .clk (rclk),
      .rst (1'b0),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  assign load = (write_gray_seen != read_gray) & (~r_valid | r_ready);
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_count <= '0;
      read_gray <= '0;
      r_valid <= 1'b0;
    end else if (load) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      r_valid <= 1'b1;
    end else if (r_ready) begin
      r_valid <= 1'b0;
    end
  end

  logic read_clk;

  tce_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    r_data <= words[read_count[DEPTH_LOG2-1:0]];
  end

endmodule
