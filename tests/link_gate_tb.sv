`timescale 1ns/1ps

module link_gate_tb;

  // LOCKSTEP RUN
  // The case plays in the gating check's run, so the two checks share one simulation of it.
  gating_check_tb gating ();

  // PROBES
  // frame_clk is the output of a receiver's frame gate.
  frame_gate_probe video_probe (
    .clk           (gating.bench.dut.u_core.u_vrx.clk),
    .frame_clk     (gating.bench.dut.u_core.u_vrx.frame_clk),
    .rst_n         (gating.bench.dut.u_core.u_vrx.rst_n),
    .scan_en       (gating.bench.scan_en),
    .sync_state    (gating.bench.dut.u_core.u_vrx.sync_state),
    .acquire_done  (gating.bench.dut.u_core.u_vrx.acquire_done),
    .group_error   (gating.bench.dut.u_core.u_vrx.group_error),
    .k0            (gating.bench.dut.u_core.u_vrx.k0),
    .k1            (gating.bench.dut.u_core.u_vrx.k1),
    .byte0         (gating.bench.dut.u_core.u_vrx.byte0),
    .byte1         (gating.bench.dut.u_core.u_vrx.byte1),
    .start_group   (gating.bench.dut.u_core.u_vrx.start_group),
    .group_bytes   (gating.bench.dut.u_core.u_vrx.group_bytes),
    .ordered_done  (gating.bench.dut.u_core.u_vrx.ordered_done),
    .is_sof        (gating.bench.dut.u_core.u_vrx.is_sof),
    .frame_state   (gating.bench.dut.u_core.u_vrx.frame_state),
    .offset        (gating.bench.dut.u_core.u_vrx.offset),
    .crc_bytes     (gating.bench.dut.u_core.u_vrx.crc_bytes)
  );

  frame_gate_probe symbology_probe (
    .clk           (gating.bench.dut.u_core.u_srx.clk),
    .frame_clk     (gating.bench.dut.u_core.u_srx.frame_clk),
    .rst_n         (gating.bench.dut.u_core.u_srx.rst_n),
    .scan_en       (gating.bench.scan_en),
    .sync_state    (gating.bench.dut.u_core.u_srx.sync_state),
    .acquire_done  (gating.bench.dut.u_core.u_srx.acquire_done),
    .group_error   (gating.bench.dut.u_core.u_srx.group_error),
    .k0            (gating.bench.dut.u_core.u_srx.k0),
    .k1            (gating.bench.dut.u_core.u_srx.k1),
    .byte0         (gating.bench.dut.u_core.u_srx.byte0),
    .byte1         (gating.bench.dut.u_core.u_srx.byte1),
    .start_group   (gating.bench.dut.u_core.u_srx.start_group),
    .group_bytes   (gating.bench.dut.u_core.u_srx.group_bytes),
    .ordered_done  (gating.bench.dut.u_core.u_srx.ordered_done),
    .is_sof        (gating.bench.dut.u_core.u_srx.is_sof),
    .frame_state   (gating.bench.dut.u_core.u_srx.frame_state),
    .offset        (gating.bench.dut.u_core.u_srx.offset),
    .crc_bytes     (gating.bench.dut.u_core.u_srx.crc_bytes)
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

  // VERDICT
  // The sign-off bench ends the run once the case's core cycles have passed. The verdict is printed rather
  // than raised as an error, so that the gating check's verdict in the same log is not changed by it.
  final begin
    int wanted;
    bit failed;

    video_probe.summary("video");
    symbology_probe.summary("symbology");
    failed = video_probe.failed() | symbology_probe.failed();

    for (int index = 0; index < CASES; index++) begin
      if ($value$plusargs({"expect_", CASE_NAMES[index], "=%d"}, wanted)) begin
        $display("%s %0d, at least %0d wanted", CASE_NAMES[index], counted(index), wanted);
        if (counted(index) < wanted) failed = 1'b1;
      end
    end

    if (failed) $display("FRAME GATE: FAIL");
    else $display("FRAME GATE: pass");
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
