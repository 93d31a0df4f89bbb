`timescale 1ns/1ps

module link_stream_tb;

  localparam realtime CORE_PERIOD   = 8.68;
  localparam realtime LINK_PERIOD   = 18.82;
  localparam int      LINK_DEPTH    = 1 << 20;
  localparam int      FRAME_DEPTH   = 64;
  localparam int      EXPECT_DEPTH  = 1 << 21;
  localparam int      PARAM_WORDS   = 19;
  localparam int      RESET_PERIODS = 24;   // link periods with rst_n low, as in the sign-off bench
  localparam int      SETTLE_CYCLES = 4;    // allowed for the asynchronous assertion to reach the pads
  localparam int      SHOW_LIMIT    = 8;
  localparam realtime TIME_SLACK    = 0.0005;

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
  // The files and their timing are those of a case of the sign-off bench. In a link entry bits 19:0 are the
  // code group and bit 20 holds the clock low, and past its end a stream repeats its last two entries.
  // +cases=DIR/ reads the case from another folder than tests/cases/.
  logic [31:0] params       [PARAM_WORDS];
  logic [23:0] vlink_words  [LINK_DEPTH];
  logic [23:0] slink_words  [LINK_DEPTH];
  logic [31:0] frame_words  [2 * FRAME_DEPTH];
  logic [11:0] expect_words [EXPECT_DEPTH];
  int          vlink_count;
  int          slink_count;
  int          slink_offset_ps;
  int          h_active, h_total, v_active;
  int          frame_count;
  string       test_name;
  string       case_dir;

  // LINK STREAMS
  bit      started    = 1'b0;   // initial reset released
  realtime start_time = 0.0;

  task automatic drive_link(bit symbology);
    logic [23:0] word;
    int          count = symbology ? slink_count : vlink_count;
    int          first = -RESET_PERIODS;
    if (symbology) begin
      #(real'(slink_offset_ps % 18820) / 1000.0);
      first -= slink_offset_ps / 18820;
    end
    for (int k = first; ; k++) begin
      if (k < 0)           word = '0;
      else if (k < count)  word = symbology ? slink_words[k] : vlink_words[k];
      else                 word = symbology ? slink_words[count - 2 + (k - count) % 2]
                                            : vlink_words[count - 2 + (k - count) % 2];
      if (!symbology && k == 0) begin
        rst_n      = 1'b1;
        started    = 1'b1;
        start_time = $realtime;
      end
      if (symbology) begin
        slink_data = word[19:0];
        slink_clk  = 1'b0;
      end else begin
        vlink_data = word[19:0];
        vlink_clk  = 1'b0;
      end
      #(LINK_PERIOD / 2.0);
      if (!word[20]) begin
        if (symbology) slink_clk = 1'b1;
        else           vlink_clk = 1'b1;
      end
      #(LINK_PERIOD / 2.0);
    end
  endtask

  // UNKNOWN CONTROL OUTPUTS
  int  cycles     = 0;
  int  run_cycles = 0;
  int  checked    = 0;
  int  unknown    = 0;
  int  locked     = 0;   // cycles with stat_frame_lock high
  bit  checking   = 1'b0;

  wire [9:0] control = {disp_clk, disp_hsync, disp_vsync, disp_de, stat_vlink_sync, stat_slink_sync,
                        stat_frame_lock, stat_alarm, scan_out};

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Outputs are sampled at the falling core_clk edge, half a cycle clear of the flops' edge.
  always @(negedge core_clk) begin
    cycles++;
    if (cycles == SETTLE_CYCLES) checking = 1'b1;
    if (stat_frame_lock === 1'b1) locked++;
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= SHOW_LIMIT)
          $display("ERROR %.2f ns, cycle %0d, rst_n %b: unknown control output, disp_clk %b hsync %b vsync %b de %b status %b%b%b%b scan_out %b",
                   $realtime, cycles, rst_n, disp_clk, disp_hsync, disp_vsync, disp_de, stat_vlink_sync,
                   stat_slink_sync, stat_frame_lock, stat_alarm, scan_out);
      end
    end
  end

  // DUMP WINDOW
  // +vcd=FILE dumps the chip over +vcd_lines=M whole display lines from the start of line +vcd_line=N of
  // the first frame out of lock, or of the first locked frame with +vcd_locked, and then ends the run.
  // +vcd_after=C takes the first such frame that opens after core cycle C. The window is counted in
  // disp_clk periods, two core cycles each, from the first pixel of line N, and ends where the first pixel
  // of line N + M would be sampled. Lock must hold its state through the window.
  string  vcd_file;
  int     vcd_line        = 0;
  int     vcd_lines       = 0;
  int     vcd_after       = 0;
  bit     vcd_locked      = 1'b0;
  bit     want_window     = 1'b0;
  bit     in_window       = 1'b0;
  bit     window_done     = 1'b0;
  bit     window_bad      = 1'b0;
  int     window_frame    = 0;
  int     window_pixels   = 0;   // disp_clk periods since the window opened
  int     window_lines    = 0;
  int     window_start    = 0;
  longint window_compared = 0;
  event   dump_begin;

  // DISPLAYED FRAMES
  // A frame opens where disp_de rises after vsync. A locked frame shows the video frame whose line 0 ended
  // 16 to 18.5 line times before, as the model maps them, and is compared where the case says so.
  bit prev_de       = 1'b0;
  bit after_vsync   = 1'b1;
  int frames_seen   = 0;
  bit frame_open    = 1'b0;
  bit frame_locked  = 1'b0;
  bit frame_compare = 1'b0;
  int frame_video   = -1;
  int frame_line    = 0;
  int frame_cycle   = 0;   // core cycle where the frame opened
  int line_pixel    = 0;

  longint compared_pixels = 0;
  longint dont_care       = 0;
  int     mismatches      = 0;
  int     nonzero         = 0;   // video pixels other than 0 outside DE or lock
  int     frames_compared = 0;

  function automatic int video_frame_at(realtime now);
    realtime line_time = 2.0 * h_total * CORE_PERIOD;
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
    frame_open    = 1'b1;
    frame_line    = 0;
    frame_cycle   = cycles;
    frame_locked  = stat_frame_lock === 1'b1;
    frame_video   = frame_locked ? video_frame_at($realtime) : -1;
    frame_compare = frame_video >= 0 && frame_words[2 * frame_video + 1][0];
    if (frame_compare) frames_compared++;
  endtask

  task automatic check_pixel();
    logic [11:0] want = expect_words[(frame_video * v_active + frame_line) * h_active + line_pixel];
    if (want[11]) begin
      dont_care++;
      return;
    end
    compared_pixels++;
    if (in_window) window_compared++;
    if (disp_video !== want[9:0]) begin
      mismatches++;
      if (mismatches <= SHOW_LIMIT)
        $display("ERROR %.2f ns: video frame %0d x %0d y %0d: expected %0d, got %0d",
                 $realtime, frame_video, line_pixel, frame_line, want[9:0], disp_video);
    end
  endtask

  always @(posedge disp_clk) begin
    bit de;
    bit lock;
    if (started && rst_n === 1'b1) begin
      de   = disp_de === 1'b1;
      lock = stat_frame_lock === 1'b1;
      window_step(lock);
      if ((!de || !lock) && disp_video !== 10'd0) begin
        nonzero++;
        if (nonzero <= SHOW_LIMIT)
          $display("ERROR %.2f ns: disp_video %0d with disp_de %b and stat_frame_lock %b",
                   $realtime, disp_video, disp_de, stat_frame_lock);
      end
      if (disp_vsync === 1'b1) after_vsync = 1'b1;
      if (de && !prev_de) begin
        if (after_vsync) begin
          open_frame();
          after_vsync = 1'b0;
        end else if (frame_open) begin
          frame_line++;
        end
        line_pixel = 0;
        if (frame_open) line_started();
      end
      if (frame_open && de && frame_compare && frame_line < v_active && line_pixel < h_active)
        check_pixel();
      if (de) line_pixel++;
      prev_de = de;
    end
  end

  // ACTIVITY DUMP
  task automatic line_started();
    if (in_window) begin
      window_lines++;
    end else if (want_window && !window_done && frame_line == vcd_line && frame_cycle > vcd_after
                 && frame_locked == vcd_locked) begin
      in_window     = 1'b1;
      window_frame  = frames_seen - 1;
      window_lines  = 1;
      window_pixels = 0;
      window_start  = cycles;
      -> dump_begin;
    end
  endtask

  task automatic window_step(bit lock);
    if (!in_window) return;
    window_pixels++;
    if (window_pixels < vcd_lines * h_total) begin
      if (lock != vcd_locked) window_bad = 1'b1;
      return;
    end

    in_window   = 1'b0;
    window_done = 1'b1;
    $dumpflush;
    $display("dump ends at core cycle %0d: display lines %0d to %0d of frame %0d (%s), %0d core cycles from cycle %0d",
             cycles, vcd_line, vcd_line + vcd_lines - 1, window_frame, frame_locked ? "locked" : "not locked",
             2 * window_pixels, window_start);
    if (window_lines != vcd_lines || frames_seen - 1 != window_frame)
      $error("the dump window holds %0d line starts in frame %0d, not %0d lines of one frame",
             window_lines, frames_seen - 1, vcd_lines);
    if (window_bad)
      $error("stat_frame_lock changed inside the dump window");
    if (vcd_locked && frame_count > 0) begin
      $display("dump window: %0d pixels compared", window_compared);
      if (!frame_compare || window_compared == 0)
        $error("the dump window's frame is not compared against the model");
    end
    finish_run(1'b1);
  endtask

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_line=%d", vcd_line));
      void'($value$plusargs("vcd_lines=%d", vcd_lines));
      void'($value$plusargs("vcd_after=%d", vcd_after));
      vcd_locked  = $test$plusargs("vcd_locked");
      want_window = 1'b1;
      if (vcd_lines < 1) begin
        $error("+vcd needs +vcd_lines of at least 1");
        $finish;
      end
      @(dump_begin);
      $dumpfile(vcd_file);
      // Two levels reach the pins of the netlist's cells, where power analysis reads the activity.
      $dumpvars(2, dut);
      $display("dump of %s from core cycle %0d, display line %0d of frame %0d", vcd_file, cycles, vcd_line,
               window_frame);
    end
  end

  // END OF RUN
  task automatic finish_run(bit by_window);
    $display("%s: %0d core cycles checked, %0d in frame lock, %0d with an unknown control output",
             test_name, checked, locked, unknown);
    if ((!by_window && checked < run_cycles) || unknown != 0) $error("UNKNOWN OUTPUTS: FAIL");
    else $display("UNKNOWN OUTPUTS: pass");

    $display("%s: %0d frames seen, %0d compared; %0d pixels compared, %0d don't care, %0d mismatches; %0d video pixels not 0 outside DE or lock",
             test_name, frames_seen, frames_compared, compared_pixels, dont_care, mismatches, nonzero);
    if (mismatches != 0 || nonzero != 0) $error("PIXELS: FAIL");
    else $display("PIXELS: pass");
    $finish;
  endtask

  // RUN
  initial begin
    string dir;
    int    expect_count;

    if (!$value$plusargs("test=%s", test_name)) begin
      $error("no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";
    dir = {case_dir, test_name, "/"};
    foreach (params[i]) params[i] = 'x;
    $readmemh({dir, "params.hex"}, params);
    if ($isunknown(params[PARAM_WORDS - 1])) begin
      $error("%sparams.hex has fewer than %0d words", dir, PARAM_WORDS);
      $finish;
    end
    vlink_count     = params[0];
    slink_count     = params[1];
    h_active        = params[2];
    h_total         = params[5];
    v_active        = params[6];
    frame_count     = params[10];
    slink_offset_ps = params[14];
    run_cycles      = params[15];
    void'($value$plusargs("cycles=%d", run_cycles));

    if (vlink_count > LINK_DEPTH || slink_count > LINK_DEPTH || frame_count > FRAME_DEPTH) begin
      $error("%s: streams or frame list longer than the bench holds", test_name);
      $finish;
    end
    $readmemh({dir, "vlink.hex"}, vlink_words);
    $readmemh({dir, "slink.hex"}, slink_words);
    if ($isunknown(vlink_words[vlink_count - 1]) || $isunknown(slink_words[slink_count - 1])) begin
      $error("%s: link streams shorter than params.hex says", test_name);
      $finish;
    end

    // The entry after the last must stay empty, so a longer file is caught as well as a shorter one.
    if (frame_count > 0) begin
      expect_count = frame_count * v_active * h_active;
      if (expect_count > EXPECT_DEPTH) begin
        $error("%s: expect.hex larger than the bench holds", test_name);
        $finish;
      end
      frame_words[2 * frame_count - 1] = 'x;
      expect_words[expect_count - 1]   = 'x;
      if (2 * frame_count < 2 * FRAME_DEPTH) frame_words[2 * frame_count] = 'x;
      if (expect_count < EXPECT_DEPTH) expect_words[expect_count] = 'x;
      $readmemh({dir, "frames.hex"}, frame_words);
      $readmemh({dir, "expect.hex"}, expect_words);
      if ($isunknown(frame_words[2 * frame_count - 1]) || $isunknown(expect_words[expect_count - 1])
          || (2 * frame_count < 2 * FRAME_DEPTH && !$isunknown(frame_words[2 * frame_count]))
          || (expect_count < EXPECT_DEPTH && !$isunknown(expect_words[expect_count]))) begin
        $error("%s: frames.hex or expect.hex does not hold %0d frames", test_name, frame_count);
        $finish;
      end
    end

    fork
      drive_link(1'b0);
      drive_link(1'b1);
    join_none

    wait (rst_n === 1'b1);
    repeat (run_cycles) @(posedge core_clk);
    if (want_window && !window_done)
      $error("the run ended before the dump window %s", in_window ? "closed" : "opened");
    finish_run(1'b0);
  end

endmodule
