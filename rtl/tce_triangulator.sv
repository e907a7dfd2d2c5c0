module tce_triangulator
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  config_t     cfg,
  input  logic        in_valid,
  output logic        in_ready,
  input  survivor_t   in_survivor,
  output logic        out_valid,
  output logic        out_end,
  output logic [95:0] out_record,
  input  logic        out_credit,
  input  logic [5:0]  queue_free
);

  localparam int STAGES = 16;
  localparam int DIVIDE_STAGES = 8;
  localparam int DIVIDE_STEP = 3;

  typedef struct packed {
    logic        last;
    logic [11:0] row;
    logic [11:0] residual;
  } tag_t;

  function automatic logic [15+DIVIDE_STEP:0] divide_step(
    input logic [15:0] remainder,
    input logic [15:0] divisor
  );
    logic [16:0] partial;
    logic [17:0] difference;
    logic [DIVIDE_STEP-1:0] quotient;
    partial = {1'b0, remainder};
    for (int position = DIVIDE_STEP - 1; position >= 0; position--) begin
      partial = {partial[15:0], 1'b0};
      difference = {1'b0, partial} - {2'b00, divisor};
      quotient[position] = ~difference[17];
      if (quotient[position]) begin
        partial = difference[16:0];
      end
    end
    return {partial[15:0], quotient};
  endfunction

  function automatic logic [23:0] sat24(input logic signed [31:0] value);
    if (value > 32'sh007F_FFFF) begin
      return 24'h7F_FFFF;
    end
    if (value < -32'sh0080_0000) begin
      return 24'h80_0000;
    end
    return value[23:0];
  endfunction

  // only the triangulation fields of the configuration are read here
  config_t unused_cfg;

  assign unused_cfg = cfg;

  // credits for queue entries
  logic       accept;
  logic       starting;
  logic [5:0] credits;

  assign in_ready = ~rst & (credits != 6'd0);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    starting <= rst;
  end

  // the egress count is loaded one cycle after reset, so that a reset of
  // a single cycle still sees the count that egress has after its own reset
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (starting) begin
      credits <= queue_free;
    end else begin
      credits <= credits + 6'(out_credit) - 6'(accept);
    end
  end

  // valid chain and stage clocks
  logic [STAGES:1] valid;
  logic [STAGES:1] load;
  logic [STAGES:1] stage_clk;

  assign load = {valid[STAGES-1:1], accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= load;
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_gate
    tce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 1: capture
  survivor_t s1;

  always_ff @(posedge stage_clk[1]) begin
    s1 <= in_survivor;
  end

  // stage 2: t and residual
  tag_t               s2_tag;
  logic [15:0]        s2_u;
  logic signed [16:0] s2_d;
  logic signed [20:0] s2_t;

  always_ff @(posedge stage_clk[2]) begin
    s2_tag.last <= s1.end_of_profile;
    s2_tag.row <= s1.row;
    s2_tag.residual <= (s1.error > 16'd4094) ? 12'd4094 : s1.error[11:0];
    s2_u <= s1.xa;
    s2_d <= s1.disparity;
    s2_t <= 21'(s1.xc_measured) - 21'(s1.xc_predicted);
  end

  // stage 3: gain product
  tag_t               s3_tag;
  logic [15:0]        s3_u;
  logic signed [16:0] s3_d;
  logic signed [22:0] s3_gain_term;
  logic signed [38:0] gain_product;

  assign gain_product = 39'(cfg.gain) * 39'(s2_t);

  always_ff @(posedge stage_clk[3]) begin
    s3_tag <= s2_tag;
    s3_u <= s2_u;
    s3_d <= s2_d;
    s3_gain_term <= 23'(gain_product >>> 16);
  end

  // stage 4: dr limited to 16 to 65535
  tag_t               s4_tag;
  logic [15:0]        s4_u;
  logic [15:0]        s4_dr;
  logic signed [23:0] dr_sum;
  logic [15:0]        dr_limited;

  assign dr_sum = 24'(s3_d) + 24'(s3_gain_term);

  always_comb begin
    if (dr_sum < 24'sd16) begin
      dr_limited = 16'd16;
    end else if (dr_sum > 24'sd65535) begin
      dr_limited = 16'hFFFF;
    end else begin
      dr_limited = dr_sum[15:0];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_tag <= s3_tag;
    s4_u <= s3_u;
    s4_dr <= dr_limited;
  end

  // stages 5 to 12: invd = floor(2^27 / dr), restoring division
  for (genvar step = 0; step < DIVIDE_STAGES; step++) begin : g_divide
    localparam int WIDTH = DIVIDE_STEP * (step + 1);

    logic [15:0]            remainder_in;
    logic [15:0]            divisor_in;
    tag_t                   tag_in;
    logic [15:0]            u_in;
    logic [15:0]            remainder_next;
    logic [DIVIDE_STEP-1:0] bits;
    logic [WIDTH-1:0]       quotient;
    tag_t                   tag;
    logic [15:0]            u;

    if (step == 0) begin : g_first
      // dividend bits 27 to 24 leave a remainder of 8 and no quotient
      // bits, because dr is at least 16
      assign remainder_in = 16'd8;
      assign divisor_in = s4_dr;
      assign tag_in = s4_tag;
      assign u_in = s4_u;

      always_ff @(posedge stage_clk[5]) begin
        quotient <= bits;
      end
    end else begin : g_next
      assign remainder_in = g_divide[step-1].g_forward.remainder;
      assign divisor_in = g_divide[step-1].g_forward.divisor;
      assign tag_in = g_divide[step-1].tag;
      assign u_in = g_divide[step-1].u;

      always_ff @(posedge stage_clk[5+step]) begin
        quotient <= {g_divide[step-1].quotient, bits};
      end
    end

    assign {remainder_next, bits} = divide_step(remainder_in, divisor_in);

    always_ff @(posedge stage_clk[5+step]) begin
      tag <= tag_in;
      u <= u_in;
    end

    if (step < DIVIDE_STAGES - 1) begin : g_forward
      logic [15:0] remainder;
      logic [15:0] divisor;

      always_ff @(posedge stage_clk[5+step]) begin
        remainder <= remainder_next;
        divisor <= divisor_in;
      end
    end else begin : g_last
      logic [15:0] unused_remainder;

      assign unused_remainder = remainder_next;
    end
  end

  // stage 13: depth partial products, centred coordinates
  logic [23:0]        invd;
  tag_t               s13_tag;
  logic [23:0]        s13_kz_low;
  logic [35:0]        s13_kz_high;
  logic signed [16:0] s13_uc;
  logic signed [16:0] s13_vc;
  logic [35:0]        kz_low_product;
  logic [35:0]        kz_high_product;

  assign invd = g_divide[DIVIDE_STAGES-1].quotient;
  assign kz_low_product = 36'(cfg.kz) * 36'(invd[11:0]);
  assign kz_high_product = 36'(cfg.kz) * 36'(invd[23:12]);

  always_ff @(posedge stage_clk[13]) begin
    s13_tag <= g_divide[DIVIDE_STAGES-1].tag;
    s13_kz_low <= 24'(kz_low_product >> 12);
    s13_kz_high <= kz_high_product;
    s13_uc <= 17'(g_divide[DIVIDE_STAGES-1].u) - 17'(cfg.cx);
    s13_vc <= 17'({g_divide[DIVIDE_STAGES-1].tag.row, 4'b0000}) - 17'(cfg.cy);
  end

  // stage 14: Z, xn and yn
  // KZ is below 2^24 and invd at most 2^23, so Z never exceeds 2^23 - 1
  // and needs no limit
  tag_t               s14_tag;
  logic [22:0]        s14_z;
  logic signed [18:0] s14_xn;
  logic signed [18:0] s14_yn;
  logic [35:0]        depth_sum;
  logic signed [34:0] xn_product;
  logic signed [34:0] yn_product;

  assign depth_sum = s13_kz_high + 36'(s13_kz_low);
  assign xn_product = 35'(s13_uc) * 35'(cfg.kx);
  assign yn_product = 35'(s13_vc) * 35'(cfg.ky);

  always_ff @(posedge stage_clk[14]) begin
    s14_tag <= s13_tag;
    s14_z <= 23'(depth_sum >> 12);
    s14_xn <= 19'(xn_product >>> 16);
    s14_yn <= 19'(yn_product >>> 16);
  end

  // stage 15: X and Y partial products
  tag_t               s15_tag;
  logic [22:0]        s15_z;
  logic signed [18:0] s15_xz_low;
  logic signed [29:0] s15_xz_high;
  logic signed [18:0] s15_yz_low;
  logic signed [29:0] s15_yz_high;
  logic signed [30:0] xz_low_product;
  logic signed [29:0] xz_high_product;
  logic signed [30:0] yz_low_product;
  logic signed [29:0] yz_high_product;

  assign xz_low_product = 31'(s14_xn) * 31'(s14_z[11:0]);
  assign xz_high_product = 30'(s14_xn) * 30'(s14_z[22:12]);
  assign yz_low_product = 31'(s14_yn) * 31'(s14_z[11:0]);
  assign yz_high_product = 30'(s14_yn) * 30'(s14_z[22:12]);

  always_ff @(posedge stage_clk[15]) begin
    s15_tag <= s14_tag;
    s15_z <= s14_z;
    s15_xz_low <= 19'(xz_low_product >>> 12);
    s15_xz_high <= xz_high_product;
    s15_yz_low <= 19'(yz_low_product >>> 12);
    s15_yz_high <= yz_high_product;
  end

  // stage 16: X and Y with saturation, record
  logic        s16_last;
  logic [95:0] s16_record;
  logic signed [31:0] x_sum;
  logic signed [31:0] y_sum;

  assign x_sum = 32'(s15_xz_high) + 32'(s15_xz_low);
  assign y_sum = 32'(s15_yz_high) + 32'(s15_yz_low);

  always_ff @(posedge stage_clk[16]) begin
    s16_last <= s15_tag.last;
    s16_record <= {s15_tag.row, s15_tag.residual, 1'b0, s15_z, sat24(y_sum), sat24(x_sum)};
  end

  assign out_valid = valid[STAGES];
  assign out_end = s16_last;
  assign out_record = s16_record;

endmodule
