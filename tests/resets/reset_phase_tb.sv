// Core reset timing over the phase of ring_clk (sequencer page, Resets)
//
// After its reset the core asks for its set across the clock crossing, so
// every edge from "the set is taken" on follows the phase of ring_clk at the
// release of rst_n. This bench releases rst_n at many points of the ring_clk
// period and gives, for each event of the table "Core reset, in rising edges of
// clk", the range of edges seen, counted as in tests/resets/reset_edges_tb.sv:
//   set taken, set applied: the edge at which the core side's flag is seen
//   initial words: the edges at which the RAM samples its write strobe
//   in_ready: the edge whose flop output rises
// It fails when an edge falls outside the range that the table gives, when the
// first set taken is not the one expected, or when the core does not write
// every group once.
//
// Runs:
//   quiet   rst_n low for 8 cycles of clk, nothing committed, released at
//           PHASES points one cycle of clk apart (with a ring period of 50 ns
//           and a clk period of 12.304 ns these points cover the ring period
//           in steps of under 1 ns)
//   commit  COMMAND written while rst_n is low, its data word landing
//           lead_min + i * lead_step, or up to one cycle of clk more, before
//           the release, i < PHASES, with
//           lead_min 25 ns (half a cycle of ring_clk) and lead_step 2 ns
//           unless +lead_min=NS and +lead_step=NS say otherwise
//
// Seen failing: with +lead_min=0 +lead_step=0.8 the data word lands 3 to 25 ns
// before the release, where the table's committed row does not apply, and
// the bench reports the set taken on edges 12 and 35 to 36 and in_ready on
// edges 500 and 523 to 524 as FAIL.
`timescale 1ns/1ps
module reset_phase_tb;
  import ccic_pkg::*;

  localparam logic [6:0] NODE = 7'h2C;
  localparam int PHASES = 64;
  real lead_min_ns = 25.0;
  real lead_step_ns = 2.0;

  // Ranges of the table, in rising edges of clk after rst_n rises
  localparam int TAKEN_QUIET_MIN = 16, TAKEN_QUIET_MAX = 20;
  localparam int APPLIED_QUIET_MIN = 33, APPLIED_QUIET_MAX = 37;
  localparam int INIT_FIRST_QUIET_MIN = 37, INIT_FIRST_QUIET_MAX = 41;
  localparam int INIT_LAST_QUIET_MIN = 505, INIT_LAST_QUIET_MAX = 509;
  localparam int READY_QUIET_MIN = 504, READY_QUIET_MAX = 508;
  localparam int TAKEN_COMMIT_MIN = 28, TAKEN_COMMIT_MAX = 34;
  localparam int READY_COMMIT_MIN = 516, READY_COMMIT_MAX = 522;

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
  int          init_first;
  int          init_last;
  int          init_count;
  logic [4:0]  applied_shift;
  realtime     landed_at;
  realtime     released_at;
  event        command_data_set;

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
      if (dut.u_state_bank.ram_write) begin
        if (init_first < 0)
          init_first <= edges + 1;
        init_last <= edges + 1;
        init_count <= init_count + 1;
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

  // Write one register and leave the gap after the frame; the data word
  // lands on the next rising edge of ring_clk
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_word(1'b1, {1'b1, NODE, address});
    ring_word(1'b1, data);
    landed_at = $realtime + 25.0;
    if (address == 8'h01)
      -> command_data_set;
    ring_word(1'b0, '0);
  endtask

  task automatic commit_shift(input logic [4:0] shift);
    ring_write(8'h05, 16'(shift));
    ring_write(8'h01, 16'h0001);
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    released_at = $realtime;
    edges = 0;
    taken_edge = -1;
    applied_edge = -1;
    ready_edge = -1;
    init_first = -1;
    init_last = -1;
    init_count = 0;
  endtask

  task automatic core_reset_low();
    @(negedge clk);
    rst_n = 1'b0;
    edges = -1;
  endtask

  task automatic check(input string what, input int value, input int low, input int high);
    if (value < low || value > high) begin
      $display("reset_phase_tb: FAIL %s on edge %0d, outside %0d to %0d", what, value, low, high);
      failures++;
    end
  endtask

  // Range of each event over a run
  int lo [5];
  int hi [5];

  task automatic range_clear();
    for (int e = 0; e < 5; e++) begin
      lo[e] = 1 << 30;
      hi[e] = -1;
    end
  endtask

  task automatic range_add(input int e, input int value);
    if (value < lo[e]) lo[e] = value;
    if (value > hi[e]) hi[e] = value;
  endtask

  // Wait for the core to come up, then record and check one release
  task automatic measure(input string what, input logic [4:0] shift, input bit committed);
    real phase;
    repeat (1200) @(posedge clk);
    // phase of the release after the last rising edge of ring_clk before it
    phase = released_at - 50.0 * $floor((released_at - 25.0) / 50.0) - 25.0;
    $display("reset_phase_tb: %s, release %.3f ns after a ring_clk rise: taken %0d, applied %0d, words %0d to %0d (%0d), in_ready %0d",
             what, phase, taken_edge, applied_edge, init_first, init_last, init_count, ready_edge);
    if (applied_shift != shift) begin
      $display("reset_phase_tb: FAIL %s: first set OUT_SHIFT %0d, expected %0d", what, applied_shift, shift);
      failures++;
    end
    if (init_count != GROUPS) begin
      $display("reset_phase_tb: FAIL %s: %0d initial words, expected %0d", what, init_count, GROUPS);
      failures++;
    end
    range_add(0, taken_edge);
    range_add(1, applied_edge);
    range_add(2, init_first);
    range_add(3, init_last);
    range_add(4, ready_edge);
    if (committed) begin
      check({what, ": set taken"}, taken_edge, TAKEN_COMMIT_MIN, TAKEN_COMMIT_MAX);
      check({what, ": in_ready"}, ready_edge, READY_COMMIT_MIN, READY_COMMIT_MAX);
    end else begin
      check({what, ": set taken"}, taken_edge, TAKEN_QUIET_MIN, TAKEN_QUIET_MAX);
      check({what, ": set applied"}, applied_edge, APPLIED_QUIET_MIN, APPLIED_QUIET_MAX);
      check({what, ": first initial word"}, init_first, INIT_FIRST_QUIET_MIN, INIT_FIRST_QUIET_MAX);
      check({what, ": last initial word"}, init_last, INIT_LAST_QUIET_MIN, INIT_LAST_QUIET_MAX);
      check({what, ": in_ready"}, ready_edge, READY_QUIET_MIN, READY_QUIET_MAX);
    end
  endtask

  task automatic report(input string run);
    $display("reset_phase_tb: %s: set taken %0d to %0d, applied %0d to %0d, first word %0d to %0d, last word %0d to %0d, in_ready %0d to %0d",
             run, lo[0], hi[0], lo[1], hi[1], lo[2], hi[2], lo[3], hi[3], lo[4], hi[4]);
  endtask

  initial begin
    void'($value$plusargs("lead_min=%f", lead_min_ns));
    void'($value$plusargs("lead_step=%f", lead_step_ns));
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) ring_word(1'b0, '0);
    release_core();
    repeat (1200) @(posedge clk);
    commit_shift(5'd9);
    repeat (40) @(negedge ring_clk);

    // Nothing committed: rst_n low for 8 cycles of clk, released one cycle
    // of clk later in each step
    range_clear();
    for (int k = 0; k < PHASES; k++) begin
      @(negedge ring_clk);
      repeat (k) @(negedge clk);
      core_reset_low();
      repeat (8) @(negedge clk);
      release_core();
      measure($sformatf("quiet %0d", k), 5'd9, 1'b0);
    end
    report("quiet");

    // A set committed while rst_n is low, its data word lead_min or more
    // before the release
    range_clear();
    for (int k = 0; k < PHASES; k++) begin
      realtime lead;
      core_reset_low();
      repeat (4) @(negedge ring_clk);
      fork
        commit_shift(5'(10 + k % 8));
        begin
          // the data word lands 25 ns after it is set; release on the first
          // falling edge of clk after the lead
          @(command_data_set);
          #(25.0 + lead_min_ns + lead_step_ns * k);
          release_core();
        end
      join
      lead = released_at - landed_at;
      measure($sformatf("commit %0d, lead %.1f ns", k, lead), 5'(10 + k % 8), 1'b1);
      if (lead < lead_min_ns) begin
        $display("reset_phase_tb: FAIL commit %0d: lead %.1f ns, below %.1f ns", k, lead, lead_min_ns);
        failures++;
      end
    end
    report("commit");

    if (failures == 0)
      $display("reset_phase_tb: PASS");
    else
      $display("reset_phase_tb: FAIL, %0d checks", failures);
    $finish;
  end

endmodule
