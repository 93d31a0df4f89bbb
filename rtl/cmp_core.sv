// Manapouri-CMP core logic below the pad ring.
module cmp_core #(
  parameter int WINDOW_LINES = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        vlink_clk,
  input  logic [19:0] vlink_data,
  input  logic        slink_clk,
  input  logic [19:0] slink_data,

  output logic        disp_clk,
  output logic [9:0]  disp_video,
  output logic        disp_hsync,
  output logic        disp_vsync,
  output logic        disp_de,

  output logic        stat_vlink_sync,
  output logic        stat_slink_sync,
  output logic        stat_frame_lock,
  output logic        stat_alarm
);

  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_LINES / 2) + 5;
  localparam logic [1:0] RECORD_START = 2'd1;

  // ACTIVE REGISTERS
  logic [7:0]        plane1_level;
  logic [7:0]        plane2_level;
  logic [10:0]       h_active;
  logic [10:0]       h_sync_start;
  logic [10:0]       h_sync_end;
  logic [10:0]       h_total;
  logic [9:0]        v_active;
  logic [9:0]        v_sync_start;
  logic [9:0]        v_sync_end;
  logic [9:0]        v_total;
  logic [15:0][23:0] coef_u;
  logic [15:0][23:0] coef_v;
  logic [16:0][9:0]  curve_point;

  // CLOCKS AND RESETS
  logic clk_window;
  logic clk_comp;
  logic clk_coord;
  logic clk_pixel;
  logic clk_timer;
  logic clk_vmon;
  logic clk_smon;
  logic clk_always;
  logic pixel_enable;
  logic timer_enable;
  logic vmon_enable;
  logic smon_enable;
  logic rst_core_n;
  logic rst_vlink_n;
  logic rst_slink_n;
  logic rst_vread_n;
  logic rst_sread_n;
  logic vlink_hold;
  logic slink_hold;
  logic vlink_clock_lost;
  logic slink_clock_lost;
  logic vlink_restart;
  logic slink_restart;
  logic video_present;
  logic comp_events_pending;
  logic sweep_wake;
  logic comp_enable;

  // The compositor's clock closes only after its one-cycle outputs have dropped, because the
  // timing generator and status sample them on the ungated clock. While video is absent it also
  // opens for a sweep of the symbology lines held across a container start.
  assign comp_enable = video_present | comp_events_pending | sweep_wake;

  // PIXELS IN FLIGHT
  // The last pixel reached in lock is issued up to two cycles after video_present falls, and its
  // video must stand in the curve's output register seven window edges later, one cycle before
  // its pad edge. The window gate therefore stays open for nine edges and the coordinate gate for
  // two. The count runs on clk_window, so it is still once the gate has closed. A compositor word
  // written in the held edges is written again when video returns, with the same contents.
  localparam logic [3:0] DRAIN_EDGES = 4'd9;

  logic [3:0] drain_count;
  logic       window_enable;
  logic       coord_enable;

  always_ff @(posedge clk_window or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drain_count <= '0;
    end else if (video_present) begin
      drain_count <= DRAIN_EDGES;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign window_enable = video_present | (drain_count != 4'd0);
  assign coord_enable = video_present | (drain_count >= DRAIN_EDGES - 4'd1);

  clk_rst u_clk_rst (
    .core_clk         (core_clk),
    .vlink_clk        (vlink_clk),
    .slink_clk        (slink_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .window_enable    (window_enable),
    .comp_enable      (comp_enable),
    .coord_enable     (coord_enable),
    .pixel_enable     (pixel_enable),
    .timer_enable     (timer_enable),
    .vmon_enable      (vmon_enable),
    .smon_enable      (smon_enable),
    .vlink_restart    (vlink_restart),
    .slink_restart    (slink_restart),
    .clk_window       (clk_window),
    .clk_comp         (clk_comp),
    .clk_coord        (clk_coord),
    .clk_pixel        (clk_pixel),
    .clk_timer        (clk_timer),
    .clk_vmon         (clk_vmon),
    .clk_smon         (clk_smon),
    .clk_always       (clk_always),
    .rst_core_n       (rst_core_n),
    .rst_vlink_n      (rst_vlink_n),
    .rst_slink_n      (rst_slink_n),
    .rst_vread_n      (rst_vread_n),
    .rst_sread_n      (rst_sread_n),
    .vlink_hold       (vlink_hold),
    .slink_hold       (slink_hold),
    .vlink_clock_lost (vlink_clock_lost),
    .slink_clock_lost (slink_clock_lost)
  );

  // VIDEO LINK
  logic        vrx_frame_clk;
  logic        vrx_line_begin;
  logic [9:0]  vrx_line_number;
  logic        vrx_line_frame_start;
  logic        vrx_word_valid;
  logic [31:0] vrx_word;
  logic        vrx_line_commit;
  logic        vrx_line_abort;
  logic        vrx_synced;
  logic        vrx_error_toggle;
  logic        vrx_sof_toggle;
  logic        vbuf_overflow_toggle;

  link_rx u_vrx (
    .clk              (vlink_clk),
    .rst_n            (rst_vlink_n),
    .scan_en          (scan_en),
    .data             (vlink_data),
    .frame_clk        (vrx_frame_clk),
    .line_begin       (vrx_line_begin),
    .line_number      (vrx_line_number),
    .line_frame_start (vrx_line_frame_start),
    .word_valid       (vrx_word_valid),
    .word             (vrx_word),
    .line_commit      (vrx_line_commit),
    .line_abort       (vrx_line_abort),
    .record_valid     (),
    .record_kind      (),
    .record_data      (),
    .synced           (vrx_synced),
    .error_toggle     (vrx_error_toggle),
    .sof_toggle       (vrx_sof_toggle)
  );

  logic        vbuf_head_valid;
  logic        vbuf_head_frame_start;
  logic [9:0]  vbuf_head_line;
  logic [8:0]  vbuf_head_length;
  logic [1:0]  vbuf_head_slot;
  logic [1:0]  vbuf_line_count;
  logic        vbuf_rd_enable;
  logic [1:0]  vbuf_rd_slot;
  logic [7:0]  vbuf_rd_word;
  logic [31:0] vbuf_rd_data;
  logic        vbuf_head_release;

  elastic_buf u_vbuf (
    .wr_clk           (vlink_clk),
    .wr_frame_clk     (vrx_frame_clk),
    .wr_rst_n         (rst_vlink_n),
    .line_begin       (vrx_line_begin),
    .line_number      (vrx_line_number),
    .line_frame_start (vrx_line_frame_start),
    .word_valid       (vrx_word_valid),
    .word             (vrx_word),
    .line_commit      (vrx_line_commit),
    .line_abort       (vrx_line_abort),
    .overflow_toggle  (vbuf_overflow_toggle),
    .rd_clk           (clk_comp),
    .rd_rst_n         (rst_vread_n),
    .capture_rst_n    (rst_vread_n),
    .head_valid       (vbuf_head_valid),
    .head_frame_start (vbuf_head_frame_start),
    .head_line        (vbuf_head_line),
    .head_length      (vbuf_head_length),
    .head_slot        (vbuf_head_slot),
    .line_count       (vbuf_line_count),
    .rd_enable        (vbuf_rd_enable),
    .rd_slot          (vbuf_rd_slot),
    .rd_word          (vbuf_rd_word),
    .rd_data          (vbuf_rd_data),
    .head_release     (vbuf_head_release)
  );

  logic display_line_start;
  logic vlink_error_event;
  logic vlink_frames_present;
  logic vlink_synced_core;

  link_monitor u_vmon (
    .clk                (clk_always),
    .count_clk          (clk_vmon),
    .rst_n              (rst_vread_n),
    .error_toggle       (vrx_error_toggle),
    .overflow_toggle    (vbuf_overflow_toggle),
    .fifo_toggle        (1'b0),
    .sof_toggle         (vrx_sof_toggle),
    .synced             (vrx_synced),
    .line_start         (display_line_start),
    .v_total            (v_total),
    .error_event        (vlink_error_event),
    .frames_present     (vlink_frames_present),
    .synced_core        (vlink_synced_core),
    .count_enable       (vmon_enable)
  );

  assign video_present = vlink_frames_present & ~vlink_clock_lost;

  // SYMBOLOGY LINK
  logic        srx_frame_clk;
  logic        srx_line_begin;
  logic [9:0]  srx_line_number;
  logic        srx_word_valid;
  logic [31:0] srx_word;
  logic        srx_line_commit;
  logic        srx_line_abort;
  logic        srx_record_valid;
  logic [1:0]  srx_record_kind;
  logic [30:0] srx_record_data;
  logic        srx_synced;
  logic        srx_error_toggle;
  logic        srx_sof_toggle;
  logic        sbuf_overflow_toggle;
  logic        regq_overflow_toggle;

  link_rx u_srx (
    .clk              (slink_clk),
    .rst_n            (rst_slink_n),
    .scan_en          (scan_en),
    .data             (slink_data),
    .frame_clk        (srx_frame_clk),
    .line_begin       (srx_line_begin),
    .line_number      (srx_line_number),
    .line_frame_start (),
    .word_valid       (srx_word_valid),
    .word             (srx_word),
    .line_commit      (srx_line_commit),
    .line_abort       (srx_line_abort),
    .record_valid     (srx_record_valid),
    .record_kind      (srx_record_kind),
    .record_data      (srx_record_data),
    .synced           (srx_synced),
    .error_toggle     (srx_error_toggle),
    .sof_toggle       (srx_sof_toggle)
  );

  logic [3:0]       sbuf_held;
  logic [3:0][9:0]  sbuf_line;
  logic [3:0][8:0]  sbuf_length;
  logic [3:0][1:0]  sbuf_container;
  logic [3:0]       sbuf_aged;
  logic [3:0]       sbuf_expired;
  logic [3:0][3:0]  sbuf_older;
  logic [1:0]       sbuf_container_count;
  logic             sbuf_stale_request;
  logic             scontainer_begin;
  logic             sbuf_rd_enable;
  logic [1:0]       sbuf_rd_slot;
  logic [7:0]       sbuf_rd_word;
  logic [31:0]      sbuf_rd_data;
  logic [3:0]       sbuf_release;

  // The record stream's start marker is sent for every SOFi3 received.
  assign scontainer_begin = srx_record_valid & (srx_record_kind == RECORD_START);

  symbology_buf u_sbuf (
    .wr_clk           (slink_clk),
    .wr_frame_clk     (srx_frame_clk),
    .wr_rst_n         (rst_slink_n),
    .line_begin       (srx_line_begin),
    .line_number      (srx_line_number),
    .container_begin  (scontainer_begin),
    .word_valid       (srx_word_valid),
    .word             (srx_word),
    .line_commit      (srx_line_commit),
    .line_abort       (srx_line_abort),
    .overflow_toggle  (sbuf_overflow_toggle),
    .stale_request    (sbuf_stale_request),
    .rd_clk           (clk_comp),
    .rd_rst_n         (rst_sread_n),
    .capture_rst_n    (rst_core_n),     // paired line read whole through a link reset
    .slot_held        (sbuf_held),
    .slot_line        (sbuf_line),
    .slot_length      (sbuf_length),
    .slot_container   (sbuf_container),
    .slot_aged        (sbuf_aged),
    .slot_expired     (sbuf_expired),
    .slot_older       (sbuf_older),
    .container_count  (sbuf_container_count),
    .rd_enable        (sbuf_rd_enable),
    .rd_slot          (sbuf_rd_slot),
    .rd_word          (sbuf_rd_word),
    .rd_data          (sbuf_rd_data),
    .slot_release     (sbuf_release)
  );

  logic        regq_valid;
  logic [32:0] regq_data;
  logic        regq_ready;

  reg_fifo u_regq (
    .wr_clk          (slink_clk),
    .wr_rst_n        (rst_slink_n),
    .scan_en         (scan_en),
    .wr_valid        (srx_record_valid),
    .wr_data         ({srx_record_kind, srx_record_data}),
    .overflow_toggle (regq_overflow_toggle),
    .rd_clk          (clk_always),
    .rd_rst_n        (rst_sread_n),
    .rd_valid        (regq_valid),
    .rd_data         (regq_data),
    .rd_ready        (regq_ready)
  );

  logic slink_error_event;
  logic slink_frames_present;
  logic slink_synced_core;
  logic symbology_present;

  link_monitor u_smon (
    .clk                (clk_always),
    .count_clk          (clk_smon),
    .rst_n              (rst_sread_n),
    .error_toggle       (srx_error_toggle),
    .overflow_toggle    (sbuf_overflow_toggle),
    .fifo_toggle        (regq_overflow_toggle),
    .sof_toggle         (srx_sof_toggle),
    .synced             (srx_synced),
    .line_start         (display_line_start),
    .v_total            (v_total),
    .error_event        (slink_error_event),
    .frames_present     (slink_frames_present),
    .synced_core        (slink_synced_core),
    .count_enable       (smon_enable)
  );

  assign symbology_present = slink_frames_present & ~slink_clock_lost;

  // REGISTERS
  logic              apply_registers;
  logic              locked;
  logic              register_alarm;

  reg_file u_regs (
    .clk             (clk_always),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .fifo_valid      (regq_valid),
    .fifo_data       (regq_data),
    .fifo_ready      (regq_ready),
    .slink_hold      (slink_hold),
    .apply           (apply_registers),
    .locked          (locked),
    .vlink_restart   (vlink_restart),
    .slink_restart   (slink_restart),
    .plane1_level    (plane1_level),
    .plane2_level    (plane2_level),
    .h_active        (h_active),
    .h_sync_start    (h_sync_start),
    .h_sync_end      (h_sync_end),
    .h_total         (h_total),
    .v_active        (v_active),
    .v_sync_start    (v_sync_start),
    .v_sync_end      (v_sync_end),
    .v_total         (v_total),
    .coef_u          (coef_u),
    .coef_v          (coef_v),
    .curve_point     (curve_point),
    .alarm_event     (register_alarm)
  );

  // CONTAINER RESYNC
  // The compositor's clock stops while video frames are absent, so the flag and the sweep request
  // are kept on the ungated clock. The flag clears in the cycle in which the compositor takes the
  // count. The request opens the compositor's clock while video is absent, whether the compositor
  // is idle or holds a line cut by a video link reset, and those edges only sweep.
  logic container_resync;
  logic container_take;
  logic sweep_request;

  sync_cell u_sweep_sync (
    .clk   (clk_always),
    .rst_n (rst_core_n),
    .d     (sbuf_stale_request),
    .q     (sweep_request)
  );

  assign sweep_wake = container_resync & sweep_request;

  always_ff @(posedge clk_always or negedge rst_core_n) begin
    if (!rst_core_n) begin
      container_resync <= 1'b1;
    end else if (!video_present) begin
      container_resync <= 1'b1;
    end else if (container_take) begin
      container_resync <= 1'b0;
    end
  end

  // COMPOSITOR
  logic                        win_wr_valid;
  logic                        win_wr_ready;
  logic [1:0]                  win_wr_bank;
  logic                        win_wr_macro;
  logic [WINDOW_ADDR_BITS-1:0] win_wr_addr;
  logic [63:0]                 win_wr_data;
  logic [63:0]                 win_wr_mask;
  logic                        compose_start;
  logic                        compose_real;
  logic [9:0]                  compose_line;
  logic                        frame_mark;
  logic                        missing_video_event;
  logic                        missing_symbology_event;

  compositor #(
    .WINDOW_LINES (WINDOW_LINES)
  ) u_comp (
    .clk                     (clk_comp),
    .rst_n                   (rst_core_n),
    .vbuf_head_valid         (vbuf_head_valid),
    .vbuf_head_frame_start   (vbuf_head_frame_start),
    .vbuf_head_line          (vbuf_head_line),
    .vbuf_head_length        (vbuf_head_length),
    .vbuf_head_slot          (vbuf_head_slot),
    .vbuf_line_count         (vbuf_line_count),
    .vbuf_rd_enable          (vbuf_rd_enable),
    .vbuf_rd_slot            (vbuf_rd_slot),
    .vbuf_rd_word            (vbuf_rd_word),
    .vbuf_rd_data            (vbuf_rd_data),
    .vbuf_head_release       (vbuf_head_release),
    .symbology_rst_n         (rst_sread_n),
    .sbuf_held               (sbuf_held),
    .sbuf_line               (sbuf_line),
    .sbuf_length             (sbuf_length),
    .sbuf_container          (sbuf_container),
    .sbuf_aged               (sbuf_aged),
    .sbuf_expired            (sbuf_expired),
    .sbuf_older              (sbuf_older),
    .sbuf_container_count    (sbuf_container_count),
    .container_resync        (container_resync),
    .container_take          (container_take),
    .sbuf_rd_enable          (sbuf_rd_enable),
    .sbuf_rd_slot            (sbuf_rd_slot),
    .sbuf_rd_word            (sbuf_rd_word),
    .sbuf_rd_data            (sbuf_rd_data),
    .sbuf_release            (sbuf_release),
    .symbology_present       (symbology_present),
    .video_present           (video_present),
    .plane1_level            (plane1_level),
    .plane2_level            (plane2_level),
    .h_total                 (h_total),
    .win_wr_valid            (win_wr_valid),
    .win_wr_ready            (win_wr_ready),
    .win_wr_bank             (win_wr_bank),
    .win_wr_macro            (win_wr_macro),
    .win_wr_addr             (win_wr_addr),
    .win_wr_data             (win_wr_data),
    .win_wr_mask             (win_wr_mask),
    .compose_start           (compose_start),
    .compose_real            (compose_real),
    .compose_line            (compose_line),
    .frame_mark              (frame_mark),
    .missing_video_event     (missing_video_event),
    .missing_symbology_event (missing_symbology_event),
    .events_pending          (comp_events_pending)
  );

  // DISPLAY TIMING
  logic       display_frame_start;
  logic       eval_start;
  logic [9:0] eval_line;
  logic       line_load;
  logic       pixel_step;
  logic       early_de;
  logic       early_hsync;
  logic       early_vsync;
  logic       pixel_phase;
  logic       timing_alarm;

  disp_timing #(
    .WINDOW_LINES (WINDOW_LINES)
  ) u_timing (
    .clk            (clk_always),
    .clk_pixel      (clk_pixel),
    .clk_timer      (clk_timer),
    .rst_n          (rst_core_n),
    .h_active       (h_active),
    .h_sync_start   (h_sync_start),
    .h_sync_end     (h_sync_end),
    .h_total        (h_total),
    .v_active       (v_active),
    .v_sync_start   (v_sync_start),
    .v_sync_end     (v_sync_end),
    .v_total        (v_total),
    .video_present  (video_present),
    .frame_mark     (frame_mark),
    .compose_start  (compose_start),
    .compose_real   (compose_real),
    .compose_line   (compose_line),
    .locked         (locked),
    .apply_registers(apply_registers),
    .line_start     (display_line_start),
    .frame_start    (display_frame_start),
    .eval_start     (eval_start),
    .eval_line      (eval_line),
    .line_load      (line_load),
    .pixel_step     (pixel_step),
    .early_de       (early_de),
    .early_hsync    (early_hsync),
    .early_vsync    (early_vsync),
    .pixel_phase    (pixel_phase),
    .timer_enable   (timer_enable),
    .alarm_event    (timing_alarm)
  );

  assign pixel_enable = pixel_phase;

  // COORDINATES, WINDOW AND FETCH
  // The strobes into the coordinate engine are held low while its clock is off, so that they
  // stop toggling the engine's enable logic. They pass with the gate's enable, which lets the
  // last pixel reached in lock be issued.
  logic        coord_eval_start;
  logic        coord_line_load;
  logic        coord_pixel_step;
  logic        coord_valid;
  logic [23:0] coord_u;
  logic [23:0] coord_v;

  isolation_and #(
    .WIDTH (3)
  ) u_strobe_isolation (
    .data   ({eval_start, line_load, pixel_step}),
    .enable (coord_enable),
    .held   ({coord_eval_start, coord_line_load, coord_pixel_step})
  );

  coord_engine u_coord (
    .clk         (clk_coord),
    .rst_n       (rst_core_n),
    .coef_u      (coef_u),
    .coef_v      (coef_v),
    .eval_start  (coord_eval_start),
    .eval_line   (eval_line),
    .line_load   (coord_line_load),
    .pixel_step  (coord_pixel_step),
    .coord_valid (coord_valid),
    .coord_u     (coord_u),
    .coord_v     (coord_v)
  );

  logic                             win_rd_valid;
  logic [3:0]                       win_rd_macro;
  logic [3:0][WINDOW_ADDR_BITS-1:0] win_rd_addr;
  logic [7:0][63:0]                 win_rd_data;

  warp_window #(
    .WINDOW_LINES (WINDOW_LINES)
  ) u_window (
    .clk         (clk_window),
    .rd_valid    (win_rd_valid),
    .rd_macro    (win_rd_macro),
    .rd_addr     (win_rd_addr),
    .rd_data     (win_rd_data),
    .wr_valid    (win_wr_valid),
    .wr_ready    (win_wr_ready),
    .wr_bank     (win_wr_bank),
    .wr_macro    (win_wr_macro),
    .wr_addr     (win_wr_addr),
    .wr_data     (win_wr_data),
    .wr_mask     (win_wr_mask)
  );

  logic       sample_valid;
  logic [9:0] sample;

  fetch_unit #(
    .WINDOW_LINES (WINDOW_LINES)
  ) u_fetch (
    .clk          (clk_window),
    .rst_n        (rst_core_n),
    .coord_valid  (coord_valid),
    .coord_u      (coord_u),
    .coord_v      (coord_v),
    .rd_valid     (win_rd_valid),
    .rd_macro     (win_rd_macro),
    .rd_addr      (win_rd_addr),
    .rd_data      (win_rd_data),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // INTENSITY CURVE AND DISPLAY OUTPUT
  logic       video_valid;
  logic [9:0] video;

  intensity_curve u_curve (
    .clk          (clk_window),
    .rst_n        (rst_core_n),
    .sample_valid (sample_valid),
    .sample       (sample),
    .curve_point  (curve_point),
    .video_valid  (video_valid),
    .video        (video)
  );

  disp_out u_out (
    .clk         (clk_always),
    .clk_pixel   (clk_pixel),
    .rst_n       (rst_core_n),
    .locked      (locked),
    .video_valid (video_valid),
    .video       (video),
    .early_de    (early_de),
    .early_hsync (early_hsync),
    .early_vsync (early_vsync),
    .pixel_phase (pixel_phase),
    .disp_clk    (disp_clk),
    .disp_video  (disp_video),
    .disp_hsync  (disp_hsync),
    .disp_vsync  (disp_vsync),
    .disp_de     (disp_de)
  );

  // STATUS
  status u_status (
    .clk                     (clk_always),
    .rst_n                   (rst_core_n),
    .frame_start             (display_frame_start),
    .vlink_error_event       (vlink_error_event),
    .slink_error_event       (slink_error_event),
    .missing_video_event     (missing_video_event),
    .missing_symbology_event (missing_symbology_event),
    .timing_alarm            (timing_alarm),
    .register_alarm          (register_alarm),
    .video_present           (video_present),
    .symbology_present       (symbology_present),
    .vlink_synced            (vlink_synced_core),
    .slink_synced            (slink_synced_core),
    .locked                  (locked),
    .stat_vlink_sync         (stat_vlink_sync),
    .stat_slink_sync         (stat_slink_sync),
    .stat_frame_lock         (stat_frame_lock),
    .stat_alarm              (stat_alarm)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 2'b00;

endmodule
