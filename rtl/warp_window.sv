// Warp window: four banks of two macros behind a read-first port mux.
module warp_window #(
  parameter  int WINDOW_LINES     = 32,
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_LINES / 2) + 5
) (
  input  logic                             clk,

  input  logic                             rd_valid,
  input  logic [3:0]                       rd_macro,
  input  logic [3:0][WINDOW_ADDR_BITS-1:0] rd_addr,
  output logic [7:0][63:0]                 rd_data,

  input  logic                             wr_valid,
  output logic                             wr_ready,
  input  logic [1:0]                       wr_bank,
  input  logic                             wr_macro,
  input  logic [WINDOW_ADDR_BITS-1:0]      wr_addr,
  input  logic [63:0]                      wr_data,
  input  logic [63:0]                      wr_mask
);

  localparam int DEPTH = 1 << WINDOW_ADDR_BITS;

  // PORT MUX
  // A read takes the cycle whenever both are due, and wr_ready holds the write back.
  logic                             write;
  logic [3:0][WINDOW_ADDR_BITS-1:0] addr;
  logic [7:0]                       enable;

  assign wr_ready = ~rd_valid;
  assign write = wr_valid & ~rd_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      addr[bank] = rd_valid ? rd_addr[bank] : wr_addr;
      for (int macro = 0; macro < 2; macro++) begin
        if (rd_valid) begin
          enable[2*bank+macro] = rd_macro[bank] == 1'(macro);
        end else begin
          enable[2*bank+macro] = write & (wr_bank == 2'(bank)) & (wr_macro == 1'(macro));
        end
      end
    end
  end

  // MACROS
  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank0_m0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[0]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[0])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank0_m1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[0]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[1])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank1_m0 (
    .clk    (clk),
    .enable (enable[2]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[1]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[2])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank1_m1 (
    .clk    (clk),
    .enable (enable[3]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[1]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[3])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank2_m0 (
    .clk    (clk),
    .enable (enable[4]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[2]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[4])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank2_m1 (
    .clk    (clk),
    .enable (enable[5]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[2]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[5])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank3_m0 (
    .clk    (clk),
    .enable (enable[6]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[3]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[6])
  );

  sram_1p_512x64 #(
    .DEPTH (DEPTH)
  ) u_bank3_m1 (
    .clk    (clk),
    .enable (enable[7]),
    .write  (write),
    .read   (rd_valid),
    .addr   (addr[3]),
    .din    (wr_data),
    .mask   (wr_mask),
    .dout   (rd_data[7])
  );

endmodule
