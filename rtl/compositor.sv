// Compositor: blends each video line with its symbology line into the warp window.
module compositor #(
  parameter  int WINDOW_LINES     = 32,
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_LINES / 2) + 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        vbuf_head_valid,
  input  logic                        vbuf_head_frame_start,
  input  logic [9:0]                  vbuf_head_line,
  input  logic [8:0]                  vbuf_head_length,
  input  logic [1:0]                  vbuf_head_slot,
  input  logic [1:0]                  vbuf_line_count,
  output logic                        vbuf_rd_enable,
  output logic [1:0]                  vbuf_rd_slot,
  output logic [7:0]                  vbuf_rd_word,
  input  logic [31:0]                 vbuf_rd_data,
  output logic                        vbuf_head_release,

  input  logic                        symbology_rst_n,   // symbology read side
  input  logic [3:0]                  sbuf_held,
  input  logic [3:0][9:0]             sbuf_line,
  input  logic [3:0][8:0]             sbuf_length,
  input  logic [3:0][1:0]             sbuf_container,
  input  logic [3:0]                  sbuf_aged,
  input  logic [3:0]                  sbuf_expired,
  input  logic [3:0][3:0]             sbuf_older,
  input  logic [1:0]                  sbuf_container_count,
  input  logic                        container_resync,  // count not taken since reset or a video absence
  output logic                        container_take,
  output logic                        sbuf_rd_enable,
  output logic [1:0]                  sbuf_rd_slot,
  output logic [7:0]                  sbuf_rd_word,
  input  logic [31:0]                 sbuf_rd_data,
  output logic [3:0]                  sbuf_release,

  input  logic                        symbology_present,
  input  logic                        video_present,     // video frames present; an edge without them only sweeps
  input  logic [7:0]                  plane1_level,
  input  logic [7:0]                  plane2_level,
  input  logic [10:0]                 h_total,

  output logic                        win_wr_valid,
  input  logic                        win_wr_ready,
  output logic [1:0]                  win_wr_bank,
  output logic                        win_wr_macro,
  output logic [WINDOW_ADDR_BITS-1:0] win_wr_addr,
  output logic [63:0]                 win_wr_data,
  output logic [63:0]                 win_wr_mask,

  output logic                        compose_start,
  output logic                        compose_real,
  output logic [9:0]                  compose_line,
  output logic                        frame_mark,
  output logic                        missing_video_event,
  output logic                        missing_symbology_event,
  output logic                        events_pending
);

  // BLEND ARITHMETIC
  function automatic logic [4:0] coverage_weight(input logic [3:0] coverage);
    return {1'b0, coverage} + {4'b0000, coverage[3]};
  endfunction

  // base * (16 - weight) + level * weight is folded into one signed product
  function automatic logic [7:0] mix(input logic [7:0] base, input logic [7:0] level, input logic [4:0] weight);
    logic signed [15:0] step;
    logic signed [15:0] gain;
    logic signed [15:0] total;
    step = signed'({8'h00, level}) - signed'({8'h00, base});
    gain = signed'({11'd0, weight});
    total = signed'({4'h0, base, 4'h0}) + step * gain + 16'sd8;
    return total[11:4];
  endfunction

  // CONTROL STATE
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PLAN,
    PAIR,
    RUN,
    RELEASE,
    SETTLE
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic [9:0]  last_line;          // last received line composed, all ones after reset
  logic [9:0]  video_line;
  logic [7:0]  video_last_word;
  logic [7:0]  symbology_last_word;
  logic [1:0]  symbology_slot;     // slot of the paired line, kept through a read-side reset
  logic [1:0]  fills_left;
  logic        video_lost;         // video head went away while held
  logic        symbology_lost;
  logic        symbology_swept;    // paired line discarded by a sweep while the line was cut

  logic [9:0]  job_line;
  logic        job_real;
  logic        job_paired;
  logic [7:0]  job_last_word;

  // ISSUE AND PIPELINE STATE
  logic        issuing;
  logic [7:0]  issue_word;
  logic        vbuf_read;
  logic        sbuf_read;
  logic        next_issuing;
  logic [7:0]  next_word;
  logic        stage_a_valid;
  logic [2:0]  stage_a_lane;
  logic        stage_a_symbology;
  logic        stage_b_valid;
  logic [2:0]  stage_b_lane;
  logic        stage_b_symbology;
  logic        stage_c_valid;
  logic [2:0]  stage_c_lane;
  logic [3:0][7:0] stage_c_blend;
  logic [3:0][3:0] stage_c_coverage;
  logic [3:0][7:0] first_blend;
  logic [3:0][3:0] second_coverage;
  logic [3:0][7:0] second_blend;

  // GROUP SLOTS AND DRAIN
  logic [1:0][63:0] slot_even;
  logic [1:0][63:0] slot_odd;
  logic [1:0]       slot_full;
  logic [5:0]       drain_group;
  logic             drain_odd;

  // DERIVED TERMS
  logic [11:0] line_delay;
  logic        new_frame;
  logic [9:0]  expected_line;
  logic [9:0]  line_gap;
  logic [9:0]  fill_line;
  logic        last_issue;
  logic        job_done;
  logic        write_accept;

  assign line_delay = {1'b0, h_total} + {2'b00, h_total[10:1]};
  assign new_frame = vbuf_head_frame_start | (vbuf_head_line <= last_line);
  assign expected_line = new_frame ? 10'd0 : last_line + 10'd1;
  assign line_gap = vbuf_head_line - expected_line;
  assign fill_line = vbuf_head_line - ((line_gap == 10'd1) ? 10'd1 : 10'd2);
  assign job_last_word = job_real ? video_last_word : 8'hFF;

  assign last_issue = (issue_word[1:0] == 2'd3) & (issue_word[7:2] == job_last_word[7:2]);
  assign job_done = ~compose_start & ~issuing & ~stage_a_valid & ~stage_b_valid & ~stage_c_valid & (slot_full == 2'b00);
  assign write_accept = win_wr_valid & win_wr_ready;

  // ONE-CYCLE OUTPUTS
  // The root gate is held open while any of these is high, to give it the edge that clears it.
  // None is raised on the edge after another, which limits the extension to one edge.
  assign events_pending = compose_start | frame_mark | missing_video_event | missing_symbology_event
                        | vbuf_head_release | (sbuf_release != 4'b0000);

  // The same outputs, for the sweep terms below. An output that is only ever raised together with
  // compose_start need not join this list, so the sweep terms stay as they are when one is added to
  // the gate's list alone.
  logic work_pending;

  assign work_pending = compose_start | frame_mark | missing_video_event | missing_symbology_event
                      | vbuf_head_release | (sbuf_release != 4'b0000);

  // SWEEP EDGES
  // While video frames are absent the clock runs only to clear these outputs or for a sweep. An
  // edge without video and without an output of a line's work to clear is a sweep edge, whether
  // the compositor is idle or was stopped in the middle of a line by a video link reset. It holds
  // every register of that work, raises no event and only sweeps. A sweep edge raises no output
  // but a release of swept lines, so an output pending after one is such a release.
  logic sweep_edge;                // the last edge was a sweep edge
  logic hold;

  assign hold = ~video_present & (sweep_edge | ~work_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_edge <= 1'b0;
    end else begin
      sweep_edge <= hold;
    end
  end

  // SYMBOLOGY CONTAINER
  // The count of symbology containers is taken when the first line of a video frame is planned.
  // It restarts with the symbology read side, as the buffer's own count does.
  logic [1:0] container;

  assign container_take = (state == PLAN) & new_frame & ~hold;

  always_ff @(posedge clk or negedge symbology_rst_n) begin
    if (!symbology_rst_n) begin
      container <= '0;
    end else if (container_take) begin
      container <= sbuf_container_count;
    end
  end

  // SYMBOLOGY JUDGEMENT
  // Every held line is judged at once. Lines of the next container are kept. A line of the
  // compositor's container before the video line or more than three after it is discarded, since
  // the accepted lead is two lines and such a line is left over from before a video gap. Lines of
  // any other container and expired lines are discarded. Of the lines that match, the one taken
  // first is paired. Until the compositor takes the count after a reset or an absence of video
  // frames, a line taken since the last container start is kept and not paired: the count is still
  // that of the video frame before the absence, and such a line can be of the container with which
  // video returns, whose count may even equal it. A line whose blank fills a video link reset cut
  // is judged in that state when it is finished on the video's return.
  logic [1:0] later_container;
  logic [3:0] symbology_stale;
  logic [3:0] symbology_match;
  logic [3:0] symbology_pick;
  logic [1:0] pick_slot;
  logic       symbology_paired;

  assign later_container = container + 2'd1;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [9:0] offset;
      logic       current;
      logic       later;
      logic       unjudged;
      offset = sbuf_line[slot] - video_line;
      current = ~sbuf_expired[slot] & (sbuf_container[slot] == container);
      later = ~sbuf_expired[slot] & (sbuf_container[slot] == later_container);
      unjudged = container_resync & ~sbuf_aged[slot];
      symbology_stale[slot] = sbuf_held[slot] & ~later & ~unjudged
                            & (~current | offset[9] | (offset[8:2] != 7'd0));
      symbology_match[slot] = sbuf_held[slot] & current & ~unjudged & (offset == 10'd0);
    end
    for (int slot = 0; slot < 4; slot++) begin
      symbology_pick[slot] = symbology_match[slot] & ((symbology_match & sbuf_older[slot]) == 4'b0000);
    end
  end

  assign pick_slot = {symbology_pick[3] | symbology_pick[2], symbology_pick[3] | symbology_pick[1]};
  assign symbology_paired = (symbology_match != 4'b0000);

  // LINE DELAYS
  // Each video slot counts D down from the cycle in which its line is seen complete, so a line that
  // backed up behind earlier work starts as soon as the compositor is free. The seen count steps one
  // line a cycle. After a read-side reset it steps round to zero through empty slots, and their
  // loads have no effect.
  logic [1:0]       seen_count;
  logic [3:0][11:0] slot_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_count <= '0;
      slot_delay <= '0;
    end else begin
      if (vbuf_line_count != seen_count) begin
        seen_count <= seen_count + 2'd1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (vbuf_line_count != seen_count && seen_count == 2'(slot)) begin
          slot_delay[slot] <= line_delay;
        end else if (slot_delay[slot] != 12'd0) begin
          slot_delay[slot] <= slot_delay[slot] - 12'd1;
        end
      end
    end
  end

  // SYMBOLOGY SWEEP
  // Between lines, and on every sweep edge, expired lines are discarded, and so is every line taken
  // before the current container began until the count is taken again. A video gap stops the
  // judgement, and the lines held across it would otherwise crowd out the first lines of the
  // returning container. A sweep edge discards the paired line of a cut line too, and the rest of
  // that line is then composed without symbology. The sweep acts only in a cycle that raises no
  // event and is followed by none, which keeps the gate's one-edge extension and releases each
  // line once.
  logic       sweep_window;
  logic [3:0] symbology_sweep;

  assign sweep_window = ~work_pending
                      & (hold | (state == IDLE)
                         | ((state == WAIT) & ~(vbuf_head_valid & (slot_delay[vbuf_head_slot] == 12'd0))));

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      symbology_sweep[slot] = sweep_window & sbuf_held[slot]
                            & (sbuf_expired[slot] | (container_resync & sbuf_aged[slot]));
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      last_line <= '1;
      video_line <= '0;
      video_last_word <= '0;
      symbology_last_word <= '0;
      symbology_slot <= '0;
      fills_left <= '0;
      video_lost <= 1'b0;
      symbology_lost <= 1'b0;
      symbology_swept <= 1'b0;
      job_line <= '0;
      job_real <= 1'b0;
      job_paired <= 1'b0;
      vbuf_head_release <= 1'b0;
      sbuf_release <= '0;
      compose_start <= 1'b0;
      compose_real <= 1'b0;
      compose_line <= '0;
      frame_mark <= 1'b0;
      missing_video_event <= 1'b0;
      missing_symbology_event <= 1'b0;
    end else begin
      vbuf_head_release <= 1'b0;
      sbuf_release <= symbology_sweep;
      compose_start <= 1'b0;
      frame_mark <= 1'b0;
      missing_video_event <= 1'b0;
      missing_symbology_event <= 1'b0;

      if (hold) begin
        if (((state == RUN) || (state == RELEASE)) && job_paired && symbology_sweep[symbology_slot]) begin
          symbology_swept <= 1'b1;
        end
      end else begin
        if (state != IDLE && state != WAIT && !vbuf_head_valid) begin
          video_lost <= 1'b1;
        end
        if (state == RUN && job_real && job_paired && !sbuf_held[symbology_slot]) begin
          symbology_lost <= 1'b1;
        end

        case (state)
          IDLE: begin
            if (vbuf_head_valid) begin
              state <= WAIT;
            end
          end

          WAIT: begin
            if (!vbuf_head_valid) begin
              state <= IDLE;
            end else if (slot_delay[vbuf_head_slot] == 12'd0) begin
              video_lost <= 1'b0;
              state <= PLAN;
            end
          end

          // blank fill of up to two missing lines
          PLAN: begin
            video_line <= vbuf_head_line;
            video_last_word <= 8'(vbuf_head_length - 9'd1);
            if (line_gap == 10'd0) begin
              state <= PAIR;
            end else begin
              fills_left <= (line_gap == 10'd1) ? 2'd0 : 2'd1;
              job_line <= fill_line;
              job_real <= 1'b0;
              job_paired <= 1'b0;
              compose_start <= 1'b1;
              compose_real <= 1'b0;
              compose_line <= fill_line;
              missing_video_event <= 1'b1;
              state <= RUN;
            end
          end

          // discard and pair in one cycle
          PAIR: begin
            sbuf_release <= symbology_stale;
            job_line <= video_line;
            job_real <= 1'b1;
            job_paired <= symbology_paired;
            symbology_last_word <= 8'(sbuf_length[pick_slot] - 9'd1);
            symbology_slot <= pick_slot;
            symbology_lost <= 1'b0;
            symbology_swept <= 1'b0;
            compose_start <= 1'b1;
            compose_real <= 1'b1;
            compose_line <= video_line;
            frame_mark <= (video_line == 10'd0);
            missing_symbology_event <= symbology_present & ~symbology_paired;
            state <= RUN;
          end

          RUN: begin
            if (job_done) begin
              if (job_real) begin
                state <= RELEASE;
              end else if (fills_left != 2'd0) begin
                fills_left <= fills_left - 2'd1;
                job_line <= job_line + 10'd1;
                compose_start <= 1'b1;
                compose_line <= job_line + 10'd1;
                missing_video_event <= 1'b1;
              end else begin
                state <= PAIR;
              end
            end
          end

          // A video head or symbology slot that went away while held was taken by a link reset or a
          // sweep and is not released.
          RELEASE: begin
            vbuf_head_release <= vbuf_head_valid & ~video_lost;
            sbuf_release[symbology_slot] <= job_paired & sbuf_held[symbology_slot] & ~symbology_lost
                                            & ~symbology_swept;
            last_line <= video_line;
            settle_count <= 2'd2;
            state <= SETTLE;
          end

          SETTLE: begin
            if (settle_count == 2'd0) begin
              state <= IDLE;
            end else begin
              settle_count <= settle_count - 2'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // WORD ISSUE
  // Words are issued back to back without a credit check. A group is written out within
  // four cycles because the window accepts a write at least every second cycle, so its
  // slot is empty by the edge that lands the first word of the group two behind it.
  assign next_issuing = compose_start | (issuing & ~last_issue);
  assign next_word = compose_start ? 8'd0 : issue_word + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_word <= '0;
      vbuf_read <= 1'b0;
      sbuf_read <= 1'b0;
    end else if (!hold) begin
      issuing <= next_issuing;
      if (next_issuing) begin
        issue_word <= next_word;
      end
      vbuf_read <= next_issuing & job_real & (next_word <= video_last_word);
      sbuf_read <= next_issuing & job_paired & ~symbology_swept & (next_word <= symbology_last_word);
    end
  end

  // The video line stays at the head of its buffer while it is composed. The symbology line is read
  // from the slot that it was paired in, which a symbology link reset does not move. A sweep edge
  // reads neither buffer, so the read due when a line was cut is made on the edge that goes on.
  assign vbuf_rd_enable = vbuf_read & ~hold;
  assign sbuf_rd_enable = sbuf_read & ~hold;
  assign vbuf_rd_slot = vbuf_head_slot;
  assign vbuf_rd_word = issue_word;
  assign sbuf_rd_slot = symbology_slot;
  assign sbuf_rd_word = issue_word;

  // BLEND PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_a_lane <= '0;
      stage_a_symbology <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_b_lane <= '0;
      stage_b_symbology <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_c_lane <= '0;
      stage_c_blend <= '0;
      stage_c_coverage <= '0;
    end else if (!hold) begin
      stage_a_valid <= issuing;
      stage_a_lane <= issue_word[2:0];
      stage_a_symbology <= sbuf_read;
      stage_b_valid <= stage_a_valid;
      stage_b_lane <= stage_a_lane;
      stage_b_symbology <= stage_a_symbology;
      stage_c_valid <= stage_b_valid;
      stage_c_lane <= stage_b_lane;
      stage_c_blend <= first_blend;
      stage_c_coverage <= second_coverage;
    end
  end

  // read data arrives in stage b, first pixel in the top byte
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [7:0] video_pixel;
      logic [7:0] symbology_pixel;
      video_pixel = job_real ? vbuf_rd_data[31-8*pixel -: 8] : 8'd0;
      symbology_pixel = stage_b_symbology ? sbuf_rd_data[31-8*pixel -: 8] : 8'd0;
      first_blend[pixel] = mix(video_pixel, plane1_level, coverage_weight(symbology_pixel[3:0]));
      second_coverage[pixel] = symbology_pixel[7:4];
      second_blend[pixel] = mix(stage_c_blend[pixel], plane2_level, coverage_weight(stage_c_coverage[pixel]));
    end
  end

  // SLOT FILL AND DRAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_even <= '0;
      slot_odd <= '0;
      slot_full <= '0;
      drain_group <= '0;
      drain_odd <= 1'b0;
    end else if (!hold) begin
      if (compose_start) begin
        drain_group <= '0;
        drain_odd <= 1'b0;
      end else if (write_accept) begin
        drain_odd <= ~drain_odd;
        if (drain_odd) begin
          slot_full[drain_group[0]] <= 1'b0;
          drain_group <= drain_group + 6'd1;
        end
      end

      if (stage_c_valid) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (stage_c_lane[1:0] == 2'(quarter)) begin
            slot_even[stage_c_lane[2]][16*quarter +: 16] <= {second_blend[2], second_blend[0]};
            slot_odd[stage_c_lane[2]][16*quarter +: 16] <= {second_blend[3], second_blend[1]};
          end
        end
        if (stage_c_lane[1:0] == 2'd3) begin
          slot_full[stage_c_lane[2]] <= 1'b1;
        end
      end
    end
  end

  // WINDOW WRITE PORT
  assign win_wr_valid = slot_full[drain_group[0]];
  assign win_wr_bank = {job_line[0], drain_odd};
  assign win_wr_macro = drain_group[5];
  assign win_wr_addr = {job_line[WINDOW_ADDR_BITS-5:1], drain_group[4:0]};
  assign win_wr_data = drain_odd ? slot_odd[drain_group[0]] : slot_even[drain_group[0]];

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      win_wr_mask[16*quarter +: 16] = ({drain_group, 2'(quarter)} <= job_last_word) ? 16'hFFFF : 16'h0000;
    end
  end

endmodule
