// Sequencer configuration unit test
`timescale 1ns/1ps
module sequencer_config_tb;
  import ccic_pkg::*;

  localparam int ITEMS = 2048;
  localparam int ISSUE_BOUND = 600;
  localparam int ENGINE_LATENCY = 30;
  localparam int BUSY_CYCLES = 24;
  localparam int LOAD_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;
  int          failures = 0;

  // Input stage side
  logic        head_valid;
  logic        head_first;
  logic        head_error;
  logic [8:0]  head_group;
  logic        next_valid;
  logic        next_error;
  logic [8:0]  next_group;
  logic        input_enable;
  logic        pop;

  // Engine and state bank side
  logic        issue_valid;
  logic [1:0]  issue_slot;
  logic [15:0] issue_slot_copies;
  logic        issue_error;
  logic [3:0]  slot_busy;
  logic [1:0]  store_slot;
  logic [2:0]  output_count;
  logic        comb_valid;
  logic        op_valid;
  logic        op_write;
  logic        op_init;
  logic [8:0]  op_address;
  logic [1:0]  op_slot;
  logic        load_valid;
  logic [1:0]  load_slot;

  // Configuration
  logic        set_valid = 1'b0;
  config_set_t set_data = '0;
  logic        apply;
  logic        active_valid;
  logic        pending_valid;
  logic        pending_ready;
  logic        pending_reinit;
  logic        ready;
  logic [14:0] cfg_lambda;
  logic [15:0] cfg_inv_lambda;
  logic [15:0] cfg_init_diag;
  logic [15:0] cfg_weight_min;
  logic [4:0]  cfg_out_shift;

  always #6.152 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  ccic_sequencer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_error       (head_error),
    .head_group       (head_group),
    .next_valid       (next_valid),
    .next_error       (next_error),
    .next_group       (next_group),
    .input_enable     (input_enable),
    .pop              (pop),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_slot_copies(issue_slot_copies),
    .issue_error      (issue_error),
    .slot_busy        (slot_busy),
    .store_slot       (store_slot),
    .output_count     (output_count),
    .comb_valid       (comb_valid),
    .op_valid         (op_valid),
    .op_write         (op_write),
    .op_init          (op_init),
    .op_address       (op_address),
    .op_slot          (op_slot),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .active_valid     (active_valid),
    .pending_valid    (pending_valid),
    .pending_ready    (pending_ready),
    .pending_reinit   (pending_reinit),
    .apply            (apply),
    .ready            (ready)
  );

  ccic_core_config u_core_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_valid     (set_valid),
    .set_data      (set_data),
    .apply         (apply),
    .active_valid  (active_valid),
    .pending_valid (pending_valid),
    .pending_ready (pending_ready),
    .pending_reinit(pending_reinit),
    .cfg_lambda    (cfg_lambda),
    .cfg_inv_lambda(cfg_inv_lambda),
    .cfg_init_diag (cfg_init_diag),
    .cfg_weight_min(cfg_weight_min),
    .cfg_out_shift (cfg_out_shift)
  );

  // Carriers offered by the test
  int          item_count = 0;
  logic [12:0] item_index [ITEMS];
  logic        item_first [ITEMS];
  longint      item_taken [ITEMS];
  longint      item_head [ITEMS];
  longint      item_issued [ITEMS];
  int          item_shift [ITEMS];
  int          item_diag [ITEMS];
  int          item_last_init [ITEMS];
  int          item_passes [ITEMS];
  int          item_applies [ITEMS];
  int          source [$];

  function automatic logic [8:0] group_of(logic [12:0] index);
    return 9'(2 * (index / 24) + (index % 2));
  endfunction

  function automatic logic error_of(logic [12:0] index);
    return index > 13'(MAX_INDEX);
  endfunction

  // Two-entry input queue, filled at full rate while enabled
  int fifo_id [2];
  int fifo_count = 0;
  int passes_at_head;
  int applies_at_head;

  assign head_valid = fifo_count != 0;
  assign head_first = head_valid && item_first[fifo_id[0]];
  assign head_error = head_valid && error_of(item_index[fifo_id[0]]);
  assign head_group = head_valid ? group_of(item_index[fifo_id[0]]) : 9'd0;
  assign next_valid = fifo_count == 2;
  assign next_error = next_valid && error_of(item_index[fifo_id[1]]);
  assign next_group = next_valid ? group_of(item_index[fifo_id[1]]) : 9'd0;

  // Count INIT passes and applies, and keep the diagonal of the last pass
  int init_passes = 0;
  int applies = 0;
  int last_init_diag = -1;
  int pass_diag = -1;
  logic pass_mixed = 1'b0;

  always @(posedge clk) begin
    if (op_valid && op_init) begin
      if (op_address == 9'd0) begin
        init_passes <= init_passes + 1;
        pass_diag = int'(cfg_init_diag);
      end else if (int'(cfg_init_diag) != pass_diag) begin
        pass_mixed <= 1'b1;
      end
      if (op_address == 9'(GROUPS - 1)) begin
        last_init_diag <= pass_diag;
      end
    end
    if (apply) begin
      applies <= applies + 1;
    end
  end

  // Step the queue and record each carrier at its pop
  always @(posedge clk) begin
    int count;
    int id;
    int ids [2];
    count = fifo_count;
    ids = fifo_id;
    if (pop) begin
      id = ids[0];
      item_issued[id] = cycle;
      item_shift[id] = int'(cfg_out_shift);
      item_diag[id] = int'(cfg_init_diag);
      item_last_init[id] = last_init_diag;
      item_passes[id] = init_passes - passes_at_head;
      item_applies[id] = applies - applies_at_head;
      ids[0] = ids[1];
      count--;
      if (count != 0) begin
        item_head[ids[0]] = cycle + 1;
        passes_at_head = init_passes;
        applies_at_head = applies;
      end
    end
    if (!rst_n) begin
      count = 0;
    end else if (input_enable && count < 2 && source.size() != 0) begin
      id = source.pop_front();
      ids[count] = id;
      item_taken[id] = cycle;
      if (count == 0) begin
        item_head[id] = cycle + 1;
        passes_at_head = init_passes;
        applies_at_head = applies;
      end
      count++;
    end
    fifo_id <= ids;
    fifo_count <= count;
  end

  // Stub the engine and the state bank
  int busy_count [4];
  logic [ENGINE_LATENCY - 1:0] result_pipe;
  logic [LOAD_LATENCY - 1:0] load_pipe;
  logic [1:0] load_slot_pipe [LOAD_LATENCY];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        busy_count[r] <= 0;
      end
      result_pipe <= '0;
      load_pipe <= '0;
      output_count <= 3'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (issue_valid && !issue_error && issue_slot == 2'(r)) begin
          busy_count[r] <= BUSY_CYCLES;
        end else if (busy_count[r] != 0) begin
          busy_count[r] <= busy_count[r] - 1;
        end
      end
      result_pipe <= {result_pipe[ENGINE_LATENCY - 2:0], issue_valid};
      load_pipe <= {load_pipe[LOAD_LATENCY - 2:0], op_valid & ~op_write};
      load_slot_pipe[0] <= op_slot;
      for (int s = 1; s < LOAD_LATENCY; s++) begin
        load_slot_pipe[s] <= load_slot_pipe[s - 1];
      end
      output_count <= comb_valid ? 3'd1 : 3'd0;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot_busy[r] = busy_count[r] != 0;
    end
  end

  assign comb_valid = result_pipe[ENGINE_LATENCY - 1];
  assign load_valid = load_pipe[LOAD_LATENCY - 1];
  assign load_slot = load_slot_pipe[LOAD_LATENCY - 1];

  // Offer carriers
  function automatic int offer(logic [12:0] index, logic first);
    int id;
    id = item_count;
    item_index[id] = index;
    item_first[id] = first;
    item_taken[id] = -1;
    item_issued[id] = -1;
    item_count++;
    source.push_back(id);
    return id;
  endfunction

  function automatic int offer_run(int first_index, int length, logic first);
    int id;
    id = offer(13'(first_index), first);
    for (int k = 1; k < length; k++) begin
      void'(offer(13'(first_index + k), 1'b0));
    end
    return id;
  endfunction

  // Land a set as the crossing would
  task automatic land(input logic reinit, input logic [15:0] init_diag, input logic [4:0] out_shift);
    @(posedge clk);
    set_valid <= 1'b1;
    set_data <= '{reinit: reinit, lambda: 15'h7EB8, init_diag: init_diag, weight_min: 16'd0,
                  out_shift: out_shift};
    @(posedge clk);
    set_valid <= 1'b0;
    $display("sequencer_config_tb: cycle %0d set landed, reinit %0d INIT_DIAG %h OUT_SHIFT %0d",
             cycle, reinit, init_diag, out_shift);
  endtask

  task automatic land_after_take(input int id, input int delay, input logic reinit,
                                 input logic [15:0] init_diag, input logic [4:0] out_shift);
    wait (item_taken[id] >= 0);
    repeat (delay - int'(cycle - item_taken[id])) @(posedge clk);
    land(reinit, init_diag, out_shift);
  endtask

  task automatic wait_issued(input int id, input int limit);
    longint start;
    start = cycle;
    while (item_issued[id] < 0 && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  task automatic check(input logic ok, input string what);
    if (ok) begin
      $display("sequencer_config_tb: ok   %s", what);
    end else begin
      $display("sequencer_config_tb: FAIL %s", what);
      failures++;
    end
  endtask

  task automatic show(input int id);
    $display("sequencer_config_tb: carrier %0d index %0d first %0d taken %0d head %0d issued %0d shift %0d diag %h init %h passes %0d applies %0d",
             id, item_index[id], item_first[id], item_taken[id], item_head[id], item_issued[id],
             item_shift[id], item_diag[id], item_last_init[id], item_passes[id], item_applies[id]);
  endtask

  // Check that carriers first to last issued with one OUT_SHIFT
  task automatic check_range(input int first, input int last, input int shift, input string what);
    logic ok;
    ok = 1'b1;
    for (int id = first; id <= last; id++) begin
      if (item_issued[id] < 0 || item_shift[id] != shift) begin
        ok = 1'b0;
      end
    end
    check(ok, $sformatf("%s: carriers %0d to %0d issued with OUT_SHIFT %0d", what, first, last, shift));
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while ((source.size() != 0 || fifo_count != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  task automatic start_core(input logic [15:0] init_diag, input logic [4:0] out_shift);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    land(1'b0, init_diag, out_shift);
    wait (ready);
    $display("sequencer_config_tb: cycle %0d core ready, passes %0d", cycle, init_passes);
  endtask

  int target;
  int following;
  int earlier;
  int passes;

  initial begin
    $display("sequencer_config_tb: start");
    start_core(16'h9000, 5'd11);

    // Case A: C lands during the re-initialisation of B
    $display("sequencer_config_tb: case A, set C during the re-initialisation of set B");
    earlier = offer_run(0, 40, 1'b1);
    wait_issued(earlier, 2000);
    land(1'b1, 16'h8000, 5'd9);
    target = offer_run(0, 40, 1'b1);
    following = offer_run(0, 40, 1'b1);
    land_after_take(target, 110, 1'b0, 16'h8800, 5'd13);
    drain(20000);
    show(target);
    show(following);
    check(item_passes[target] == 1, "A: one INIT pass before the in_first carrier issues");
    check(item_applies[target] == 1, "A: one apply for the in_first carrier");
    check(item_shift[target] == 9 && item_diag[target] == 'h8000 && item_last_init[target] == 'h8000,
          "A: in_first carrier issued with OUT_SHIFT and INIT_DIAG of B only");
    check_range(earlier, target - 1, 11, "A: before B");
    check_range(target, following - 1, 9, "A: set B");
    check(item_shift[following] == 13 && item_passes[following] == 0 && item_applies[following] == 1,
          "A: set C at the next in_first carrier, without re-initialisation");
    check(!pass_mixed, "A: every INIT pass wrote one INIT_DIAG");

    // Case B: re-initialising sets keep landing while the in_first carrier waits
    $display("sequencer_config_tb: case B, re-initialising sets during the re-initialisation");
    passes = init_passes;
    land(1'b1, 16'h8400, 5'd10);
    target = offer_run(0, 130, 1'b1);
    following = offer_run(0, 40, 1'b1);
    fork
      land_after_take(target, 150, 1'b1, 16'h8C00, 5'd12);
      land_after_take(target, 550, 1'b1, 16'h9400, 5'd14);
      land_after_take(target, 950, 1'b1, 16'h9800, 5'd15);
      land_after_take(target, 1350, 1'b1, 16'h9C00, 5'd8);
    join_none
    wait_issued(target, 5000);
    show(target);
    check(item_issued[target] >= 0 && item_issued[target] - item_taken[target] <= ISSUE_BOUND,
          $sformatf("B: in_first carrier issued within %0d cycles of being taken", ISSUE_BOUND));
    check(item_passes[target] == 1 && item_applies[target] == 1,
          "B: exactly one FLUSH and INIT before the in_first carrier issues");
    check(item_shift[target] == 10 && item_last_init[target] == 'h8400, "B: in_first carrier issued with its own set");
    drain(20000);
    wait fork;
    show(following);
    check_range(target, following - 1, 10, "B: set of the in_first carrier");
    check(item_passes[following] == 1 && item_applies[following] == 1 && item_shift[following] == 8 && item_last_init[following] == 'h9C00,
          "B: the last set and one re-initialisation at the next in_first carrier");
    check(init_passes - passes == 2, "B: two INIT passes in the case");
    check(!pass_mixed, "B: every INIT pass wrote one INIT_DIAG");

    // Case C: a set without re-initialisation
    $display("sequencer_config_tb: case C, set without re-initialisation");
    passes = init_passes;
    earlier = offer_run(100, 60, 1'b0);
    target = offer_run(0, 40, 1'b1);
    land_after_take(earlier + 5, 0, 1'b0, 16'h8000, 5'd7);
    drain(20000);
    show(target);
    check_range(earlier, target - 1, 8, "C: before the in_first carrier");
    check_range(target, target + 39, 7, "C: from the in_first carrier");
    check(item_passes[target] == 0 && item_applies[target] == 1, "C: one apply and no INIT pass");
    check(init_passes == passes, "C: no INIT pass in the case");

    // Case D: an in_first carrier with an index out of range
    $display("sequencer_config_tb: case D, in_first carrier with an input error");
    land(1'b1, 16'h8C00, 5'd6);
    target = offer(13'd6000, 1'b1);
    earlier = offer_run(1, 30, 1'b0);
    following = offer_run(0, 20, 1'b1);
    land_after_take(target, 110, 1'b1, 16'h9000, 5'd5);
    drain(20000);
    show(target);
    show(following);
    check(item_passes[target] == 1 && item_applies[target] == 1 && item_shift[target] == 6 && item_last_init[target] == 'h8C00,
          "D: error carrier issued after one re-initialisation with its own set");
    check_range(target, following - 1, 6, "D: set of the error carrier");
    check(item_passes[following] == 1 && item_applies[following] == 1 && item_shift[following] == 5 && item_last_init[following] == 'h9000,
          "D: the later set at the next in_first carrier");

    // Case E: a core reset while the in_first carrier waits, then the first set
    $display("sequencer_config_tb: case E, reset during a re-initialisation");
    land(1'b1, 16'h8000, 5'd9);
    target = offer_run(0, 10, 1'b1);
    wait (item_taken[target] >= 0);
    repeat (200) @(posedge clk);
    source.delete();
    start_core(16'h9400, 5'd12);
    land(1'b0, 16'h8000, 5'd4);
    earlier = offer_run(200, 10, 1'b0);
    target = offer_run(0, 10, 1'b1);
    drain(20000);
    show(target);
    check_range(earlier, target - 1, 12, "E: first set after the reset");
    check(item_passes[target] == 0 && item_applies[target] == 1 && item_shift[target] == 4,
          "E: pending set applied at the first in_first carrier after the reset");

    repeat (100) @(posedge clk);
    if (failures == 0) begin
      $display("sequencer_config_tb: PASS");
    end else begin
      $display("sequencer_config_tb: FAIL %0d checks", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(12.304 * 200000);
    $display("sequencer_config_tb: FAIL timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
