`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD      = 40.0;   // 25 MHz, as in the shift constraints
  localparam realtime INPUT_DELAY = 5.0;    // within the scan_in input delay of the shift constraints
  localparam realtime STROBE      = 35.0;
  localparam int      CHAINS      = 2;
  localparam int      SHOW_LIMIT  = 8;

  // PINS
  // The tester drives the three clock pads in phase.
  logic        clock      = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [1:0]  scan_in    = '0;

  wire  [1:0]  scan_out;
  wire         disp_clk;
  wire  [9:0]  disp_video;
  wire         disp_hsync;
  wire         disp_vsync;
  wire         disp_de;
  wire         stat_vlink_sync;
  wire         stat_slink_sync;
  wire         stat_frame_lock;
  wire         stat_alarm;

  manapouri dut (
    .vlink_clk       (clock),
    .vlink_data      (20'd0),
    .slink_clk       (clock),
    .slink_data      (20'd0),
    .core_clk        (clock),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_clk        (disp_clk),
    .disp_video      (disp_video),
    .disp_hsync      (disp_hsync),
    .disp_vsync      (disp_vsync),
    .disp_de         (disp_de),
    .stat_vlink_sync (stat_vlink_sync),
    .stat_slink_sync (stat_slink_sync),
    .stat_frame_lock (stat_frame_lock),
    .stat_alarm      (stat_alarm)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // PATTERNS
  // Each chain is filled with 0s, then with 1s, and then takes twice its length of a PRBS-31 sequence with a
  // seed of its own, so that a stuck, inverted, swapped or shortened chain cannot match.
  int   flops   [CHAINS];
  int   shift   [CHAINS];
  logic pattern [CHAINS][$];

  function automatic void make_pattern(int chain);
    logic [30:0] state = 31'h2545_f491 ^ (31'h1357_9bdf * (chain + 1));
    pattern[chain].delete();
    repeat (shift[chain]) pattern[chain].push_back(1'b0);
    repeat (shift[chain]) pattern[chain].push_back(1'b1);
    repeat (2 * shift[chain]) begin
      state = {state[29:0], state[30] ^ state[27]};
      pattern[chain].push_back(state[0]);
    end
  endfunction

  // SHIFT
  // A bit driven in cycle n must be at scan_out at the strobe of cycle n plus the chain's shift count.
  int compared   [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int chain_count;
    int bit_index;
    int cycles;
    bit failed;

    cycles = 0;
    if (!$value$plusargs("scan_chains=%d", chain_count) || chain_count != CHAINS) begin
      $error("expected +scan_chains=%0d from the chain trace", CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_shift%0d=%%d", chain), shift[chain])
          || !$value$plusargs($sformatf("scan_flops%0d=%%d", chain), flops[chain]) || shift[chain] < 1) begin
        $error("no shift count or flop count for chain %0d", chain);
        $finish;
      end
      make_pattern(chain);
      if (pattern[chain].size() + shift[chain] > cycles) cycles = pattern[chain].size() + shift[chain];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;

      #(STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - shift[chain];
        if (bit_index < 0 || bit_index >= pattern[chain].size()) continue;
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][bit_index]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOW_LIMIT)
            $display("ERROR %.1f ns, cycle %0d: scan_out[%0d] is %b, bit %0d of the pattern is %b",
                     $realtime, cycle, chain, scan_out[chain], bit_index, pattern[chain][bit_index]);
        end
      end
    end

    // RESULT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d shift cycles, %0d bits compared, %0d mismatches",
               chain, flops[chain], shift[chain], compared[chain], mismatches[chain]);
      if (compared[chain] == 0 || compared[chain] != pattern[chain].size() || mismatches[chain] != 0)
        failed = 1'b1;
    end
    if (failed) $error("SCAN SHIFT: FAIL");
    else $display("SCAN SHIFT: pass");
    $finish;
  end

endmodule
