`timescale 1ns/1ps

module link_gate_tb;

  localparam realtime CORE_PERIOD   = 8.68;
  localparam realtime LINK_PERIOD   = 18.82;
  localparam int      LINK_DEPTH    = 1 << 20;
  localparam int      PARAM_WORDS   = 19;
  localparam int      RESET_PERIODS = 24;   // link periods with rst_n low, as in the sign-off bench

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
  // The case files and their timing are those of the sign-off bench.
  logic [31:0] params      [PARAM_WORDS];
  logic [23:0] vlink_words [LINK_DEPTH];
  logic [23:0] slink_words [LINK_DEPTH];
  int          vlink_count;
  int          slink_count;
  int          slink_offset_ps;
  int          run_cycles;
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // PROBES
  // frame_clk is the output of a receiver's frame gate.
  frame_gate_probe video_probe (
    .clk           (dut.u_core.u_vrx.clk),
    .frame_clk     (dut.u_core.u_vrx.frame_clk),
    .rst_n         (dut.u_core.u_vrx.rst_n),
    .scan_en       (scan_en),
    .sync_state    (dut.u_core.u_vrx.sync_state),
    .acquire_done  (dut.u_core.u_vrx.acquire_done),
    .group_error   (dut.u_core.u_vrx.group_error),
    .k0            (dut.u_core.u_vrx.k0),
    .k1            (dut.u_core.u_vrx.k1),
    .byte0         (dut.u_core.u_vrx.byte0),
    .byte1         (dut.u_core.u_vrx.byte1),
    .start_group   (dut.u_core.u_vrx.start_group),
    .group_bytes   (dut.u_core.u_vrx.group_bytes),
    .ordered_done  (dut.u_core.u_vrx.ordered_done),
    .is_sof        (dut.u_core.u_vrx.is_sof),
    .frame_state   (dut.u_core.u_vrx.frame_state),
    .offset        (dut.u_core.u_vrx.offset),
    .crc_bytes     (dut.u_core.u_vrx.crc_bytes)
  );

  frame_gate_probe symbology_probe (
    .clk           (dut.u_core.u_srx.clk),
    .frame_clk     (dut.u_core.u_srx.frame_clk),
    .rst_n         (dut.u_core.u_srx.rst_n),
    .scan_en       (scan_en),
    .sync_state    (dut.u_core.u_srx.sync_state),
    .acquire_done  (dut.u_core.u_srx.acquire_done),
    .group_error   (dut.u_core.u_srx.group_error),
    .k0            (dut.u_core.u_srx.k0),
    .k1            (dut.u_core.u_srx.k1),
    .byte0         (dut.u_core.u_srx.byte0),
    .byte1         (dut.u_core.u_srx.byte1),
    .start_group   (dut.u_core.u_srx.start_group),
    .group_bytes   (dut.u_core.u_srx.group_bytes),
    .ordered_done  (dut.u_core.u_srx.ordered_done),
    .is_sof        (dut.u_core.u_srx.is_sof),
    .frame_state   (dut.u_core.u_srx.frame_state),
    .offset        (dut.u_core.u_srx.offset),
    .crc_bytes     (dut.u_core.u_srx.crc_bytes)
  );

  // CASE CONTENT
  // +expect_NAME=N asks both probes together for at least N of a counted case, so that a stream which lost the
  // case it was made for fails as well.
  localparam int CASES = 6;
  localparam string CASE_NAMES [CASES] = '{"acquisition_sof", "sof_after_eof", "sof_after_idle", "offsets",
                                           "reset_open", "reset_closed"};

  function automatic int counted(int index);
    case (index)
      0:       return video_probe.acquisition_sofs + symbology_probe.acquisition_sofs;
      1:       return video_probe.sofs_after_eof + symbology_probe.sofs_after_eof;
      2:       return video_probe.sofs_after_idle + symbology_probe.sofs_after_idle;
      3:       return $countones(video_probe.offsets_seen | symbology_probe.offsets_seen);
      4:       return video_probe.resets_open + symbology_probe.resets_open;
      default: return video_probe.resets_closed + symbology_probe.resets_closed;
    endcase
  endfunction

  // RUN
  initial begin
    string dir;
    int    wanted;
    bit    failed;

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

    video_probe.summary("video");
    symbology_probe.summary("symbology");
    failed = video_probe.failed() | symbology_probe.failed();

    for (int index = 0; index < CASES; index++) begin
      if ($value$plusargs({"expect_", CASE_NAMES[index], "=%d"}, wanted)) begin
        $display("%s %0d, at least %0d wanted", CASE_NAMES[index], counted(index), wanted);
        if (counted(index) < wanted) failed = 1'b1;
      end
    end

    if (failed) $error("FRAME GATE: FAIL");
    else $display("FRAME GATE: pass");
    $finish;
  end

endmodule

// One receiver's frame gate, edge by edge against its enable computed from the receiver's own signals.
module frame_gate_probe (
  input logic        clk,
  input logic        frame_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [1:0]  sync_state,
  input logic        acquire_done,
  input logic        group_error,
  input logic        k0,
  input logic        k1,
  input logic [7:0]  byte0,
  input logic [7:0]  byte1,
  input logic        start_group,
  input logic [15:0] group_bytes,
  input logic        ordered_done,
  input logic        is_sof,
  input logic [1:0]  frame_state,
  input logic [4:0]  offset,
  input logic [15:0] crc_bytes
);

  localparam logic [1:0] SYNC_LOCKED  = 2'b10;
  localparam logic [1:0] FRAME_ACTIVE = 2'd1;
  localparam int         SHOW_LIMIT   = 8;
  localparam realtime    SAMPLE_DELAY = 1.0;   // after a rising edge, while the link clock is still high

  // ENABLE
  logic sof_ahead;
  logic sof_start;
  logic in_frame;
  logic enable_next;
  logic enable = 1'b1;   // value after the last edge, set by reset

  assign sof_ahead   = ~group_error & k0 & (byte0 == 8'hBC) & ~k1 & (byte1 == 8'hB5)
                     & ((sync_state == SYNC_LOCKED) | acquire_done);
  assign sof_start   = start_group & (group_bytes[7:0] == 8'hB5);
  assign in_frame    = (frame_state == FRAME_ACTIVE);
  assign enable_next = sof_ahead | sof_start | (ordered_done & is_sof) | in_frame;

  // EDGE HISTORY
  // active[0] is in_frame before the current edge, active[1] before the one before it, and so on.
  bit [3:0] active      = '0;
  bit       gated_last  = 1'b0;
  bit       have_last   = 1'b0;

  int edges          = 0;
  int gated          = 0;
  int required       = 0;
  int closed         = 0;
  int missing        = 0;
  int extra          = 0;
  int acquisition_sofs = 0;
  int sofs_after_eof = 0;
  int sofs_after_idle = 0;
  int resets_open    = 0;
  int resets_closed  = 0;
  bit [19:0] offsets_seen = '0;
  int held_closed    = 0;   // samples with the gate closed and a nonzero group at the isolation inputs
  int leaked         = 0;

  // The reset at the start of a run is not counted.
  always @(negedge rst_n) begin
    if (edges == 0) ;
    else if (enable || in_frame) resets_open++;
    else resets_closed++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) enable <= 1'b1;
    else        enable <= enable_next;
  end

  // The edge before this one needed the gated clock if a frame was active before it, after it, or before the
  // edge before it (the edge after a frame's end, which hands the last pulses on).
  always @(posedge clk) begin
    bit allowed;
    bit now_gated;

    allowed = enable | scan_en | ~rst_n;
    active  = {active[2:0], in_frame};

    if (have_last && (active[0] || active[1] || active[2]) && rst_n) begin
      required++;
      if (!gated_last) begin
        missing++;
        if (missing <= SHOW_LIMIT)
          $display("ERROR %.2f ns: %m: the edge before this one was needed and not gated", $realtime);
      end
    end

    if (sof_ahead && acquire_done) acquisition_sofs++;
    if (sof_start && !in_frame && active[1] && !active[0]) sofs_after_eof++;
    if (sof_start && !in_frame && active[3] && !active[2]) sofs_after_idle++;
    if (ordered_done && is_sof) offsets_seen[offset] = 1'b1;

    #(SAMPLE_DELAY);
    now_gated = frame_clk === 1'b1;
    edges++;
    if (now_gated) gated++;
    else closed++;
    if (now_gated && !allowed) begin
      extra++;
      if (extra <= SHOW_LIMIT)
        $display("ERROR %.2f ns: %m: gated edge outside the enable", $realtime);
    end
    gated_last = now_gated;
    have_last  = 1'b1;

    // CRC ISOLATION
    // The AND gates in front of the CRC step must hold their outputs low while the gate's enable is low.
    if (!enable && rst_n && !scan_en) begin
      if (group_bytes != 16'd0) held_closed++;
      if (crc_bytes !== 16'd0) begin
        leaked++;
        if (leaked <= SHOW_LIMIT)
          $display("ERROR %.2f ns: %m: CRC isolation output %h with the enable low", $realtime, crc_bytes);
      end
    end
  end

  function automatic bit failed();
    return missing != 0 || extra != 0 || required == 0 || closed == 0 || leaked != 0 || held_closed == 0;
  endfunction

  task automatic summary(string link);
    $display("%s link: %0d edges, %0d gated, %0d closed, %0d needed, %0d needed and missing, %0d gated outside the enable",
             link, edges, gated, closed, required, missing, extra);
    $display("%s link: %0d closed samples with a nonzero group, %0d with the CRC isolation output not low",
             link, held_closed, leaked);
    $display("%s link: %0d SOFs completing acquisition, %0d right after a frame end, %0d one Idle word after, %0d offsets, %0d resets with the gate open, %0d closed",
             link, acquisition_sofs, sofs_after_eof, sofs_after_idle, $countones(offsets_seen), resets_open,
             resets_closed);
  endtask

endmodule
