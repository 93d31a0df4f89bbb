// Status outputs and the per-frame alarm.
module status (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,

  input  logic vlink_error_event,
  input  logic slink_error_event,
  input  logic missing_video_event,
  input  logic missing_symbology_event,
  input  logic timing_alarm,
  input  logic register_alarm,
  input  logic video_present,
  input  logic symbology_present,

  input  logic vlink_synced,
  input  logic slink_synced,
  input  logic locked,

  output logic stat_vlink_sync,
  output logic stat_slink_sync,
  output logic stat_frame_lock,
  output logic stat_alarm
);

  logic alarm_now;
  logic alarm_pending;

  assign alarm_now = vlink_error_event
                   | slink_error_event
                   | missing_video_event
                   | missing_symbology_event
                   | timing_alarm
                   | register_alarm
                   | ~video_present
                   | ~symbology_present;

  // The frame start cycle counts toward the frame it opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_pending <= 1'b0;
      stat_alarm <= 1'b0;
    end else if (frame_start) begin
      alarm_pending <= alarm_now;
      stat_alarm <= alarm_pending;
    end else begin
      alarm_pending <= alarm_pending | alarm_now;
    end
  end

  // SYNC AND LOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_vlink_sync <= 1'b0;
      stat_slink_sync <= 1'b0;
      stat_frame_lock <= 1'b0;
    end else begin
      stat_vlink_sync <= vlink_synced;
      stat_slink_sync <= slink_synced;
      stat_frame_lock <= locked;
    end
  end

endmodule
