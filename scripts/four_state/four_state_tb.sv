// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 12.304;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int EFFECT_EDGE = 3;
  localparam int RUN_CYCLES = 1500;
  localparam int PROGRESS_CYCLES = 250;
  localparam int GROUPS = 469;
  localparam int MAX_REPORTED = 10;

  // Both resets are held for the ring's minimum plus twelve ring cycles,
  // which is far beyond eight cycles of clk.
  localparam real RESET_NS = 20 * RING_PERIOD_NS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [95:0]  in_branch = '0;
  logic [95:0]  in_estimate = '0;
  logic [12:0]  in_index = '0;
  logic         in_first = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [27:0]  out_carrier;
  logic [15:0]  out_weight;
  logic [12:0]  out_index;
  logic         out_first;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int misses = 0;
  int reported = 0;

  function automatic void miss(input string message);
    misses++;
    if (reported < MAX_REPORTED) begin
      $display("four_state: MISS at %0.3f ns: %s", $realtime, message);
      reported++;
    end
  endfunction

  // Run the clocks unless told not to
  bit clocks_on = 1'b1;

  initial begin
    if ($test$plusargs("no_clocks")) begin
      clocks_on = 1'b0;
      $display("four_state: clocks held low (+no_clocks)");
    end
  end

  always #(CLK_PERIOD_NS / 2) if (clocks_on) clk = ~clk;
  always #(RING_PERIOD_NS / 2) if (clocks_on) ring_clk = ~ring_clk;

  // Count edges from time zero, when both resets are already low
  int clk_edges = 0;
  int ring_edges = 0;
  int cycles_after_release = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit released = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (released) cycles_after_release++;
  end

  always @(posedge ring_clk) ring_edges++;

  // Arm the checks once the outputs have fallen
  // Both in_ready and out_valid fall on the third rising edge of clk after
  // rst_n falls, and ring_out_valid on the third of ring_clk (Interface,
  // Resets). Each check starts at the falling edge after that, once the
  // flops' unit delay has passed.
  always @(negedge clk) begin
    if (!core_armed && clk_edges == EFFECT_EDGE) begin
      core_armed = 1'b1;
      $display("four_state: core outputs checked from %0.3f ns (clk edge %0d): in_ready=%b out_valid=%b",
               $realtime, clk_edges, in_ready, out_valid);
      check_core();
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_armed && ring_edges == EFFECT_EDGE) begin
      ring_armed = 1'b1;
      $display("four_state: ring output checked from %0.3f ns (ring_clk edge %0d): ring_out_valid=%b",
               $realtime, ring_edges, ring_out_valid);
      check_ring();
    end
  end

  // Check every change of the control outputs
  function automatic void check_core();
    if ($isunknown(in_ready)) miss($sformatf("in_ready is %b", in_ready));
    if ($isunknown(out_valid)) miss($sformatf("out_valid is %b", out_valid));
    else if (out_valid) miss("out_valid high with no carrier offered");
  endfunction

  function automatic void check_ring();
    if ($isunknown(ring_out_valid)) miss($sformatf("ring_out_valid is %b", ring_out_valid));
    else if (ring_out_valid) miss("ring_out_valid high with no ring word sent");
  endfunction

  always @(in_ready, out_valid) if (core_armed) check_core();
  always @(ring_out_valid) if (ring_armed) check_ring();

  // Note the first rise of in_ready
  int ready_cycle = -1;

  always @(posedge in_ready) begin
    if (released && ready_cycle < 0) begin
      ready_cycle = cycles_after_release;
      $display("four_state: in_ready rose %0d cycles after rst_n rose", ready_cycle);
    end
  end

  // Reset, release and run
  initial begin
    $display("four_state: rst_n and ring_rst_n low for %0.0f ns", RESET_NS);
    #(RESET_NS);
    if (clk_edges < RESET_MIN_CYCLES) miss($sformatf("only %0d clk edges while rst_n was low", clk_edges));
    if (ring_edges < RESET_MIN_CYCLES) miss($sformatf("only %0d ring_clk edges while ring_rst_n was low", ring_edges));

    // Release both pins together, as at power-on. The ring node then leaves
    // reset a few ring cycles after the core has asked for its set.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("four_state: resets released at %0.3f ns after %0d clk and %0d ring_clk edges",
             $realtime, clk_edges, ring_edges);

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      #(CLK_PERIOD_NS);
      if (cycle % PROGRESS_CYCLES == 0)
        $display("four_state: cycle %0d, in_ready=%b out_valid=%b ring_out_valid=%b",
                 cycle, in_ready, out_valid, ring_out_valid);
    end

    // Check the end state
    if (!core_armed) miss("the core reset never took effect on the outputs");
    if (!ring_armed) miss("the ring reset never took effect on the output");
    if (ready_cycle < 0)
      miss($sformatf("in_ready did not rise within %0d cycles of rst_n rising", RUN_CYCLES));
    else if (ready_cycle < GROUPS)
      miss($sformatf("in_ready rose after %0d cycles, before %0d groups could be initialised",
                     ready_cycle, GROUPS));
    if (in_ready !== 1'b1) miss($sformatf("in_ready is %b at the end", in_ready));

    $display("four_state: %0d misses", misses);
    $finish;
  end

endmodule
