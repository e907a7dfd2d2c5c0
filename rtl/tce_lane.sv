module tce_lane
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic signed [23:0] hx0,
  input  logic signed [23:0] hx1,
  input  logic signed [23:0] hx2,
  input  logic signed [31:0] hx3,
  input  logic signed [23:0] hy0,
  input  logic signed [23:0] hy1,
  input  logic signed [23:0] hy2,
  input  logic signed [31:0] hy3,
  input  logic signed [23:0] hz0,
  input  logic signed [23:0] hz1,
  input  logic signed [23:0] hz2,
  input  logic signed [31:0] hz3,
  input  logic [11:0]        last_row,
  input  logic [15:0]        tolerance,

  input  logic               stall,
  input  logic               hold,
  input  logic               serve,

  input  logic               in_valid,
  input  logic               in_pair,
  input  logic [15:0]        in_xa,
  input  logic signed [16:0] in_d,
  input  logic [11:0]        in_row,
  input  logic [15:0]        in_base,
  input  logic               in_closes,
  input  logic               in_row_end,
  input  logic               in_profile_end,

  output logic               issue_valid,
  output logic               issue_request,
  output logic [15:0]        issue_cseq,
  output logic               issue_closes,
  output logic               issue_row_end,
  output logic               issue_profile_end,

  input  logic [127:0]       return_row,

  output logic               result_match,
  output logic [15:0]        result_error,
  output logic [15:0]        result_xm,
  output logic signed [19:0] result_xc,
  output logic [11:0]        result_row,
  output logic [15:0]        result_xa,
  output logic signed [16:0] result_d
);

  typedef struct packed {
    logic               closes;
    logic               row_end;
    logic               profile_end;
    logic [11:0]        row;
    logic [15:0]        xa;
    logic signed [16:0] d;
    logic [15:0]        base;
  } slot_t;

  typedef struct packed {
    logic               request;
    logic [15:0]        cseq;
    logic signed [19:0] xc;
    logic               closes;
    logic               row_end;
    logic               profile_end;
    logic [11:0]        row;
    logic [15:0]        xa;
    logic signed [16:0] d;
  } issue_t;

  // one restoring step, returning {quotient bit, remainder}
  // The remainder stays below any divisor in range, so 2 * remainder - divisor fits 18 bits.
  function automatic logic [17:0] divide_step(input logic [16:0] remainder, input logic [16:0] divisor);
    logic [17:0] difference;
    difference = {remainder, 1'b0} - {1'b0, divisor};
    if (difference[17]) begin
      return {1'b0, remainder[15:0], 1'b0};
    end
    return {1'b1, difference[16:0]};
  endfunction

  slot_t slot_in;

  assign slot_in = '{
    closes:      in_closes,
    row_end:     in_row_end,
    profile_end: in_profile_end,
    row:         in_row,
    xa:          in_xa,
    d:           in_d,
    base:        in_base
  };

  // front stages, held by the registered group stall
  // The gate below clocks only the valid flags. Data registers of a stage
  // load only with a valid item, so an idle lane holds its operands.
  logic front_clk;

  tce_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  // denominator partial products
  logic               valid_product;
  logic               ok_product;
  slot_t              slot_product;
  logic signed [32:0] z_u_low;
  logic signed [32:0] z_u_high;
  logic signed [36:0] z_row;
  logic signed [33:0] z_d_low;
  logic signed [31:0] z_d_high;

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & in_valid) begin
      ok_product <= in_pair;
      slot_product <= slot_in;
      z_u_low <= hz0 * $signed({1'b0, in_xa[7:0]});
      z_u_high <= hz0 * $signed({1'b0, in_xa[15:8]});
      z_row <= hz1 * $signed({1'b0, in_row});
      z_d_low <= hz2 * $signed({1'b0, in_d[8:0]});
      z_d_high <= hz2 * $signed(in_d[16:9]);
    end
  end

  // denominator sum
  logic               valid_sum;
  logic               ok_sum;
  slot_t              slot_sum;
  logic signed [33:0] den;
  logic signed [33:0] den_next;

  assign den_next = 34'(((42'(z_u_high) <<< 8) + 42'(z_u_low) + (42'(z_row) <<< 4) + 42'(z_d_low)
                       + (42'(z_d_high) <<< 9) + (42'(hz3) <<< 4)) >>> 8);

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_sum <= 1'b0;
    end else begin
      valid_sum <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & valid_product) begin
      ok_sum <= ok_product;
      slot_sum <= slot_product;
      den <= den_next;
    end
  end

  // range check and the first three quotient bits
  logic        valid_range;
  logic        ok_range;
  slot_t       slot_range;
  logic [16:0] range_divisor;
  logic [16:0] remainder_range;
  logic [2:0]  quotient_range;
  logic [17:0] step_18;
  logic [17:0] step_17;
  logic [17:0] step_16;

  // The division starts at quotient bit 18, the highest that den >= 2^15 allows, with the
  // partial remainder floor(2^33 / 2^19).
  assign step_18 = divide_step(17'h04000, den[16:0]);
  assign step_17 = divide_step(step_18[16:0], den[16:0]);
  assign step_16 = divide_step(step_17[16:0], den[16:0]);

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_range <= 1'b0;
    end else begin
      valid_range <= valid_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & valid_sum) begin
      ok_range <= ok_sum & (den[33:17] == '0) & (den[16:15] != 2'b00);
      slot_range <= slot_sum;
      range_divisor <= den[16:0];
      remainder_range <= step_16[16:0];
      quotient_range <= {step_18[17], step_17[17], step_16[17]};
    end
  end

  // reciprocal, two quotient bits per stage
  // The last stage keeps only the quotient, so it has no divisor or remainder.
  for (genvar stage = 0; stage < 8; stage++) begin : divide
    logic                 valid;
    logic                 ok;
    slot_t                slot;
    logic [4 + 2*stage:0] quotient;
    logic                 valid_previous;
    logic                 ok_previous;
    slot_t                slot_previous;
    logic [16:0]          divisor_previous;
    logic [16:0]          remainder_previous;
    logic [2 + 2*stage:0] quotient_previous;
    logic [17:0]          step_high;
    logic                 low_bit;

    if (stage == 0) begin : from_range
      assign valid_previous = valid_range;
      assign ok_previous = ok_range;
      assign slot_previous = slot_range;
      assign divisor_previous = range_divisor;
      assign remainder_previous = remainder_range;
      assign quotient_previous = quotient_range;
    end else begin : from_divide
      assign valid_previous = divide[stage - 1].valid;
      assign ok_previous = divide[stage - 1].ok;
      assign slot_previous = divide[stage - 1].slot;
      assign divisor_previous = divide[stage - 1].state.divisor;
      assign remainder_previous = divide[stage - 1].state.remainder;
      assign quotient_previous = divide[stage - 1].quotient;
    end

    assign step_high = divide_step(remainder_previous, divisor_previous);

    always_ff @(posedge front_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_previous;
      end
    end

    always_ff @(posedge clk) begin
      if (~stall & valid_previous) begin
        ok <= ok_previous;
        slot <= slot_previous;
        quotient <= {quotient_previous, step_high[17], low_bit};
      end
    end

    if (stage < 7) begin : state
      logic [16:0] divisor;
      logic [16:0] remainder;
      logic [17:0] step_low;

      assign step_low = divide_step(step_high[16:0], divisor_previous);
      assign low_bit = step_low[17];

      always_ff @(posedge clk) begin
        if (~stall & valid_previous) begin
          divisor <= divisor_previous;
          remainder <= step_low[16:0];
        end
      end
    end else begin : last_bit
      assign low_bit = {step_high[16:0], 1'b0} >= {1'b0, divisor_previous};
    end
  end

  // numerators, timed to finish with the reciprocal
  logic signed [32:0] x_u_low;
  logic signed [32:0] x_u_high;
  logic signed [36:0] x_row;
  logic signed [33:0] x_d_low;
  logic signed [31:0] x_d_high;
  logic signed [32:0] y_u_low;
  logic signed [32:0] y_u_high;
  logic signed [36:0] y_row;
  logic signed [33:0] y_d_low;
  logic signed [31:0] y_d_high;
  logic signed [27:0] nx;
  logic signed [27:0] ny;
  logic signed [27:0] nx_next;
  logic signed [27:0] ny_next;

  always_ff @(posedge clk) begin
    if (~stall & divide[5].valid) begin
      x_u_low <= hx0 * $signed({1'b0, divide[5].slot.xa[7:0]});
      x_u_high <= hx0 * $signed({1'b0, divide[5].slot.xa[15:8]});
      x_row <= hx1 * $signed({1'b0, divide[5].slot.row});
      x_d_low <= hx2 * $signed({1'b0, divide[5].slot.d[8:0]});
      x_d_high <= hx2 * $signed(divide[5].slot.d[16:9]);
      y_u_low <= hy0 * $signed({1'b0, divide[5].slot.xa[7:0]});
      y_u_high <= hy0 * $signed({1'b0, divide[5].slot.xa[15:8]});
      y_row <= hy1 * $signed({1'b0, divide[5].slot.row});
      y_d_low <= hy2 * $signed({1'b0, divide[5].slot.d[8:0]});
      y_d_high <= hy2 * $signed(divide[5].slot.d[16:9]);
    end
  end

  assign nx_next = 28'(((42'(x_u_high) <<< 8) + 42'(x_u_low) + (42'(x_row) <<< 4) + 42'(x_d_low)
                      + (42'(x_d_high) <<< 9) + (42'(hx3) <<< 4)) >>> 14);
  assign ny_next = 28'(((42'(y_u_high) <<< 8) + 42'(y_u_low) + (42'(y_row) <<< 4) + 42'(y_d_low)
                      + (42'(y_d_high) <<< 9) + (42'(hy3) <<< 4)) >>> 14);

  always_ff @(posedge clk) begin
    if (~stall & divide[6].valid) begin
      nx <= nx_next;
      ny <= ny_next;
    end
  end

  // projection products
  logic               valid_project;
  logic               ok_project;
  slot_t              slot_project;
  logic signed [34:0] x_rec_low;
  logic signed [33:0] x_rec_high;
  logic signed [34:0] y_rec_low;
  logic signed [33:0] y_rec_high;
  logic [18:0]        rec;

  assign rec = divide[7].quotient;

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_project <= 1'b0;
    end else begin
      valid_project <= divide[7].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & divide[7].valid) begin
      ok_project <= divide[7].ok & (nx[27:23] == {5{nx[23]}}) & (ny[27:23] == {5{ny[23]}});
      slot_project <= divide[7].slot;
      x_rec_low <= $signed(nx[23:0]) * $signed({1'b0, rec[9:0]});
      x_rec_high <= $signed(nx[23:0]) * $signed({1'b0, rec[18:10]});
      y_rec_low <= $signed(ny[23:0]) * $signed({1'b0, rec[9:0]});
      y_rec_high <= $signed(ny[23:0]) * $signed({1'b0, rec[18:10]});
    end
  end

  // predicted column and row
  logic               valid_predict;
  logic               ok_predict;
  slot_t              slot_predict;
  logic signed [19:0] xc;
  logic signed [15:0] rc;
  logic signed [19:0] xc_next;
  logic signed [19:0] yc_next;

  assign xc_next = 20'(((44'(x_rec_high) <<< 10) + 44'(x_rec_low)) >>> 23);
  assign yc_next = 20'(((44'(y_rec_high) <<< 10) + 44'(y_rec_low)) >>> 23);

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_predict <= 1'b0;
    end else begin
      valid_predict <= valid_project;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & valid_project) begin
      ok_predict <= ok_project;
      slot_predict <= slot_project;
      xc <= xc_next;
      rc <= 16'((21'(yc_next) + 21'sd8) >>> 4);
    end
  end

  // window check and camera c sequence number
  logic               valid_front;
  issue_t             front;
  logic signed [16:0] offset;
  logic               window_ok;

  assign offset = 17'(rc) - $signed({5'd0, slot_predict.row});
  assign window_ok = (offset >= -17'(WINDOW_BELOW))
                   & (offset <= 17'(WINDOW_ABOVE))
                   & (rc >= 16'sd0)
                   & (rc <= $signed({4'd0, last_row}));

  always_ff @(posedge front_clk) begin
    if (rst) begin
      valid_front <= 1'b0;
    end else begin
      valid_front <= valid_predict;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & valid_predict) begin
      front <= '{
        request:     ok_predict & window_ok,
        cseq:        slot_predict.base + rc,
        xc:          xc,
        closes:      slot_predict.closes,
        row_end:     slot_predict.row_end,
        profile_end: slot_predict.profile_end,
        row:         slot_predict.row,
        xa:          slot_predict.xa,
        d:           slot_predict.d
      };
    end
  end

  // skid entry
  logic   push;
  logic   skid_valid;
  issue_t skid;
  logic   skid_clk;

  assign push = valid_front & ~stall;

  tce_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= hold & (skid_valid | push);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= front;
  end

  // the stall is registered once, so the skid entry takes at most one group
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_valid && push));
    end
  end

  // issue register, loaded whenever the group is not held
  issue_t issue;
  logic   issue_clk;

  tce_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (~hold | rst),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold & (skid_valid | push)) begin
      issue <= skid_valid ? skid : front;
    end
  end

  assign issue_request = issue_valid & issue.request;
  assign issue_cseq = issue.cseq;
  assign issue_closes = issue_valid & issue.closes;
  assign issue_row_end = issue_valid & issue.row_end;
  assign issue_profile_end = issue_valid & issue.profile_end;

  // read in flight: address, macro, capture
  logic [2:0]         flight_valid;
  logic signed [19:0] flight_xc [3];
  logic [11:0]        flight_row [3];
  logic [15:0]        flight_xa [3];
  logic signed [16:0] flight_d [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], serve};
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      flight_xc[0] <= issue.xc;
      flight_row[0] <= issue.row;
      flight_xa[0] <= issue.xa;
      flight_d[0] <= issue.d;
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : flight
    always_ff @(posedge clk) begin
      if (flight_valid[stage - 1]) begin
        flight_xc[stage] <= flight_xc[stage - 1];
        flight_row[stage] <= flight_row[stage - 1];
        flight_xa[stage] <= flight_xa[stage - 1];
        flight_d[stage] <= flight_d[stage - 1];
      end
    end
  end

  // return register
  logic               compare_valid;
  logic [127:0]       compare_row;
  logic signed [19:0] compare_xc;
  logic [11:0]        compare_slot_row;
  logic [15:0]        compare_xa;
  logic signed [16:0] compare_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= flight_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[2]) begin
      compare_row <= return_row;
      compare_xc <= flight_xc[2];
      compare_slot_row <= flight_row[2];
      compare_xa <= flight_xa[2];
      compare_d <= flight_d[2];
    end
  end

  // compare against the eight c slots
  logic [15:0] peak [8];
  logic [19:0] distance [8];
  logic [7:0]  near;
  logic [7:0]  best;
  logic [15:0] best_error;
  logic [15:0] best_peak;

  for (genvar k = 0; k < 8; k++) begin : slot_compare
    logic signed [20:0] difference;

    assign peak[k] = compare_row[16 * k +: 16];
    assign difference = $signed({5'd0, peak[k]}) - 21'(compare_xc);
    assign distance[k] = difference[20] ? 20'(-difference) : difference[19:0];
    assign near[k] = (peak[k] != EMPTY_PEAK) & (distance[k] <= {4'd0, tolerance});
  end

  // distances registered ahead of the selection
  logic               choose_valid;
  logic [15:0]        choose_distance [8];
  logic [7:0]         choose_near;
  logic [127:0]       choose_row;
  logic signed [19:0] choose_xc;
  logic [11:0]        choose_slot_row;
  logic [15:0]        choose_xa;
  logic signed [16:0] choose_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int k = 0; k < 8; k++) begin
        choose_distance[k] <= distance[k][15:0];
      end
      choose_near <= near;
      choose_row <= compare_row;
      choose_xc <= compare_xc;
      choose_slot_row <= compare_slot_row;
      choose_xa <= compare_xa;
      choose_d <= compare_d;
    end
  end

  // smallest distance wins, and the lowest slot among equals
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      best[k] = choose_near[k];
      for (int other = 0; other < 8; other++) begin
        if (other < k) begin
          best[k] = best[k] & (~choose_near[other] | (choose_distance[k] < choose_distance[other]));
        end else if (other > k) begin
          best[k] = best[k] & (~choose_near[other] | (choose_distance[k] <= choose_distance[other]));
        end
      end
    end
  end

  always_comb begin
    best_error = '0;
    best_peak = '0;
    for (int k = 0; k < 8; k++) begin
      best_error = best_error | ({16{best[k]}} & choose_distance[k]);
      best_peak = best_peak | ({16{best[k]}} & choose_row[16 * k +: 16]);
    end
  end

  // result register, held until the whole group has its results
  logic result_clk;

  tce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (choose_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_match <= 1'b0;
    end else begin
      result_match <= |choose_near;
    end
  end

  always_ff @(posedge result_clk) begin
    result_error <= best_error;
    result_xm <= best_peak;
    result_xc <= choose_xc;
    result_row <= choose_slot_row;
    result_xa <= choose_xa;
    result_d <= choose_d;
  end

endmodule
