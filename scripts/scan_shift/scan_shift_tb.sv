// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  function automatic int length(input int chain);
    return LENGTHS[chain * 32 +: 32];
  endfunction

  localparam int CORE_CHAINS = CHAINS - 1;
  localparam int HALF_PERIOD = 20;
  localparam int RING_OFFSET = 7;

  function automatic int longest();
    int result = 0;
    for (int index = 0; index < CHAINS; index++)
      if (length(index) > result) result = length(index);
    return result;
  endfunction

  // Shift each chain full twice, plus a tail
  localparam int SHIFTS = 2 * longest() + 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ccic dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .test_mode     (test_mode),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_first      (1'b0),
    .in_index      (13'd0),
    .in_branch     (96'd0),
    .in_estimate   (96'd0),
    .in_ready      (),
    .out_ready     (1'b1),
    .out_valid     (),
    .out_first     (),
    .out_index     (),
    .out_carrier   (),
    .out_weight    (),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  // Run both clocks at 40 ns, ring_clk slightly behind
  always #HALF_PERIOD clk = ~clk;
  initial begin
    #RING_OFFSET;
    forever #HALF_PERIOD ring_clk = ~ring_clk;
  end

  // Pattern bits: a fixed 0011 head, then a per-chain LFSR with runs of equal bits
  bit sent [CHAINS][SHIFTS];
  bit seen [CHAINS][SHIFTS + 1];
  int errors [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];
  int zeros [CHAINS];

  function automatic void make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (shift < 8)
          sent[chain][shift] = shift[1];
        else if (shift % 512 < 32)
          sent[chain][shift] = shift[4];
        else
          sent[chain][shift] = lfsr[0];
      end
    end
  endfunction

  // Compare one output against the bit shifted in LENGTH edges earlier, then
  // drive the next bit
  task automatic step(input int chain, input int shift);
    seen[chain][shift] = scan_out[chain];
    if (shift >= length(chain)) begin
      checked[chain]++;
      if (scan_out[chain] === sent[chain][shift - length(chain)]) begin
        if (scan_out[chain]) ones[chain]++; else zeros[chain]++;
      end else begin
        if (errors[chain] < 5)
          $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, shift,
                   scan_out[chain], sent[chain][shift - length(chain)]);
        errors[chain]++;
      end
    end
    if (shift < SHIFTS) scan_in[chain] = sent[chain][shift];
  endtask

  initial begin
    void'($value$plusargs("test_mode=%d", test_mode));
    make_pattern();
    $display("scan_shift: %0d shifts on %0d chains, test_mode %0d", SHIFTS, CHAINS, test_mode);
  end

  // Core chains on the falling edge of clk
  initial begin
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) step(chain, shift);
      if (shift % 500 == 0) $display("scan_shift: shift %0d of %0d", shift, SHIFTS);
    end
  end

  // Ring chain on the falling edge of ring_clk
  initial begin
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge ring_clk);
      step(CORE_CHAINS, shift);
    end
  end

  // Find the delay that the output does follow, to tell a race from a cut
  function automatic int best_lag(input int chain);
    int best = -1;
    int best_agreed = 0;
    for (int lag = length(chain) - 16; lag <= length(chain) + 16; lag++) begin
      int agreed = 0;
      for (int shift = length(chain) + 16; shift <= SHIFTS; shift++)
        if (seen[chain][shift] == sent[chain][shift - lag]) agreed++;
      if (agreed > best_agreed) begin
        best = lag;
        best_agreed = agreed;
      end
    end
    return best_agreed == SHIFTS - length(chain) - 15 ? best : -1;
  endfunction

  // Summarise once both clocks are done
  task automatic summarise();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, length %0d, %0d bits checked (%0d zeros, %0d ones), %0d wrong",
               chain, length(chain), checked[chain], zeros[chain], ones[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != SHIFTS + 1 - length(chain)
          || zeros[chain] == 0 || ones[chain] == 0) begin
        int lag = best_lag(chain);
        if (lag >= 0) $display("scan_shift: chain %0d follows scan_in after %0d edges", chain, lag);
        failed++;
      end
    end
    if (failed) $display("scan_shift: %0d of %0d chains wrong", failed, CHAINS);
    else $display("scan_shift: every chain shifts correctly");
  endtask

  initial begin
    #((SHIFTS + 3) * 2 * HALF_PERIOD);
    summarise();
    $finish;
  end

endmodule
