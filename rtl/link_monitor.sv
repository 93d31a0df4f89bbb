// Core-side view of one link's status toggles and sync level.
module link_monitor (
  input  logic       clk,
  input  logic       count_clk,         // clk on a frame start or a display line start
  input  logic       rst_n,
  input  logic       error_toggle,
  input  logic       overflow_toggle,
  input  logic       fifo_toggle,
  input  logic       sof_toggle,
  input  logic       synced,
  input  logic       line_start,
  input  logic [9:0] v_total,
  output logic       error_event,
  output logic       frames_present,
  output logic       synced_core,
  output logic       count_enable
);

  // SYNCHRONIZERS
  logic error_sync;
  logic overflow_sync;
  logic fifo_sync;
  logic sof_sync;

  sync_cell u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle),
    .q     (error_sync)
  );

  sync_cell u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  sync_cell u_fifo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_toggle),
    .q     (fifo_sync)
  );

  sync_cell u_sof_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sof_toggle),
    .q     (sof_sync)
  );

  sync_cell u_synced_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (synced),
    .q     (synced_core)
  );

  // TOGGLE EDGES
  logic error_last;
  logic overflow_last;
  logic fifo_last;
  logic sof_last;
  logic sof_seen;

  assign sof_seen = sof_sync ^ sof_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_last    <= 1'b0;
      overflow_last <= 1'b0;
      fifo_last     <= 1'b0;
      sof_last      <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      error_last    <= error_sync;
      overflow_last <= overflow_sync;
      fifo_last     <= fifo_sync;
      sof_last      <= sof_sync;
      error_event   <= (error_sync ^ error_last) | (overflow_sync ^ overflow_last) | (fifo_sync ^ fifo_last);
    end
  end

  // FRAMES PRESENT
  logic [10:0] lines_without_sof;
  logic [10:0] line_limit;

  assign line_limit   = 11'(v_total) + 11'd16;
  assign count_enable = sof_seen | line_start;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_present    <= 1'b0;
      lines_without_sof <= 11'd0;
    end else if (sof_seen) begin
      frames_present    <= 1'b1;
      lines_without_sof <= 11'd0;
    end else if (line_start & frames_present) begin
      if (lines_without_sof == line_limit)
        frames_present <= 1'b0;
      else
        lines_without_sof <= lines_without_sof + 11'd1;
    end
  end

endmodule
