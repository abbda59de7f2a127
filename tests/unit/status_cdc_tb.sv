// Status crossing unit test
`timescale 1ns/1ps
module status_cdc_tb;
  import ccic_pkg::*;

  localparam int LIMIT_RING = 16;
  localparam int RING_RESET_LIMIT = 20;
  localparam realtime RING_PERIOD = 50.0;

  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    ring_rst_n = 1'b0;
  logic    core_port_rst_n;
  logic    core_rst_n;
  logic    ring_port_rst_n;
  logic    ring_logic_rst_n;
  logic    core_up;
  status_t core_status;
  status_t ring_status;
  int      failures = 0;
  int      checks = 0;
  int      ticks = 0;
  bit      ring_exempt = 1'b1;
  realtime ring_exempt_until = 0;
  status_t fall_history [$];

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

  // The core reset pin as the ring sees it, as in the block
  ccic_sync u_core_reset_seen (
    .clk     (ring_clk),
    .async_in(rst_n),
    .sync_out(core_up)
  );

  ccic_status_cdc dut (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .core_status(core_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_logic_rst_n),
    .core_up    (core_up),
    .ring_status(ring_status)
  );

  // A second crossing whose view of the core reset the test drives itself, to time the
  // ring side's settle cycles against a core side that keeps sending
  logic    forced_up = 1'b1;
  status_t settle_status;

  ccic_status_cdc settle_dut (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .core_status(core_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_logic_rst_n),
    .core_up    (forced_up),
    .ring_status(settle_status)
  );

  // Model the core's figures: cleared by the core reset, changing every 37 cycles
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_status <= '0;
      ticks <= 0;
    end else begin
      ticks <= ticks + 1;
      if (ticks % 37 == 36) begin
        core_status.errors <= core_status.errors + 16'd1;
        core_status.clamps <= core_status.clamps + 16'd3;
        core_status.uclamps <= core_status.uclamps + 16'd5;
        core_status.error_seen <= 1'b1;
      end
      if (ticks == 20) begin
        core_status.ready <= 1'b1;
      end
    end
  end

  // Keep the core's figures of the last LIMIT_RING ring cycles, with their times
  status_t history [$];
  realtime history_time [$];

  always @(posedge clk) begin
    #0.1;
    history.push_back(core_status);
    history_time.push_back($realtime);
    while (history_time.size() > 2 && history_time[1] < $realtime - LIMIT_RING * RING_PERIOD) begin
      void'(history.pop_front());
      void'(history_time.pop_front());
    end
  end

  // Every ring-side figure must be one that the core held within the limit
  always @(posedge ring_clk) begin
    #0.2;
    if (ring_exempt || $realtime < ring_exempt_until) begin
      if (!ring_exempt && !(ring_status inside {history}) && !(ring_status inside {fall_history})
          && ring_status != '0) begin
        $display("status_cdc_tb: FAIL at %0t after a ring reset: %h is neither recent nor the figures at its fall",
                 $realtime, ring_status);
        failures++;
      end
    end else begin
      checks++;
      if (!(ring_status inside {history})) begin
        $display("status_cdc_tb: FAIL at %0t: ring shows %h, not a core figure of the last %0d ring cycles",
                 $realtime, ring_status, LIMIT_RING);
        failures++;
      end
    end
  end

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (10) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_exempt = 1'b0;

    $display("status_cdc_tb: figures follow the core");
    repeat (400) @(posedge ring_clk);

    $display("status_cdc_tb: no snapshot is taken in the three ring cycles after the core is seen up");
    for (int offset = 0; offset < 24; offset++) begin
      repeat (20 + offset % 8) @(negedge ring_clk);
      repeat (offset / 8) @(posedge clk);
      @(negedge ring_clk);
      forced_up = 1'b0;
      repeat (2) @(negedge ring_clk);
      forced_up = 1'b1;
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge ring_clk);
        #1;
        if (settle_status != '0) begin
          $display("status_cdc_tb: FAIL offset %0d: snapshot %h taken on ring edge %0d after the core is seen up",
                   offset, settle_status, edge_count);
          failures++;
        end
      end
    end
    repeat (20) @(posedge ring_clk);
    #1;
    if (settle_status != ring_status) begin
      $display("status_cdc_tb: FAIL the second crossing shows %h, the first %h", settle_status, ring_status);
      failures++;
    end

    $display("status_cdc_tb: a long core reset shows the reset figures");
    core_reset(2800);
    repeat (100) @(posedge ring_clk);
    if (ring_status != core_status) begin
      $display("status_cdc_tb: FAIL ring shows %h after the reset, core %h", ring_status, core_status);
      failures++;
    end

    $display("status_cdc_tb: core resets of minimum length in each cycle of a handshake");
    for (int offset = 0; offset < 48; offset++) begin
      repeat (30) @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      core_reset(8);
    end
    repeat (60) @(posedge ring_clk);

    $display("status_cdc_tb: ring resets in each cycle of a handshake");
    for (int offset = 0; offset < 12; offset++) begin
      repeat (30) @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      #1;
      fall_history = history;
      ring_exempt = 1'b1;
      ring_rst_n = 1'b0;
      repeat (8) @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      ring_exempt = 1'b0;
      ring_exempt_until = $realtime + RING_RESET_LIMIT * RING_PERIOD;
    end
    repeat (60) @(posedge ring_clk);

    if (checks < 1000) begin
      $display("status_cdc_tb: FAIL, only %0d checks ran", checks);
      failures++;
    end
    if (failures == 0) begin
      $display("status_cdc_tb: PASS, %0d ring cycles checked", checks);
    end else begin
      $display("status_cdc_tb: FAIL, %0d checks", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("status_cdc_tb: FAIL, watchdog");
    $finish;
  end

endmodule
