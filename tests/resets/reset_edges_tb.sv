// Core reset timing
`timescale 1ns/1ps
module reset_edges_tb;
  import ccic_pkg::*;

  localparam logic [6:0] NODE = 7'h2C;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        in_ready;
  logic        out_valid;
  logic [27:0] out_carrier;
  logic [15:0] out_weight;
  logic [12:0] out_index;
  logic        out_first;
  logic [7:0]  scan_out;
  int          edges = -1;
  int          failures = 0;
  int          taken_edge;
  int          applied_edge;
  int          ready_edge;
  logic [4:0]  applied_shift;

  always #6.152 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  ccic dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_branch    ('0),
    .in_estimate  ('0),
    .in_index     ('0),
    .in_first     (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_carrier  (out_carrier),
    .out_weight   (out_weight),
    .out_index    (out_index),
    .out_first    (out_first),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Count rising edges of clk from the rise of rst_n
  always @(posedge clk) begin
    if (edges >= 0) begin
      edges <= edges + 1;
      if (dut.u_config_cdc.set_valid && taken_edge < 0)
        taken_edge <= edges + 1;
      if (dut.u_core_config.active_valid && applied_edge < 0) begin
        applied_edge <= edges + 1;
        applied_shift <= dut.u_core_config.cfg_out_shift;
      end
      if (in_ready && ready_edge < 0)
        ready_edge <= edges;
    end
  end

  task automatic ring_word(input bit valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  // Write one register and leave the gap after the frame
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_word(1'b1, {1'b1, NODE, address});
    ring_word(1'b1, data);
    ring_word(1'b0, '0);
  endtask

  task automatic commit_shift(input logic [4:0] shift);
    ring_write(8'h05, 16'(shift));
    ring_write(8'h01, 16'h0001);
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    taken_edge = -1;
    applied_edge = -1;
    ready_edge = -1;
  endtask

  task automatic wait_ready(input string what, input logic [4:0] shift);
    repeat (1200) @(posedge clk);
    $display("reset_edges_tb: %s: set taken on edge %0d, applied on edge %0d (OUT_SHIFT %0d), in_ready on edge %0d",
             what, taken_edge, applied_edge, applied_shift, ready_edge);
    if (ready_edge < 0 || applied_shift != shift) begin
      $display("reset_edges_tb: FAIL %s: first set OUT_SHIFT %0d, expected %0d", what, applied_shift, shift);
      failures++;
    end
  endtask

  task automatic core_reset_low();
    @(negedge clk);
    rst_n = 1'b0;
    edges = -1;
  endtask

  initial begin
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) ring_word(1'b0, '0);
    release_core();
    wait_ready("power-up, the core asks", 5'd11);

    $display("reset_edges_tb: the core asks after a reset of minimum length");
    commit_shift(5'd9);
    repeat (40) @(negedge ring_clk);
    core_reset_low();
    repeat (8) @(negedge clk);
    release_core();
    wait_ready("set committed before the reset", 5'd9);

    $display("reset_edges_tb: a set committed during the reset");
    for (int lead = 0; lead <= 8; lead += 2) begin
      core_reset_low();
      repeat (4) @(negedge ring_clk);
      commit_shift(5'(lead + 1));
      repeat (lead) @(negedge ring_clk);
      release_core();
      wait_ready($sformatf("commit's data word %0d.5 ring cycles before rst_n rises", lead), 5'(lead + 1));
    end

    $display("reset_edges_tb: a set committed just before the fall, and another during the reset");
    commit_shift(5'd7);
    core_reset_low();
    repeat (4) @(negedge ring_clk);
    commit_shift(5'd8);
    repeat (10) @(negedge ring_clk);
    release_core();
    wait_ready("two commits", 5'd8);

    if (failures == 0)
      $display("reset_edges_tb: PASS");
    else
      $display("reset_edges_tb: FAIL, %0d checks", failures);
    $finish;
  end

endmodule
