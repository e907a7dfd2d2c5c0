module tce_config
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        flush,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [15:0] in_addr,
  input  logic [31:0] in_data,

  input  logic        core_idle,
  output config_t     cfg,

  output logic [2:0]  grid_write,
  output logic [7:0]  grid_addr,
  output logic [31:0] grid_wdata,

  output logic        core_ready,
  output logic [2:0]  applied_gray,
  output logic        cfg_incomplete,
  output logic        cfg_discarded
);

  localparam logic [11:0] LAST_ROW_MIN = 12'd63;

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  // grid clear after reset
  logic       clearing;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~clearing;
    end
  end

  // packet state
  logic accept;
  logic packet_open;
  logic discarding;
  logic is_header;
  logic apply_beat;
  logic discard_beat;
  logic run_end;
  logic packet_end;

  assign in_ready = core_ready & core_idle & ~flush;
  assign accept = in_valid & in_ready;
  assign is_header = (in_addr == 16'h0000);

  always_comb begin
    apply_beat = 1'b0;
    discard_beat = 1'b0;
    packet_end = 1'b0;
    if (accept) begin
      if (discarding) begin
        discard_beat = 1'b1;
      end else if (packet_open) begin
        apply_beat = 1'b1;
        packet_end = in_last;
      end else if (is_header) begin
        packet_end = in_last;
      end else begin
        discard_beat = 1'b1;
      end
    end
  end

  assign run_end = accept & in_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      packet_open <= 1'b0;
      discarding <= 1'b0;
    end else if (accept) begin
      if (discarding || packet_open) begin
        discarding <= discarding & ~in_last;
        packet_open <= packet_open & ~in_last;
      end else if (is_header) begin
        packet_open <= ~in_last;
      end else begin
        discarding <= ~in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_discarded <= 1'b0;
    end else begin
      cfg_discarded <= discard_beat;
    end
  end

  // count every run that ends in in_last, discarded ones too, because the
  // barrier counts each tlast it passes on and would otherwise wait forever
  logic run_done;
  logic packet_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_done <= 1'b0;
    end else begin
      run_done <= run_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= packet_end;
    end
  end

  // the count is kept through a peak reset, and the barrier takes it up
  // again at its first packet, which leaves no race with the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_gray <= '0;
    end else if (run_done) begin
      applied_gray <= gray_increment(applied_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_incomplete <= 1'b0;
    end else if (flush && packet_open) begin
      cfg_incomplete <= 1'b1;
    end else if (packet_done) begin
      cfg_incomplete <= 1'b0;
    end
  end

  // register writes
  // The registers are clocked only in reset and on beats that apply. Several
  // of them reach clk_peak registers, so synthesis leaves their enables as
  // multiplexers, and this gate stands in for them.
  logic cfg_clk;

  tce_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (rst | apply_beat),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg.last_row <= 12'd2047;
      cfg.disp_min <= 17'sd16;
      cfg.disp_max <= 17'sd16383;
      cfg.tolerance <= 16'd32;
      cfg.hx0 <= 24'sh10_0000;
      cfg.hx1 <= '0;
      cfg.hx2 <= '0;
      cfg.hx3 <= '0;
      cfg.hy0 <= '0;
      cfg.hy1 <= 24'sh10_0000;
      cfg.hy2 <= '0;
      cfg.hy3 <= '0;
      cfg.hz0 <= '0;
      cfg.hz1 <= '0;
      cfg.hz2 <= '0;
      cfg.hz3 <= 32'sh10_0000;
      cfg.gain <= '0;
      cfg.kz <= 24'h10_0000;
      cfg.kx <= 18'sh1_0000;
      cfg.ky <= 18'sh1_0000;
      cfg.cx <= '0;
      cfg.cy <= '0;
    end else if (apply_beat) begin
      case (in_addr)
        16'h0001: cfg.last_row <= (in_data[11:0] < LAST_ROW_MIN) ? LAST_ROW_MIN : in_data[11:0];
        16'h0002: cfg.disp_min <= in_data[16:0];
        16'h0003: cfg.disp_max <= in_data[16:0];
        16'h0004: cfg.tolerance <= in_data[15:0];
        16'h0010: cfg.hx0 <= in_data[23:0];
        16'h0011: cfg.hx1 <= in_data[23:0];
        16'h0012: cfg.hx2 <= in_data[23:0];
        16'h0013: cfg.hx3 <= in_data;
        16'h0014: cfg.hy0 <= in_data[23:0];
        16'h0015: cfg.hy1 <= in_data[23:0];
        16'h0016: cfg.hy2 <= in_data[23:0];
        16'h0017: cfg.hy3 <= in_data;
        16'h0018: cfg.hz0 <= in_data[23:0];
        16'h0019: cfg.hz1 <= in_data[23:0];
        16'h001A: cfg.hz2 <= in_data[23:0];
        16'h001B: cfg.hz3 <= in_data;
        16'h0020: cfg.gain <= in_data[17:0];
        16'h0021: cfg.kz <= in_data[23:0];
        16'h0022: cfg.kx <= in_data[17:0];
        16'h0023: cfg.ky <= in_data[17:0];
        16'h0024: cfg.cx <= in_data[15:0];
        16'h0025: cfg.cy <= in_data[15:0];
        default: ;
      endcase
    end
  end

  // grid writes
  logic [2:0] grid_select;

  always_comb begin
    grid_select = '0;
    case (in_addr[15:8])
      8'h10: grid_select = 3'b001;
      8'h11: grid_select = 3'b010;
      8'h12: grid_select = 3'b100;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_write <= '0;
      grid_addr <= '0;
      grid_wdata <= '0;
    end else if (clearing) begin
      grid_write <= 3'b111;
      grid_addr <= clear_addr;
      grid_wdata <= '0;
    end else begin
      grid_write <= apply_beat ? grid_select : 3'b000;
      if (apply_beat && grid_select != 3'b000) begin
        grid_addr <= in_addr[7:0];
        grid_wdata <= in_data;
      end
    end
  end

endmodule
