diff --git a/rtl/cmp_core.sv b/rtl/cmp_core.sv
index 5f33747..89afd4f 100644
--- a/rtl/cmp_core.sv
+++ b/rtl/cmp_core.sv
@@ -43,6 +43,7 @@ module cmp_core #(
   logic [15:0][23:0] coef_u;
   logic [15:0][23:0] coef_v;
   logic [16:0][9:0]  curve_point;
+  logic [7:0]        border_level;
 
   // CLOCKS AND RESETS
   logic clk_window;
@@ -397,6 +398,7 @@ module cmp_core #(
     .coef_u          (coef_u),
     .coef_v          (coef_v),
     .curve_point     (curve_point),
+    .border_level    (border_level),
     .alarm_event     (register_alarm)
   );
 
@@ -442,6 +444,7 @@ module cmp_core #(
   logic                        frame_mark;
   logic                        missing_video_event;
   logic                        missing_symbology_event;
+  logic                        short_line_event;
 
   compositor #(
     .WINDOW_LINES (WINDOW_LINES)
@@ -480,6 +483,8 @@ module cmp_core #(
     .plane1_level            (plane1_level),
     .plane2_level            (plane2_level),
     .h_total                 (h_total),
+    .h_active                (h_active),
+    .v_active                (v_active),
     .win_wr_valid            (win_wr_valid),
     .win_wr_ready            (win_wr_ready),
     .win_wr_bank             (win_wr_bank),
@@ -493,6 +498,7 @@ module cmp_core #(
     .frame_mark              (frame_mark),
     .missing_video_event     (missing_video_event),
     .missing_symbology_event (missing_symbology_event),
+    .short_line_event        (short_line_event),
     .events_pending          (comp_events_pending)
   );
 
@@ -503,6 +509,7 @@ module cmp_core #(
   logic       line_load;
   logic       pixel_step;
   logic       early_de;
+  logic [9:0] display_line;
   logic       early_hsync;
   logic       early_vsync;
   logic       pixel_phase;
@@ -537,6 +544,7 @@ module cmp_core #(
     .line_load      (line_load),
     .pixel_step     (pixel_step),
     .early_de       (early_de),
+    .display_line   (display_line),
     .early_hsync    (early_hsync),
     .early_vsync    (early_vsync),
     .pixel_phase    (pixel_phase),
@@ -603,53 +611,67 @@ module cmp_core #(
 
   logic       sample_valid;
   logic [9:0] sample;
+  logic       sample_outside;
 
   fetch_unit #(
     .WINDOW_LINES (WINDOW_LINES)
   ) u_fetch (
-    .clk          (clk_window),
-    .rst_n        (rst_core_n),
-    .coord_valid  (coord_valid),
-    .coord_u      (coord_u),
-    .coord_v      (coord_v),
-    .rd_valid     (win_rd_valid),
-    .rd_macro     (win_rd_macro),
-    .rd_addr      (win_rd_addr),
-    .rd_data      (win_rd_data),
-    .sample_valid (sample_valid),
-    .sample       (sample)
+    .clk            (clk_window),
+    .rst_n          (rst_core_n),
+    .coord_valid    (coord_valid),
+    .coord_u        (coord_u),
+    .coord_v        (coord_v),
+    .display_enable (early_de),
+    .display_locked (locked),
+    .display_line   (display_line),
+    .h_active       (h_active),
+    .v_active       (v_active),
+    .border_level   (border_level),
+    .rd_valid       (win_rd_valid),
+    .rd_macro       (win_rd_macro),
+    .rd_addr        (win_rd_addr),
+    .rd_data        (win_rd_data),
+    .sample_valid   (sample_valid),
+    .sample         (sample),
+    .sample_outside (sample_outside)
   );
 
   // INTENSITY CURVE AND DISPLAY OUTPUT
   logic       video_valid;
   logic [9:0] video;
+  logic       video_outside;
+  logic       outside_shown;
 
   intensity_curve u_curve (
-    .clk          (clk_window),
-    .rst_n        (rst_core_n),
-    .sample_valid (sample_valid),
-    .sample       (sample),
-    .curve_point  (curve_point),
-    .video_valid  (video_valid),
-    .video        (video)
+    .clk            (clk_window),
+    .rst_n          (rst_core_n),
+    .sample_valid   (sample_valid),
+    .sample         (sample),
+    .sample_outside (sample_outside),
+    .curve_point    (curve_point),
+    .video_valid    (video_valid),
+    .video          (video),
+    .video_outside  (video_outside)
   );
 
   disp_out u_out (
-    .clk         (clk_always),
-    .clk_pixel   (clk_pixel),
-    .rst_n       (rst_core_n),
-    .locked      (locked),
-    .video_valid (video_valid),
-    .video       (video),
-    .early_de    (early_de),
-    .early_hsync (early_hsync),
-    .early_vsync (early_vsync),
-    .pixel_phase (pixel_phase),
-    .disp_clk    (disp_clk),
-    .disp_video  (disp_video),
-    .disp_hsync  (disp_hsync),
-    .disp_vsync  (disp_vsync),
-    .disp_de     (disp_de)
+    .clk           (clk_always),
+    .clk_pixel     (clk_pixel),
+    .rst_n         (rst_core_n),
+    .locked        (locked),
+    .video_valid   (video_valid),
+    .video         (video),
+    .video_outside (video_outside),
+    .early_de      (early_de),
+    .early_hsync   (early_hsync),
+    .early_vsync   (early_vsync),
+    .pixel_phase   (pixel_phase),
+    .disp_clk      (disp_clk),
+    .disp_video    (disp_video),
+    .disp_hsync    (disp_hsync),
+    .disp_vsync    (disp_vsync),
+    .disp_de       (disp_de),
+    .outside_shown (outside_shown)
   );
 
   // STATUS
@@ -661,6 +683,8 @@ module cmp_core #(
     .slink_error_event       (slink_error_event),
     .missing_video_event     (missing_video_event),
     .missing_symbology_event (missing_symbology_event),
+    .short_line_event        (short_line_event),
+    .outside_shown           (outside_shown),
     .timing_alarm            (timing_alarm),
     .register_alarm          (register_alarm),
     .video_present           (video_present),
diff --git a/rtl/compositor.sv b/rtl/compositor.sv
index 4a47edc..42e866e 100644
--- a/rtl/compositor.sv
+++ b/rtl/compositor.sv
@@ -40,6 +40,8 @@ module compositor #(
   input  logic [7:0]                  plane1_level,
   input  logic [7:0]                  plane2_level,
   input  logic [10:0]                 h_total,
+  input  logic [10:0]                 h_active,
+  input  logic [9:0]                  v_active,
 
   output logic                        win_wr_valid,
   input  logic                        win_wr_ready,
@@ -55,6 +57,7 @@ module compositor #(
   output logic                        frame_mark,
   output logic                        missing_video_event,
   output logic                        missing_symbology_event,
+  output logic                        short_line_event,
   output logic                        events_pending
 );
 
@@ -155,7 +158,7 @@ module compositor #(
   // The root gate is held open while any of these is high, to give it the edge that clears it.
   // None is raised on the edge after another, which limits the extension to one edge.
   assign events_pending = compose_start | frame_mark | missing_video_event | missing_symbology_event
-                        | vbuf_head_release | (sbuf_release != 4'b0000);
+                        | short_line_event | vbuf_head_release | (sbuf_release != 4'b0000);
 
   // The same outputs, for the sweep terms below. An output that is only ever raised together with
   // compose_start need not join this list, so the sweep terms stay as they are when one is added to
@@ -313,6 +316,7 @@ module compositor #(
       frame_mark <= 1'b0;
       missing_video_event <= 1'b0;
       missing_symbology_event <= 1'b0;
+      short_line_event <= 1'b0;
     end else begin
       vbuf_head_release <= 1'b0;
       sbuf_release <= symbology_sweep;
@@ -320,6 +324,7 @@ module compositor #(
       frame_mark <= 1'b0;
       missing_video_event <= 1'b0;
       missing_symbology_event <= 1'b0;
+      short_line_event <= 1'b0;
 
       if (hold) begin
         if (((state == RUN) || (state == RELEASE)) && job_paired && symbology_sweep[symbology_slot]) begin
@@ -383,6 +388,7 @@ module compositor #(
             compose_line <= video_line;
             frame_mark <= (video_line == 10'd0);
             missing_symbology_event <= symbology_present & ~symbology_paired;
+            short_line_event <= (video_line < v_active) & ({1'b0, video_last_word, 2'b11} + 11'd1 < h_active);
             state <= RUN;
           end
 
diff --git a/rtl/disp_out.sv b/rtl/disp_out.sv
index 9301c1d..b25ea0a 100644
--- a/rtl/disp_out.sv
+++ b/rtl/disp_out.sv
@@ -7,6 +7,7 @@ module disp_out (
   input  logic       locked,
   input  logic       video_valid,
   input  logic [9:0] video,
+  input  logic       video_outside,
   input  logic       early_de,
   input  logic       early_hsync,
   input  logic       early_vsync,
@@ -16,7 +17,8 @@ module disp_out (
   output logic [9:0] disp_video,
   output logic       disp_hsync,
   output logic       disp_vsync,
-  output logic       disp_de
+  output logic       disp_de,
+  output logic       outside_shown
 );
 
   // RASTER DELAY
@@ -58,6 +60,17 @@ module disp_out (
     end
   end
 
+  // OUTSIDE PIXELS
+  // The flag counts while its pixel is at the pads with disp_de. It is also held to the pixel's
+  // lock, so that a flag left in the fetch while the window clock was stopped never counts.
+  always_ff @(posedge clk_pixel or negedge rst_n) begin
+    if (!rst_n) begin
+      outside_shown <= 1'b0;
+    end else if (pixel_phase) begin
+      outside_shown <= video_outside & de_delay[2] & locked_delay[2];
+    end
+  end
+
   // PIXEL CLOCK
   // Sampling pixel_phase on the falling edge puts the rising edge of disp_clk
   // 1.5 core cycles after the pad registers change, in the middle of the pixel.
diff --git a/rtl/disp_timing.sv b/rtl/disp_timing.sv
index 24a50d3..7dc93d8 100644
--- a/rtl/disp_timing.sv
+++ b/rtl/disp_timing.sv
@@ -31,6 +31,7 @@ module disp_timing #(
   output logic        line_load,
   output logic        pixel_step,
   output logic        early_de,
+  output logic [9:0]  display_line,     // line of the pixel issued with early_de
   output logic        early_hsync,
   output logic        early_vsync,
   output logic        pixel_phase,
@@ -145,6 +146,7 @@ module disp_timing #(
   end
 
   assign lock_lost = lock_state & ~lock_next;
+  assign display_line = v;
 
   always_ff @(posedge clk_pixel or negedge rst_n) begin
     if (!rst_n) begin
@@ -260,11 +262,29 @@ module disp_timing #(
 
   assign distance_ok = (on_time && h < fill_limit) || early;
 
+  // FRAME END
+  // In lock, a composition of line V_ACTIVE - 1 or later must have started in this frame by the start of
+  // display line V_ACTIVE. The test uses the raster registers ahead of the replay at that line.
+  logic tail_started;
+  logic frame_short;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_started <= 1'b0;
+    end else if (advance && new_frame) begin
+      tail_started <= 1'b0;
+    end else if (compose_start && compose_real && compose_line >= v_active - 10'd1) begin
+      tail_started <= 1'b1;
+    end
+  end
+
+  assign frame_short = advance & new_line & lock_next & (v_next == v_active) & ~tail_started;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       alarm_event <= 1'b0;
     end else begin
-      alarm_event <= (advance & lock_lost) | (compose_start & compose_real & lock_state & ~distance_ok);
+      alarm_event <= (advance & lock_lost) | (compose_start & compose_real & lock_state & ~distance_ok) | frame_short;
     end
   end
 
diff --git a/rtl/fetch_unit.sv b/rtl/fetch_unit.sv
index cc1583b..bac012b 100644
--- a/rtl/fetch_unit.sv
+++ b/rtl/fetch_unit.sv
@@ -9,6 +9,13 @@ module fetch_unit #(
   input  logic                             coord_valid,
   input  logic [23:0]                      coord_u,
   input  logic [23:0]                      coord_v,
+  input  logic                             display_enable,
+  input  logic                             display_locked,
+  input  logic [9:0]                       display_line,
+
+  input  logic [10:0]                      h_active,
+  input  logic [9:0]                       v_active,
+  input  logic [7:0]                       border_level,
 
   output logic                             rd_valid,
   output logic [3:0]                       rd_macro,
@@ -16,7 +23,8 @@ module fetch_unit #(
   input  logic [7:0][63:0]                 rd_data,
 
   output logic                             sample_valid,
-  output logic [9:0]                       sample
+  output logic [9:0]                       sample,
+  output logic                             sample_outside
 );
 
   localparam int SLOT_BITS = WINDOW_ADDR_BITS - 5;
@@ -43,6 +51,54 @@ module fetch_unit #(
   assign rd_addr[3] = {slot_odd, column_odd[7:3]};
   assign rd_macro = {column_odd[8], column_even[8], column_odd[8], column_even[8]};
 
+  // HELD-LINE BOUNDS
+  // The lines held for display line y run from y - 14 to y + 15, within 0 and V_ACTIVE - 1. The bounds
+  // are registered, so the outside test is only compares, and display_line is registered here before
+  // the sums, since the raster lies far away. The bounds then trail display_line by two cycles, which
+  // is when the first pixel of its line comes.
+  logic [9:0]         line_now;
+  logic signed [11:0] held_before;   // y - 15
+  logic signed [11:0] held_last;     // y + 15
+  logic signed [11:0] shown_last;    // V_ACTIVE - 1
+  logic signed [11:0] column_last;   // H_ACTIVE - 1
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_now <= '0;
+      held_before <= -12'sd15;
+      held_last <= 12'sd15;
+      shown_last <= -12'sd1;
+      column_last <= -12'sd1;
+    end else begin
+      line_now <= display_line;
+      held_before <= $signed({2'b00, line_now}) - 12'sd15;
+      held_last <= $signed({2'b00, line_now}) + 12'sd15;
+      shown_last <= $signed({2'b00, v_active}) - 12'sd1;
+      column_last <= $signed({1'b0, h_active}) - 12'sd1;
+    end
+  end
+
+  // E0 OUTSIDE TEST
+  // The integer parts are signed, so that a coordinate left of column 0 or above line 0 is
+  // outside before the window's modulo. The second neighbour is one column (line) further on, so
+  // each of its bounds is one lower. Only the comparisons are made here, and the flags are
+  // combined for each neighbour in the next cycle.
+  logic signed [11:0] column;
+  logic signed [11:0] line;
+  logic [5:0]         outside;  // line past the end, line before the start, column; first and second neighbour each
+  logic               shown;
+
+  assign column = coord_u[23:12];
+  assign line = coord_v[23:12];
+
+  assign outside[0] = (line > held_last) | (line > shown_last);
+  assign outside[1] = (line >= held_last) | (line >= shown_last);
+  assign outside[2] = (line < 12'sd0) | (line <= held_before);
+  assign outside[3] = (line < -12'sd1) | (line < held_before);
+  assign outside[4] = (column < 12'sd0) | (column > column_last);
+  assign outside[5] = (column < -12'sd1) | (column >= column_last);
+  assign shown = display_enable & display_locked;
+
   // E1 MACRO ACCESS
   logic       valid_e1;
   logic [2:0] lane_even_e1;
@@ -53,6 +109,8 @@ module fetch_unit #(
   logic       line_swap_e1;    // vi odd
   logic [3:0] fu_e1;
   logic [3:0] fv_e1;
+  logic [5:0] outside_e1;
+  logic       shown_e1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -65,6 +123,8 @@ module fetch_unit #(
       line_swap_e1 <= 1'b0;
       fu_e1 <= '0;
       fv_e1 <= '0;
+      outside_e1 <= '0;
+      shown_e1 <= 1'b0;
     end else begin
       valid_e1 <= coord_valid;
       lane_even_e1 <= column_even[2:0];
@@ -75,6 +135,8 @@ module fetch_unit #(
       line_swap_e1 <= coord_v[12];
       fu_e1 <= coord_u[11:8];
       fv_e1 <= coord_v[11:8];
+      outside_e1 <= outside;
+      shown_e1 <= shown;
     end
   end
 
@@ -93,9 +155,29 @@ module fetch_unit #(
   logic             line_swap_e2;
   logic [3:0]       fu_e2;
   logic [3:0]       fv_e2;
+  logic [3:0]       neighbour_out_e2;
 
   assign macro_e1 = {macro_odd_e1, macro_even_e1, macro_odd_e1, macro_even_e1};
 
+  // A neighbour of weight 0 takes the test of its partner, as it takes its pixel below. The test is
+  // kept only for a pixel of a shown line in lock.
+  logic       line_out_first;
+  logic       line_out_second;
+  logic       column_out_first;
+  logic       column_out_second;
+  logic       line_out_used;
+  logic       column_out_used;
+  logic [3:0] neighbour_out_e1;  // p11, p10, p01, p00
+
+  assign line_out_first = outside_e1[0] | outside_e1[2];
+  assign line_out_second = outside_e1[1] | outside_e1[3];
+  assign column_out_first = outside_e1[4];
+  assign column_out_second = outside_e1[5];
+  assign line_out_used = (fv_e1 == 4'd0) ? line_out_first : line_out_second;
+  assign column_out_used = (fu_e1 == 4'd0) ? column_out_first : column_out_second;
+  assign neighbour_out_e1 = {4{shown_e1}} & {line_out_used | column_out_used, line_out_used | column_out_first,
+                                             line_out_first | column_out_used, line_out_first | column_out_first};
+
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
       capture[2*bank] = valid_e1 & ~macro_e1[bank];
@@ -126,6 +208,7 @@ module fetch_unit #(
       line_swap_e2 <= 1'b0;
       fu_e2 <= '0;
       fv_e2 <= '0;
+      neighbour_out_e2 <= '0;
     end else begin
       valid_e2 <= valid_e1;
       lane_even_e2 <= lane_even_e1;
@@ -136,12 +219,14 @@ module fetch_unit #(
       line_swap_e2 <= line_swap_e1;
       fu_e2 <= fu_e1;
       fv_e2 <= fv_e1;
+      neighbour_out_e2 <= neighbour_out_e1;
     end
   end
 
   // E3 NEIGHBOUR SELECT
   // A neighbour of weight 0 is replaced by its partner on the other side, so a cell that does not
   // count is never read into the sample. In four states an unwritten cell times 0 would be unknown.
+  // An outside neighbour takes the border level in place of its cell.
   logic [7:0][7:0] pixel;        // lane picked in each macro
   logic [3:0][7:0] bank_pixel;
   logic [3:0]      macro_e2;
@@ -156,6 +241,7 @@ module fetch_unit #(
   logic [7:0]      p11;
   logic [3:0]      fu_e3;
   logic [3:0]      fv_e3;
+  logic            outside_e3;
 
   assign macro_e2 = {macro_odd_e2, macro_even_e2, macro_odd_e2, macro_even_e2};
   assign lane_e2 = {lane_odd_e2, lane_even_e2, lane_odd_e2, lane_even_e2};
@@ -181,14 +267,16 @@ module fetch_unit #(
       p11 <= '0;
       fu_e3 <= '0;
       fv_e3 <= '0;
+      outside_e3 <= 1'b0;
     end else begin
       valid_e3 <= valid_e2;
-      p00 <= bank_pixel[bank_p00];
-      p01 <= bank_pixel[bank_p00 ^ column_step];
-      p10 <= bank_pixel[bank_p00 ^ line_step];
-      p11 <= bank_pixel[bank_p00 ^ column_step ^ line_step];
+      p00 <= neighbour_out_e2[0] ? border_level : bank_pixel[bank_p00];
+      p01 <= neighbour_out_e2[1] ? border_level : bank_pixel[bank_p00 ^ column_step];
+      p10 <= neighbour_out_e2[2] ? border_level : bank_pixel[bank_p00 ^ line_step];
+      p11 <= neighbour_out_e2[3] ? border_level : bank_pixel[bank_p00 ^ column_step ^ line_step];
       fu_e3 <= fu_e2;
       fv_e3 <= fv_e2;
+      outside_e3 <= |neighbour_out_e2;
     end
   end
 
@@ -202,6 +290,7 @@ module fetch_unit #(
   logic [11:0]        h0;
   logic [11:0]        h1;
   logic [3:0]         fv_e4;
+  logic               outside_e4;
 
   assign step0 = $signed({1'b0, p01}) - $signed({1'b0, p00});
   assign step1 = $signed({1'b0, p11}) - $signed({1'b0, p10});
@@ -214,11 +303,13 @@ module fetch_unit #(
       h0 <= '0;
       h1 <= '0;
       fv_e4 <= '0;
+      outside_e4 <= 1'b0;
     end else begin
       valid_e4 <= valid_e3;
       h0 <= h0_sum;
       h1 <= h1_sum;
       fv_e4 <= fv_e3;
+      outside_e4 <= outside_e3;
     end
   end
 
@@ -233,9 +324,11 @@ module fetch_unit #(
     if (!rst_n) begin
       sample_valid <= 1'b0;
       sample <= '0;
+      sample_outside <= 1'b0;
     end else begin
       sample_valid <= valid_e4;
       sample <= 10'((s + 16'd32) >> 6);
+      sample_outside <= outside_e4;
     end
   end
 
diff --git a/rtl/intensity_curve.sv b/rtl/intensity_curve.sv
index 3946432..d764b52 100644
--- a/rtl/intensity_curve.sv
+++ b/rtl/intensity_curve.sv
@@ -5,10 +5,12 @@ module intensity_curve (
 
   input  logic             sample_valid,
   input  logic [9:0]       sample,
+  input  logic             sample_outside,
   input  logic [16:0][9:0] curve_point,
 
   output logic             video_valid,
-  output logic [9:0]       video
+  output logic [9:0]       video,
+  output logic             video_outside
 );
 
   // E6 SEGMENT AND SLOPE
@@ -19,6 +21,7 @@ module intensity_curve (
   logic               valid_e6;
   logic [9:0]         base;
   logic signed [16:0] offset;  // rise * position, 6 fraction bits
+  logic               outside_e6;
 
   assign segment = sample[9:6];
   assign position = sample[5:0];
@@ -30,10 +33,12 @@ module intensity_curve (
       valid_e6 <= 1'b0;
       base <= '0;
       offset <= '0;
+      outside_e6 <= 1'b0;
     end else begin
       valid_e6 <= sample_valid;
       base <= start_point;
       offset <= rise * $signed({1'b0, position});
+      outside_e6 <= sample_outside;
     end
   end
 
@@ -43,9 +48,11 @@ module intensity_curve (
     if (!rst_n) begin
       video_valid <= 1'b0;
       video <= '0;
+      video_outside <= 1'b0;
     end else begin
       video_valid <= valid_e6;
       video <= 10'($signed({1'b0, base}) + (offset >>> 6));
+      video_outside <= outside_e6;
     end
   end
 
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 3e73d9e..73aa38f 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,6 +26,7 @@ module reg_file (
   output logic [15:0][23:0] coef_u,
   output logic [15:0][23:0] coef_v,
   output logic [16:0][9:0]  curve_point,
+  output logic [7:0]        border_level,
   output logic              alarm_event
 );
 
@@ -307,7 +308,7 @@ module reg_file (
   logic write_coef_v;
   logic write_curve;
 
-  assign write_raster = write_valid & ((write_addr == 7'h01) | (write_addr[6:3] == 4'b0001));
+  assign write_raster = write_valid & ((write_addr == 7'h01) | (write_addr[6:3] == 4'b0001) | (write_addr == 7'h60));
   assign write_coef_u = write_valid & (write_addr[6:4] == 3'b010);
   assign write_coef_v = write_valid & (write_addr[6:4] == 3'b011);
   assign write_curve  = write_valid & (write_addr[6:5] == 2'b10);
@@ -364,6 +365,7 @@ module reg_file (
       v_sync_start <= 10'd771;
       v_sync_end <= 10'd777;
       v_total <= 10'd800;
+      border_level <= 8'h00;
     end else if (write_raster) begin
       case (write_addr)
         7'h01: begin
@@ -378,6 +380,7 @@ module reg_file (
         7'h0D: v_sync_start <= write_data[9:0];
         7'h0E: v_sync_end <= write_data[9:0];
         7'h0F: v_total <= write_data[9:0];
+        7'h60: border_level <= write_data[7:0];
         default: begin
         end
       endcase
diff --git a/rtl/status.sv b/rtl/status.sv
index b5d4f66..d1469d9 100644
--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -8,6 +8,8 @@ module status (
   input  logic slink_error_event,
   input  logic missing_video_event,
   input  logic missing_symbology_event,
+  input  logic short_line_event,
+  input  logic outside_shown,
   input  logic timing_alarm,
   input  logic register_alarm,
   input  logic video_present,
@@ -30,6 +32,8 @@ module status (
                    | slink_error_event
                    | missing_video_event
                    | missing_symbology_event
+                   | short_line_event
+                   | outside_shown
                    | timing_alarm
                    | register_alarm
                    | ~video_present
