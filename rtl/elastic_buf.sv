// Four-line elastic buffer from a link clock to the core clock.
module elastic_buf (
  input  logic        wr_clk,
  input  logic        wr_frame_clk,      // wr_clk, running only in and just after a frame
  input  logic        wr_rst_n,
  input  logic        line_begin,
  input  logic [9:0]  line_number,
  input  logic        line_frame_start,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        line_commit,
  input  logic        line_abort,
  output logic        overflow_toggle,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        capture_rst_n,  // read data capture
  output logic        head_valid,
  output logic        head_frame_start,
  output logic [9:0]  head_line,
  output logic [8:0]  head_length,
  output logic [1:0]  head_slot,
  output logic [1:0]  line_count,     // completed lines seen on the read side, modulo four
  input  logic        rd_enable,
  input  logic [1:0]  rd_slot,
  input  logic [7:0]  rd_word,
  output logic [31:0] rd_data,
  input  logic        head_release
);

  // WRITE SIDE
  logic [2:0] write_count;            // completed lines
  logic [2:0] write_gray;
  logic [2:0] read_gray_wr;           // read count seen on the write side
  logic       write_active;           // the current line has a slot
  logic [8:0] write_length;
  logic [1:0] write_slot;
  logic       buffer_full;
  logic [2:0] write_count_next;

  assign write_slot       = write_count[1:0];
  assign buffer_full      = (write_gray == (read_gray_wr ^ 3'b110));
  assign write_count_next = write_count + 3'd1;

  always_ff @(posedge wr_frame_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count     <= 3'd0;
      write_gray      <= 3'd0;
      write_active    <= 1'b0;
      write_length    <= 9'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (line_begin) begin
        write_active <= ~buffer_full;
        write_length <= 9'd0;
        if (buffer_full)
          overflow_toggle <= ~overflow_toggle;
      end else if (line_commit | line_abort) begin
        write_active <= 1'b0;
      end else if (word_valid & write_active) begin
        write_length <= write_length + 9'd1;
      end

      if (line_commit & write_active) begin
        write_count <= write_count_next;
        write_gray  <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // SLOT TAGS
  // The tags are read from the core clock without synchronization. A slot's tag is written
  // while the slot is free and only read after its count has crossed, so it is stable then.
  logic [3:0]       tag_frame_start;
  logic [3:0][9:0]  tag_line;
  logic [3:0][8:0]  tag_length;

  always_ff @(posedge wr_frame_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      tag_frame_start <= '0;
      tag_line        <= '0;
      tag_length      <= '0;
    end else begin
      if (line_begin & ~buffer_full) begin
        tag_frame_start[write_slot] <= line_frame_start;
        tag_line[write_slot]        <= line_number;
      end
      if (line_commit & write_active)
        tag_length[write_slot] <= write_length;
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
  logic [2:0] read_count;             // released lines
  logic [1:0] read_slot;
  logic [2:0] read_gray;
  logic [2:0] write_gray_rd;          // write count seen on the read side
  logic [2:0] read_count_next;

  assign read_slot       = read_count[1:0];
  assign read_count_next = read_count + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= 3'd0;
      read_gray  <= 3'd0;
    end else if (head_release) begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
    end
  end

  assign head_valid       = (write_gray_rd != read_gray);
  assign head_frame_start = tag_frame_start[read_slot];
  assign head_line        = tag_line[read_slot];
  assign head_length      = tag_length[read_slot];
  assign head_slot        = read_slot;
  assign line_count       = {write_gray_rd[2] ^ write_gray_rd[1], ^write_gray_rd};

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

  // COUNT CROSSINGS
  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_cell u_write_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_rd[i])
    );

    sync_cell u_read_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_wr[i])
    );
  end

endmodule
