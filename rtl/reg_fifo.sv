// Eight-entry asynchronous FIFO for register records.
module reg_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        overflow_toggle,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_ready
);

  // WRITE SIDE
  logic [3:0]        write_pointer;
  logic [3:0]        write_gray;
  logic [3:0]        read_gray_wr;    // read pointer seen on the write side
  logic [3:0]        write_pointer_next;
  logic              fifo_full;
  logic [7:0][32:0]  entries;

  assign write_pointer_next = write_pointer + 4'd1;
  assign fifo_full          = (write_gray == (read_gray_wr ^ 4'b1100));

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer   <= 4'd0;
      write_gray      <= 4'd0;
      overflow_toggle <= 1'b0;
    end else if (wr_valid) begin
      if (fifo_full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // STORAGE
  // Entries are read from the core clock without synchronization. An entry is written before
  // the pointer that covers it crosses, so it is stable whenever it is visible.
  // The gate is also open while reset is applied, so that the entries take their reset even
  // where it arrives without an edge, as at power-up in two-state simulation.
  logic clk_entries;
  logic entry_write;
  logic reset_hold;

  assign entry_write = wr_valid & ~fifo_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  clock_gate u_entry_gate (
    .clk         (wr_clk),
    .enable      (entry_write | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_entries)
  );

  always_ff @(posedge clk_entries or negedge wr_rst_n) begin
    if (!wr_rst_n)
      entries <= '0;
    else if (entry_write)
      entries[write_pointer[2:0]] <= wr_data;
  end

  // READ SIDE
  // The read pointer moves only while an entry waits. Its gate is also open while the read side
  // is held in reset, as the entry gate is on the write side.
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_rd;          // write pointer seen on the read side
  logic [3:0] read_pointer_next;
  logic       clk_read;
  logic       read_hold;

  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_hold <= 1'b1;
    end else begin
      read_hold <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_valid | read_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (rd_valid & rd_ready) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign rd_valid = (write_gray_rd != read_gray);
  assign rd_data  = entries[read_pointer[2:0]];

  // POINTER CROSSINGS
  for (genvar i = 0; i < 4; i++) begin : g_sync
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
