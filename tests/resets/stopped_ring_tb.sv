// Status after a core reset with ring_clk stopped
`timescale 1ns/1ps
module stopped_ring_tb;
  import ccic_pkg::*;

  // Group 0 of limits_zero_x first clamps a diagonal on its 70th carrier
  localparam int PAIRS = 72;
  localparam int ERROR_CARRIERS = 3;
  localparam int LAST_HEADER = 15;

  // The core sends its first snapshot about 35 cycles after rst_n rises and then waits for the
  // ring side, so any restart after that sees the same edges. +restart=NS restarts sooner.
  realtime RESTART_DELAY = 1000.0;
  localparam logic [15:0] READ_FILLER = 16'hA5A5;
  localparam logic [7:0] STATUS_REGISTERS [4] = '{REG_STATUS, REG_ERRORS, REG_CLAMPS, REG_UCLAMPS};
  localparam string STATUS_NAMES [4] = '{"STATUS", "ERRORS", "CLAMPS", "UCLAMPS"};

  // Handshake states of the ring side as {first stage, request_synced, acknowledge}
  localparam logic [2:0] HANDSHAKE_STATES [6] = '{3'b100, 3'b110, 3'b111, 3'b011, 3'b001, 3'b000};

  // A read whose header arrives on this edge after the restart, or later, returns the reset
  // figures. The worst case is the ring side frozen just after a take. The old request must then
  // fall and the acknowledge follow before the new request crosses, so the take comes on the
  // sixth edge, and a read samples ring_status on the edge after its header's.
  // +fresh=N gives the edge for a restart sooner than the first snapshot.
  int FRESH_EDGE = 5;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [95:0]  in_branch = '0;
  logic [95:0]  in_estimate = '0;
  logic [12:0]  in_index = '0;
  logic         in_first = 1'b0;
  logic         out_valid;
  logic [27:0]  out_carrier;
  logic [15:0]  out_weight;
  logic [12:0]  out_index;
  logic         out_first;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_out;
  bit           ring_running = 1'b1;
  int           ring_cycle = 0;
  bit           log_out_valid [256];
  logic [15:0]  log_out_data [256];
  int           offered = 0;
  int           delivered = 0;
  int           failures = 0;
  int           reads = 0;
  int           worst_stale = 0;
  int           worst_change = 0;
  logic [15:0]  old_figures [4];

  always #6.152 clk = ~clk;

  // Stop ring_clk low and restart it with a rising edge
  always #25 begin
    if (ring_running || ring_clk)
      ring_clk = ~ring_clk;
  end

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
    .out_ready     (1'b1),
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

  task automatic fail(input string message);
    $display("stopped_ring_tb: FAIL %s", message);
    failures++;
  endtask

  // Log the word that the next node samples on each edge
  always @(posedge ring_clk) begin
    ring_cycle++;
    log_out_valid[ring_cycle & 255] = ring_out_valid;
    log_out_data[ring_cycle & 255] = ring_out_data;
  end

  always @(posedge clk) begin
    if (out_valid)
      delivered++;
  end

  // Ring access
  task automatic ring_word(input logic valid, input logic [15:0] data, output int cycle);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    cycle = ring_cycle + 1;
  endtask

  task automatic ring_idle(input int cycles);
    int cycle;
    repeat (cycles) ring_word(1'b0, 16'd0, cycle);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int cycle;
    ring_word(1'b1, {1'b1, NODE_ADDRESS, address}, cycle);
    ring_word(1'b1, data, cycle);
    ring_word(1'b0, 16'd0, cycle);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    int cycle;
    int unused;
    header = {1'b0, NODE_ADDRESS, address};
    ring_word(1'b1, header, cycle);
    ring_word(1'b1, READ_FILLER, unused);
    ring_word(1'b0, 16'd0, unused);
    while (ring_cycle < cycle + 3) @(negedge ring_clk);
    if (!log_out_valid[(cycle + 2) & 255] || log_out_data[(cycle + 2) & 255] !== header)
      fail($sformatf("read of register %h: the header did not leave two cycles later", address));
    if (!log_out_valid[(cycle + 3) & 255])
      fail($sformatf("read of register %h: no data word two cycles after the data word", address));
    value = log_out_data[(cycle + 3) & 255];
  endtask

  // Carriers from two cases, one group each, so that the state of each group follows its case
  logic [207:0] zero_x_rows [960];
  logic [207:0] factor_rows [960];
  logic [207:0] clamp_rows [$];
  logic [207:0] uclamp_rows [$];

  function automatic int group_of(input logic [12:0] index);
    return 2 * (int'(index) / 24) + int'(index) % 2;
  endfunction

  task automatic pick_rows();
    $readmemh("tests/cases/limits_zero_x/in.hex", zero_x_rows);
    $readmemh("tests/cases/limits_factor_range/in.hex", factor_rows);
    foreach (zero_x_rows[r])
      if (group_of(zero_x_rows[r][204:192]) == 0 && clamp_rows.size() < PAIRS)
        clamp_rows.push_back(zero_x_rows[r]);
    foreach (factor_rows[r])
      if (group_of(factor_rows[r][204:192]) == 1 && uclamp_rows.size() < PAIRS)
        uclamp_rows.push_back(factor_rows[r]);
    if (clamp_rows.size() != PAIRS || uclamp_rows.size() != PAIRS)
      $fatal(1, "stopped_ring_tb: the case files give %0d and %0d rows, expected %0d",
             clamp_rows.size(), uclamp_rows.size(), PAIRS);
  endtask

  // Offer one carrier and wait for its transfer
  task automatic offer(input logic [207:0] row);
    @(negedge clk);
    in_valid = 1'b1;
    in_branch = row[95:0];
    in_estimate = row[191:96];
    in_index = row[204:192];
    in_first = row[205];
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    offered++;
  endtask

  // Alternate the two groups, then add input errors
  task automatic send_carriers();
    for (int p = 0; p < PAIRS; p++) begin
      offer(clamp_rows[p]);
      offer(uclamp_rows[p]);
    end
    repeat (ERROR_CARRIERS) offer({2'b00, 13'h1FFF, 192'd0});
    @(negedge clk);
    in_valid = 1'b0;
    while (delivered < offered) @(negedge clk);
  endtask

  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    while (!in_ready && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!in_ready)
      $fatal(1, "stopped_ring_tb: in_ready still low 20000 cycles after %s", what);
  endtask

  function automatic logic [2:0] handshake_state();
    return {dut.u_status_cdc.u_request_sync.first_stage, dut.u_status_cdc.request_synced,
            dut.u_status_cdc.acknowledge};
  endfunction

  // Place read frames after the restart, with headers on edges first_header, first_header + 3
  // and on
  function automatic logic [16:0] restart_word(input int first_header, input int rotation, input int edge_number);
    int frame;
    if (edge_number < first_header || edge_number > LAST_HEADER + 1)
      return '0;
    frame = (edge_number - first_header) / 3;
    case ((edge_number - first_header) % 3)
      0: if (edge_number <= LAST_HEADER)
           return {1'b1, 1'b0, NODE_ADDRESS, STATUS_REGISTERS[(frame + rotation) % 4]};
      1: return {1'b1, READ_FILLER};
      default: ;
    endcase
    return '0;
  endfunction

  // Reset the core with ring_clk stopped and read the status at the restart
  task automatic stopped_reset(input logic [2:0] state, input int first_header, input int rotation,
                               output int last_stale, output int change_edge);
    logic [15:0] value;
    status_t frozen;
    int base;
    int header_edge;
    int waited;
    string detail;

    // Make every status figure nonzero
    send_carriers();
    ring_idle(20);
    foreach (STATUS_REGISTERS[r])
      ring_read(STATUS_REGISTERS[r], old_figures[r]);
    if (old_figures[0] != 16'h0003 || old_figures[1] != 16'(ERROR_CARRIERS) || old_figures[2] == 16'd0 || old_figures[3] == 16'd0)
      fail($sformatf("figures before the reset: STATUS %h ERRORS %h CLAMPS %h UCLAMPS %h",
                     old_figures[0], old_figures[1], old_figures[2], old_figures[3]));

    // Stop ring_clk in the chosen handshake state
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (handshake_state() != state && waited < 16);
    if (handshake_state() != state)
      fail($sformatf("handshake state %b not reached in 16 ring cycles", state));
    ring_running = 1'b0;
    frozen = dut.ring_status;

    // Pulse rst_n for its minimum length
    #100;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    #(RESTART_DELAY);

    // Restart with the reads
    {ring_in_valid, ring_in_data} = restart_word(first_header, rotation, 1);
    base = ring_cycle;
    change_edge = -1;
    ring_running = 1'b1;
    for (int e = 1; e <= LAST_HEADER + 3; e++) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_data} = restart_word(first_header, rotation, e + 1);
      if (dut.ring_status != frozen && change_edge < 0)
        change_edge = e;
    end

    // Sort each read into old figures, reset figures or neither
    last_stale = 0;
    detail = "";
    for (int frame = 0; first_header + 3 * frame <= LAST_HEADER; frame++) begin
      int r;
      header_edge = first_header + 3 * frame;
      r = (frame + rotation) % 4;
      reads++;
      if (!log_out_valid[(base + header_edge + 2) & 255] ||
          log_out_data[(base + header_edge + 2) & 255] !== {1'b0, NODE_ADDRESS, STATUS_REGISTERS[r]}) begin
        fail($sformatf("state %b: read of %s on edge %0d: the header did not leave", state, STATUS_NAMES[r],
                       header_edge));
        continue;
      end
      if (!log_out_valid[(base + header_edge + 3) & 255]) begin
        fail($sformatf("state %b: read of %s on edge %0d: no data word", state, STATUS_NAMES[r], header_edge));
        continue;
      end
      value = log_out_data[(base + header_edge + 3) & 255];
      if (value == old_figures[r]) begin
        last_stale = header_edge;
        detail = {detail, $sformatf(" %0d:%s=old", header_edge, STATUS_NAMES[r])};
        if (header_edge >= FRESH_EDGE)
          fail($sformatf("state %b: read of %s with its header on edge %0d after the restart returns %h from before the reset",
                         state, STATUS_NAMES[r], header_edge, value));
      end else if (value == 16'd0) begin
        detail = {detail, $sformatf(" %0d:%s=reset", header_edge, STATUS_NAMES[r])};
      end else begin
        fail($sformatf("state %b: read of %s on edge %0d returns %h, neither %h from before the reset nor 0",
                       state, STATUS_NAMES[r], header_edge, value, old_figures[r]));
      end
    end
    $display("  state %b, headers from edge %0d, rotation %0d, ring_status changes on edge %0d:%s",
             state, first_header, rotation, change_edge, detail);

    // Let the core take its set and initialise
    ring_idle(2);
    wait_ready("the restart");
  endtask

  initial begin
    int last_stale;
    int change_edge;
    int last_stale_in_state;
    int earliest_change;
    int latest_change;

    void'($value$plusargs("restart=%f", RESTART_DELAY));
    void'($value$plusargs("fresh=%d", FRESH_EDGE));
    $display("stopped_ring_tb: restarts %.0f ns after rst_n rises, reset figures expected from a header on edge %0d",
             RESTART_DELAY, FRESH_EDGE);
    pick_rows();

    // Commit the lambda of limits_zero_x, which its clamps need
    $display("stopped_ring_tb: power-up with LAMBDA 0x6100 committed during the core reset");
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(8);
    ring_write(REG_LAMBDA, 16'h6100);
    ring_write(REG_COMMAND, 16'h0001);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("power-up");

    // Sweep the stop state, the first header edge and the register order
    foreach (HANDSHAKE_STATES[s]) begin
      $display("stopped_ring_tb: ring_clk stopped in handshake state %b (first stage, request_synced, acknowledge)",
               HANDSHAKE_STATES[s]);
      last_stale_in_state = 0;
      earliest_change = 1000;
      latest_change = 0;
      for (int first_header = 1; first_header <= 3; first_header++) begin
        for (int rotation = 0; rotation < 4; rotation++) begin
          stopped_reset(HANDSHAKE_STATES[s], first_header, rotation, last_stale, change_edge);
          if (change_edge < 0)
            fail($sformatf("state %b: ring_status unchanged %0d edges after the restart", HANDSHAKE_STATES[s],
                           LAST_HEADER + 3));
          last_stale_in_state = last_stale > last_stale_in_state ? last_stale : last_stale_in_state;
          earliest_change = change_edge < earliest_change ? change_edge : earliest_change;
          latest_change = change_edge > latest_change ? change_edge : latest_change;
        end
      end
      $display("stopped_ring_tb: state %b: ring_status changes on edge %0d to %0d after the restart, last old read on edge %0d (old STATUS %h ERRORS %h CLAMPS %h UCLAMPS %h)",
               HANDSHAKE_STATES[s], earliest_change, latest_change, last_stale_in_state, old_figures[0],
               old_figures[1], old_figures[2], old_figures[3]);
      worst_stale = last_stale_in_state > worst_stale ? last_stale_in_state : worst_stale;
      worst_change = latest_change > worst_change ? latest_change : worst_change;
    end

    // The sweep must reach the bound, so that a change either way shows
    $display("stopped_ring_tb: %0d reads, figures from before the reset up to a header on edge %0d, ring_status changes by edge %0d",
             reads, worst_stale, worst_change);
    if (worst_stale != FRESH_EDGE - 1)
      fail($sformatf("last read of old figures on edge %0d, expected %0d", worst_stale, FRESH_EDGE - 1));

    if (failures == 0)
      $display("stopped_ring_tb: PASS");
    else
      $display("stopped_ring_tb: FAIL, %0d checks", failures);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("stopped_ring_tb: FAIL timeout");
    $finish;
  end

endmodule
