// Four-slot symbology line buffer from the link clock to the core clock, in which any slot can be freed.
module symbology_buf (
  input  logic             wr_clk,
  input  logic             wr_frame_clk,      // wr_clk, running only in and just after a frame
  input  logic             wr_rst_n,
  input  logic             line_begin,
  input  logic [9:0]       line_number,
  input  logic             container_begin,   // SOFi3 received
  input  logic             word_valid,
  input  logic [31:0]      word,
  input  logic             line_commit,
  input  logic             line_abort,
  output logic             overflow_toggle,
  output logic             stale_request,     // a held line has seen a container start

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             capture_rst_n,     // read data capture
  output logic [3:0]       slot_held,
  output logic [3:0][9:0]  slot_line,
  output logic [3:0][8:0]  slot_length,
  output logic [3:0][1:0]  slot_container,
  output logic [3:0]       slot_aged,         // a container begun since the slot was taken
  output logic [3:0]       slot_expired,      // two or more containers begun since
  output logic [3:0][3:0]  slot_older,        // [s][j]: the line in slot j was taken before the one in s
  output logic [1:0]       container_count,   // containers begun, as seen on the read side
  input  logic             rd_enable,
  input  logic [1:0]       rd_slot,
  input  logic [7:0]       rd_word,
  output logic [31:0]      rd_data,
  input  logic [3:0]       slot_release
);

  // WRITE SIDE
  logic [3:0] commit_toggle;           // one step a line committed to the slot
  logic [3:0] release_toggle_wr;       // read side's release toggles
  logic [3:0] held_wr;
  logic       buffer_full;
  logic [1:0] free_slot;
  logic [1:0] write_slot;
  logic       write_active;            // the current line has a slot
  logic [8:0] write_length;
  logic [1:0] write_container;         // containers begun
  logic [1:0] write_container_gray;
  logic [1:0] next_container;

  assign held_wr        = commit_toggle ^ release_toggle_wr;
  assign buffer_full    = &held_wr;
  assign next_container = write_container + 2'd1;

  always_comb begin
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!held_wr[slot])
        free_slot = 2'(slot);
    end
  end

  always_ff @(posedge wr_frame_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      commit_toggle        <= '0;
      write_slot           <= '0;
      write_active         <= 1'b0;
      write_length         <= '0;
      write_container      <= '0;
      write_container_gray <= '0;
      overflow_toggle      <= 1'b0;
    end else begin
      if (line_begin) begin
        write_active <= ~buffer_full;
        write_slot   <= free_slot;
        write_length <= 9'd0;
        if (buffer_full)
          overflow_toggle <= ~overflow_toggle;
      end else if (line_commit | line_abort) begin
        write_active <= 1'b0;
      end else if (word_valid & write_active) begin
        write_length <= write_length + 9'd1;
      end

      if (line_commit & write_active)
        commit_toggle[write_slot] <= ~commit_toggle[write_slot];

      if (container_begin) begin
        write_container      <= next_container;
        write_container_gray <= next_container ^ (next_container >> 1);
      end
    end
  end

  // SLOT TAGS
  // The tags are read from the core clock without synchronization. A slot's tags are written
  // while the slot is free and read only once its commit toggle has crossed, so they are stable
  // then. take_order[i][j] (i < j) is set when slot i was taken before slot j, and is stable
  // while both slots hold lines. A slot ages at the first container start after it was taken and
  // expires at the second. Both flags stay set until the slot is taken again, so each rises at
  // most once while the slot holds a line, whatever the number of containers since.
  logic [3:0][9:0] tag_line;
  logic [3:0][8:0] tag_length;
  logic [3:0][1:0] tag_container;
  logic [3:0][3:0] take_order;
  logic [3:0]      aged;
  logic [3:0]      expired;

  always_ff @(posedge wr_frame_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      tag_line      <= '0;
      tag_length    <= '0;
      tag_container <= '0;
      take_order    <= '0;
      aged          <= '0;
      expired       <= '0;
    end else begin
      if (container_begin) begin
        aged    <= '1;
        expired <= expired | aged;
      end
      if (line_begin & ~buffer_full) begin
        tag_line[free_slot]      <= line_number;
        tag_container[free_slot] <= write_container;
        aged[free_slot]          <= 1'b0;
        expired[free_slot]       <= 1'b0;
        for (int slot = 0; slot < 4; slot++) begin
          if (2'(slot) < free_slot)
            take_order[slot][free_slot] <= 1'b1;
          else if (2'(slot) > free_slot)
            take_order[free_slot][slot] <= 1'b0;
        end
      end
      if (line_commit & write_active)
        tag_length[write_slot] <= write_length;
    end
  end

  // STALE LINE REQUEST
  // It runs on the ungated link clock, so it falls as soon as the releases of the sweep have
  // crossed, and the compositor's clock can be opened for that sweep while video is absent.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stale_request <= 1'b0;
    end else begin
      stale_request <= |(held_wr & aged);
    end
  end

  // MEMORIES
  logic        write_enable;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign write_enable  = word_valid & write_active;
  assign write_address = {write_slot[0], write_length[7:0]};
  assign read_address  = {rd_slot[0], rd_word};

  sram_2p_512x32 u_mem0 (
    .a_clk    (wr_frame_clk),
    .a_enable (write_enable & ~write_slot[1]),
    .a_addr   (write_address),
    .a_din    (word),
    .b_clk    (rd_clk),
    .b_enable (rd_enable & ~rd_slot[1]),
    .b_addr   (read_address),
    .b_dout   (dout0)
  );

  sram_2p_512x32 u_mem1 (
    .a_clk    (wr_frame_clk),
    .a_enable (write_enable & write_slot[1]),
    .a_addr   (write_address),
    .a_din    (word),
    .b_clk    (rd_clk),
    .b_enable (rd_enable & rd_slot[1]),
    .b_addr   (read_address),
    .b_dout   (dout1)
  );

  // READ SIDE
  logic [3:0] release_toggle;          // one step a line released from the slot
  logic [3:0] commit_toggle_rd;        // write side's commit toggles
  logic [1:0] container_gray_rd;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      release_toggle <= '0;
    end else begin
      release_toggle <= release_toggle ^ slot_release;
    end
  end

  assign slot_held       = commit_toggle_rd ^ release_toggle;
  assign slot_line       = tag_line;
  assign slot_length     = tag_length;
  assign slot_container  = tag_container;
  assign container_count = {container_gray_rd[1], ^container_gray_rd};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < slot)
          slot_older[slot][other] = take_order[other][slot];
        else if (other > slot)
          slot_older[slot][other] = ~take_order[slot][other];
        else
          slot_older[slot][other] = 1'b0;
      end
    end
  end

  // READ DATA CAPTURE
  // Both DOUT buses are captured every cycle next to the macro pins, and the macro read in
  // the cycle before is selected afterwards. The capture has its own reset, so that a line
  // can be read to its end through a read-side reset.
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic        read_macro;
  logic        capture_macro;

  always_ff @(posedge rd_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      capture0      <= '0;
      capture1      <= '0;
      read_macro    <= 1'b0;
      capture_macro <= 1'b0;
    end else begin
      capture0      <= dout0;
      capture1      <= dout1;
      read_macro    <= rd_slot[1];
      capture_macro <= read_macro;
    end
  end

  assign rd_data = capture_macro ? capture1 : capture0;

  // CROSSINGS
  for (genvar i = 0; i < 4; i++) begin : g_slot_sync
    sync_cell u_commit_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (commit_toggle[i]),
      .q     (commit_toggle_rd[i])
    );

    sync_cell u_release_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (release_toggle[i]),
      .q     (release_toggle_wr[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_age_sync
    sync_cell u_aged_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (aged[i]),
      .q     (slot_aged[i])
    );

    sync_cell u_expired_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (expired[i]),
      .q     (slot_expired[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_container_sync
    sync_cell u_container_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_container_gray[i]),
      .q     (container_gray_rd[i])
    );
  end

endmodule
