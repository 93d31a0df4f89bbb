// Register file: pending record lists from the symbology link, replayed into the active registers.
module reg_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fifo_valid,
  input  logic [32:0]       fifo_data,
  output logic              fifo_ready,
  input  logic              slink_hold,
  input  logic              apply,
  input  logic              locked,

  output logic              vlink_restart,
  output logic              slink_restart,
  output logic [7:0]        plane1_level,
  output logic [7:0]        plane2_level,
  output logic [10:0]       h_active,
  output logic [10:0]       h_sync_start,
  output logic [10:0]       h_sync_end,
  output logic [10:0]       h_total,
  output logic [9:0]        v_active,
  output logic [9:0]        v_sync_start,
  output logic [9:0]        v_sync_end,
  output logic [9:0]        v_total,
  output logic [15:0][23:0] coef_u,
  output logic [15:0][23:0] coef_v,
  output logic [16:0][9:0]  curve_point,
  output logic              alarm_event
);

  localparam int LIST_SIZE = 32;

  // FIFO ENTRY KINDS
  localparam logic [1:0] KIND_RECORD   = 2'd0;
  localparam logic [1:0] KIND_START    = 2'd1;
  localparam logic [1:0] KIND_END_GOOD = 2'd2;
  localparam logic [1:0] KIND_END_BAD  = 2'd3;

  // PENDING LISTS
  logic [LIST_SIZE-1:0][30:0] list0_entry;   // {addr[6:0], data[23:0]}
  logic [LIST_SIZE-1:0][30:0] list1_entry;
  logic [1:0][5:0]            list_count;
  logic [1:0]                 list_sealed;
  logic                       list_overflow; // 33rd record seen, rest of the frame dropped
  logic                       fill_list;     // list of the frame in progress
  logic                       older_list;    // oldest sealed list

  // REPLAY
  logic       replaying;
  logic       replay_list;
  logic [4:0] replay_index;
  logic       write_valid;
  logic [6:0] write_addr;
  logic [23:0] write_data;

  logic       pop;
  logic [1:0] entry_kind;
  logic       any_sealed;
  logic       both_sealed;
  logic       fill_open;
  logic       start_list;
  logic       replay_last;
  logic       replay_next;

  // The FIFO also waits in the cycle a replay starts, which takes the lists that cycle.
  assign fifo_ready = fifo_valid & ~replaying & ~slink_hold & ~(apply & any_sealed);
  assign pop = fifo_ready;
  assign entry_kind = fifo_data[32:31];
  assign any_sealed = |list_sealed;
  assign both_sealed = &list_sealed;
  assign fill_open = ~list_sealed[fill_list] & ~list_overflow;

  // A new frame in lock takes the list that is not sealed, or the older one when both are.
  assign start_list = both_sealed ? older_list
                    : (list_sealed[fill_list] ? ~fill_list : fill_list);

  assign replay_last = (6'(replay_index) + 6'd1 == list_count[replay_list]);
  assign replay_next = (replay_list == older_list) & list_sealed[~replay_list]
                     & (list_count[~replay_list] != 6'd0);

  // GATE RELEASE AFTER RESET
  // Every gate below is also open while reset is applied. A register behind a closed gate
  // would otherwise miss a reset that arrives without an edge, as at power-up in two-state
  // simulation.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // LIST CONTROL
  // The control registers change only while an entry waits, in a replay, when a sealed list
  // meets apply, under slink_hold, or on the edge that clears one of the pulses.
  logic clk_control;
  logic control_enable;

  assign control_enable = fifo_valid | replaying | (apply & any_sealed) | slink_hold
                        | write_valid | alarm_event | vlink_restart | slink_restart;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_sealed <= '0;
      list_overflow <= 1'b0;
      fill_list <= 1'b0;
      older_list <= 1'b0;
      replaying <= 1'b0;
      replay_list <= 1'b0;
      replay_index <= '0;
      alarm_event <= 1'b0;
    end else begin
      alarm_event <= 1'b0;

      if (replaying) begin
        // A CONTROL record raises slink_hold a few cycles into the replay. The hold ends the
        // frame in progress but not the replay, so the sealed lists run to their end.
        replay_index <= replay_index + 5'd1;
        if (replay_last) begin
          if (replay_next) begin
            replay_list <= ~replay_list;
            replay_index <= '0;
          end else begin
            replaying <= 1'b0;
            for (int index = 0; index < 2; index++) begin
              if (list_sealed[index]) begin
                list_count[index] <= '0;
              end
            end
            list_sealed <= '0;
          end
        end
        if (slink_hold) begin
          list_overflow <= 1'b0;
          if (!list_sealed[fill_list]) begin
            list_count[fill_list] <= '0;
          end
        end
      end else if (slink_hold) begin
        list_count <= '0;
        list_sealed <= '0;
        list_overflow <= 1'b0;
      end else if (apply && any_sealed) begin
        replay_index <= '0;
        if (list_count[older_list] != 6'd0) begin
          replaying <= 1'b1;
          replay_list <= older_list;
        end else if (both_sealed && list_count[~older_list] != 6'd0) begin
          replaying <= 1'b1;
          replay_list <= ~older_list;
        end else begin
          list_sealed <= '0;
        end
      end else if (pop) begin
        case (entry_kind)
          KIND_START: begin
            list_overflow <= 1'b0;
            if (!locked) begin
              alarm_event <= any_sealed;
              list_count <= '0;
              list_sealed <= '0;
            end else begin
              // In lock a sealed list waits for line V_ACTIVE, which the next SOFi3 can
              // reach first.
              alarm_event <= both_sealed;
              fill_list <= start_list;
              list_count[start_list] <= '0;
              list_sealed[start_list] <= 1'b0;
              if (both_sealed) begin
                older_list <= ~older_list;
              end
            end
          end

          KIND_RECORD: begin
            if (fill_open) begin
              if (list_count[fill_list] == 6'(LIST_SIZE)) begin
                alarm_event <= 1'b1;
                list_overflow <= 1'b1;
                list_count[fill_list] <= '0;
              end else begin
                list_count[fill_list] <= list_count[fill_list] + 6'd1;
              end
            end
          end

          KIND_END_GOOD: begin
            if (!list_sealed[fill_list]) begin
              list_sealed[fill_list] <= ~list_overflow;
              list_overflow <= 1'b0;
              if (!list_overflow && !list_sealed[~fill_list]) begin
                older_list <= fill_list;
              end
            end
          end

          KIND_END_BAD: begin
            alarm_event <= 1'b1;
            if (!list_sealed[fill_list]) begin
              list_count[fill_list] <= '0;
              list_overflow <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // LIST STORAGE
  // Each list holds its value on a clock that runs only in a cycle that pops the FIFO while
  // the list takes records. The gate's enable is decoded from core-side state alone, because
  // the FIFO word itself comes from storage on the symbology link clock.
  logic       clk_list0;
  logic       clk_list1;
  logic [1:0] list_open;
  logic       list_write;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      list_open[index] = pop & (fill_list == 1'(index)) & fill_open
                       & (list_count[index] != 6'(LIST_SIZE));
    end
  end

  assign list_write = pop & (entry_kind == KIND_RECORD);

  clock_gate u_list0_gate (
    .clk         (clk),
    .enable      (list_open[0] | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_list0)
  );

  clock_gate u_list1_gate (
    .clk         (clk),
    .enable      (list_open[1] | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_list1)
  );

  always_ff @(posedge clk_list0 or negedge rst_n) begin
    if (!rst_n) begin
      list0_entry <= '0;
    end else if (list_write && list_open[0]) begin
      list0_entry[list_count[0][4:0]] <= fifo_data[30:0];
    end
  end

  always_ff @(posedge clk_list1 or negedge rst_n) begin
    if (!rst_n) begin
      list1_entry <= '0;
    end else if (list_write && list_open[1]) begin
      list1_entry[list_count[1][4:0]] <= fifo_data[30:0];
    end
  end

  // The list read goes through a register to keep the 64-way mux out of the decode path.
  logic clk_replay;

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replaying | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_replay)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= replaying;
    end
  end

  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else if (replaying) begin
      {write_addr, write_data} <= replay_list ? list1_entry[replay_index]
                                              : list0_entry[replay_index];
    end
  end

  // ACTIVE REGISTERS
  // Each group of registers runs on a clock that a replayed write to the group enables.
  logic clk_raster;
  logic clk_coef_u;
  logic clk_coef_v;
  logic clk_curve;
  logic write_raster;
  logic write_coef_u;
  logic write_coef_v;
  logic write_curve;

  assign write_raster = write_valid & ((write_addr == 7'h01) | (write_addr[6:3] == 4'b0001));
  assign write_coef_u = write_valid & (write_addr[6:4] == 3'b010);
  assign write_coef_v = write_valid & (write_addr[6:4] == 3'b011);
  assign write_curve  = write_valid & (write_addr[6:5] == 2'b10);

  clock_gate u_raster_gate (
    .clk         (clk),
    .enable      (write_raster | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_raster)
  );

  clock_gate u_coef_u_gate (
    .clk         (clk),
    .enable      (write_coef_u | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_coef_u)
  );

  clock_gate u_coef_v_gate (
    .clk         (clk),
    .enable      (write_coef_v | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_coef_v)
  );

  clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (write_curve | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_curve)
  );

  // RESTART PULSES
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      vlink_restart <= 1'b0;
      slink_restart <= 1'b0;
    end else begin
      vlink_restart <= write_valid & (write_addr == 7'h00) & write_data[0];
      slink_restart <= write_valid & (write_addr == 7'h00) & write_data[1];
    end
  end

  // LEVELS AND RASTER
  always_ff @(posedge clk_raster or negedge rst_n) begin
    if (!rst_n) begin
      plane1_level <= 8'hFF;
      plane2_level <= 8'h80;
      h_active <= 11'd1024;
      h_sync_start <= 11'd1072;
      h_sync_end <= 11'd1136;
      h_total <= 11'd1200;
      v_active <= 10'd768;
      v_sync_start <= 10'd771;
      v_sync_end <= 10'd777;
      v_total <= 10'd800;
    end else if (write_raster) begin
      case (write_addr)
        7'h01: begin
          plane1_level <= write_data[7:0];
          plane2_level <= write_data[15:8];
        end
        7'h08: h_active <= write_data[10:0];
        7'h09: h_sync_start <= write_data[10:0];
        7'h0A: h_sync_end <= write_data[10:0];
        7'h0B: h_total <= write_data[10:0];
        7'h0C: v_active <= write_data[9:0];
        7'h0D: v_sync_start <= write_data[9:0];
        7'h0E: v_sync_end <= write_data[9:0];
        7'h0F: v_total <= write_data[9:0];
        default: begin
        end
      endcase
    end
  end

  // COEFFICIENTS
  always_ff @(posedge clk_coef_u or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        coef_u[index] <= (index == 4) ? 24'h400000 : 24'h000000;
      end
    end else if (write_coef_u) begin
      coef_u[write_addr[3:0]] <= write_data;
    end
  end

  always_ff @(posedge clk_coef_v or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++) begin
        coef_v[index] <= (index == 1) ? 24'h400000 : 24'h000000;
      end
    end else if (write_coef_v) begin
      coef_v[write_addr[3:0]] <= write_data;
    end
  end

  // CURVE POINTS
  always_ff @(posedge clk_curve or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 17; index++) begin
        curve_point[index] <= (index == 16) ? 10'd1023 : 10'(64 * index);
      end
    end else if (write_curve && write_addr[4:0] <= 5'd16) begin
      curve_point[write_addr[4:0]] <= write_data[9:0];
    end
  end

endmodule
