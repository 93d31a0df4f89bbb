// ARINC 818 link receiver from 20-bit code groups to lines and register records.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] data,
  output logic        frame_clk,

  output logic        line_begin,
  output logic [9:0]  line_number,
  output logic        line_frame_start,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        line_commit,
  output logic        line_abort,

  output logic        record_valid,
  output logic [1:0]  record_kind,
  output logic [30:0] record_data,

  output logic        synced,
  output logic        error_toggle,
  output logic        sof_toggle
);

  localparam logic [1:0] SYNC_LOSS    = 2'b00;
  localparam logic [1:0] SYNC_ACQUIRE = 2'b01;
  localparam logic [1:0] SYNC_LOCKED  = 2'b10;

  localparam logic [1:0] FRAME_IDLE   = 2'd0;
  localparam logic [1:0] FRAME_ACTIVE = 2'd1;
  localparam logic [1:0] FRAME_SKIP   = 2'd2;

  localparam logic [1:0] RECORD_WRITE = 2'd0;
  localparam logic [1:0] RECORD_START = 2'd1;
  localparam logic [1:0] RECORD_GOOD  = 2'd2;
  localparam logic [1:0] RECORD_BAD   = 2'd3;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;   // left in the register after the CRC word itself

  // PAD CAPTURE
  logic [19:0] group_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_capture <= '0;
    else
      group_capture <= data;
  end

  // COMMA SEARCH
  logic [19:0] group_previous;
  logic [19:0] group_oldest;
  logic [39:0] search_window;
  logic        comma_found;
  logic [4:0]  comma_position;
  logic        comma_hit;
  logic [4:0]  comma_offset;

  assign search_window = {group_capture, group_previous};

  always_comb begin
    comma_found    = 1'b0;
    comma_position = 5'd0;
    for (int k = 19; k >= 0; k--) begin
      if ((search_window[k +: 7] == 7'b1111100) || (search_window[k +: 7] == 7'b0000011)) begin
        comma_found    = 1'b1;
        comma_position = 5'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_previous <= '0;
      group_oldest   <= '0;
      comma_hit      <= 1'b0;
      comma_offset   <= 5'd0;
    end else begin
      group_previous <= group_capture;
      group_oldest   <= group_previous;
      comma_hit      <= comma_found;
      comma_offset   <= comma_position;
    end
  end

  // ALIGNMENT AND DECODING
  logic [1:0]  sync_state;
  logic [4:0]  offset;
  logic        disparity;
  logic        hunting;
  logic [39:0] aligned_window;
  logic [4:0]  select;
  logic [19:0] aligned;
  logic        first_disparity;

  assign hunting        = (sync_state == SYNC_LOSS);
  assign aligned_window = {group_previous, group_oldest};
  assign select         = hunting ? comma_offset : offset;
  assign aligned        = 20'(aligned_window >> select);

  // A comma with a leading 0 is the negative-disparity form, so decoding starts from negative.
  assign first_disparity = hunting ? aligned[0] : disparity;

  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       k0;
  logic       k1;
  logic       disparity_mid;
  logic       disparity_next;
  logic       code_error0;
  logic       code_error1;
  logic       disparity_error0;
  logic       disparity_error1;

  decoder_8b10b u_char0 (
    .code            (aligned[9:0]),
    .rd_in           (first_disparity),
    .data            (byte0),
    .k               (k0),
    .rd_out          (disparity_mid),
    .code_error      (code_error0),
    .disparity_error (disparity_error0)
  );

  decoder_8b10b u_char1 (
    .code            (aligned[19:10]),
    .rd_in           (disparity_mid),
    .data            (byte1),
    .k               (k1),
    .rd_out          (disparity_next),
    .code_error      (code_error1),
    .disparity_error (disparity_error1)
  );

  logic group_error;
  logic idle_comma;
  logic stray_k;

  assign group_error = code_error0 | disparity_error0 | code_error1 | disparity_error1;
  assign idle_comma  = k0 & (byte0 == 8'hBC);
  assign stray_k     = (k0 & ~idle_comma) | k1;

  // SYNC STATE MACHINE
  logic [1:0] acquire_count;
  logic [1:0] error_run;
  logic       acquire_done;
  logic       sync_drop;

  assign acquire_done = (sync_state == SYNC_ACQUIRE) & ~group_error & idle_comma & (acquire_count == 2'd2);
  assign sync_drop    = (sync_state == SYNC_LOCKED) & group_error & (error_run == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_state    <= SYNC_LOSS;
      offset        <= 5'd0;
      disparity     <= 1'b0;
      acquire_count <= 2'd0;
      error_run     <= 2'd0;
    end else begin
      disparity <= disparity_next;
      case (sync_state)
        SYNC_LOSS: begin
          if (comma_hit) begin
            sync_state    <= SYNC_ACQUIRE;
            offset        <= comma_offset;
            acquire_count <= 2'd1;
          end
        end
        SYNC_ACQUIRE: begin
          if (group_error) begin
            sync_state <= SYNC_LOSS;
          end else if (acquire_done) begin
            sync_state <= SYNC_LOCKED;
            error_run  <= 2'd0;
          end else if (idle_comma) begin
            acquire_count <= acquire_count + 2'd1;
          end
        end
        default: begin
          if (sync_drop)
            sync_state <= SYNC_LOSS;
          if (group_error)
            error_run <= error_run + 2'd1;
          else
            error_run <= 2'd0;
        end
      endcase
    end
  end

  assign synced = sync_state[1];

  // GROUPS PASSED ON
  // The group that completes acquisition starts with K28.5 and is passed on as the first half
  // of an ordered set, so an SOF right behind the last idle is not lost.
  logic        group_valid;
  logic [15:0] group_bytes;
  logic        group_start;
  logic        group_fault;
  logic        group_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_bytes <= '0;
      group_start <= 1'b0;
      group_fault <= 1'b0;
      group_lost  <= 1'b0;
    end else begin
      group_valid <= (sync_state == SYNC_LOCKED) | acquire_done;
      group_bytes <= {byte0, byte1};
      group_start <= idle_comma & ~group_error;
      group_fault <= group_error | stray_k;
      group_lost  <= sync_drop;
    end
  end

  // WORD ASSEMBLY
  logic        word_half;             // the first half of a word is held
  logic        half_ordered;          // that half started with K28.5
  logic [15:0] half_bytes;
  logic        start_group;
  logic        data_group;
  logic        ordered_done;
  logic        data_done;
  logic        ordered_cut;

  assign start_group  = group_valid & ~group_fault & group_start;
  assign data_group   = group_valid & ~group_fault & ~group_start & ~(word_half & half_ordered);
  assign ordered_done = group_valid & ~group_fault & ~group_start & word_half & half_ordered;
  assign data_done    = data_group & word_half;
  assign ordered_cut  = start_group & word_half & half_ordered;

  // ORDERED SETS
  logic is_idle;
  logic is_sofi3;
  logic is_sofn3;
  logic is_eof;
  logic is_sof;

  assign is_idle  = (half_bytes[7:0] == 8'h95) & (group_bytes == 16'hB5B5);
  assign is_sofi3 = (half_bytes[7:0] == 8'hB5) & (group_bytes == 16'h5656);
  assign is_sofn3 = (half_bytes[7:0] == 8'hB5) & (group_bytes == 16'h3636);
  assign is_eof   = ((half_bytes[7:0] == 8'h95) | (half_bytes[7:0] == 8'hB5))
                  & ((group_bytes == 16'hD5D5) | (group_bytes == 16'h7575));
  assign is_sof   = is_sofi3 | is_sofn3;

  // FRAME STATE
  logic [1:0]  frame_state;
  logic        frame_lines;           // SOFn3 frame
  logic        frame_records;         // SOFi3 frame
  logic        sofi3_seen;
  logic        start_pending;         // no line committed since the SOFi3
  logic        line_open;
  logic [8:0]  word_count;
  logic [31:0] crc;
  logic [31:0] held_word;
  logic        sequence_ok;
  logic        record_ok;
  logic [6:0]  record_address;
  logic        in_frame;
  logic        lines_out;
  logic [31:0] crc_next;

  assign in_frame  = (frame_state == FRAME_ACTIVE);
  assign lines_out = frame_lines & sofi3_seen;

  // FRAME CLOCK
  // The gate opens one edge ahead of the first gated stage and closes two edges after the
  // frame ends, so the pulses registered at the end still clear.
  logic frame_clock;
  logic sof_ahead;
  logic sof_start;

  assign sof_ahead = ((sync_state == SYNC_LOCKED) | acquire_done) & ~group_error
                   & idle_comma & ~k1 & (byte1 == 8'hB5);
  assign sof_start = start_group & (group_bytes[7:0] == 8'hB5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_clock <= 1'b1;
    else
      frame_clock <= sof_ahead | sof_start | (ordered_done & is_sof) | in_frame;
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_clock),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // The bytes reach the CRC tree only inside a frame, where the register loads.
  logic [15:0] crc_bytes;

  isolation_and #(
    .WIDTH (16)
  ) u_crc_isolation (
    .data   (group_bytes),
    .enable (frame_clock),
    .held   (crc_bytes)
  );

  crc32_step u_crc (
    .crc_in  (crc),
    .bytes   (crc_bytes),
    .crc_out (crc_next)
  );

  // FRAME EVENTS
  logic header_done;
  logic payload_word;
  logic payload_over;
  logic record_done;
  logic frame_long;
  logic frame_good;

  assign header_done  = data_group & ~word_half & in_frame & frame_lines & (word_count == 9'd6);
  assign payload_word = data_group & ~word_half & in_frame & frame_lines & (word_count >= 9'd7) & (word_count <= 9'd262);
  assign payload_over = data_group & ~word_half & in_frame & frame_lines & (word_count == 9'd263);
  assign record_done  = data_group & ~word_half & in_frame & frame_records & (word_count == 9'd19);
  assign frame_long   = frame_lines ? (word_count >= 9'd8) : (word_count >= 9'd7);
  assign frame_good   = frame_long & (crc == CRC_RESIDUE);

  logic frame_error;
  logic frame_drop;
  logic frame_end;

  always_comb begin
    frame_error = 1'b0;
    frame_drop  = 1'b0;
    frame_end   = 1'b0;
    if (group_valid & group_fault) begin
      frame_error = 1'b1;
      frame_drop  = in_frame;
    end else if (ordered_cut) begin
      frame_error = 1'b1;
      frame_drop  = in_frame;
    end else if (ordered_done) begin
      if (is_sof) begin
        frame_error = in_frame;
        frame_drop  = in_frame;
      end else if (is_eof) begin
        frame_error = (frame_state == FRAME_IDLE) | (in_frame & ~frame_good);
        frame_end   = in_frame;
      end else if (is_idle) begin
        frame_error = in_frame;
        frame_drop  = in_frame;
      end else begin
        frame_error = 1'b1;
        frame_drop  = in_frame;
      end
    end else if (data_group & (frame_state == FRAME_IDLE)) begin
      frame_error = 1'b1;
    end else if (header_done & ~sequence_ok) begin
      frame_error = 1'b1;
    end else if (payload_over) begin
      frame_error = 1'b1;
      frame_drop  = 1'b1;
    end
  end

  // FRAME PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_half      <= 1'b0;
      half_ordered   <= 1'b0;
      half_bytes     <= '0;
      frame_state    <= FRAME_IDLE;
      sofi3_seen     <= 1'b0;
      start_pending  <= 1'b0;
    end else begin

      // word halves
      if (group_valid & group_fault) begin
        word_half <= 1'b0;
      end else if (start_group) begin
        word_half    <= 1'b1;
        half_ordered <= 1'b1;
        half_bytes   <= group_bytes;
      end else if (ordered_done | data_done) begin
        word_half <= 1'b0;
      end else if (data_group) begin
        word_half    <= 1'b1;
        half_ordered <= 1'b0;
        half_bytes   <= group_bytes;
      end

      // frame state
      if (group_valid & group_lost) begin
        frame_state   <= FRAME_IDLE;
        sofi3_seen    <= 1'b0;
        start_pending <= 1'b0;
      end else if (group_valid & group_fault) begin
        frame_state <= FRAME_SKIP;
      end else if (ordered_cut) begin
        frame_state <= FRAME_SKIP;
      end else if (ordered_done) begin
        if (is_sof) begin
          frame_state   <= FRAME_ACTIVE;
          if (is_sofi3) begin
            sofi3_seen    <= 1'b1;
            start_pending <= 1'b1;
          end
        end else if (is_eof | is_idle) begin
          frame_state <= FRAME_IDLE;
        end else begin
          frame_state <= FRAME_SKIP;
        end
      end else if (data_group & (frame_state == FRAME_IDLE)) begin
        frame_state <= FRAME_SKIP;
      end else if ((header_done & ~sequence_ok) | payload_over) begin
        frame_state <= FRAME_SKIP;
      end

      if (frame_end & frame_good & line_open)
        start_pending <= 1'b0;
    end
  end

  // FRAME CONTENTS
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines    <= 1'b0;
      frame_records  <= 1'b0;
      line_open      <= 1'b0;
      word_count     <= 9'd0;
      crc            <= '1;
      held_word      <= '0;
      sequence_ok    <= 1'b0;
      line_number    <= 10'd0;
      record_ok      <= 1'b0;
      record_address <= 7'd0;
    end else begin

      // data words of a frame
      if (data_group & in_frame)
        crc <= crc_next;
      if (data_done & in_frame) begin
        held_word <= {half_bytes, group_bytes};
        if (frame_records & (word_count == 9'd19))
          word_count <= 9'd18;
        else
          word_count <= word_count + 9'd1;
        if (word_count == 9'd3) begin
          sequence_ok <= (group_bytes != 16'd0) & (group_bytes <= 16'd1024);
          line_number <= group_bytes[9:0] - 10'd1;
        end
        if ((word_count == 9'd17) | (word_count == 9'd19)) begin
          record_ok      <= (half_bytes[15:8] == 8'h52) & (group_bytes[15:7] == 9'd0);
          record_address <= group_bytes[6:0];
        end
      end

      // frame start, which no other case of the frame state can meet
      if (ordered_done & is_sof) begin
        frame_lines   <= is_sofn3;
        frame_records <= is_sofi3;
        word_count    <= 9'd0;
        crc           <= '1;
      end

      // line bookkeeping
      if (header_done & sequence_ok & lines_out)
        line_open <= 1'b1;
      else if (frame_drop | frame_end)
        line_open <= 1'b0;
    end
  end

  // LINE STREAM
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_begin       <= 1'b0;
      line_frame_start <= 1'b0;
      word_valid       <= 1'b0;
      line_commit      <= 1'b0;
      line_abort       <= 1'b0;
    end else begin
      line_begin  <= header_done & sequence_ok & lines_out;
      word_valid  <= payload_word & lines_out;
      line_commit <= frame_end & frame_good & line_open;
      line_abort  <= (frame_drop | (frame_end & ~frame_good)) & line_open;
      if (header_done)
        line_frame_start <= start_pending;
    end
  end

  // The held word stays put until the next word completes, which is after the consumer's edge.
  assign word = held_word;

  // RECORD STREAM
  // An SOFi3 inside a record frame sends only its start marker, which already empties the list.
  logic record_end;

  assign record_end = frame_records & (frame_end | (frame_drop & ~(ordered_done & is_sofi3)));

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_kind  <= RECORD_WRITE;
    end else begin
      record_valid <= (record_done & record_ok) | (ordered_done & is_sofi3) | record_end;
      if (ordered_done & is_sofi3)
        record_kind <= RECORD_START;
      else if (record_end)
        record_kind <= (frame_end & frame_good) ? RECORD_GOOD : RECORD_BAD;
      else
        record_kind <= RECORD_WRITE;
    end
  end

  assign record_data = {record_address, held_word[23:0]};

  // STATUS TOGGLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle <= 1'b0;
      sof_toggle   <= 1'b0;
    end else begin
      if (frame_error)
        error_toggle <= ~error_toggle;
      if (ordered_done & is_sofi3)
        sof_toggle <= ~sof_toggle;
    end
  end

endmodule
