`timescale 1ns/1ps

module manapouri_tb;

  // LIMITS AND TIMING
  localparam int      PARAM_WORDS   = 19;
  localparam int      LINK_DEPTH    = 1 << 20;
  localparam int      FRAME_DEPTH   = 1024;
  localparam int      EXPECT_DEPTH  = 1 << 21;
  localparam int      LINK_PERIOD_PS = 18820;
  localparam realtime LINK_PERIOD   = 18.82;
  localparam int      RESET_PERIODS = 24;
  localparam realtime TIME_SLACK    = 0.0005;
  localparam int      SHOW_LIMIT    = 8;       // detail lines printed per check
  localparam int      LOCK_LEAD     = 4;       // pixels by which stat_frame_lock leads disp_video

  // CHECK KINDS
  localparam int CHECK_PIXEL    = 0;
  localparam int CHECK_ZERO     = 1;
  localparam int CHECK_RASTER   = 2;
  localparam int CHECK_INTERVAL = 3;
  localparam int CHECK_TIMING   = 4;
  localparam int CHECK_ALARM    = 5;
  localparam int CHECK_LOCK     = 6;
  localparam int CHECK_UNKNOWN  = 7;
  localparam int CHECK_SCAN     = 8;
  localparam int CHECK_END      = 9;
  localparam int CHECK_KINDS    = 10;

  // PINS
  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        vlink_clk  = 1'b0;
  logic [19:0] vlink_data = '0;
  logic        slink_clk  = 1'b0;
  logic [19:0] slink_data = '0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [1:0]  scan_in    = '0;

  wire  [1:0]  scan_out;
  wire         disp_clk;
  wire  [9:0]  disp_video;
  wire         disp_hsync;
  wire         disp_vsync;
  wire         disp_de;
  wire         stat_vlink_sync;
  wire         stat_slink_sync;
  wire         stat_frame_lock;
  wire         stat_alarm;

  manapouri dut (
    .vlink_clk       (vlink_clk),
    .vlink_data      (vlink_data),
    .slink_clk       (slink_clk),
    .slink_data      (slink_data),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_clk        (disp_clk),
    .disp_video      (disp_video),
    .disp_hsync      (disp_hsync),
    .disp_vsync      (disp_vsync),
    .disp_de         (disp_de),
    .stat_vlink_sync (stat_vlink_sync),
    .stat_slink_sync (stat_slink_sync),
    .stat_frame_lock (stat_frame_lock),
    .stat_alarm      (stat_alarm)
  );

  // CASE DATA
  logic [31:0] params       [PARAM_WORDS];
  logic [23:0] vlink_words  [LINK_DEPTH];
  logic [23:0] slink_words  [LINK_DEPTH];
  logic [31:0] frame_words  [2 * FRAME_DEPTH];
  logic [11:0] expect_words [EXPECT_DEPTH];

  string   test_name;
  realtime core_period;
  int      vlink_count, slink_count;
  int      h_active, h_sync_start, h_sync_end, h_total;
  int      v_active, v_sync_start, v_sync_end, v_total;
  int      frame_count, min_checked;
  int      rst_assert, rst_release;
  int      slink_offset_ps;
  int      run_cycles;
  bit      workload, interval_check, lock_never, lock_at_end;
  bit      vlink_sync_at_end, slink_sync_at_end;

  // CASE LIST
  // +test=NAME plays one case; +test=NAME,NAME,... plays several, one after another, each from its own reset.
  // The run stops at the first case that fails.
  localparam int MAX_CASES = 16;
  string   case_names [MAX_CASES];
  int      case_total  = 0;
  int      case_serial = 0;              // the case playing now; drivers of an earlier case stop when it changes

  // RUN STATE
  // Every variable starts from a stated value, because gate-level runs fill the bench's own variables too.
  // clear_case_state() sets the same values again before each case.
  bit      case_bad            = 1'b0;
  bit      started             = 1'b0;   // initial reset released
  realtime start_time          = 0.0;
  realtime last_core_rise      = 0.0;
  realtime last_core_fall      = 0.0;
  realtime last_disp_rise      = 0.0;
  realtime last_output_change  = 0.0;
  int      core_cycles_running = 0;      // core cycles with rst_n high after the initial reset
  int      resets_seen         = 0;
  int      check_fails [CHECK_KINDS] = '{default: 0};

  // DISPLAY TRACKING
  int      pixel            = 0;         // disp_clk rising edges since the initial reset
  bit      after_vsync      = 1'b0;
  bit      prev_de          = 1'b0;
  bit      prev_vsync       = 1'b0;
  bit      vsync_seen       = 1'b0;
  bit      lock_since_vsync = 1'b0;
  int      vsync_rise_pixel = 0;
  bit [LOCK_LEAD-1:0] lock_history = '0; // stat_frame_lock at the last LOCK_LEAD pixels, newest in bit 0

  bit      frame_open        = 1'b0;
  bit      frame_locked      = 1'b0;
  bit      frame_raster      = 1'b0;
  bit      frame_compare     = 1'b0;
  int      frame_video       = -1;
  int      frame_start_pixel = 0;
  int      frame_line        = 0;
  int      line_pixel        = 0;
  int      frame_grid_pixels = 0;
  int      frame_mismatches  = 0;
  int      frame_de_cycles   = 0;
  realtime frame_start_time  = 0.0;
  int      de_run_cycles     = 0;

  // Line period: armed once lock is seen after a reset, so the raster is the programmed one.
  bit      period_armed     = 1'b0;
  bit      prev_hsync       = 1'b0;
  bit      hsync_seen       = 1'b0;
  int      hsync_rise_pixel = 0;
  bit      line_began       = 1'b0;      // DE rose since the last hsync rise
  int      line_start_pixel = 0;

  int      raster_pixels        = 0;
  int      periods_checked      = 0;
  int      intervals_checked    = 0;
  int      frames_seen          = 0;
  int      frames_locked        = 0;
  int      frames_compared      = 0;
  int      mismatches           = 0;
  longint  compared_de_cycles   = 0;
  longint  compared_good_pixels = 0;
  bit      first_mismatch_seen  = 1'b0;
  string   first_mismatch       = "";

  // REPORTING
  function automatic void report(int kind, string message);
    check_fails[kind]++;
    if (check_fails[kind] <= SHOW_LIMIT)
      $display("ERROR %.2f ns: %s", $realtime, message);
  endfunction

  function automatic void case_error(string why);
    $display("ERROR case %s: %s", test_name, why);
    case_bad = 1'b1;
  endfunction

  // CASE LOADING
  // Splits +test=NAME[,NAME...] into case_names.
  task automatic read_case_list();
    string list, name;

    if (!$value$plusargs("test=%s", list)) begin
      test_name = "(none)";
      case_error("no +test=NAME given");
      return;
    end
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name == "") begin
          test_name = list;
          case_error("empty case name in the +test list");
          return;
        end
        if (case_total == MAX_CASES) begin
          test_name = list;
          case_error($sformatf("more than %0d cases in the +test list", MAX_CASES));
          return;
        end
        case_names[case_total++] = name;
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  task automatic load_case(string name);
    string dir;
    int    expect_count;

    test_name = name;
    dir = {"tests/cases/", test_name, "/"};

    foreach (params[i]) params[i] = '1;
    $readmemh({dir, "params.hex"}, params);
    foreach (params[i])
      if ($isunknown(params[i]) || params[i] == '1) begin
        case_error($sformatf("params.hex has no word %0d", i));
        return;
      end

    vlink_count       = params[0];
    slink_count       = params[1];
    h_active          = params[2];
    h_sync_start      = params[3];
    h_sync_end        = params[4];
    h_total           = params[5];
    v_active          = params[6];
    v_sync_start      = params[7];
    v_sync_end        = params[8];
    v_total           = params[9];
    frame_count       = params[10];
    min_checked       = params[11];
    rst_assert        = params[12];
    rst_release       = params[13];
    slink_offset_ps   = params[14];
    run_cycles        = params[15];
    workload          = params[16][0];
    interval_check    = params[16][1];
    lock_never        = params[16][2];
    lock_at_end       = params[16][3];
    vlink_sync_at_end = params[17][0];
    slink_sync_at_end = params[18][0];

    if (vlink_count < 2 || vlink_count > LINK_DEPTH || slink_count < 2 || slink_count > LINK_DEPTH)
      case_error("link stream length out of range");
    if (h_active < 1 || h_total < h_active + 1 || v_active < 2 || v_total < v_active + 1)
      case_error("raster out of range");
    if (frame_count > FRAME_DEPTH || run_cycles < 1)
      case_error("frame count or run length out of range");
    expect_count = frame_count * v_active * h_active;
    if (expect_count > EXPECT_DEPTH)
      case_error("expect.hex larger than the bench holds");
    if (rst_assert != 0 && rst_release <= rst_assert)
      case_error("reset released before it is asserted");
    if (case_bad) return;

    // The entry after the last must stay empty, so a longer file is caught as well as a shorter one.
    vlink_words[vlink_count - 1] = '1;
    slink_words[slink_count - 1] = '1;
    if (vlink_count < LINK_DEPTH) vlink_words[vlink_count] = '1;
    if (slink_count < LINK_DEPTH) slink_words[slink_count] = '1;
    $readmemh({dir, "vlink.hex"}, vlink_words);
    $readmemh({dir, "slink.hex"}, slink_words);
    if (vlink_words[vlink_count - 1] == '1 || (vlink_count < LINK_DEPTH && vlink_words[vlink_count] != '1))
      case_error("vlink.hex does not hold vlink_count entries");
    if (slink_words[slink_count - 1] == '1 || (slink_count < LINK_DEPTH && slink_words[slink_count] != '1))
      case_error("slink.hex does not hold slink_count entries");

    if (frame_count > 0) begin
      frame_words[2 * frame_count - 1] = '1;
      expect_words[expect_count - 1]   = '1;
      $readmemh({dir, "frames.hex"}, frame_words);
      $readmemh({dir, "expect.hex"}, expect_words);
      if (frame_words[2 * frame_count - 1] == '1)
        case_error("frames.hex does not hold frame_count frames");
      if (expect_words[expect_count - 1] == '1)
        case_error("expect.hex does not hold frame_count frames");
      for (int f = 0; f < frame_count; f++)
        if (frame_words[2 * f + 1][2:1] == 2'd3 || frame_words[2 * f] >= vlink_count)
          case_error($sformatf("frames.hex entry %0d is malformed", f));
    end
    if (case_bad) return;

    $display("case %s: %0dx%0d in %0dx%0d, %0d frames, %0d to compare, %0d core cycles at %.3f ns",
             test_name, h_active, v_active, h_total, v_total, frame_count, min_checked,
             run_cycles, core_period);
  endtask

  // CLOCKS, RESET AND LINK STREAMS
  task automatic drive_core_clock();
    forever begin
      #(core_period / 2.0);
      last_core_rise = $realtime;
      core_clk = 1'b1;
      if (started && rst_n) core_cycles_running++;
      #(core_period / 2.0);
      last_core_fall = $realtime;
      core_clk = 1'b0;
    end
  endtask

  function automatic logic [23:0] link_entry(bit symbology, int index);
    int count = symbology ? slink_count : vlink_count;
    if (index < 0)
      return '0;
    if (index >= count)
      index = count - 2 + (index - count) % 2;
    return symbology ? slink_words[index] : vlink_words[index];
  endfunction

  // Each period starts with the falling edge, where the data changes, and rises half a period later.
  // Bit 20 of an entry keeps the clock low for its whole period.
  // A driver returns at the first period that begins after its case has ended.
  task automatic drive_link(bit symbology, int serial);
    int          first = -RESET_PERIODS;
    logic [23:0] word;

    if (symbology) begin
      #(real'(slink_offset_ps % LINK_PERIOD_PS) / 1000.0);
      first -= slink_offset_ps / LINK_PERIOD_PS;
    end

    for (int k = first; ; k++) begin
      if (case_serial != serial) return;
      word = link_entry(symbology, k);
      if (!symbology) begin
        if (k == 0) begin
          start_time = $realtime;
          rst_n      = 1'b1;
          started    = 1'b1;
        end else if (rst_assert != 0 && k == rst_assert) begin
          rst_n = 1'b0;
        end else if (rst_assert != 0 && k == rst_release) begin
          rst_n = 1'b1;
        end
        vlink_data = word[19:0];
        vlink_clk  = 1'b0;
      end else begin
        slink_data = word[19:0];
        slink_clk  = 1'b0;
      end

      #(LINK_PERIOD / 2.0);
      if (!word[20]) begin
        if (symbology) slink_clk = 1'b1;
        else           vlink_clk = 1'b1;
      end
      #(LINK_PERIOD / 2.0);
    end
  endtask

  // OUTPUT TIMING
  always @(disp_video or disp_hsync or disp_vsync or disp_de) begin
    if (started && rst_n) begin
      if ($realtime != last_core_rise)
        report(CHECK_TIMING, "display outputs changed away from a rising core_clk edge");
      else if ($realtime - last_disp_rise < core_period / 2.0 - TIME_SLACK)
        report(CHECK_TIMING, "display outputs changed less than half a core period after disp_clk rose");
    end
    last_output_change = $realtime;
  end

  always @(posedge disp_clk) begin
    if (started && rst_n) begin
      if ($realtime != last_core_fall)
        report(CHECK_TIMING, "disp_clk rose away from a falling core_clk edge");
      if ($realtime - last_output_change < 1.5 * core_period - TIME_SLACK)
        report(CHECK_TIMING, "display outputs changed less than 1.5 core periods before disp_clk rose");
    end
    last_disp_rise = $realtime;
    if (started) sample_pixel();
  end

  // DE CYCLES
  // Counted at the falling core edge, where the outputs are settled, and credited when the DE run ends.
  always @(negedge core_clk) begin
    if (started) begin
      if (disp_de === 1'b1) begin
        de_run_cycles++;
      end else if (de_run_cycles != 0) begin
        if (frame_open && frame_compare) frame_de_cycles += de_run_cycles;
        de_run_cycles = 0;
      end
    end
  end

  // LOCK AND RESETS
  always @(posedge stat_frame_lock)
    if (started && lock_never)
      report(CHECK_LOCK, "stat_frame_lock rose in a run without video frames");

  always @(negedge rst_n) begin
    if (started) begin
      resets_seen++;
      close_frame(1'b1);
      after_vsync      = 1'b1;
      prev_de          = 1'b0;
      prev_vsync       = 1'b0;
      lock_since_vsync = 1'b0;
      lock_history     = '0;
      period_armed     = 1'b0;
      prev_hsync       = 1'b0;
      hsync_seen       = 1'b0;
      line_began       = 1'b0;
    end
  end

  // FRAME TRACKING
  function automatic int video_frame_at(realtime now);
    realtime line_time = 2.0 * h_total * core_period;
    realtime sent;
    for (int f = 0; f < frame_count; f++) begin
      sent = start_time + real'(frame_words[2 * f]) * LINK_PERIOD;
      if (now >= sent + 16.0 * line_time - TIME_SLACK && now <= sent + 18.5 * line_time + TIME_SLACK)
        return f;
    end
    return -1;
  endfunction

  task automatic open_frame();
    frames_seen++;
    frame_open        = 1'b1;
    frame_start_pixel = pixel;
    frame_start_time  = $realtime;
    frame_line        = 0;
    frame_grid_pixels = 0;
    frame_mismatches  = 0;
    frame_de_cycles   = 0;
    frame_locked      = stat_frame_lock === 1'b1;
    frame_video       = frame_locked ? video_frame_at($realtime) : -1;
    frame_compare     = frame_video >= 0 && frame_words[2 * frame_video + 1][0];
    frame_raster      = frame_locked || lock_never;
    if (frame_locked) frames_locked++;
  endtask

  task automatic close_frame(bit cut);
    bit    complete;
    string status;
    if (!frame_open) return;
    complete = frame_grid_pixels == v_active * h_active;
    if (!frame_compare)  status = "not compared";
    else if (complete)   status = "compared";
    else                 status = "compared in part";
    if (cut) status = {status, ", cut by reset"};
    if (frame_compare && complete) begin
      frames_compared++;
      compared_de_cycles   += longint'(frame_de_cycles);
      compared_good_pixels += longint'(frame_grid_pixels) - longint'(frame_mismatches);
    end
    if (frame_video >= 0)
      $display("frame %0d at %.2f ns: video frame %0d, %0d mismatches, %s",
               frames_seen - 1, frame_start_time, frame_video, frame_mismatches, status);
    frame_open = 1'b0;
  endtask

  task automatic check_raster(bit de, bit hsync, bit vsync);
    int offset = pixel - frame_start_pixel;
    int line, column;
    bit want_de, want_hsync, want_vsync;

    // The last line may be trimmed by up to 128 pixels when the frame start is pulled in.
    if (offset >= v_total * h_total - 128) return;
    raster_pixels++;
    line       = offset / h_total;
    column     = offset % h_total;
    want_de    = column < h_active && line < v_active;
    want_hsync = column >= h_sync_start && column < h_sync_end;
    want_vsync = line >= v_sync_start && line < v_sync_end;
    if ({de, hsync, vsync} != {want_de, want_hsync, want_vsync})
      report(CHECK_RASTER, $sformatf("raster at line %0d pixel %0d: de/hsync/vsync %b%b%b, expected %b%b%b",
                                     line, column, de, hsync, vsync, want_de, want_hsync, want_vsync));
  endtask

  task automatic check_pixel();
    int          index = (frame_video * v_active + frame_line) * h_active + line_pixel;
    logic [11:0] want  = expect_words[index];
    if (want[11] || disp_video === want[9:0]) return;

    frame_mismatches++;
    mismatches++;
    if (!first_mismatch_seen) begin
      first_mismatch_seen = 1'b1;
      first_mismatch = $sformatf("frame %0d (video %0d) x %0d y %0d expected %0d got %0d",
                                 frames_seen - 1, frame_video, line_pixel, frame_line, want[9:0], disp_video);
    end
    report(CHECK_PIXEL, $sformatf("video frame %0d x %0d y %0d: expected %0d, got %0d",
                                  frame_video, line_pixel, frame_line, want[9:0], disp_video));
  endtask

  task automatic check_alarm();
    logic [1:0] want = frame_words[2 * frame_video + 1][2:1];
    if (want == 2'd2) return;
    if (stat_alarm !== want[0])
      report(CHECK_ALARM, $sformatf("video frame %0d: stat_alarm %b, expected %b", frame_video, stat_alarm, want[0]));
  endtask

  // STATUS PIN STABILITY
  // With test_mode low the scan outputs are held low (interface specification, Pins), through
  // reset as well. Every core_clk edge of the run is checked.
  always @(posedge core_clk) begin
    if (test_mode === 1'b0 && scan_out !== 2'b00)
      report(CHECK_SCAN, $sformatf("scan_out %b with test_mode low", scan_out));
  end

  // The status pins are timed over four core cycles, so after a change each
  // must hold for at least four cycles. Changes caused by rst_n are left out.
  logic [3:0] status_last    = '0;
  int         status_age [4] = '{default: 4};
  int         reset_age      = 0;

  always @(posedge core_clk) begin
    logic [3:0] status_now;

    status_now = {stat_vlink_sync, stat_slink_sync, stat_frame_lock, stat_alarm};
    reset_age = (rst_n !== 1'b1) ? 0 : (reset_age < 8 ? reset_age + 1 : reset_age);
    for (int pin = 0; pin < 4; pin++) begin
      if (status_now[pin] !== status_last[pin]) begin
        if (reset_age >= 8 && status_age[pin] < 4)
          report(CHECK_TIMING, $sformatf("status pin %0d changed again after %0d core cycles", pin, status_age[pin]));
        status_age[pin] = 0;
      end else if (status_age[pin] < 4) begin
        status_age[pin]++;
      end
    end
    status_last = status_now;
  end

  // Counters are reloaded only where a line starts with DE (line 0 at a frame
  // start), so every other hsync rise follows the last one by H_TOTAL pixels.
  // That includes the repeated last line while the display waits out of lock.
  task automatic check_line_period(bit de, bit hsync, bit lock);
    int want;
    if (de && !prev_de) begin
      line_began       = 1'b1;
      line_start_pixel = pixel;
    end
    if (hsync && !prev_hsync) begin
      if (period_armed && hsync_seen) begin
        want = line_began ? line_start_pixel + h_sync_start : hsync_rise_pixel + h_total;
        periods_checked++;
        if (pixel != want)
          report(CHECK_RASTER, $sformatf("hsync rose %0d pixels after the %s, expected %0d (lock %b)",
                                         pixel - (line_began ? line_start_pixel : hsync_rise_pixel),
                                         line_began ? "line start" : "last hsync",
                                         line_began ? h_sync_start : h_total, lock));
      end
      hsync_seen       = 1'b1;
      hsync_rise_pixel = pixel;
      line_began       = 1'b0;
    end
    if (lock) period_armed = 1'b1;
    prev_hsync = hsync;
  endtask

  task automatic sample_pixel();
    bit de    = disp_de === 1'b1;
    bit vsync = disp_vsync === 1'b1;
    bit lock  = stat_frame_lock === 1'b1;

    if ($isunknown({disp_de, disp_hsync, disp_vsync, stat_frame_lock, stat_alarm, stat_vlink_sync, stat_slink_sync}))
      report(CHECK_UNKNOWN, "raster or status pins unknown at disp_clk");

    // VIDEO ZERO OUTSIDE DE AND LOCK
    // A pixel was reached in lock if stat_frame_lock was high LOCK_LEAD pixels before it
    // (interface specification, Display raster).
    if ((!de || !lock_history[LOCK_LEAD-1]) && disp_video !== 10'd0)
      report(CHECK_ZERO, $sformatf("disp_video %0d with disp_de %b and stat_frame_lock %b %0d pixels before",
                                   disp_video, de, lock_history[LOCK_LEAD-1], LOCK_LEAD));
    lock_history = {lock_history[LOCK_LEAD-2:0], lock};

    // FRAME PERIOD IN LOCK
    if (vsync && !prev_vsync) begin
      if (interval_check && vsync_seen && lock_since_vsync && lock) begin
        intervals_checked++;
        if (pixel - vsync_rise_pixel < v_total * h_total - 128 || pixel - vsync_rise_pixel > v_total * h_total + 64)
          report(CHECK_INTERVAL, $sformatf("vsync interval of %0d pixels in lock", pixel - vsync_rise_pixel));
      end
      vsync_seen       = 1'b1;
      vsync_rise_pixel = pixel;
      lock_since_vsync = lock;
    end
    if (!lock) lock_since_vsync = 1'b0;
    if (vsync) after_vsync = 1'b1;

    // FRAME AND LINE STARTS
    if (de && !prev_de) begin
      if (after_vsync) begin
        close_frame(1'b0);
        open_frame();
        after_vsync = 1'b0;
      end else if (frame_open) begin
        frame_line++;
      end
      line_pixel = 0;
    end

    if (frame_open && !lock && !lock_never) frame_raster = 1'b0;
    if (frame_open && frame_raster) check_raster(de, disp_hsync === 1'b1, vsync);
    check_line_period(de, disp_hsync === 1'b1, lock);

    // PIXELS
    if (frame_open && de) begin
      if (frame_line < v_active && line_pixel < h_active) begin
        frame_grid_pixels++;
        if (frame_compare) begin
          check_pixel();
          if (frame_line == v_active / 2 && line_pixel == 0) check_alarm();
        end
      end
      line_pixel++;
    end

    prev_de    = de;
    prev_vsync = vsync;
    pixel++;
  endtask

  // END OF A CASE
  task automatic finish_case(output int failed);
    int    expected_pixels = core_cycles_running / 2;
    string summary;

    failed = 0;
    if (frame_open && frame_compare && de_run_cycles != 0) frame_de_cycles += de_run_cycles;
    close_frame(1'b0);

    if (frames_compared < min_checked)
      report(CHECK_END, $sformatf("%0d frames compared, at least %0d needed", frames_compared, min_checked));
    if (frames_seen == 0)
      report(CHECK_END, "no display frame started");
    if (pixel < expected_pixels - 64 * (resets_seen + 1))
      report(CHECK_END, $sformatf("disp_clk rose %0d times in %0d running core cycles", pixel, core_cycles_running));
    if (lock_at_end && stat_frame_lock !== 1'b1)
      report(CHECK_END, "stat_frame_lock low at the end of the run");
    if (lock_never && stat_frame_lock !== 1'b0)
      report(CHECK_END, "stat_frame_lock high at the end of a run without video frames");
    if (stat_vlink_sync !== vlink_sync_at_end)
      report(CHECK_END, $sformatf("stat_vlink_sync %b at the end, expected %b", stat_vlink_sync, vlink_sync_at_end));
    if (stat_slink_sync !== slink_sync_at_end)
      report(CHECK_END, $sformatf("stat_slink_sync %b at the end, expected %b", stat_slink_sync, slink_sync_at_end));

    if (workload) begin
      if (compared_good_pixels == 0)
        report(CHECK_END, "no correct pixel delivered, cycles per pixel undefined");
      else
        $display("FIGURE cycles_per_pixel %.4f", real'(compared_de_cycles) / real'(compared_good_pixels));
    end

    summary = $sformatf("SUMMARY %s: %0d frames seen, %0d locked, %0d compared, %0d mismatches",
                        test_name, frames_seen, frames_locked, frames_compared, mismatches);
    if (first_mismatch_seen) summary = {summary, " (first at ", first_mismatch, ")"};
    summary = {summary, $sformatf(", raster checked on %0d pixels, %0d hsync periods, %0d vsync intervals",
                                  raster_pixels, periods_checked, intervals_checked)};
    $display("%s", summary);
    $display("checks failed: pixel %0d, zero %0d, raster %0d, interval %0d, timing %0d, alarm %0d, lock %0d, unknown %0d, scan %0d, end %0d",
             check_fails[CHECK_PIXEL], check_fails[CHECK_ZERO], check_fails[CHECK_RASTER],
             check_fails[CHECK_INTERVAL], check_fails[CHECK_TIMING], check_fails[CHECK_ALARM],
             check_fails[CHECK_LOCK], check_fails[CHECK_UNKNOWN], check_fails[CHECK_SCAN],
             check_fails[CHECK_END]);

    foreach (check_fails[i]) failed += check_fails[i];
    $display("CASE %s: %s", test_name, failed == 0 ? "pass" : "FAIL");
  endtask

  // Sets every per-case variable to its start value. The clock and status-pin trackers run on across cases:
  // they follow the pins, and their checks leave out the cycles just after a reset.
  task automatic clear_case_state();
    case_bad             = 1'b0;
    started              = 1'b0;
    start_time           = 0.0;
    core_cycles_running  = 0;
    resets_seen          = 0;
    foreach (check_fails[i]) check_fails[i] = 0;

    pixel                = 0;
    after_vsync          = 1'b0;
    prev_de              = 1'b0;
    prev_vsync           = 1'b0;
    vsync_seen           = 1'b0;
    lock_since_vsync     = 1'b0;
    vsync_rise_pixel     = 0;
    lock_history         = '0;

    frame_open           = 1'b0;
    frame_locked         = 1'b0;
    frame_raster         = 1'b0;
    frame_compare        = 1'b0;
    frame_video          = -1;
    frame_start_pixel    = 0;
    frame_line           = 0;
    line_pixel           = 0;
    frame_grid_pixels    = 0;
    frame_mismatches     = 0;
    frame_de_cycles      = 0;
    frame_start_time     = 0.0;
    de_run_cycles        = 0;

    period_armed         = 1'b0;
    prev_hsync           = 1'b0;
    hsync_seen           = 1'b0;
    hsync_rise_pixel     = 0;
    line_began           = 1'b0;
    line_start_pixel     = 0;

    raster_pixels        = 0;
    periods_checked      = 0;
    intervals_checked    = 0;
    frames_seen          = 0;
    frames_locked        = 0;
    frames_compared      = 0;
    mismatches           = 0;
    compared_de_cycles   = 0;
    compared_good_pixels = 0;
    first_mismatch_seen  = 1'b0;
    first_mismatch       = "";
  endtask

  // One case: its links from its own reset, its checks, and a watchdog of twice its length.
  task automatic play_case(int serial, output int failed);
    failed = 0;
    fork
      drive_link(1'b0, serial);
      drive_link(1'b1, serial);
    join_none

    wait (started);
    after_vsync = 1'b1;
    fork
      begin
        #(2.0 * run_cycles * core_period);
        if (case_serial == serial) begin
          $display("ERROR watchdog: case %s not finished after %0d core cycles", test_name, 2 * run_cycles);
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    repeat (run_cycles) @(posedge core_clk);
    finish_case(failed);
  endtask

  // SEQUENCE
  // Between cases rst_n falls, the links stop and the next case's drivers start after two link periods, so
  // each case begins from the reset that its own stream holds. The verdict is printed once, at the end.
  initial begin
    int failed = 0;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.68;
    read_case_list();
    if (case_bad) failed = 1;

    if (failed == 0) begin
      fork
        drive_core_clock();
      join_none
    end

    for (int c = 0; c < case_total && failed == 0; c++) begin
      if (c > 0) begin
        case_serial++;
        started = 1'b0;
        rst_n   = 1'b0;
        #(2.0 * LINK_PERIOD);
        clear_case_state();
      end
      load_case(case_names[c]);
      if (case_bad) failed = 1;
      else          play_case(case_serial, failed);
      if (failed != 0)
        for (int n = c + 1; n < case_total; n++)
          $display("case %s not played: case %s failed", case_names[n], case_names[c]);
    end

    if (failed == 0) begin
      $display("%0d cases passed", case_total);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
