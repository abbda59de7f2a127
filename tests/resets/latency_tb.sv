// Take and leave latency around a re-initialisation
`timescale 1ns/1ps
module latency_tb;
  import ccic_pkg::*;

  localparam int TOTAL = 3200;
  localparam int ONE_BOUND = 600;
  localparam int TWO_BOUND = 1100;
  localparam logic [6:0] NODE = 7'h2C;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [95:0] in_branch = '0;
  logic [95:0] in_estimate = '0;
  logic [12:0] in_index = '0;
  logic        in_first = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [27:0] out_carrier;
  logic [15:0] out_weight;
  logic [12:0] out_index;
  logic        out_first;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;
  longint      cycle = 0;
  int          failures = 0;

  always #6.152 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  ccic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_branch     (in_branch),
    .in_estimate   (in_estimate),
    .in_index      (in_index),
    .in_first      (in_first),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_carrier   (out_carrier),
    .out_weight    (out_weight),
    .out_index     (out_index),
    .out_first     (out_first),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;

  // Carrier list
  logic   carrier_first [TOTAL];
  int     carrier_index [TOTAL];
  longint offered [TOTAL];
  longint taken [TOTAL];
  longint left [TOTAL];
  int     next_carrier = 0;
  int     out_count = 0;
  logic   streaming = 1'b0;

  function automatic logic [95:0] random_samples();
    logic [95:0] value;
    for (int w = 0; w < 3; w++) value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  // Offer at full rate and record the take
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      taken[next_carrier] = cycle;
      next_carrier++;
    end
    if (streaming && next_carrier < TOTAL) begin
      if (!in_valid || in_ready) begin
        in_valid <= 1'b1;
        in_index <= 13'(carrier_index[next_carrier]);
        in_first <= carrier_first[next_carrier];
        in_branch <= random_samples();
        in_estimate <= random_samples();
        offered[next_carrier] = cycle + 1;
      end
    end else if (in_valid && in_ready) begin
      in_valid <= 1'b0;
    end
  end

  // Record each leave
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_index != 13'(carrier_index[out_count]))
      begin
        $display("latency_tb: FAIL output %0d has index %0d", out_count, out_index);
        failures++;
      end
      left[out_count] = cycle;
      out_count++;
    end
  end

  // Ring access
  task automatic ring_word(input logic valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_word(1'b1, {1'b1, NODE, address});
    ring_word(1'b1, data);
    ring_word(1'b0, 16'd0);
  endtask

  task automatic commit_reinit(input logic [15:0] init_diag, input logic [15:0] out_shift, input string name);
    ring_write(8'h03, init_diag);
    ring_write(8'h05, out_shift);
    ring_write(8'h01, 16'h0003);
    $display("latency_tb: cycle %0d commit %s with re-initialise written", cycle, name);
  endtask

  task automatic wait_taken(input int carrier);
    while (next_carrier <= carrier) @(posedge clk);
  endtask

  // Report the worst take wait and latency over carriers first to last
  task automatic report(input int first, input int last, input string name, input int bound);
    longint worst_wait;
    longint worst_latency;
    int wait_carrier;
    int latency_carrier;
    worst_wait = -1;
    worst_latency = -1;
    for (int c = first; c <= last; c++) begin
      if (taken[c] - offered[c] > worst_wait) begin
        worst_wait = taken[c] - offered[c];
        wait_carrier = c;
      end
      if (left[c] - taken[c] > worst_latency) begin
        worst_latency = left[c] - taken[c];
        latency_carrier = c;
      end
    end
    $display("latency_tb: %s carriers %0d to %0d: worst take wait %0d (carrier %0d), worst take to leave %0d (carrier %0d)",
             name, first, last, worst_wait, wait_carrier, worst_latency, latency_carrier);
    if (worst_wait > bound || worst_latency > bound) begin
      $display("latency_tb: FAIL %s: over %0d cycles", name, bound);
      failures++;
    end
  endtask

  initial begin
    for (int c = 0; c < TOTAL; c++) begin
      carrier_first[c] = 1'b0;
      carrier_index[c] = c % CARRIERS;
    end

    // Put three carriers of one far group ahead of each in_first carrier, so that they miss and wait
    if ($test$plusargs("same_group")) begin
      foreach (carrier_index[c]) begin
        if (c inside {597, 1397, 2197, 2797}) begin
          carrier_index[c] = 3000;
          carrier_index[c + 1] = 3002;
          carrier_index[c + 2] = 3004;
        end
      end
    end
    carrier_first[0] = 1'b1;
    carrier_first[600] = 1'b1;
    carrier_first[1400] = 1'b1;
    carrier_first[1401] = 1'b1;
    carrier_first[2200] = 1'b1;
    carrier_first[2800] = 1'b1;

    // Release both resets and wait for the core
    repeat (12) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    wait (in_ready);
    $display("latency_tb: cycle %0d core ready", cycle);
    @(posedge clk);
    streaming <= 1'b1;

    // Single re-initialisation at carrier 600
    wait_taken(300);
    commit_reinit(16'h8000, 16'd9, "B");

    // Two in_first carriers in a row, the second with a set that lands during the first's INIT
    wait_taken(1000);
    commit_reinit(16'h8400, 16'd10, "C");
    wait_taken(1400);
    commit_reinit(16'h8800, 16'd12, "D");

    // A set landing during the re-initialisation at 2200 waits for carrier 2800
    wait_taken(1800);
    commit_reinit(16'h8C00, 16'd11, "E");
    wait_taken(2200);
    commit_reinit(16'h9000, 16'd13, "F");

    while (out_count < TOTAL) @(posedge clk);
    repeat (10) @(posedge clk);
    report(1, 599, "steady", ONE_BOUND);
    report(580, 1000, "single re-initialisation at 600", ONE_BOUND);
    report(1380, 1800, "re-initialisations at 1400 and 1401", TWO_BOUND);
    report(2180, 2700, "re-initialisation at 2200, set landing during it", ONE_BOUND);
    report(2780, TOTAL - 1, "re-initialisation at 2800", ONE_BOUND);
    for (int c = 0; c < TOTAL; c++)
      if (taken[c] - offered[c] > 5 || left[c] - taken[c] > 120)
        $display("latency_tb: carrier %0d first %0d offered %0d taken %0d left %0d wait %0d latency %0d",
                 c, carrier_first[c], offered[c], taken[c], left[c], taken[c] - offered[c], left[c] - taken[c]);
    if (failures == 0)
      $display("latency_tb: PASS");
    else
      $display("latency_tb: FAIL, %0d checks", failures);
    $finish;
  end

  initial begin
    #(12.304 * 200000);
    $display("latency_tb: FAIL timeout, %0d carriers taken, %0d left", next_carrier, out_count);
    $finish;
  end

  // Count INIT passes
  always @(posedge clk)
    if (dut.u_sequencer.op_valid && dut.u_sequencer.op_init && dut.u_sequencer.op_address == 9'd0)
      $display("latency_tb: cycle %0d INIT pass starts, INIT_DIAG %h, carriers taken %0d", cycle,
               dut.cfg_init_diag, next_carrier);

endmodule
