`timescale 1ns/1ps

module link_stream_tb;

  localparam realtime CORE_PERIOD   = 8.68;
  localparam realtime LINK_PERIOD   = 18.82;
  localparam int      LINK_DEPTH    = 1 << 20;
  localparam int      PARAM_WORDS   = 19;
  localparam int      RESET_PERIODS = 24;   // link periods with rst_n low, as in the sign-off bench
  localparam int      SETTLE_CYCLES = 4;    // allowed for the asynchronous assertion to reach the pads
  localparam int      SHOW_LIMIT    = 8;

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

  // LINK STREAMS
  // The streams and their timing are those of a case of the sign-off bench: bits 19:0 of an entry are the
  // code group, and bit 20 holds the clock low. Past its end a stream repeats its last two entries.
  logic [31:0] params      [PARAM_WORDS];
  logic [23:0] vlink_words [LINK_DEPTH];
  logic [23:0] slink_words [LINK_DEPTH];
  int          vlink_count;
  int          slink_count;
  int          slink_offset_ps;
  string       test_name;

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
      if (!symbology && k == 0) rst_n = 1'b1;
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

  // ACTIVITY DUMP
  // +vcd=FILE dumps the chip from core cycle +vcd_from=N on, for +vcd_cycles=M cycles, and then ends the run.
  string vcd_file;
  int    vcd_from   = 0;
  int    vcd_cycles = 0;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from=%d", vcd_from));
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      wait (cycles == vcd_from);
      $dumpfile(vcd_file);
      // Two levels reach the pins of the netlist's cells, where power analysis reads the activity.
      $dumpvars(2, dut);
      $display("dump of %s from core cycle %0d", vcd_file, cycles);
      if (vcd_cycles > 0) begin
        wait (cycles == vcd_from + vcd_cycles);
        $dumpflush;
        $display("dump ends at core cycle %0d", cycles);
        $finish;
      end
    end
  end

  // RUN
  initial begin
    string dir;

    if (!$value$plusargs("test=%s", test_name)) begin
      $error("no +test=NAME given");
      $finish;
    end
    dir = {"tests/cases/", test_name, "/"};
    foreach (params[i]) params[i] = 'x;
    $readmemh({dir, "params.hex"}, params);
    if ($isunknown(params[PARAM_WORDS - 1])) begin
      $error("%sparams.hex has fewer than %0d words", dir, PARAM_WORDS);
      $finish;
    end
    vlink_count     = params[0];
    slink_count     = params[1];
    slink_offset_ps = params[14];
    run_cycles      = params[15];
    void'($value$plusargs("cycles=%d", run_cycles));

    $readmemh({dir, "vlink.hex"}, vlink_words);
    $readmemh({dir, "slink.hex"}, slink_words);
    if ($isunknown(vlink_words[vlink_count - 1]) || $isunknown(slink_words[slink_count - 1])) begin
      $error("%s: link streams shorter than params.hex says", test_name);
      $finish;
    end

    fork
      drive_link(1'b0);
      drive_link(1'b1);
    join_none

    wait (rst_n === 1'b1);
    repeat (run_cycles) @(posedge core_clk);

    $display("%s: %0d core cycles checked, %0d in frame lock, %0d with an unknown control output",
             test_name, checked, locked, unknown);
    if (checked < run_cycles || unknown != 0) $error("UNKNOWN OUTPUTS: FAIL");
    else $display("UNKNOWN OUTPUTS: pass");
    $finish;
  end

endmodule
