// Configuration crossing unit test
`timescale 1ns/1ps
module config_cdc_tb;
  import ccic_pkg::*;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        commit = 1'b0;
  logic        commit_reinit = 1'b0;
  logic [14:0] committed_lambda;
  logic [15:0] committed_init_diag;
  logic [15:0] committed_weight_min;
  logic [4:0]  committed_out_shift;
  logic        transfer_busy;
  logic        set_valid;
  config_set_t set_data;
  logic        core_port_rst_n;
  logic        core_rst_n;
  logic        ring_port_rst_n;
  logic        ring_logic_rst_n;
  logic        ring_up;
  int          failures = 0;
  int          sets = 0;
  config_set_t last_set;

  always #6.152 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  ccic_reset_sync u_core_reset (
    .clk          (clk),
    .reset_pin_n  (rst_n),
    .test_mode    (1'b0),
    .port_reset_n (core_port_rst_n),
    .logic_reset_n(core_rst_n)
  );

  ccic_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_pin_n  (ring_rst_n),
    .test_mode    (1'b0),
    .port_reset_n (ring_port_rst_n),
    .logic_reset_n(ring_logic_rst_n)
  );

  // The ring reset pin as the core sees it, as in the block
  ccic_sync u_ring_reset_seen (
    .clk     (clk),
    .async_in(ring_rst_n),
    .sync_out(ring_up)
  );

  ccic_config_cdc dut (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_logic_rst_n),
    .test_mode           (1'b0),
    .commit              (commit),
    .commit_reinit       (commit_reinit),
    .committed_lambda    (committed_lambda),
    .committed_init_diag (committed_init_diag),
    .committed_weight_min(committed_weight_min),
    .committed_out_shift (committed_out_shift),
    .transfer_busy       (transfer_busy),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_up             (ring_up),
    .set_valid           (set_valid),
    .set_data            (set_data)
  );

  // Every set the core takes must be one that was committed, whole
  config_set_t allowed [$];

  always @(posedge clk) begin
    if (set_valid) begin
      sets <= sets + 1;
      last_set <= set_data;
      if (!(set_data inside {allowed})) begin
        $display("config_cdc_tb: FAIL core took %h, not a committed set", set_data);
        failures++;
      end
    end
  end

  // Record the first set that the core takes after each of its resets
  bit          first_open = 1'b0;
  config_set_t first_set;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      first_open <= 1'b1;
    end else if (set_valid && first_open) begin
      first_open <= 1'b0;
      first_set <= set_data;
    end
  end

  // COMMAND bit 0 must stay high from each commit until the core has taken that set
  bit          outstanding = 1'b0;
  logic [51:0] outstanding_set;
  int          busy_holes = 0;

  always @(posedge clk) begin
    if (set_valid && set_data[51:0] == outstanding_set) begin
      outstanding = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_logic_rst_n) begin
      outstanding = 1'b0;
    end else if (outstanding && !transfer_busy) begin
      busy_holes++;
      if (busy_holes <= 5) begin
        $display("config_cdc_tb: FAIL at %0t: COMMAND bit 0 low before the core took set %h", $realtime,
                 outstanding_set);
      end
      failures++;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("config_cdc_tb: FAIL %s", what);
      failures++;
    end
  endtask

  // The ring node clears its committed set in a ring reset; model that here
  always @(posedge ring_clk) begin
    if (!ring_logic_rst_n) begin
      committed_lambda <= LAMBDA_RESET[14:0];
      committed_init_diag <= INIT_DIAG_RESET;
      committed_weight_min <= WEIGHT_MIN_RESET;
      committed_out_shift <= OUT_SHIFT_RESET[4:0];
    end
  end

  task automatic commit_set(input logic [14:0] lambda, input logic [15:0] diag, input bit reinit);
    @(posedge ring_clk);
    #1;
    committed_lambda = lambda;
    committed_init_diag = diag;
    committed_weight_min = 16'h1111;
    committed_out_shift = 5'd7;
    allowed.push_back({1'b0, lambda, diag, 16'h1111, 5'd7});
    allowed.push_back({1'b1, lambda, diag, 16'h1111, 5'd7});
    commit = 1'b1;
    commit_reinit = reinit;
    @(posedge ring_clk);
    outstanding = 1'b1;
    outstanding_set = {lambda, diag, 16'h1111, 5'd7};
    #1;
    commit = 1'b0;
  endtask

  task automatic wait_idle();
    int limit = 0;
    while (transfer_busy && limit < 200) begin
      @(posedge ring_clk);
      limit++;
    end
    check(!transfer_busy, "transfer finished");
  endtask

  initial begin
    int sets_before;
    int longest = 0;
    allowed.push_back({1'b0, LAMBDA_RESET[14:0], INIT_DIAG_RESET, WEIGHT_MIN_RESET, OUT_SHIFT_RESET[4:0]});

    // Release both resets; the core asks and gets the reset set
    repeat (10) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    wait_idle();
    check(sets == 1, $sformatf("one set after the core reset, %0d seen", sets));
    allowed.delete();

    $display("config_cdc_tb: commit crosses whole with its flag");
    commit_set(15'h6000, 16'h8800, 1'b1);
    wait_idle();
    check(sets == 2 && last_set == {1'b1, 15'h6000, 16'h8800, 16'h1111, 5'd7}, "committed set taken");

    $display("config_cdc_tb: a commit reaches the running core within 16 ring cycles, alone or behind another");
    for (int offset = 0; offset < 24; offset++) begin
      int cycles;
      cycles = 0;
      sets_before = sets;
      repeat (offset) @(posedge clk);
      commit_set(15'(16'h6080 + offset), 16'h8880, 1'b0);
      while (transfer_busy && cycles < 200) begin
        @(posedge ring_clk);
        cycles++;
      end
      // the commit's data word landed one ring cycle before the end of commit_set
      cycles++;
      check(cycles <= 16 && sets == sets_before + 1,
            $sformatf("offset %0d: set taken and COMMAND bit 0 low %0d ring cycles after the data word", offset, cycles));
      longest = (cycles > longest) ? cycles : longest;
    end
    // A frame takes two cycles and follows a cycle with ring_in_valid low, so commits land
    // at least three ring cycles apart
    for (int gap = 3; gap < 12; gap++) begin
      int cycles;
      cycles = 0;
      sets_before = sets;
      commit_set(15'(16'h60A0 + gap), 16'h88A0, 1'b0);
      repeat (gap - 1) @(posedge ring_clk);
      commit_set(15'(16'h60C0 + gap), 16'h88C0, 1'b0);
      while (transfer_busy && cycles < 200) begin
        @(posedge ring_clk);
        cycles++;
      end
      cycles++;
      check(cycles <= 16 && last_set[51:0] == {15'(16'h60C0 + gap), 16'h88C0, 16'h1111, 5'd7},
            $sformatf("gap %0d: the later set taken and COMMAND bit 0 low %0d ring cycles after its data word",
                      gap, cycles));
      longest = (cycles > longest) ? cycles : longest;
    end
    $display("config_cdc_tb: longest commit to COMMAND bit 0 low, %0d ring cycles", longest);

    $display("config_cdc_tb: ring reset in each cycle of a transfer");
    for (int offset = 0; offset < 10; offset++) begin
      sets_before = sets;
      commit_set(15'(16'h6100 + offset), 16'h8900, 1'b0);
      repeat (offset) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b0;
      repeat (8) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      wait_idle();
      check(sets - sets_before <= 1, $sformatf("offset %0d: at most one set", offset));
    end

    $display("config_cdc_tb: core reset in each cycle of a transfer");
    for (int offset = 0; offset < 24; offset++) begin
      commit_set(15'(16'h6200 + offset), 16'h8A00, 1'b0);
      repeat (offset) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (30) @(posedge ring_clk);
      wait_idle();
      check(last_set[51:0] == {15'(16'h6200 + offset), 16'h8A00, 16'h1111, 5'd7},
            $sformatf("offset %0d: core holds the committed set after its reset", offset));
    end

    $display("config_cdc_tb: ring reset while a set waits for the core to leave its reset");
    allowed.push_back({1'b0, LAMBDA_RESET[14:0], INIT_DIAG_RESET, WEIGHT_MIN_RESET, OUT_SHIFT_RESET[4:0]});
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      commit_set(15'(16'h6400 + offset), 16'h8C00, 1'b0);
      repeat (3) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b0;
      #(100 + 3 * offset);
      rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      repeat (30) @(posedge ring_clk);
      wait_idle();
    end

    $display("config_cdc_tb: the first set after a core reset is the last one committed");
    for (int offset = -8; offset < 8; offset++) begin
      // commit A near the fall of rst_n, then B while the core is in reset
      if (offset < 0) begin
        commit_set(15'(16'h6500 + offset + 8), 16'h8D00, 1'b0);
        repeat (-offset) @(posedge ring_clk);
        #1;
        rst_n = 1'b0;
      end else begin
        @(posedge ring_clk);
        #1;
        rst_n = 1'b0;
        repeat (offset) @(posedge ring_clk);
        commit_set(15'(16'h6500 + offset + 8), 16'h8D00, 1'b0);
      end
      repeat (3) @(posedge ring_clk);
      commit_set(15'(16'h6600 + offset + 8), 16'h8E00, 1'b0);
      repeat (3) @(posedge ring_clk);
      #1;
      rst_n = 1'b1;
      repeat (30) @(posedge ring_clk);
      wait_idle();
      check(!first_open && first_set[51:0] == {15'(16'h6600 + offset + 8), 16'h8E00, 16'h1111, 5'd7},
            $sformatf("A at %0d ring cycles from the fall of rst_n: first set %h after the reset is B", offset,
                      first_set));
    end

    $display("config_cdc_tb: a commit shortly before rst_n rises is the first set");
    for (int lead = 0; lead < 12; lead++) begin
      @(posedge ring_clk);
      #1;
      rst_n = 1'b0;
      repeat (12) @(posedge ring_clk);
      commit_set(15'(16'h6700 + lead), 16'h8F00, 1'b0);
      repeat (lead) @(posedge ring_clk);
      #1;
      rst_n = 1'b1;
      repeat (30) @(posedge ring_clk);
      wait_idle();
      check(!first_open && first_set[51:0] == {15'(16'h6700 + lead), 16'h8F00, 16'h1111, 5'd7},
            $sformatf("commit %0d ring cycles before rst_n rises: first set %h", lead, first_set));
    end

    $display("config_cdc_tb: two commits back to back leave the later set last");
    commit_set(15'h6300, 16'h8B00, 1'b1);
    commit_set(15'h6301, 16'h8B01, 1'b0);
    wait_idle();
    check(last_set[51:0] == {15'h6301, 16'h8B01, 16'h1111, 5'd7}, "later set last");

    if (failures == 0) begin
      $display("config_cdc_tb: PASS");
    end else begin
      $display("config_cdc_tb: FAIL, %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("config_cdc_tb: FAIL, watchdog");
    $finish;
  end

endmodule
