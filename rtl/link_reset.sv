// Reset, hold and clock-activity monitor of one link.
module link_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic restart,
  output logic rst_link_n,
  output logic rst_read_n,
  output logic hold,
  output logic clock_lost
);

  logic       rst_base_n;
  logic       activity;          // link clock, toggles every edge
  logic       activity_core;
  logic       activity_seen;
  logic [5:0] idle_count;
  logic       link_reset_core_n;

  // RESETS
  reset_sync u_base_reset (
    .clk       (link_clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (rst_base_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  reset_sync u_read_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .test_mode (test_mode),
    .rst_out_n (rst_read_n)
  );

  // CLOCK ACTIVITY
  always_ff @(posedge link_clk or negedge rst_base_n) begin
    if (!rst_base_n) begin
      activity <= 1'b0;
    end else begin
      activity <= ~activity;
    end
  end

  sync_cell u_activity_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (activity),
    .q     (activity_core)
  );

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      activity_seen <= 1'b0;
      idle_count <= '0;
    end else begin
      activity_seen <= activity_core;
      if (activity_core != activity_seen) begin
        idle_count <= '0;
      end else if (!idle_count[5]) begin
        idle_count <= idle_count + 6'd1;
      end
    end
  end

  assign clock_lost = idle_count[5];

  // HOLD
  sync_cell u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (rst_link_n),
    .q     (link_reset_core_n)
  );

  // The hold is dropped only once the link side is seen in reset, so both sides pass through reset together.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold <= 1'b0;
    end else if (restart || clock_lost) begin
      hold <= 1'b1;
    end else if (!link_reset_core_n) begin
      hold <= 1'b0;
    end
  end

endmodule
