// Display raster, frame lock to the video link and coordinate engine sequencing.
module disp_timing #(
  parameter int WINDOW_LINES = 32
) (
  input  logic        clk,
  input  logic        clk_pixel,        // clk on the edges that end a cycle with pixel_phase high
  input  logic        clk_timer,        // clk while the start timer or eval_line can change
  input  logic        rst_n,

  input  logic [10:0] h_active,
  input  logic [10:0] h_sync_start,
  input  logic [10:0] h_sync_end,
  input  logic [10:0] h_total,
  input  logic [9:0]  v_active,
  input  logic [9:0]  v_sync_start,
  input  logic [9:0]  v_sync_end,
  input  logic [9:0]  v_total,

  input  logic        video_present,
  input  logic        frame_mark,
  input  logic        compose_start,
  input  logic        compose_real,
  input  logic [9:0]  compose_line,

  output logic        locked,
  output logic        apply_registers,
  output logic        line_start,
  output logic        frame_start,
  output logic        eval_start,
  output logic [9:0]  eval_line,
  output logic        line_load,
  output logic        pixel_step,
  output logic        early_de,
  output logic        early_hsync,
  output logic        early_vsync,
  output logic        pixel_phase,
  output logic        timer_enable,
  output logic        alarm_event
);

  localparam int HALF_WINDOW = WINDOW_LINES / 2;
  localparam int START_SHIFT = $clog2(HALF_WINDOW);
  localparam int TIMER_BITS = 11 + START_SHIFT;

  // PIXEL PHASE
  // A pixel is two core cycles. Counters, early raster bits and the pad
  // registers all move on the edge that ends a cycle with pixel_phase high.
  logic advance;

  assign advance = pixel_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_phase <= 1'b0;
    end else begin
      pixel_phase <= ~pixel_phase;
    end
  end

  // START TIME
  // S lies HALF_WINDOW lines after the lock event, counted in pixels.
  logic [TIMER_BITS-1:0] start_timer;
  logic                  start_due;

  assign start_due = start_timer == TIMER_BITS'(1);

  always_ff @(posedge clk_timer or negedge rst_n) begin
    if (!rst_n) begin
      start_timer <= '0;
    end else if (frame_mark) begin
      start_timer <= {h_total, START_SHIFT'(0)};
    end else if (advance && start_timer != '0) begin
      start_timer <= start_timer - TIMER_BITS'(1);
    end
  end

  // RASTER COUNTERS AND LOCK
  logic [10:0] h;
  logic [9:0]  v;
  logic        lock_state;
  logic        waiting;     // at the end of a frame, waiting for S
  logic [5:0]  wait_count;  // pixels waited in lock
  logic        line_end;
  logic        last_line;
  logic        near_end;
  logic [10:0] h_next;
  logic [9:0]  v_next;
  logic        lock_next;
  logic        waiting_next;
  logic [5:0]  wait_count_next;
  logic        new_line;
  logic        new_frame;
  logic        lock_lost;

  // A register update out of lock can leave v past the new last line, which
  // then ends the frame at once. S acts at the end of pixel h, so it trims
  // H_TOTAL - 1 - h pixels. The trim reaches twice as far as the 64-pixel
  // stretch, because a frame stretched for a missing S puts the next S up to
  // 64 pixels early on top of the drift.
  assign line_end = h == h_total - 11'd1;
  assign last_line = v >= v_total - 10'd1;
  assign near_end = last_line && ({1'b0, h} + 12'd129 >= {1'b0, h_total});

  always_comb begin
    h_next = h + 11'd1;
    v_next = v;
    lock_next = lock_state & video_present & ~start_due;
    waiting_next = waiting;
    wait_count_next = wait_count;
    new_line = 1'b0;
    new_frame = 1'b0;

    if (video_present && start_due && (waiting || (lock_state && near_end))) begin
      h_next = '0;
      v_next = '0;
      lock_next = 1'b1;
      waiting_next = 1'b0;
      new_line = 1'b1;
      new_frame = 1'b1;
    end else if (line_end && !last_line) begin
      h_next = '0;
      v_next = v + 10'd1;
      new_line = 1'b1;
    end else if (line_end && !video_present) begin
      h_next = '0;
      v_next = '0;
      waiting_next = 1'b0;
      new_line = 1'b1;
      new_frame = 1'b1;
    end else if (line_end && lock_next && waiting && wait_count == 6'd63) begin
      h_next = '0;
      v_next = '0;
      waiting_next = 1'b0;
      new_line = 1'b1;
      new_frame = 1'b1;
    end else if (line_end && lock_next) begin
      h_next = h;
      waiting_next = 1'b1;
      wait_count_next = waiting ? wait_count + 6'd1 : 6'd0;
    end else if (line_end) begin
      h_next = '0;
      waiting_next = 1'b1;
      new_line = 1'b1;
    end
  end

  assign lock_lost = lock_state & ~lock_next;

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
      v <= '0;
      lock_state <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (advance) begin
      h <= h_next;
      v <= v_next;
      lock_state <= lock_next;
      waiting <= waiting_next;
      wait_count <= wait_count_next;
    end
  end

  // EARLY RASTER
  // These are registered with the coordinate of the same pixel, a pixel after
  // the counters reached it.
  logic active;

  assign active = (h < h_active) && (v < v_active);

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      early_de <= 1'b0;
      early_hsync <= 1'b0;
      early_vsync <= 1'b0;
      locked <= 1'b0;
    end else if (advance) begin
      early_de <= active;
      early_hsync <= (h >= h_sync_start) && (h < h_sync_end);
      early_vsync <= (v >= v_sync_start) && (v < v_sync_end);
      locked <= lock_state;
    end
  end

  // LINE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      frame_start <= 1'b0;
      line_load <= 1'b0;
      apply_registers <= 1'b0;
    end else begin
      line_start <= advance & new_line;
      frame_start <= advance & new_frame;
      line_load <= advance & new_line & (v_next < v_active);
      apply_registers <= advance & new_line & (~lock_next | (v_next == v_active));
    end
  end

  // COORDINATE ENGINE
  // The next line is evaluated once this line's pixels are all issued. Every
  // line from V_ACTIVE - 1 on evaluates line 0, so a trimmed last line still
  // finds line 0 ready.
  logic [10:0] line_after;

  assign line_after = {1'b0, v} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_step <= 1'b0;
      eval_start <= 1'b0;
    end else begin
      pixel_step <= ~advance & active;
      eval_start <= ~advance & (h == h_active);
    end
  end

  always_ff @(posedge clk_timer or negedge rst_n) begin
    if (!rst_n) begin
      eval_line <= '0;
    end else if (~advance && h == h_active) begin
      eval_line <= (line_after < {1'b0, v_active}) ? line_after[9:0] : 10'd0;
    end
  end

  // TIMER GATE
  assign timer_enable = frame_mark | (start_timer != '0) | (~advance & (h == h_active));

  // WRITER-TO-READER DISTANCE
  // A composition is on time HALF_WINDOW lines ahead of the display and early one line more.
  // Blanking lines count negative from the next frame, so there v is compared with the line
  // number plus V_TOTAL. Both sides come from registers, which leaves v a single compare. The
  // sums carry an eleventh bit, so that no distance aliases to 16 or 17 modulo 1024.
  logic        blanking;
  logic [10:0] on_time_line;
  logic [10:0] early_line;
  logic        on_time;
  logic        early;

  assign blanking = v >= v_active;
  assign on_time_line = {1'b0, compose_line} - 11'(HALF_WINDOW);
  assign early_line = on_time_line - 11'd1;
  assign on_time = blanking ? ({1'b0, v} == on_time_line + {1'b0, v_total}) : ({1'b0, v} == on_time_line);
  assign early = blanking ? ({1'b0, v} == early_line + {1'b0, v_total}) : ({1'b0, v} == early_line);

  // FILL MARGIN
  // An on-time start must come before pixel H_TOTAL - H_ACTIVE/8 - 3 of its display line. The
  // limit follows the raster registers a cycle late, and h stands at H_TOTAL - 1 in a wait.
  logic [10:0] fill_limit;
  logic        distance_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_limit <= '0;
    end else begin
      fill_limit <= h_total - {3'b000, h_active[10:3]} - 11'd3;
    end
  end

  assign distance_ok = (on_time && h < fill_limit) || early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_event <= 1'b0;
    end else begin
      alarm_event <= (advance & lock_lost) | (compose_start & compose_real & lock_state & ~distance_ok);
    end
  end

endmodule
