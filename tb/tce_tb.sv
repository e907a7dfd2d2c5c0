`timescale 1ns/1ps

module tce_tb;

  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RECORD_DEPTH = 1 << 17;
  localparam int CAMERAS = 3;
  localparam int CONTROL_LINES = 20;
  localparam longint IDLE_LIMIT = 20000;
  localparam int QUIET_CYCLES = 4500;
  localparam int STALL_CYCLES = 2000;
  localparam int INITIAL_RESET_CYCLES = 32;
  localparam int CORE_RESET_GRACE = 8;
  localparam int CORE_RESET_QUIET = 200;
  localparam int PEAK_RESET_WINDOW = 32;
  localparam longint GRID_CLEAR_CYCLES = 256;
  localparam real ROW_RATE_LIMIT = 1.015;
  localparam int DELAY_ROWS = 64;
  localparam int INPUT_BEATS = 3;
  localparam int C_LEAD_ROWS = 4;
  localparam logic [31:0] UNLOADED = 32'hDEAD_BEEF;

  // clocks
  logic clk_core = 1'b0;
  logic clk_peak = 1'b0;
  real  core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // the peak clock starts at an odd offset so that its edges never meet the core's
  initial begin
    #2.371;
    forever #5.0 clk_peak = ~clk_peak;
  end

  longint unsigned core_cycle = 0;
  longint unsigned last_move_core = 0;
  longint unsigned last_move_peak = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // design under test
  logic        rst_core_n = 1'b0;
  logic        rst_peak_n = 1'b0;
  logic [63:0] cam_tdata  [CAMERAS];
  logic [13:0] cam_tuser  [CAMERAS];
  logic        cam_tlast  [CAMERAS];
  logic        cam_tvalid [CAMERAS];
  logic        cam_tready [CAMERAS];
  logic [95:0] pt_tdata;
  logic        pt_tlast;
  logic        pt_tvalid;
  logic        pt_tready = 1'b0;
  logic [15:0] scan_out;

  tce dut (
    .clk_core     (clk_core),
    .clk_peak     (clk_peak),
    .rst_core_n   (rst_core_n),
    .rst_peak_n   (rst_peak_n),
    .cam_a_tdata  (cam_tdata[0]),
    .cam_a_tuser  (cam_tuser[0]),
    .cam_a_tlast  (cam_tlast[0]),
    .cam_a_tvalid (cam_tvalid[0]),
    .cam_a_tready (cam_tready[0]),
    .cam_b_tdata  (cam_tdata[1]),
    .cam_b_tuser  (cam_tuser[1]),
    .cam_b_tlast  (cam_tlast[1]),
    .cam_b_tvalid (cam_tvalid[1]),
    .cam_b_tready (cam_tready[1]),
    .cam_c_tdata  (cam_tdata[2]),
    .cam_c_tuser  (cam_tuser[2]),
    .cam_c_tlast  (cam_tlast[2]),
    .cam_c_tvalid (cam_tvalid[2]),
    .cam_c_tready (cam_tready[2]),
    .pt_tdata     (pt_tdata),
    .pt_tlast     (pt_tlast),
    .pt_tvalid    (pt_tvalid),
    .pt_tready    (pt_tready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // case files
  string       test_name;
  string       case_dir;
  int unsigned seed;
  logic [31:0] source_random [CAMERAS];
  logic [31:0] ready_random;
  logic [79:0] beats_a  [BEAT_DEPTH];
  logic [79:0] beats_b  [BEAT_DEPTH];
  logic [79:0] beats_c  [BEAT_DEPTH];
  logic [99:0] expected [RECORD_DEPTH];
  logic [31:0] control  [CONTROL_LINES];

  int unsigned beat_count [CAMERAS];
  int unsigned record_count;
  int unsigned reset_kind;
  int unsigned reset_point;
  int unsigned resume_index [CAMERAS];
  int unsigned ready_pattern;
  int unsigned input_gaps;
  int unsigned measure;
  int unsigned last_row;
  int unsigned reset_length;
  int unsigned abort_flag_mask;
  int unsigned repeat_point [2];
  int unsigned peak_resets;
  int unsigned stall_start;
  int unsigned pause_point;
  int unsigned pause_length;
  longint unsigned cycle_budget;

  function automatic logic [79:0] beat_at(int camera, int unsigned index);
    case (camera)
      0: return beats_a[index];
      1: return beats_b[index];
      default: return beats_c[index];
    endcase
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // failure and end of run
  logic done = 1'b0;

  task automatic fail(string reason);
    if (!done) begin
      done = 1'b1;
      $display("%s", reason);
      $display("BENCH FAIL");
      $error("%s", reason);
      $finish;
    end
  endtask

  task automatic check_lines(string file, int unsigned count, logic first_loaded, logic next_loaded);
    if (!first_loaded)
      fail($sformatf("%s%s: file missing or empty", case_dir, file));
    else if (count > 0 && next_loaded)
      fail($sformatf("%s%s: more lines than the %0d that control.hex gives", case_dir, file, count));
  endtask

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<name> given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case_dir = {"tests/cases/", test_name, "/"};
    foreach (source_random[i])
      source_random[i] = (32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (i * 32'h27D4_EB2F)) | 32'h1;
    ready_random = (32'hC2B2_AE35 ^ (seed * 32'h1656_67B1)) | 32'h1;
    $display("case %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    foreach (control[i])
      control[i] = UNLOADED;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      beats_a[i] = '1;
      beats_b[i] = '1;
      beats_c[i] = '1;
    end
    for (int i = 0; i < RECORD_DEPTH; i++)
      expected[i] = '1;

    $readmemh({case_dir, "control.hex"}, control);
    foreach (control[i])
      if (control[i] === UNLOADED)
        fail($sformatf("%scontrol.hex: line %0d missing", case_dir, i));

    for (int camera = 0; camera < CAMERAS; camera++) begin
      beat_count[camera] = control[camera];
      resume_index[camera] = control[6 + camera];
      if (beat_count[camera] >= BEAT_DEPTH)
        fail($sformatf("camera %0d has %0d beats, more than the bench holds", camera, beat_count[camera]));
    end
    record_count = control[3];
    reset_kind = control[4];
    reset_point = control[5];
    ready_pattern = control[9];
    input_gaps = control[10];
    measure = control[11];
    last_row = control[12];
    reset_length = control[13];
    abort_flag_mask = control[14];
    repeat_point[0] = control[15];
    repeat_point[1] = control[16];
    stall_start = control[17];
    pause_point = control[18];
    pause_length = control[19];
    peak_resets = 0;
    if (reset_kind == 1)
      peak_resets = 1 + (repeat_point[0] != 0) + (repeat_point[1] != 0);
    if (record_count >= RECORD_DEPTH)
      fail($sformatf("%0d expected records, more than the bench holds", record_count));
    if (reset_kind > 2 || ready_pattern > 3 || input_gaps > 1 || measure > 1)
      fail($sformatf("%scontrol.hex: unknown setting", case_dir));
    if ((repeat_point[0] != 0 || repeat_point[1] != 0) && (reset_kind != 1 || repeat_point[0] == 0))
      fail($sformatf("%scontrol.hex: repeated resets need a clk_peak reset and lines 15 and 16 in order", case_dir));
    if (reset_kind != 0 && reset_length == 0)
      fail($sformatf("%scontrol.hex: reset of zero cycles", case_dir));
    if ((pause_point == 0) != (pause_length == 0))
      fail($sformatf("%scontrol.hex: a camera C pause needs both its point and its length", case_dir));

    $readmemh({case_dir, "cam_a.hex"}, beats_a);
    $readmemh({case_dir, "cam_b.hex"}, beats_b);
    $readmemh({case_dir, "cam_c.hex"}, beats_c);
    $readmemh({case_dir, "expected.hex"}, expected);
    check_lines("cam_a.hex", beat_count[0], !beats_a[0][79], !beats_a[beat_count[0]][79]);
    check_lines("cam_b.hex", beat_count[1], !beats_b[0][79], !beats_b[beat_count[1]][79]);
    check_lines("cam_c.hex", beat_count[2], !beats_c[0][79], !beats_c[beat_count[2]][79]);
    for (int i = 0; i < beat_count[0]; i++)
      if (beats_a[i][79])
        fail($sformatf("%scam_a.hex: line %0d missing", case_dir, i));
    for (int i = 0; i < beat_count[1]; i++)
      if (beats_b[i][79])
        fail($sformatf("%scam_b.hex: line %0d missing", case_dir, i));
    for (int i = 0; i < beat_count[2]; i++)
      if (beats_c[i][79])
        fail($sformatf("%scam_c.hex: line %0d missing", case_dir, i));
    for (int i = 0; i < record_count; i++)
      if (expected[i][99])
        fail($sformatf("%sexpected.hex: line %0d missing", case_dir, i));
    if (record_count > 0 && !expected[record_count][99])
      fail($sformatf("%sexpected.hex: more lines than the %0d that control.hex gives", case_dir, record_count));

    // A generous bound: the slowest runs are two lanes with bank conflicts, and
    // long output stalls that pass a few dozen records every 2,000 cycles.
    cycle_budget = 100000;
    cycle_budget += 200 * (longint'(beat_count[0]) + longint'(beat_count[1]) + longint'(beat_count[2]));
    cycle_budget += (ready_pattern == 2 ? 120 : 20) * longint'(record_count);
    if (reset_kind != 0)
      cycle_budget += 20 * longint'(reset_length);
    cycle_budget += 2 * longint'(pause_length);
    $display("%0d, %0d and %0d beats, %0d records expected, reset kind %0d, budget %0d core cycles",
             beat_count[0], beat_count[1], beat_count[2], record_count, reset_kind, cycle_budget);
  endtask

  // initial reset
  logic started = 1'b0;
  logic comparing = 1'b0;

  initial begin
    foreach (cam_tvalid[i]) begin
      cam_tvalid[i] = 1'b0;
      cam_tdata[i] = '0;
      cam_tuser[i] = '0;
      cam_tlast[i] = 1'b0;
    end
    #0.1;
    load_case();
    repeat (INITIAL_RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_peak);
    rst_peak_n <= 1'b1;
    @(posedge clk_peak);
    comparing = (reset_kind == 0);
    started <= 1'b1;
  end

  // case reset state
  logic peak_reset_fallen = 1'b0;
  logic peak_reset_risen = 1'b0;
  logic core_reset_fallen = 1'b0;
  logic core_reset_risen = 1'b0;
  logic case_reset_fallen;
  logic case_reset_risen;
  logic core_reset_request = 1'b0;
  logic reset_effective = 1'b0;
  int   peak_edges_after_fall = 0;
  int   beats_in_reset = 0;
  int   core_edges_effective = 0;
  int   pt_valid_checks = 0;
  longint unsigned core_fall_cycle = 0;

  assign case_reset_fallen = peak_reset_fallen | core_reset_fallen;
  assign case_reset_risen = peak_reset_risen | core_reset_risen;

  // sources, case reset on clk_peak, peak-side checks
  int unsigned position [CAMERAS];
  int unsigned accepted [CAMERAS];
  logic        resume_offered [CAMERAS];
  int          resume_wait [CAMERAS];
  int          peak_reset_left = 0;
  logic        peak_reset_active = 1'b0;
  int unsigned peak_resets_done = 0;
  int unsigned next_reset_point = 0;
  longint unsigned last_release_cycle = 0;
  longint unsigned release_cycle = 0;
  logic        restarted = 1'b0;
  logic        a_profile_open = 1'b0;
  logic        a_rows_seen = 1'b0;
  logic        reset_mid_profile = 1'b0;
  logic        reset_before_rows = 1'b0;

  // camera C pause
  int   pause_left = 0;
  logic pause_started = 1'b0;

  // lead of cameras A and B over camera C
  logic        row_ended [CAMERAS];
  logic        profile_closed [CAMERAS];
  int          open_row [CAMERAS];
  int unsigned profile_count [CAMERAS];
  logic        recent_in_order [CAMERAS][INPUT_BEATS];
  int          recent_row [CAMERAS][INPUT_BEATS];
  int unsigned recent_profile [CAMERAS][INPUT_BEATS];
  int unsigned recent_count [CAMERAS];
  int          c_rows_sent = -1;
  logic        c_profile_sent = 1'b0;
  int unsigned lead_checks = 0;
  int          lead_margin = 1 << 30;

  initial
    foreach (position[i]) begin
      position[i] = 0;
      accepted[i] = 0;
      resume_offered[i] = 1'b0;
      resume_wait[i] = 0;
      row_ended[i] = 1'b1;
      profile_closed[i] = 1'b1;
      open_row[i] = -1;
      profile_count[i] = 0;
      recent_count[i] = 0;
    end

  // a beat is in order when it continues the open row, starts the next row
  // of its profile, or opens a profile at row 0 after a closed one
  task automatic follow_stream(int camera);
    logic [1:0] kind;
    int         row;
    logic       in_order;

    kind = cam_tuser[camera][13:12];
    row = int'(cam_tuser[camera][11:0]);
    in_order = 1'b0;
    if (kind != 2'd3) begin
      if (!row_ended[camera])
        in_order = (row == open_row[camera]);
      else if (kind == 2'd1)
        in_order = profile_closed[camera] && row == 0;
      else
        in_order = !profile_closed[camera] && row == open_row[camera] + 1;
      if (kind == 2'd1 && row_ended[camera] && profile_closed[camera]) begin
        profile_count[camera]++;
        profile_closed[camera] = 1'b0;
        if (camera == 2) begin
          c_rows_sent = -1;
          c_profile_sent = 1'b0;
        end
      end
      if (camera == 2 && row > open_row[camera])
        c_rows_sent = (row - 1 > c_rows_sent) ? row - 1 : c_rows_sent;
      open_row[camera] = row;
      row_ended[camera] = cam_tlast[camera];
      if (cam_tlast[camera]) begin
        if (camera == 2 && row > c_rows_sent)
          c_rows_sent = row;
        if (kind == 2'd2) begin
          profile_closed[camera] = 1'b1;
          if (camera == 2)
            c_profile_sent = 1'b1;
        end
      end
    end

    for (int i = INPUT_BEATS - 1; i > 0; i--) begin
      recent_in_order[camera][i] = recent_in_order[camera][i - 1];
      recent_row[camera][i] = recent_row[camera][i - 1];
      recent_profile[camera][i] = recent_profile[camera][i - 1];
    end
    recent_in_order[camera][0] = in_order;
    recent_row[camera][0] = row;
    recent_profile[camera][0] = profile_count[camera];
    if (recent_count[camera] < INPUT_BEATS)
      recent_count[camera]++;
  endtask

  // the beat taken now needs the one INPUT_BEATS before it in the delay, and
  // that beat's row m needs row m - 64 released, so C row m - 4 sent
  task automatic check_lead(int camera);
    int          row;
    int unsigned profile;
    int          margin;
    logic        usable;

    if (recent_count[camera] < INPUT_BEATS)
      return;
    usable = 1'b1;
    for (int i = 0; i < INPUT_BEATS; i++)
      usable &= recent_in_order[camera][i] && recent_profile[camera][i] == recent_profile[camera][0];
    row = recent_row[camera][INPUT_BEATS - 1];
    profile = recent_profile[camera][INPUT_BEATS - 1];
    if (!usable || row < DELAY_ROWS || profile_count[2] > profile)
      return;
    lead_checks++;
    if (profile_count[2] < profile)
      fail($sformatf("camera %0d beat %0d of profile %0d taken at %0t before camera C started that profile",
                     camera, position[camera] - 1, profile, $time));
    if (c_profile_sent)
      return;
    margin = c_rows_sent - (row - C_LEAD_ROWS);
    if (margin < lead_margin)
      lead_margin = margin;
    if (margin < 0)
      fail($sformatf("camera %0d beat %0d taken at %0t with row %0d of profile %0d in its delay, but camera C has sent rows up to %0d only",
                     camera, position[camera] - 1, $time, row, profile, c_rows_sent));
  endtask

  task automatic offer(int camera);
    logic [79:0] beat;
    beat = beat_at(camera, position[camera]);
    cam_tdata[camera] <= beat[63:0];
    cam_tuser[camera] <= beat[77:64];
    cam_tlast[camera] <= beat[78];
    cam_tvalid[camera] <= 1'b1;
  endtask

  always @(posedge clk_peak) begin
    logic handshake [CAMERAS];
    logic restart_now;

    if (started && !done) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if ($isunknown(cam_tready[camera]))
          fail($sformatf("camera %0d tready is unknown at %0t", camera, $time));
        handshake[camera] = cam_tvalid[camera] && cam_tready[camera];
        if (handshake[camera]) begin
          position[camera]++;
          accepted[camera]++;
          last_move_peak = core_cycle;
        end
      end

      // lead over camera C, checked up to the first case reset
      if (!case_reset_fallen) begin
        if (handshake[2])
          follow_stream(2);
        for (int camera = 0; camera < 2; camera++)
          if (handshake[camera]) begin
            check_lead(camera);
            follow_stream(camera);
          end
      end

      // profile state of camera A, for the outcome of a clk_peak reset
      if (handshake[0] && cam_tuser[0][13:12] != 2'd3) begin
        a_rows_seen = 1'b1;
        if (cam_tuser[0][13:12] == 2'd1)
          a_profile_open = 1'b1;
        if (cam_tuser[0][13:12] == 2'd2)
          a_profile_open = 1'b0;
      end

      // beats taken while a reset is in effect
      if (case_reset_fallen && !restarted) begin
        peak_edges_after_fall++;
        if (peak_edges_after_fall == 3)
          reset_effective <= 1'b1;
        if (peak_edges_after_fall > 3)
          for (int camera = 0; camera < CAMERAS; camera++)
            if (handshake[camera]) begin
              beats_in_reset++;
              $display("camera %0d beat %0d accepted at %0t while the reset is in effect",
                       camera, position[camera] - 1, $time);
            end
      end

      // beat offered at the release
      for (int camera = 0; camera < CAMERAS; camera++)
        if (resume_offered[camera]) begin
          resume_wait[camera]++;
          if (handshake[camera]) begin
            resume_offered[camera] = 1'b0;
            if (resume_wait[camera] < 2)
              fail($sformatf("camera %0d took a beat in the first cycle after the reset", camera));
            if (reset_kind == 2 && core_cycle < core_fall_cycle + GRID_CLEAR_CYCLES)
              fail($sformatf("camera %0d took a beat %0d core cycles after rst_core_n fell, before the grid clear",
                             camera, core_cycle - core_fall_cycle));
            $display("camera %0d took the beat offered at the release after %0d clk_peak cycles",
                     camera, resume_wait[camera]);
          end
        end

      // case reset of clk_peak
      restart_now = 1'b0;
      if (reset_kind == 1 && !peak_reset_active && peak_resets_done < peak_resets
          && accepted[0] >= (peak_resets_done == 0 ? reset_point : next_reset_point)) begin
        rst_peak_n <= 1'b0;
        peak_reset_fallen <= 1'b1;
        peak_reset_active <= 1'b1;
        restarted <= 1'b0;
        peak_edges_after_fall = 0;
        peak_reset_left = reset_length;
        last_move_peak = core_cycle;
        if (peak_resets_done == 0) begin
          reset_mid_profile <= a_profile_open;
          reset_before_rows <= !a_rows_seen;
        end
        $display("rst_peak_n asserted at %0t after %0d camera A beats", $time, accepted[0]);
        if (!a_rows_seen)
          $display("no profile has started, so nothing is aborted");
        if (a_rows_seen && !a_profile_open)
          fail("a clk_peak reset between profiles has an outcome that depends on the core's progress");
      end else if (reset_kind == 1 && peak_reset_active) begin
        peak_reset_left--;
        if (peak_reset_left == 0) begin
          rst_peak_n <= 1'b1;
          peak_reset_active <= 1'b0;
          peak_resets_done++;
          release_cycle = core_cycle;
          if (peak_resets_done == peak_resets) begin
            peak_reset_risen <= 1'b1;
            last_release_cycle = core_cycle;
          end else begin
            next_reset_point = accepted[0] + repeat_point[peak_resets_done - 1];
          end
          restart_now = 1'b1;
          $display("rst_peak_n released at %0t", $time);
        end
      end

      // case reset of clk_core, handed to the core clock
      if (reset_kind == 2 && !core_reset_request && accepted[0] >= reset_point)
        core_reset_request <= 1'b1;
      if (reset_kind == 2 && case_reset_risen && !restarted)
        restart_now = 1'b1;

      // camera C pause
      if (pause_left > 0)
        pause_left--;
      if (pause_point != 0 && !pause_started && accepted[2] >= pause_point) begin
        pause_started = 1'b1;
        pause_left = pause_length;
        $display("camera C pauses at %0t for %0d clk_peak cycles after %0d beats", $time, pause_length, accepted[2]);
      end

      // sources
      for (int camera = 0; camera < CAMERAS; camera++) begin
        if (restart_now) begin
          position[camera] = resume_index[camera];
          if (position[camera] < beat_count[camera]) begin
            offer(camera);
            resume_offered[camera] = 1'b1;
            resume_wait[camera] = 0;
          end else begin
            cam_tvalid[camera] <= 1'b0;
          end
        end else if (!cam_tvalid[camera] || handshake[camera]) begin
          source_random[camera] = next_random(source_random[camera]);
          if (position[camera] >= beat_count[camera])
            cam_tvalid[camera] <= 1'b0;
          else if (camera == 2 && pause_left > 0)
            cam_tvalid[camera] <= 1'b0;
          else if (input_gaps == 1 && source_random[camera][1:0] == 2'b00)
            cam_tvalid[camera] <= 1'b0;
          else
            offer(camera);
        end
      end
      if (restart_now) begin
        restarted <= 1'b1;
        if (reset_kind != 1 || peak_resets_done == peak_resets)
          $display("FIGURE beats_in_reset %0d", beats_in_reset);
        if (beats_in_reset != 0)
          fail($sformatf("%0d beats accepted while the reset was in effect", beats_in_reset));
      end
    end
  end

  // case reset of clk_core
  int core_reset_left = 0;

  always @(posedge clk_core) begin
    if (started && !done && reset_kind == 2) begin
      if (core_reset_request && !case_reset_fallen) begin
        rst_core_n <= 1'b0;
        core_reset_fallen <= 1'b1;
        core_fall_cycle = core_cycle;
        core_reset_left = reset_length;
        $display("rst_core_n asserted at %0t after %0d camera A beats", $time, accepted[0]);
      end else if (case_reset_fallen && !case_reset_risen) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_core_n <= 1'b1;
          core_reset_risen <= 1'b1;
          $display("rst_core_n released at %0t", $time);
        end
      end
    end
  end

  // output ready pattern
  int          stall_left = 0;
  int          burst_left = 0;
  logic        reset_stall;

  // pattern 3 holds the output across the case resets, so that aborted end
  // records have to wait for room in the output queue
  assign reset_stall = accepted[0] >= stall_start
                     && !(peak_reset_risen && core_cycle >= last_release_cycle + STALL_CYCLES);

  always @(posedge clk_core) begin
    if (!started)
      pt_tready <= 1'b0;
    else
      case (ready_pattern)
        0: pt_tready <= 1'b1;
        1: begin
          ready_random = next_random(ready_random);
          pt_tready <= ready_random[7];
        end
        3: begin
          ready_random = next_random(ready_random);
          pt_tready <= ready_random[7] && !reset_stall;
        end
        default: begin
          if (burst_left > 0) begin
            burst_left--;
            pt_tready <= 1'b1;
            if (burst_left == 0)
              stall_left = STALL_CYCLES;
          end else if (stall_left > 0) begin
            stall_left--;
            pt_tready <= 1'b0;
          end else begin
            ready_random = next_random(ready_random);
            burst_left = 16 + int'(ready_random[5:0]);
            pt_tready <= 1'b1;
          end
        end
      endcase
  end

  // output stream
  int unsigned     compared = 0;
  logic            aborted_seen = 1'b0;
  int unsigned     aborted_records = 0;
  int unsigned     records_near_reset = 0;
  logic            held = 1'b0;
  logic [95:0]     held_data;
  logic            held_last;
  int unsigned     end_records = 0;
  longint unsigned first_end_cycle = 0;
  longint unsigned last_end_cycle = 0;
  int unsigned     last_end_index = 0;
  int              quiet_left = -1;

  always @(posedge clk_core) begin
    logic        handshake;
    logic [99:0] want;

    if (started && !done) begin
      if ($isunknown({pt_tvalid, pt_tlast, pt_tdata}))
        fail($sformatf("pt_* unknown at %0t: tvalid %b tlast %b tdata %h", $time, pt_tvalid, pt_tlast, pt_tdata));

      // A core reset may drop pt_tvalid, so the hold rule is waived from the fall of
      // rst_core_n until the reset must have reached the output.
      if (held && !(reset_kind == 2 && core_reset_fallen && core_edges_effective <= CORE_RESET_GRACE))
        if (!pt_tvalid || pt_tdata !== held_data || pt_tlast !== held_last)
          fail($sformatf("pt_* changed at %0t while stalled: held %h last %b, now valid %b %h last %b",
                         $time, held_data, held_last, pt_tvalid, pt_tdata, pt_tlast));
      held = pt_tvalid && !pt_tready;
      held_data = pt_tdata;
      held_last = pt_tlast;

      // The core takes a reset only after clk_peak has seen the pin, which may be after
      // the pin has risen again. Records up to then belong to the old traffic, and for
      // a while after it the core is in reset or clearing its grids.
      // With no profile yet, a clk_peak reset aborts nothing and every later record is compared.
      if (reset_kind == 1 && peak_reset_fallen && reset_before_rows && !comparing) begin
        comparing = 1'b1;
        $display("comparing records from %0t", $time);
      end

      if (reset_kind == 2 && reset_effective && core_edges_effective <= CORE_RESET_GRACE + CORE_RESET_QUIET) begin
        core_edges_effective++;
        if (core_edges_effective == CORE_RESET_GRACE) begin
          comparing = 1'b1;
          $display("comparing records from %0t", $time);
        end
        if (core_edges_effective > CORE_RESET_GRACE) begin
          pt_valid_checks++;
          if (pt_tvalid)
            fail($sformatf("pt_tvalid high at %0t after the clk_core reset", $time));
        end
      end

      handshake = pt_tvalid && pt_tready;
      if (handshake) begin
        last_move_core = core_cycle;
        if (!pt_tlast && peak_reset_fallen && (peak_reset_active || core_cycle <= release_cycle + PEAK_RESET_WINDOW))
          records_near_reset++;
        if (pt_tlast !== (pt_tdata[83:72] == 12'hFFF))
          fail($sformatf("record at %0t: tlast %b with residual %h", $time, pt_tlast, pt_tdata[83:72]));

        if (!comparing) begin
          if (pt_tlast && pt_tdata[24]) begin
            if (reset_kind != 1 || !case_reset_fallen || !reset_mid_profile)
              fail($sformatf("aborted end record at %0t without a clk_peak reset inside a profile: %h", $time, pt_tdata));
            aborted_records++;
            $display("aborted end record %0d at %0t: %h", aborted_records, $time, pt_tdata);

            // only the core flags (bits 6 and 7 of each camera) can have been collected
            if (pt_tdata[47:32] != 16'h0000 || (pt_tdata[23:0] & 24'h3F3F3F) != 24'h000000)
              fail($sformatf("aborted end record %0d carries stream flags: %h", aborted_records, pt_tdata));
            if (aborted_records == peak_resets) begin
              if ((pt_tdata[23:0] & ~abort_flag_mask[23:0]) != 24'h000000)
                fail($sformatf("aborted end record %0d carries camera flags %h, of which only %h can have been collected",
                               aborted_records, pt_tdata[23:0], abort_flag_mask[23:0]));
              comparing = 1'b1;
              aborted_seen = 1'b1;
            end
          end
        end else begin
          if (compared >= record_count)
            fail($sformatf("record %0d: expected none, got %h last %b", compared, pt_tdata, pt_tlast));
          want = expected[compared];
          if (pt_tdata !== want[95:0] || pt_tlast !== want[96])
            fail($sformatf("record %0d: expected %h last %b, got %h last %b",
                           compared, want[95:0], want[96], pt_tdata, pt_tlast));
          if (pt_tlast) begin
            if (end_records == 1)
              first_end_cycle = core_cycle;
            if (end_records >= 1) begin
              last_end_cycle = core_cycle;
              last_end_index = end_records;
            end
            end_records++;
          end
          compared++;
          if (compared == record_count)
            quiet_left = QUIET_CYCLES;
        end
      end

      if (comparing && record_count == 0 && quiet_left < 0)
        quiet_left = QUIET_CYCLES;

      // watchdog
      if (core_cycle - last_move_core > IDLE_LIMIT && core_cycle - last_move_peak > IDLE_LIMIT) begin
        $display("beats accepted %0d %0d %0d, %0d of %0d records compared", accepted[0], accepted[1], accepted[2],
                 compared, record_count);
        if (reset_kind == 1 && reset_mid_profile && !aborted_seen)
          $display("no aborted end record seen yet");
        fail($sformatf("nothing moved for %0d core cycles", IDLE_LIMIT));
      end
      if (core_cycle > cycle_budget)
        fail($sformatf("cycle budget of %0d exceeded: %0d of %0d records compared", cycle_budget, compared, record_count));

      if (quiet_left > 0)
        quiet_left--;
      if (quiet_left == 0)
        finish_run();
    end
  end

  // final checks and figures
  task automatic finish_run();
    real row_cycles;

    if (reset_kind != 0 && !case_reset_risen)
      fail("the case reset was never applied");
    if (reset_kind == 1 && peak_resets_done != peak_resets)
      fail($sformatf("%0d of %0d clk_peak resets applied", peak_resets_done, peak_resets));
    if (reset_kind == 1 && reset_mid_profile && !aborted_seen)
      fail($sformatf("%0d of %0d aborted end records after the clk_peak resets", aborted_records, peak_resets));
    if (reset_kind == 2 && pt_valid_checks < CORE_RESET_QUIET)
      fail("the run ended before pt_tvalid was checked after the clk_core reset");
    if (pause_point != 0 && !pause_started)
      fail("the camera C pause was never applied");
    if (lead_checks > 0)
      $display("release rule at the ports: %0d beats of cameras A and B checked, smallest margin %0d rows",
               lead_checks, lead_margin);
    if (reset_kind == 1)
      $display("%0d point records taken from the fall of rst_peak_n to %0d core cycles after its release",
               records_near_reset, PEAK_RESET_WINDOW);
    if (reset_kind == 1 && ready_pattern == 1 && reset_mid_profile && records_near_reset == 0)
      fail("no point record was taken around the clk_peak reset while pt_tready toggled");
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (resume_offered[camera])
        fail($sformatf("camera %0d never took the beat offered at the release", camera));
      if (position[camera] < beat_count[camera])
        $display("camera %0d: %0d of %0d beats sent at the end", camera, position[camera], beat_count[camera]);
    end
    if (done)
      return;

    if (measure == 1 || test_name == "mixed") begin
      if (last_end_index < 2) begin
        fail($sformatf("%0d end records, too few to measure the row rate", end_records));
        return;
      end
      row_cycles = real'(last_end_cycle - first_end_cycle) / (real'(last_end_index - 1) * real'(last_row + 1));
      if (test_name == "mixed") begin
        $display("FIGURE mixed_row_cycles %0.2f", row_cycles);
      end else begin
        $display("FIGURE row_cycles %0.2f", row_cycles);
        $display("FIGURE lanes %0d", tce_pkg::LANES);
        $display("FIGURE profiles_per_s %0d", longint'(160.0e6 / (2048.0 * row_cycles) + 0.5));
        if (row_cycles * real'(tce_pkg::LANES) > 64.0 * ROW_RATE_LIMIT)
          fail($sformatf("%0.2f core cycles per row, more than %0.3f times 64 / %0d lanes",
                         row_cycles, ROW_RATE_LIMIT, tce_pkg::LANES));
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d records compared", compared);
    if (!done) begin
      done = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
