`timescale 1ns/1ps

// Registers behind a gate are read in both copies by the same path below u_core.
`define SAME(gate, path) \
  if (bench.dut.u_core.path !== twin.u_core.path) \
    differ(gate, `"path`", $sformatf("%0h", bench.dut.u_core.path), $sformatf("%0h", twin.u_core.path));

module gating_check_tb;

  localparam int SHOW_LIMIT = 8;   // differences printed per gate

  // GATES
  localparam int VLINK_FRAME = 0;
  localparam int SLINK_FRAME = 1;
  localparam int PIXEL       = 2;
  localparam int TIMER       = 3;
  localparam int VMON        = 4;
  localparam int SMON        = 5;
  localparam int FIFO_READ   = 6;
  localparam int CONTROL     = 7;
  localparam int GATES       = 8;

  string gate_names [GATES] = '{
    "u_vrx.u_frame_gate", "u_srx.u_frame_gate", "u_clk_rst.u_pixel_gate", "u_clk_rst.u_timer_gate",
    "u_clk_rst.u_vmon_gate", "u_clk_rst.u_smon_gate", "u_regq.u_read_gate", "u_regs.u_control_gate"
  };

  // DESIGN AS BUILT
  // The sign-off testbench drives it with the case's streams and makes its own checks.
  manapouri_tb bench ();

  // TWIN WITH THE NEW GATES OPEN
  wire [1:0] twin_scan_out;
  wire       twin_disp_clk;
  wire [9:0] twin_disp_video;
  wire       twin_disp_hsync;
  wire       twin_disp_vsync;
  wire       twin_disp_de;
  wire       twin_stat_vlink_sync;
  wire       twin_stat_slink_sync;
  wire       twin_stat_frame_lock;
  wire       twin_stat_alarm;

  manapouri twin (
    .vlink_clk       (bench.vlink_clk),
    .vlink_data      (bench.vlink_data),
    .slink_clk       (bench.slink_clk),
    .slink_data      (bench.slink_data),
    .core_clk        (bench.core_clk),
    .rst_n           (bench.rst_n),
    .test_mode       (bench.test_mode),
    .scan_en         (bench.scan_en),
    .scan_in         (bench.scan_in),
    .scan_out        (twin_scan_out),
    .disp_clk        (twin_disp_clk),
    .disp_video      (twin_disp_video),
    .disp_hsync      (twin_disp_hsync),
    .disp_vsync      (twin_disp_vsync),
    .disp_de         (twin_disp_de),
    .stat_vlink_sync (twin_stat_vlink_sync),
    .stat_slink_sync (twin_stat_slink_sync),
    .stat_frame_lock (twin_stat_frame_lock),
    .stat_alarm      (twin_stat_alarm)
  );

  initial begin
    force twin.u_core.u_vrx.u_frame_gate.enable = 1'b1;
    force twin.u_core.u_srx.u_frame_gate.enable = 1'b1;
    force twin.u_core.u_clk_rst.u_pixel_gate.enable = 1'b1;
    force twin.u_core.u_clk_rst.u_timer_gate.enable = 1'b1;
    force twin.u_core.u_clk_rst.u_vmon_gate.enable = 1'b1;
    force twin.u_core.u_clk_rst.u_smon_gate.enable = 1'b1;
    force twin.u_core.u_regq.u_read_gate.enable = 1'b1;
    force twin.u_core.u_regs.u_control_gate.enable = 1'b1;
  end

  // EDGES PASSED BY EACH GATE OF THE DESIGN
  bit [GATES-1:0] passed = '0;

  always @(posedge bench.dut.u_core.u_vrx.u_frame_gate.gated_clk)      passed[VLINK_FRAME] = 1'b1;
  always @(posedge bench.dut.u_core.u_srx.u_frame_gate.gated_clk)      passed[SLINK_FRAME] = 1'b1;
  always @(posedge bench.dut.u_core.u_clk_rst.u_pixel_gate.gated_clk)  passed[PIXEL] = 1'b1;
  always @(posedge bench.dut.u_core.u_clk_rst.u_timer_gate.gated_clk)  passed[TIMER] = 1'b1;
  always @(posedge bench.dut.u_core.u_clk_rst.u_vmon_gate.gated_clk)   passed[VMON] = 1'b1;
  always @(posedge bench.dut.u_core.u_clk_rst.u_smon_gate.gated_clk)   passed[SMON] = 1'b1;
  always @(posedge bench.dut.u_core.u_regq.u_read_gate.gated_clk)      passed[FIFO_READ] = 1'b1;
  always @(posedge bench.dut.u_core.u_regs.u_control_gate.gated_clk)   passed[CONTROL] = 1'b1;

  // COUNTS
  longint edges [GATES]       = '{default: 0};
  longint withheld [GATES]    = '{default: 0};
  longint differences [GATES] = '{default: 0};
  longint output_differences  = 0;

  function automatic void differ(int gate, string register, string built, string open);
    differences[gate]++;
    if (differences[gate] <= SHOW_LIMIT)
      $display("DIFFERENCE %.2f ns behind %s: %s is %s, %s with the gate open", $realtime, gate_names[gate],
               register, built, open);
  endfunction

  // Called at the falling edge of the source clock, half a period after the edge it judges.
  function automatic void count_edge(int gate);
    edges[gate]++;
    if (!passed[gate]) withheld[gate]++;
  endfunction

  // VIDEO LINK
  // A macro write on an edge that the gate withholds is lost, so the open twin's write enable
  // ahead of such an edge counts as a difference.
  bit vlink_write = 1'b0;

  always @(negedge bench.vlink_clk) begin
    count_edge(VLINK_FRAME);
    if (vlink_write && !passed[VLINK_FRAME])
      differ(VLINK_FRAME, "u_vbuf macro write enable", "withheld", "1");
    `SAME(VLINK_FRAME, u_vrx.frame_lines)
    `SAME(VLINK_FRAME, u_vrx.frame_records)
    `SAME(VLINK_FRAME, u_vrx.line_open)
    `SAME(VLINK_FRAME, u_vrx.word_count)
    `SAME(VLINK_FRAME, u_vrx.crc)
    `SAME(VLINK_FRAME, u_vrx.held_word)
    `SAME(VLINK_FRAME, u_vrx.sequence_ok)
    `SAME(VLINK_FRAME, u_vrx.line_number)
    `SAME(VLINK_FRAME, u_vrx.record_ok)
    `SAME(VLINK_FRAME, u_vrx.record_address)
    `SAME(VLINK_FRAME, u_vrx.line_begin)
    `SAME(VLINK_FRAME, u_vrx.line_frame_start)
    `SAME(VLINK_FRAME, u_vrx.word_valid)
    `SAME(VLINK_FRAME, u_vrx.line_commit)
    `SAME(VLINK_FRAME, u_vrx.line_abort)
    `SAME(VLINK_FRAME, u_vrx.record_valid)
    `SAME(VLINK_FRAME, u_vrx.record_kind)
    `SAME(VLINK_FRAME, u_vbuf.write_count)
    `SAME(VLINK_FRAME, u_vbuf.write_gray)
    `SAME(VLINK_FRAME, u_vbuf.write_active)
    `SAME(VLINK_FRAME, u_vbuf.write_length)
    `SAME(VLINK_FRAME, u_vbuf.overflow_toggle)
    `SAME(VLINK_FRAME, u_vbuf.tag_frame_start)
    `SAME(VLINK_FRAME, u_vbuf.tag_line)
    `SAME(VLINK_FRAME, u_vbuf.tag_length)
    passed[VLINK_FRAME] = 1'b0;
    vlink_write = twin.u_core.u_vbuf.u_mem0.a_enable | twin.u_core.u_vbuf.u_mem1.a_enable;
  end

  // SYMBOLOGY LINK
  bit slink_write = 1'b0;

  always @(negedge bench.slink_clk) begin
    count_edge(SLINK_FRAME);
    if (slink_write && !passed[SLINK_FRAME])
      differ(SLINK_FRAME, "u_sbuf macro write enable", "withheld", "1");
    `SAME(SLINK_FRAME, u_srx.frame_lines)
    `SAME(SLINK_FRAME, u_srx.frame_records)
    `SAME(SLINK_FRAME, u_srx.line_open)
    `SAME(SLINK_FRAME, u_srx.word_count)
    `SAME(SLINK_FRAME, u_srx.crc)
    `SAME(SLINK_FRAME, u_srx.held_word)
    `SAME(SLINK_FRAME, u_srx.sequence_ok)
    `SAME(SLINK_FRAME, u_srx.line_number)
    `SAME(SLINK_FRAME, u_srx.record_ok)
    `SAME(SLINK_FRAME, u_srx.record_address)
    `SAME(SLINK_FRAME, u_srx.line_begin)
    `SAME(SLINK_FRAME, u_srx.line_frame_start)
    `SAME(SLINK_FRAME, u_srx.word_valid)
    `SAME(SLINK_FRAME, u_srx.line_commit)
    `SAME(SLINK_FRAME, u_srx.line_abort)
    `SAME(SLINK_FRAME, u_srx.record_valid)
    `SAME(SLINK_FRAME, u_srx.record_kind)
    `SAME(SLINK_FRAME, u_sbuf.commit_toggle)
    `SAME(SLINK_FRAME, u_sbuf.write_slot)
    `SAME(SLINK_FRAME, u_sbuf.write_active)
    `SAME(SLINK_FRAME, u_sbuf.write_length)
    `SAME(SLINK_FRAME, u_sbuf.write_container)
    `SAME(SLINK_FRAME, u_sbuf.write_container_gray)
    `SAME(SLINK_FRAME, u_sbuf.overflow_toggle)
    `SAME(SLINK_FRAME, u_sbuf.tag_line)
    `SAME(SLINK_FRAME, u_sbuf.tag_length)
    `SAME(SLINK_FRAME, u_sbuf.tag_container)
    `SAME(SLINK_FRAME, u_sbuf.take_order)
    passed[SLINK_FRAME] = 1'b0;
    slink_write = twin.u_core.u_sbuf.u_mem0.a_enable | twin.u_core.u_sbuf.u_mem1.a_enable;
  end

  // CORE CLOCK
  always @(negedge bench.core_clk) begin
    count_edge(PIXEL);
    `SAME(PIXEL, u_timing.h)
    `SAME(PIXEL, u_timing.v)
    `SAME(PIXEL, u_timing.lock_state)
    `SAME(PIXEL, u_timing.waiting)
    `SAME(PIXEL, u_timing.wait_count)
    `SAME(PIXEL, u_timing.early_de)
    `SAME(PIXEL, u_timing.early_hsync)
    `SAME(PIXEL, u_timing.early_vsync)
    `SAME(PIXEL, u_timing.locked)
    `SAME(PIXEL, u_out.de_delay)
    `SAME(PIXEL, u_out.hsync_delay)
    `SAME(PIXEL, u_out.vsync_delay)
    `SAME(PIXEL, u_out.locked_delay)
    `SAME(PIXEL, u_out.disp_video)
    `SAME(PIXEL, u_out.disp_hsync)
    `SAME(PIXEL, u_out.disp_vsync)
    `SAME(PIXEL, u_out.disp_de)

    count_edge(TIMER);
    `SAME(TIMER, u_timing.start_timer)
    `SAME(TIMER, u_timing.eval_line)

    count_edge(VMON);
    `SAME(VMON, u_vmon.lines_without_sof)
    `SAME(VMON, u_vmon.frames_present)

    count_edge(SMON);
    `SAME(SMON, u_smon.lines_without_sof)
    `SAME(SMON, u_smon.frames_present)

    count_edge(FIFO_READ);
    `SAME(FIFO_READ, u_regq.read_pointer)
    `SAME(FIFO_READ, u_regq.read_gray)

    count_edge(CONTROL);
    `SAME(CONTROL, u_regs.list_count)
    `SAME(CONTROL, u_regs.list_sealed)
    `SAME(CONTROL, u_regs.list_overflow)
    `SAME(CONTROL, u_regs.fill_list)
    `SAME(CONTROL, u_regs.older_list)
    `SAME(CONTROL, u_regs.replaying)
    `SAME(CONTROL, u_regs.replay_list)
    `SAME(CONTROL, u_regs.replay_index)
    `SAME(CONTROL, u_regs.alarm_event)
    `SAME(CONTROL, u_regs.write_valid)
    `SAME(CONTROL, u_regs.vlink_restart)
    `SAME(CONTROL, u_regs.slink_restart)

    passed[PIXEL]     = 1'b0;
    passed[TIMER]     = 1'b0;
    passed[VMON]      = 1'b0;
    passed[SMON]      = 1'b0;
    passed[FIFO_READ] = 1'b0;
    passed[CONTROL]   = 1'b0;

    // Chip outputs, which any missed edge reaches sooner or later
    if ({bench.disp_video, bench.disp_hsync, bench.disp_vsync, bench.disp_de, bench.stat_vlink_sync,
         bench.stat_slink_sync, bench.stat_frame_lock, bench.stat_alarm, bench.scan_out}
        !== {twin_disp_video, twin_disp_hsync, twin_disp_vsync, twin_disp_de, twin_stat_vlink_sync,
             twin_stat_slink_sync, twin_stat_frame_lock, twin_stat_alarm, twin_scan_out}) begin
      output_differences++;
      if (output_differences <= SHOW_LIMIT)
        $display("DIFFERENCE %.2f ns at the chip outputs", $realtime);
    end
  end

  // SWEEP EDGES
  // While video is absent the compositor's gate opens to clear its one-cycle outputs and for
  // symbology sweeps. An edge with video absent and no output of a line's work to clear, or one
  // that follows such an edge, may only sweep: whether the compositor is idle or holds a line cut by
  // a video link reset, its work must stand as it was, no event may be raised and neither buffer
  // may be read. The bench judges this from the compositor's registers before and after the edge,
  // not from the design's own term for it.
  `define COMP bench.dut.u_core.u_comp
  longint sweep_edges = 0;
  longint sweep_busy  = 0;
  longint sweep_mid   = 0;           // sweep edges with a line in hand
  bit     due         = 1'b0;        // the coming edge may only sweep
  bit     last_due    = 1'b0;
  logic [511:0] work_before;

  function automatic logic [511:0] comp_work();
    return {`COMP.state, `COMP.settle_count, `COMP.last_line, `COMP.video_line, `COMP.video_last_word,
            `COMP.symbology_last_word, `COMP.symbology_slot, `COMP.fills_left, `COMP.video_lost,
            `COMP.symbology_lost, `COMP.job_line, `COMP.job_real, `COMP.job_paired, `COMP.issuing,
            `COMP.issue_word, `COMP.stage_a_valid, `COMP.stage_a_lane, `COMP.stage_b_valid,
            `COMP.stage_b_lane, `COMP.stage_c_valid, `COMP.stage_c_lane, `COMP.slot_full,
            `COMP.drain_group, `COMP.drain_odd, `COMP.container,
            `COMP.compose_start, `COMP.frame_mark, `COMP.missing_video_event,
            `COMP.missing_symbology_event, `COMP.vbuf_head_release};
  endfunction

  bit comp_edge = 1'b0;              // the gate passes the coming edge

  always @(negedge bench.core_clk) begin
    // judge the compositor edge that has just passed
    if (comp_edge) begin
      if (due) begin
        sweep_edges++;
        if (`COMP.state != `COMP.IDLE && `COMP.state != `COMP.WAIT) sweep_mid++;
        if (comp_work() !== work_before) begin
          sweep_busy++;
          if (sweep_busy <= SHOW_LIMIT)
            $display("DIFFERENCE %.2f ns: a sweep edge moved the compositor's work in state %s",
                     $realtime, `COMP.state.name());
        end
      end
      last_due = due;
    end
    // the coming edge
    comp_edge = bench.dut.u_core.comp_enable;
    due = comp_edge && !bench.dut.u_core.video_present
          && (last_due || !bench.dut.u_core.comp_events_pending);
    if (due) begin
      work_before = comp_work();
      if (`COMP.vbuf_rd_enable || `COMP.sbuf_rd_enable) begin
        sweep_busy++;
        if (sweep_busy <= SHOW_LIMIT)
          $display("DIFFERENCE %.2f ns: a sweep edge reads a line buffer", $realtime);
      end
    end
  end

  // VERDICT
  final begin
    longint total;
    longint judged;
    string  test_name;

    total = output_differences;
    judged = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "(none)";
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %s: %0d edges, %0d withheld, %0d differences", gate_names[gate], edges[gate],
               withheld[gate], differences[gate]);
      total += differences[gate];
      judged += edges[gate];
    end
    $display("chip outputs: %0d differences", output_differences);
    $display("sweep edges: %0d, %0d with a line in hand, %0d moved work or read a buffer", sweep_edges,
             sweep_mid, sweep_busy);
    total += sweep_busy;
    if (judged == 0)
      $display("GATING CHECK %s: FAIL, no edge was compared", test_name);
    else if (total != 0)
      $display("GATING CHECK %s: FAIL, %0d differences", test_name, total);
    else
      $display("GATING CHECK %s: pass", test_name);
  end

endmodule
