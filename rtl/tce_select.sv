module tce_select
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic [1:0]         reserve,
  output logic               credit_one,
  output logic               credit_two,

  input  logic               group_done,
  input  logic [LANES-1:0]   group_requested,
  input  logic [LANES-1:0]   group_closes,
  input  logic               group_profile_end,
  input  logic [LANES-1:0]   result_match,
  input  logic [15:0]        result_error [LANES],
  input  logic [15:0]        result_xm [LANES],
  input  logic signed [19:0] result_xc [LANES],
  input  logic [11:0]        result_row [LANES],
  input  logic [15:0]        result_xa [LANES],
  input  logic signed [16:0] result_d [LANES],

  output logic               survivor_valid,
  input  logic               survivor_ready,
  output survivor_t          survivor
);

  localparam int QUEUE_DEPTH = 8;

  // best match of each segment of the group
  // With fewer than eight lanes a group holds at most one slot with j = 7, which
  // closes its A slot. Lanes up to that slot form the first segment and the
  // lanes after it the second.
  logic [LANES-1:0] matched;
  logic [LANES-1:0] later;
  logic [LANES-1:0] first_wins;
  logic [LANES-1:0] second_wins;
  survivor_t        candidate [LANES];
  survivor_t        first_pick;
  survivor_t        second_pick;

  assign matched = group_requested & result_match;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      later[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        later[lane] = later[lane] | group_closes[lower];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_wins[lane] = matched[lane] & ~later[lane];
      second_wins[lane] = matched[lane] & later[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          if ((other < lane) ? (result_error[other] <= result_error[lane])
                             : (result_error[other] < result_error[lane])) begin
            if (~later[other]) begin
              first_wins[lane] = first_wins[lane] & ~matched[other];
            end else begin
              second_wins[lane] = second_wins[lane] & ~matched[other];
            end
          end
        end
      end
    end
  end

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = '{
        end_of_profile: 1'b0,
        row:            result_row[lane],
        xa:             result_xa[lane],
        disparity:      result_d[lane],
        xc_measured:    result_xm[lane],
        xc_predicted:   result_xc[lane],
        error:          result_error[lane]
      };
      first_pick = first_pick | ({$bits(survivor_t){first_wins[lane]}} & candidate[lane]);
      second_pick = second_pick | ({$bits(survivor_t){second_wins[lane]}} & candidate[lane]);
    end
  end

  // segment register
  logic      segment_valid;
  logic      segment_closes;
  logic      segment_profile_end;
  logic      first_valid;
  logic      second_valid;
  survivor_t first_best;
  survivor_t second_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    segment_closes <= |group_closes;
    segment_profile_end <= group_profile_end;
    first_valid <= |first_wins;
    second_valid <= |second_wins;
    first_best <= first_pick;
    second_best <= second_pick;
  end

  // best of the open A slot, carried across groups
  logic      carried_valid;
  survivor_t carried;
  logic      take_carried;
  logic      combined_valid;
  survivor_t combined;
  logic      push_survivor;
  logic      push_end;

  assign take_carried = carried_valid & (~first_valid | (carried.error <= first_best.error));
  assign combined_valid = carried_valid | first_valid;
  assign combined = take_carried ? carried : first_best;
  assign push_survivor = segment_valid & segment_closes & combined_valid;
  assign push_end = segment_valid & segment_profile_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_valid <= 1'b0;
    end else if (segment_valid) begin
      carried_valid <= segment_closes ? second_valid : combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      carried <= segment_closes ? second_best : combined;
    end
  end

  // survivor queue, written with up to two entries per cycle
  survivor_t                      queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] write_pointer;
  logic [$clog2(QUEUE_DEPTH)-1:0] read_pointer;
  logic [$clog2(QUEUE_DEPTH):0]   count;
  logic [$clog2(QUEUE_DEPTH)-1:0] end_pointer;
  logic                           pop;
  survivor_t                      end_entry;

  assign end_pointer = write_pointer + {{($clog2(QUEUE_DEPTH)-1){1'b0}}, push_survivor};
  assign pop = survivor_valid & survivor_ready;
  assign end_entry = '{end_of_profile: 1'b1, default: '0};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : u_queue
    logic      write_survivor;
    logic      write_end;
    logic      entry_clk;
    survivor_t stored;

    assign write_survivor = push_survivor & (write_pointer == entry);
    assign write_end = push_end & (end_pointer == entry);

    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_survivor | write_end),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_survivor ? combined : end_entry;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {{($clog2(QUEUE_DEPTH)-1){1'b0}}, push_survivor}
                                      + {{($clog2(QUEUE_DEPTH)-1){1'b0}}, push_end};
      read_pointer <= read_pointer + {{($clog2(QUEUE_DEPTH)-1){1'b0}}, pop};
      count <= count + {{$clog2(QUEUE_DEPTH){1'b0}}, push_survivor}
                     + {{$clog2(QUEUE_DEPTH){1'b0}}, push_end}
                     - {{$clog2(QUEUE_DEPTH){1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH));
    end
  end

  assign survivor_valid = (count != '0);
  assign survivor = queue[read_pointer];

  // queue credits
  // Every group that closes an A slot reserves one entry when it leaves the
  // issue register, and one more when it ends a profile. A closed slot without
  // a match gives its entry back.
  logic [$clog2(QUEUE_DEPTH):0] credits;
  logic                         refund;

  assign refund = segment_valid & segment_closes & ~combined_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH);
    end else begin
      credits <= credits - {{($clog2(QUEUE_DEPTH)-1){1'b0}}, reserve}
                         + {{$clog2(QUEUE_DEPTH){1'b0}}, refund}
                         + {{$clog2(QUEUE_DEPTH){1'b0}}, pop};
    end
  end

  assign credit_one = (credits != '0);
  assign credit_two = (credits > ($clog2(QUEUE_DEPTH) + 1)'(1));

endmodule
