`timescale 1ns/1ps

module tce_tb;

  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RECORD_DEPTH = 1 << 17;
  localparam int CAMERAS = 3;
  localparam int CONTROL_LINES = 22;
  localparam int BASE_CONTROL_LINES = 21;
  localparam longint IDLE_LIMIT = 20000;
  localparam int QUIET_CYCLES = 4500;
  localparam int STALL_CYCLES = 2000;
  localparam int INITIAL_RESET_CYCLES = 32;
  localparam int CORE_RESET_GRACE = 8;
  localparam int CORE_RESET_QUIET = 200;
  localparam int PEAK_RESET_WINDOW = 32;
  localparam longint GRID_CLEAR_CYCLES = 256;
  localparam int CORE_SYNC_CYCLES = 2;
  localparam int READY_SYNC_CYCLES = 2;
  localparam real PEAK_PERIOD = 10.0;
  localparam real PEAK_OFFSET = 2.371;
  localparam real DRIVE_FRACTION = 0.4;
  localparam int  PHASE_SLOTS = 8;
  localparam int  PULSE_PEAK_CYCLES = 4;
  localparam int  PULSE_CORE_CYCLES = 11;
  localparam real ROW_RATE_LIMIT = 1.015;
  localparam int DELAY_ROWS = 64;
  localparam int INPUT_BEATS = 3;
  localparam int C_LEAD_ROWS = 4;
  localparam logic [31:0] UNLOADED = 32'hDEAD_BEEF;
  localparam logic [15:0] REVISION_FIELD = 16'h0001;
  localparam logic [11:0] RESIDUAL_SATURATED = 12'd4094;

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
    #(PEAK_OFFSET);
    forever #(PEAK_PERIOD / 2.0) clk_peak = ~clk_peak;
  end

  longint unsigned core_cycle = 0;
  longint unsigned last_move_core;
  longint unsigned last_move_peak;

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

  // input pins
  // Each input reaches its pin DRIVE_FRACTION of its clock's period after the
  // edge at which the bench sets it. The RTL and the netlists then take it at
  // the next edge alike, whatever deltas their clock paths add.
  logic        rst_core_pin = 1'b0;
  logic        rst_peak_pin = 1'b0;
  logic [63:0] cam_tdata_pin  [CAMERAS];
  logic [13:0] cam_tuser_pin  [CAMERAS];
  logic        cam_tlast_pin  [CAMERAS];
  logic        cam_tvalid_pin [CAMERAS];
  logic        pt_tready_pin = 1'b0;
  realtime     core_pin_fall = 0.0;
  realtime     core_pin_release = 0.0;
  realtime     peak_pin_release = 0.0;

  // rst_core_n is also sampled by clk_peak, so its pin must never move at a clk_peak edge
  function automatic logic at_peak_edge(realtime t);
    longint offset_ps;
    offset_ps = longint'((t - PEAK_OFFSET) * 1000.0) % longint'(PEAK_PERIOD * 500.0);
    return offset_ps == 0;
  endfunction

  always @(posedge clk_core) begin
    #(core_period * DRIVE_FRACTION);
    if (rst_core_n !== rst_core_pin) begin
      if (at_peak_edge($realtime))
        fail($sformatf("rst_core_n pin moves at %0t, at a clk_peak edge", $time));
      if (rst_core_n)
        core_pin_release = $realtime;
      else
        core_pin_fall = $realtime;
    end
    rst_core_pin = rst_core_n;
    pt_tready_pin = pt_tready;
  end

  always @(posedge clk_peak) begin
    #(PEAK_PERIOD * DRIVE_FRACTION);
    if (rst_peak_n && !rst_peak_pin)
      peak_pin_release = $realtime;
    rst_peak_pin = rst_peak_n;
    cam_tdata_pin = cam_tdata;
    cam_tuser_pin = cam_tuser;
    cam_tlast_pin = cam_tlast;
    cam_tvalid_pin = cam_tvalid;
  end

  tce dut (
    .clk_core     (clk_core),
    .clk_peak     (clk_peak),
    .rst_core_n   (rst_core_pin),
    .rst_peak_n   (rst_peak_pin),
    .cam_a_tdata  (cam_tdata_pin[0]),
    .cam_a_tuser  (cam_tuser_pin[0]),
    .cam_a_tlast  (cam_tlast_pin[0]),
    .cam_a_tvalid (cam_tvalid_pin[0]),
    .cam_a_tready (cam_tready[0]),
    .cam_b_tdata  (cam_tdata_pin[1]),
    .cam_b_tuser  (cam_tuser_pin[1]),
    .cam_b_tlast  (cam_tlast_pin[1]),
    .cam_b_tvalid (cam_tvalid_pin[1]),
    .cam_b_tready (cam_tready[1]),
    .cam_c_tdata  (cam_tdata_pin[2]),
    .cam_c_tuser  (cam_tuser_pin[2]),
    .cam_c_tlast  (cam_tlast_pin[2]),
    .cam_c_tvalid (cam_tvalid_pin[2]),
    .cam_c_tready (cam_tready[2]),
    .pt_tdata     (pt_tdata),
    .pt_tlast     (pt_tlast),
    .pt_tvalid    (pt_tvalid),
    .pt_tready    (pt_tready_pin),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // case files
  string       case_names [$];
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
  int unsigned abort_global_flags;
  int unsigned abort_required_flags;
  int unsigned repeat_point [2];
  int unsigned peak_resets;
  int unsigned stall_start;
  int unsigned pause_point;
  int unsigned pause_length;
  longint unsigned cycle_budget;
  longint unsigned case_start_cycle;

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

  // +test= names one case, or several separated by commas that run one
  // after the other, each from a reset of both clocks
  task automatic read_case_names();
    string list;
    int    start;

    if (!$value$plusargs("test=%s", list))
      fail("no +test=<name> given");
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i == start)
          fail($sformatf("empty case name in +test=%s", list));
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic load_case(string name);
    test_name = name;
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

    // a file without line 21 requires no camera flags
    $readmemh({case_dir, "control.hex"}, control);
    if (control[BASE_CONTROL_LINES] === UNLOADED)
      control[BASE_CONTROL_LINES] = 0;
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
    abort_global_flags = control[20];
    abort_required_flags = control[21];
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
    if (reset_kind > 2 || ready_pattern > 3 || input_gaps > 1 || measure > 1 || abort_global_flags > 32'hFF)
      fail($sformatf("%scontrol.hex: unknown setting", case_dir));
    if ((abort_required_flags & ~abort_flag_mask) != 0)
      fail($sformatf("%scontrol.hex: required camera flags outside those that may be carried", case_dir));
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
  logic comparing;

  // edge E of a core reset and the tready rise that has to follow it
  // rst_core_n is set high at a clk_core edge and reaches its pin within the
  // cycle, so E is the next clk_core edge. The bounds may be moved by
  // plusargs, to show that each end is checked (runs of make bench_bad).
  realtime core_release_edge;
  realtime core_pulse;
  logic    ready_fall_wait;
  logic    ready_rise_wait;
  logic    peak_rise_wait;
  int      core_phase;
  int      e_late_cycles;
  real     lower_raise_ns;
  real     upper_cut_ns;
  real     peak_lower_raise_ns;
  real     peak_upper_cut_ns;

  initial begin
    if (!$value$plusargs("core_phase=%d", core_phase))
      core_phase = -1;
    if (!$value$plusargs("e_late_cycles=%d", e_late_cycles))
      e_late_cycles = 0;
    if (!$value$plusargs("lower_raise_ns=%f", lower_raise_ns))
      lower_raise_ns = 0.0;
    if (!$value$plusargs("upper_cut_ns=%f", upper_cut_ns))
      upper_cut_ns = 0.0;
    if (!$value$plusargs("peak_lower_raise_ns=%f", peak_lower_raise_ns))
      peak_lower_raise_ns = 0.0;
    if (!$value$plusargs("peak_upper_cut_ns=%f", peak_upper_cut_ns))
      peak_upper_cut_ns = 0.0;
  end

  task automatic note_core_release();
    core_release_edge = $realtime + (1 + e_late_cycles) * core_period;
    core_pulse = $realtime + DRIVE_FRACTION * core_period - core_pin_fall;
    ready_fall_wait = 1'b1;
    ready_rise_wait = 1'b0;
  endtask

  // The upper end holds only when the core had acknowledged the reset before
  // the release, which a pulse of PULSE_PEAK_CYCLES clk_peak and
  // PULSE_CORE_CYCLES clk_core cycles ensures. A shorter pulse stretches the
  // core's reset, and only the lower end applies.
  task automatic check_core_rise(realtime rise);
    real   after_e;
    real   lower;
    real   upper;
    logic  long_pulse;
    string pulse_note;

    after_e = rise - core_release_edge;
    lower = (CORE_SYNC_CYCLES + GRID_CLEAR_CYCLES) * core_period + READY_SYNC_CYCLES * PEAK_PERIOD + lower_raise_ns;
    upper = (CORE_SYNC_CYCLES + GRID_CLEAR_CYCLES) * core_period + (READY_SYNC_CYCLES + 1) * PEAK_PERIOD - upper_cut_ns;
    long_pulse = core_pulse >= PULSE_PEAK_CYCLES * PEAK_PERIOD + PULSE_CORE_CYCLES * core_period;
    pulse_note = long_pulse ? "" : ", too short a pulse for the upper end";
    $display("tready rose %0.3f ns after edge E at %0.3f ns, slot %0d of clk_peak, after rst_core_n was low for %0.3f ns%s",
             after_e, core_release_edge, peak_slot(core_release_edge), core_pulse, pulse_note);
    if (after_e <= lower)
      fail($sformatf("tready rose %0.3f ns after edge E, not more than %0.3f ns", after_e, lower));
    if (long_pulse && after_e > upper)
      fail($sformatf("tready rose %0.3f ns after edge E, more than %0.3f ns", after_e, upper));
  endtask

  // after a clk_peak reset alone, counted from the release at the pin
  task automatic check_peak_rise(realtime rise);
    real after_release;
    real lower;
    real upper;

    after_release = rise - peak_pin_release;
    lower = 2.0 * PEAK_PERIOD + peak_lower_raise_ns;
    upper = 3.0 * PEAK_PERIOD - peak_upper_cut_ns;
    $display("tready rose %0.3f ns after the release of rst_peak_n", after_release);
    if (after_release <= lower || after_release > upper)
      fail($sformatf("tready rose %0.3f ns after the release of rst_peak_n, outside %0.3f to %0.3f ns",
                     after_release, lower, upper));
  endtask

  // slot of an edge against clk_peak, counted in eighths of its period from a rising edge
  function automatic int peak_slot(realtime t);
    real offset;
    offset = t - PEAK_OFFSET;
    offset -= PEAK_PERIOD * $floor(offset / PEAK_PERIOD);
    return int'($floor(offset * PHASE_SLOTS / PEAK_PERIOD));
  endfunction

  logic case_passed = 1'b0;
  logic last_case;

  initial begin
    foreach (cam_tvalid[i]) begin
      cam_tvalid[i] = 1'b0;
      cam_tdata[i] = '0;
      cam_tuser[i] = '0;
      cam_tlast[i] = 1'b0;
      cam_tvalid_pin[i] = 1'b0;
      cam_tdata_pin[i] = '0;
      cam_tuser_pin[i] = '0;
      cam_tlast_pin[i] = 1'b0;
    end
    #0.1;
    read_case_names();
    foreach (case_names[index]) begin
      if (index > 0) begin
        rst_core_n <= 1'b0;
        rst_peak_n <= 1'b0;
        foreach (cam_tvalid[i])
          cam_tvalid[i] <= 1'b0;
        repeat (INITIAL_RESET_CYCLES) @(posedge clk_core);
      end
      clear_case();
      load_case(case_names[index]);
      last_case = (index == case_names.size() - 1);
      repeat (INITIAL_RESET_CYCLES) @(posedge clk_core);

      // +core_phase=N puts edge E into slot N against clk_peak
      if (core_phase >= 0)
        for (int wait_cycles = 0; peak_slot($realtime + core_period) != core_phase; wait_cycles++) begin
          if (wait_cycles == 64)
            fail($sformatf("no clk_core edge in slot %0d of clk_peak within 64 cycles", core_phase));
          @(posedge clk_core);
        end
      rst_core_n <= 1'b1;
      note_core_release();
      @(posedge clk_peak);
      rst_peak_n <= 1'b1;
      @(posedge clk_peak);
      comparing = (reset_kind == 0);
      case_passed = 1'b0;
      started <= 1'b1;
      wait (case_passed);
    end
  end

  // case reset state
  logic peak_reset_fallen;
  logic peak_reset_risen;
  logic core_reset_fallen;
  logic core_reset_risen;
  logic case_reset_fallen;
  logic case_reset_risen;
  logic core_reset_request;
  logic reset_effective;
  int   peak_edges_after_fall;
  int   beats_in_reset;
  int   core_edges_effective;
  int   pt_valid_checks;
  longint unsigned core_fall_cycle;

  assign case_reset_fallen = peak_reset_fallen | core_reset_fallen;
  assign case_reset_risen = peak_reset_risen | core_reset_risen;

  // sources, case reset on clk_peak, peak-side checks
  int unsigned position [CAMERAS];
  int unsigned accepted [CAMERAS];
  logic        resume_offered [CAMERAS];
  int          resume_wait [CAMERAS];
  int          peak_reset_left;
  logic        peak_reset_active;
  int unsigned peak_resets_done;
  int unsigned next_reset_point;
  longint unsigned last_release_cycle;
  longint unsigned release_cycle;
  logic        restarted;
  logic        a_profile_open;
  logic        a_rows_seen;
  logic        reset_mid_profile;
  logic        reset_before_rows;

  // camera C pause
  int   pause_left;
  logic pause_started;

  // lead of cameras A and B over camera C
  logic        row_ended [CAMERAS];
  logic        profile_closed [CAMERAS];
  int          open_row [CAMERAS];
  int unsigned profile_count [CAMERAS];
  logic        recent_in_order [CAMERAS][INPUT_BEATS];
  int          recent_row [CAMERAS][INPUT_BEATS];
  int unsigned recent_profile [CAMERAS][INPUT_BEATS];
  int unsigned recent_count [CAMERAS];
  int          c_rows_sent;
  logic        c_profile_sent;
  int unsigned lead_checks;
  int          lead_margin;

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

      // tready after a reset: the rise is seen one clk_peak edge after the
      // edge that made it
      if (ready_fall_wait && !cam_tready[0] && !cam_tready[1] && !cam_tready[2]) begin
        ready_fall_wait = 1'b0;
        ready_rise_wait = 1'b1;
      end else if (ready_rise_wait && (cam_tready[0] || cam_tready[1] || cam_tready[2])) begin
        ready_rise_wait = 1'b0;
        check_core_rise($realtime - PEAK_PERIOD);
      end
      if (peak_rise_wait && (cam_tready[0] || cam_tready[1] || cam_tready[2])) begin
        peak_rise_wait = 1'b0;
        check_peak_rise($realtime - PEAK_PERIOD);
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
          peak_rise_wait = 1'b1;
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
  int core_reset_left;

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
          note_core_release();
          core_reset_risen <= 1'b1;
          $display("rst_core_n released at %0t", $time);
        end
      end
    end
  end

  // output ready pattern
  int          stall_left;
  int          burst_left;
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
  int unsigned     compared;
  logic            aborted_seen;
  int unsigned     aborted_records;
  int unsigned     records_near_reset;
  logic            held;
  logic [95:0]     held_data;
  logic            held_last;
  logic            saturated_seen;
  int unsigned     end_records;
  longint unsigned first_end_cycle;
  longint unsigned last_end_cycle;
  int unsigned     last_end_index;
  int              quiet_left;
  logic [23:0]     abort_camera_flags;
  logic [23:0]     abort_flag_drop;

  // +abort_flag_drop=HEX clears camera flags of the last aborted end record
  // before its checks, to show that the required flags are checked (make bench_bad)
  initial
    if (!$value$plusargs("abort_flag_drop=%h", abort_flag_drop))
      abort_flag_drop = '0;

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
          saturated_seen = 1'b0;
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
        if (pt_tlast && pt_tdata[47:32] !== REVISION_FIELD)
          fail($sformatf("end record at %0t: bits 47:32 are %h, not %h", $time, pt_tdata[47:32], REVISION_FIELD));

        // flag saturated of every end record, aborted ones too, against the
        // point records taken since the previous end record
        if (!pt_tlast && pt_tdata[83:72] == RESIDUAL_SATURATED)
          saturated_seen = 1'b1;
        if (pt_tlast) begin
          if (pt_tdata[27] !== saturated_seen)
            fail($sformatf("end record at %0t: flag saturated is %b, but %0s point record since the previous end record had residual %0d",
                           $time, pt_tdata[27], saturated_seen ? "a" : "no", RESIDUAL_SATURATED));
          saturated_seen = 1'b0;
        end

        if (!comparing) begin
          if (pt_tlast && pt_tdata[24]) begin
            if (reset_kind != 1 || !case_reset_fallen || !reset_mid_profile)
              fail($sformatf("aborted end record at %0t without a clk_peak reset inside a profile: %h", $time, pt_tdata));
            aborted_records++;
            $display("aborted end record %0d at %0t: %h", aborted_records, $time, pt_tdata);

            // only the core flags (bits 6 and 7 of each camera) can have been collected
            if ((pt_tdata[23:0] & 24'h3F3F3F) != 24'h000000)
              fail($sformatf("aborted end record %0d carries stream flags: %h", aborted_records, pt_tdata));
            if (aborted_records == peak_resets) begin
              abort_camera_flags = pt_tdata[23:0] & ~abort_flag_drop;
              if ((abort_camera_flags & ~abort_flag_mask[23:0]) != 24'h000000)
                fail($sformatf("aborted end record %0d carries camera flags %h, of which only %h can have been collected",
                               aborted_records, abort_camera_flags, abort_flag_mask[23:0]));
              if ((abort_camera_flags & abort_required_flags[23:0]) != abort_required_flags[23:0])
                fail($sformatf("aborted end record %0d carries camera flags %h, without all of the flags %h that the core had collected",
                               aborted_records, abort_camera_flags, abort_required_flags[23:0]));
              if (pt_tdata[31:24] != abort_global_flags[7:0])
                fail($sformatf("aborted end record %0d carries global flags %h, not %h",
                               aborted_records, pt_tdata[31:24], abort_global_flags[7:0]));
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
      if (core_cycle - case_start_cycle > cycle_budget)
        fail($sformatf("cycle budget of %0d exceeded: %0d of %0d records compared", cycle_budget, compared, record_count));

      if (quiet_left > 0)
        quiet_left--;
      if (quiet_left == 0)
        finish_run();
    end
  end

  // latency on an idle engine
  // Camera C's last beat is taken at clk_peak edge P, the camera C FIFO's
  // write pointer changes at P + 2, and edge X is the first clk_core edge
  // after that. The first record taken after X must be one of rectified
  // row last - 63, exactly LATENCY_CYCLES clk_core edges after X.
  localparam int LATENCY_CYCLES = 74 + 7 / tce_pkg::LANES;
  localparam int LATENCY_PEAK_CYCLES = 2;
  localparam int LATENCY_REACH = 63;

  logic            latency_beat_taken;
  realtime         latency_beat_time;
  realtime         latency_pointer_time;
  int              latency_row;
  logic            latency_edge_found;
  logic            latency_measured;
  realtime         latency_edge_time;
  longint unsigned latency_edge_cycle;
  longint unsigned latency_last_record;
  logic            latency_earlier_record;
  int              latency_extra_cycles;

  initial
    if (!$value$plusargs("latency_extra_cycles=%d", latency_extra_cycles))
      latency_extra_cycles = 0;

  function automatic logic latency_case();
    return test_name == "latency" || test_name == "latency_grid";
  endfunction

  always @(posedge clk_peak) begin
    if (!started) begin
      latency_beat_taken = 1'b0;
    end else if (!done && latency_case() && !latency_beat_taken && cam_tvalid[2] && cam_tready[2]
                 && cam_tlast[2] && cam_tuser[2][13:12] == tce_pkg::TYPE_LAST) begin
      latency_beat_taken = 1'b1;
      latency_beat_time = $realtime;
      latency_pointer_time = $realtime + LATENCY_PEAK_CYCLES * PEAK_PERIOD;
      latency_row = int'(cam_tuser[2][11:0]) - LATENCY_REACH;
    end
  end

  always @(posedge clk_core) begin
    longint unsigned cycles;

    if (!started) begin
      latency_edge_found = 1'b0;
      latency_measured = 1'b0;
      latency_earlier_record = 1'b0;
    end else if (!done && latency_case() && !latency_measured) begin
      if (pt_tvalid && pt_tready && !latency_edge_found) begin
        latency_earlier_record = 1'b1;
        latency_last_record = core_cycle;
      end else if (pt_tvalid && pt_tready) begin
        latency_measured = 1'b1;
        cycles = core_cycle - latency_edge_cycle;
        $display("latency of rectified row %0d: %0d clk_core cycles after edge X at %0.3f ns (camera C beat taken at %0.3f ns), %0s",
                 latency_row, cycles, latency_edge_time, latency_beat_time,
                 latency_earlier_record ? $sformatf("last earlier record %0d cycles before X", latency_edge_cycle - latency_last_record)
                                        : "no earlier record");
        if (pt_tlast || int'(pt_tdata[95:84]) != latency_row)
          fail($sformatf("first record after edge X at %0.3f ns is %h last %b, not one of rectified row %0d, so the engine was not idle",
                         latency_edge_time, pt_tdata, pt_tlast, latency_row));
        else if (cycles != LATENCY_CYCLES + latency_extra_cycles)
          fail($sformatf("first record of rectified row %0d taken %0d clk_core cycles after edge X at %0.3f ns, not %0d",
                         latency_row, cycles, latency_edge_time, LATENCY_CYCLES + latency_extra_cycles));
      end
      if (!latency_edge_found && latency_beat_taken && $realtime > latency_pointer_time) begin
        latency_edge_found = 1'b1;
        latency_edge_time = $realtime;
        latency_edge_cycle = core_cycle;
      end
    end
  end

  task automatic latency_finish();
    if (latency_case() && !latency_measured)
      fail("no record was taken after camera C's last row, so the latency was not measured");
  endtask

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
    latency_finish();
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
    $display("%0d records compared", compared);
    if (!last_case) begin
      $display("case %s passed after %0d core cycles", test_name, core_cycle - case_start_cycle);
      started = 1'b0;
      case_passed = 1'b1;
      return;
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (!done) begin
      done = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // state of one case, set before each case while no process above runs
  task automatic clear_case();
    case_start_cycle = core_cycle;
    last_move_core = core_cycle;
    last_move_peak = core_cycle;
    comparing = 1'b0;
    core_release_edge = 0.0;
    ready_fall_wait = 1'b0;
    ready_rise_wait = 1'b0;
    peak_rise_wait = 1'b0;

    peak_reset_fallen = 1'b0;
    peak_reset_risen = 1'b0;
    core_reset_fallen = 1'b0;
    core_reset_risen = 1'b0;
    core_reset_request = 1'b0;
    reset_effective = 1'b0;
    peak_edges_after_fall = 0;
    beats_in_reset = 0;
    core_edges_effective = 0;
    pt_valid_checks = 0;
    core_fall_cycle = 0;
    core_reset_left = 0;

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
    peak_reset_left = 0;
    peak_reset_active = 1'b0;
    peak_resets_done = 0;
    next_reset_point = 0;
    last_release_cycle = 0;
    release_cycle = 0;
    restarted = 1'b0;
    a_profile_open = 1'b0;
    a_rows_seen = 1'b0;
    reset_mid_profile = 1'b0;
    reset_before_rows = 1'b0;
    pause_left = 0;
    pause_started = 1'b0;
    c_rows_sent = -1;
    c_profile_sent = 1'b0;
    lead_checks = 0;
    lead_margin = 1 << 30;

    stall_left = 0;
    burst_left = 0;
    compared = 0;
    aborted_seen = 1'b0;
    aborted_records = 0;
    records_near_reset = 0;
    held = 1'b0;
    saturated_seen = 1'b0;
    end_records = 0;
    first_end_cycle = 0;
    last_end_cycle = 0;
    last_end_index = 0;
    quiet_left = -1;
  endtask

endmodule
