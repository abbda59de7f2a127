// Carrier and state sequencer
module ccic_sequencer
  import ccic_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Input stage
  input  logic       head_valid,
  input  logic       head_first,
  input  logic       head_error,
  input  logic [8:0] head_group,
  input  logic       next_valid,
  input  logic       next_error,
  input  logic [8:0] next_group,
  output logic       input_enable,
  output logic       pop,

  // Engine
  output logic       issue_valid,
  output logic [1:0] issue_slot,
  output logic [15:0] issue_slot_copies,
  output logic       issue_error,
  input  logic [3:0] slot_busy,
  output logic [1:0] store_slot,

  // Output stage
  input  logic [2:0] output_count,
  input  logic       comb_valid,

  // State bank
  output logic       op_valid,
  output logic       op_write,
  output logic       op_init,
  output logic [8:0] op_address,
  output logic [1:0] op_slot,
  input  logic       load_valid,
  input  logic [1:0] load_slot,

  // Configuration
  input  logic       active_valid,
  input  logic       pending_valid,
  input  logic       pending_ready,
  input  logic       pending_reinit,
  output logic       apply,
  output logic       ready
);

  typedef enum logic [1:0] {
    WAIT_CONFIG,
    FLUSH,
    INIT,
    RUN
  } mode_t;

  mode_t      mode;
  logic [3:0] slot_count;
  logic       boundary;
  logic [2:0] in_flight;
  logic       credit_ok;
  logic       engine_empty;
  logic       config_hold;
  logic       head_applied;
  logic [8:0] init_address;

  // Pool tags
  logic [8:0] tag_group [POOL];
  logic [3:0] tag_valid;
  logic [3:0] tag_filling;
  logic [3:0] tag_dirty;
  logic [3:0] held;
  logic [3:0] shadow [3];
  logic [3:0] busy;

  // Issue
  logic [3:0] head_match;
  logic       head_ready;
  logic [1:0] head_slot;
  logic       issue_now;

  // Fetch and write-back
  logic [8:0] base_group;
  logic [8:0] window_base;
  logic [8:0] window [4];
  logic [8:0] candidate [6];
  logic [5:0] candidate_live;
  logic [8:0] listed [6];
  logic [5:0] listed_live;
  logic [5:0] candidate_needed;
  logic [3:0] demanded;
  logic [3:0] in_window;
  logic [3:0] free;
  logic [3:0] idle;
  logic       fetch_found;
  logic       fetch_demand;
  logic [8:0] fetch_group;
  logic       victim_found;
  logic       victim_write_back;
  logic [1:0] victim;
  logic       plan_valid;
  logic       plan_write_back;
  logic [1:0] plan_victim;
  logic [8:0] plan_group;
  logic [8:0] plan_address;
  logic [8:0] written_group;
  logic [1:0] written_age;
  logic       plan_blocked;
  logic       plan_waited_for;
  logic       plan_current;
  logic       fetch_now;
  logic       write_back_now;

  // Count slots
  assign boundary = slot_count == 4'(SLOT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 4'd0;
    end else if (boundary) begin
      slot_count <= 4'd0;
    end else begin
      slot_count <= slot_count + 4'd1;
    end
  end

  // Track carriers between issue and the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(issue_now) - 3'(comb_valid);
    end
  end

  assign credit_ok = (4'(in_flight) + 4'(output_count)) < 4'(CREDITS);

  // Cover the cycles before the engine shows an issued register as busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow[0] <= 4'd0;
      shadow[1] <= 4'd0;
      shadow[2] <= 4'd0;
    end else begin
      shadow[0] <= (issue_now & ~head_error) ? 4'(1) << head_slot : 4'd0;
      shadow[1] <= shadow[0];
      shadow[2] <= shadow[1];
    end
  end

  assign busy = slot_busy | shadow[0] | shadow[1] | shadow[2];
  assign engine_empty = (in_flight == 3'd0) & (busy == 4'd0);

  // Hold an in_first carrier while a new set waits, and apply it with the engine empty
  assign config_hold = head_valid & head_first & pending_valid & ~head_applied;
  assign apply = (mode == RUN) & config_hold & pending_ready & engine_empty;

  // Mark a head carrier that has had its apply. A set that lands while it waits, during a
  // re-initialisation too, then waits for the next in_first carrier, so no carrier mixes two sets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_applied <= 1'b0;
    end else if (pop) begin
      head_applied <= 1'b0;
    end else if (apply) begin
      head_applied <= 1'b1;
    end
  end

  // Find the head carrier's register
  assign held = tag_valid | tag_filling;

  always_comb begin
    head_slot = 2'd0;
    for (int r = POOL - 1; r >= 0; r--) begin
      head_match[r] = tag_valid[r] & (tag_group[r] == head_group);
      if (head_match[r]) begin
        head_slot = 2'(r);
      end
    end
  end

  assign head_ready = |(head_match & ~busy);

  // Issue at a slot boundary
  assign issue_now = (mode == RUN) & boundary & head_valid & ~config_hold & credit_ok & (head_error | head_ready);
  assign pop = issue_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= 2'd0;
      issue_error <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_slot <= head_error ? 2'd0 : head_slot;
        issue_error <= head_error;
      end
    end
  end

  // Eight copies of issue_slot for the state read, each selecting 32 bits of the
  // direct word, so that no copy drives more than a few dozen multiplexers
  for (genvar copy = 0; copy < 8; copy++) begin : slot_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        issue_slot_copies[2 * copy +: 2] <= 2'd0;
      else if (issue_now)
        issue_slot_copies[2 * copy +: 2] <= head_error ? 2'd0 : head_slot;
    end
  end

  // Predict four groups in sequence from the pair of the head carrier, wrapping after 468
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_group <= 9'd0;
    end else if (head_valid && !head_error) begin
      base_group <= {head_group[8:1], 1'b0};
    end
  end

  assign window_base = (head_valid & ~head_error) ? {head_group[8:1], 1'b0} : base_group;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (10'(window_base) + 10'(i) >= 10'(GROUPS)) begin
        window[i] = 9'(10'(window_base) + 10'(i) - 10'(GROUPS));
      end else begin
        window[i] = window_base + 9'(i);
      end
    end
  end

  // List the groups to fetch, demand first, and register the list
  assign candidate[0] = head_group;
  assign candidate[1] = next_group;
  assign candidate[2] = window[0];
  assign candidate[3] = window[1];
  assign candidate[4] = window[2];
  assign candidate[5] = window[3];
  assign candidate_live = {4'b1111, next_valid & ~next_error, head_valid & ~head_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed_live <= 6'd0;
    end else begin
      listed_live <= candidate_live;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      listed[c] <= candidate[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      candidate_needed[c] = listed_live[c];
      for (int r = 0; r < POOL; r++) begin
        if (held[r] && tag_group[r] == listed[c]) begin
          candidate_needed[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    fetch_found = 1'b0;
    fetch_demand = 1'b0;
    fetch_group = listed[0];
    for (int c = 5; c >= 0; c--) begin
      if (candidate_needed[c]) begin
        fetch_found = 1'b1;
        fetch_demand = c < 2;
        fetch_group = listed[c];
      end
    end
  end

  // Classify the registers
  always_comb begin
    for (int r = 0; r < POOL; r++) begin
      demanded[r] = (listed_live[0] & (tag_group[r] == listed[0])) | (listed_live[1] & (tag_group[r] == listed[1]));
      in_window[r] = 1'b0;
      for (int c = 2; c < 6; c++) begin
        if (tag_group[r] == listed[c]) begin
          in_window[r] = 1'b1;
        end
      end
    end
  end

  assign free = ~tag_valid & ~tag_filling;
  assign idle = tag_valid & ~busy & ~demanded;

  // Choose a register: a free one, else an idle one outside the window (clean first), else
  // for a demand fetch an idle one inside the window; a dirty one is written back first
  always_comb begin
    victim_found = 1'b0;
    victim_write_back = 1'b0;
    victim = 2'd0;
    for (int r = POOL - 1; r >= 0; r--) begin
      if (fetch_demand && idle[r] && tag_dirty[r]) begin
        victim_found = 1'b1;
        victim_write_back = 1'b1;
        victim = 2'(r);
      end
    end
    for (int r = POOL - 1; r >= 0; r--) begin
      if (fetch_demand && idle[r] && !tag_dirty[r]) begin
        victim_found = 1'b1;
        victim_write_back = 1'b0;
        victim = 2'(r);
      end
    end
    for (int r = POOL - 1; r >= 0; r--) begin
      if (idle[r] && !in_window[r] && tag_dirty[r]) begin
        victim_found = 1'b1;
        victim_write_back = 1'b1;
        victim = 2'(r);
      end
    end
    for (int r = POOL - 1; r >= 0; r--) begin
      if (idle[r] && !in_window[r] && !tag_dirty[r]) begin
        victim_found = 1'b1;
        victim_write_back = 1'b0;
        victim = 2'(r);
      end
    end
    for (int r = POOL - 1; r >= 0; r--) begin
      if (free[r]) begin
        victim_found = 1'b1;
        victim_write_back = 1'b0;
        victim = 2'(r);
      end
    end
  end

  // Register the choice and carry it out in the next cycle. A cycle that carries out a
  // choice makes none, because its tags are about to change, so requests are at least two
  // cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= (mode == RUN) & fetch_found & victim_found & ~write_back_now & ~fetch_now;
    end
  end

  always_ff @(posedge clk) begin
    plan_write_back <= victim_write_back;
    plan_victim <= victim;
    plan_group <= fetch_group;
    plan_address <= victim_write_back ? tag_group[victim] : fetch_group;
  end

  // Hold back a fetch of a group until its write-back has reached the RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_age <= 2'd0;
    end else if (write_back_now) begin
      written_age <= 2'd3;
    end else if (written_age != 2'd0) begin
      written_age <= written_age - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back_now) begin
      written_group <= plan_address;
    end
  end

  // Drop the registered choice unless its register is still free, or valid, not busy and
  // not held for a waiting carrier. The list behind the choice is a cycle old, so a carrier
  // that reached the head in the cycle of the choice may already have issued on the register.
  assign plan_waited_for = (head_valid & ~head_error & (head_group == tag_group[plan_victim]))
                         | (next_valid & ~next_error & (next_group == tag_group[plan_victim]));
  assign plan_current = free[plan_victim]
                      | (tag_valid[plan_victim] & ~busy[plan_victim] & ~plan_waited_for);

  assign plan_blocked = (written_age != 2'd0) & (written_group == plan_group);
  assign write_back_now = (mode == RUN) & plan_valid & plan_current & plan_write_back;
  assign fetch_now = (mode == RUN) & plan_valid & plan_current & ~plan_write_back & ~plan_blocked;

  // Update the tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
      tag_filling <= 4'd0;
      tag_dirty <= 4'd0;
    end else begin
      if (mode == FLUSH && tag_filling == 4'd0) begin
        tag_valid <= 4'd0;
        tag_dirty <= 4'd0;
      end

      if (load_valid) begin
        tag_valid[load_slot] <= 1'b1;
        tag_filling[load_slot] <= 1'b0;
      end

      if (issue_now && !head_error) begin
        tag_dirty[head_slot] <= 1'b1;
      end

      if (write_back_now) begin
        tag_valid[plan_victim] <= 1'b0;
        tag_dirty[plan_victim] <= 1'b0;
      end

      if (fetch_now) begin
        tag_valid[plan_victim] <= 1'b0;
        tag_filling[plan_victim] <= 1'b1;
        tag_dirty[plan_victim] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_now) begin
      tag_group[plan_victim] <= plan_group;
    end
  end

  // Send one RAM request to the state bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_init <= 1'b0;
    end else begin
      op_valid <= (mode == INIT) | write_back_now | fetch_now;
      op_write <= (mode == INIT) | write_back_now;
      op_init <= mode == INIT;
    end
  end

  always_ff @(posedge clk) begin
    op_address <= (mode == INIT) ? init_address : plan_address;
    op_slot <= plan_victim;
  end

  assign store_slot = op_slot;

  // Step the modes: wait for a set, flush the pool, write every word, then run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT_CONFIG;
      init_address <= 9'd0;
      input_enable <= 1'b0;
    end else begin
      case (mode)
        WAIT_CONFIG: begin
          if (active_valid) begin
            mode <= FLUSH;
          end
        end
        FLUSH: begin
          init_address <= 9'd0;
          if (tag_filling == 4'd0) begin
            mode <= INIT;
          end
        end
        INIT: begin
          init_address <= init_address + 9'd1;
          if (init_address == 9'(GROUPS - 1)) begin
            mode <= RUN;
            input_enable <= 1'b1;
          end
        end
        default: begin
          if (apply && pending_reinit) begin
            mode <= FLUSH;
          end
        end
      endcase
    end
  end

  assign ready = mode == RUN;

  // Check the pool rules in simulation
`ifndef SYNTHESIS
  // R3: no carrier issues for a group whose previous update is still pending; the group of
  // each register's last issue is kept for the check
  logic [8:0] busy_group [POOL];
  logic [3:0] pending_match;

  always_ff @(posedge clk) begin
    if (issue_now && !head_error) begin
      busy_group[head_slot] <= head_group;
    end
  end

  always_comb begin
    for (int r = 0; r < POOL; r++) begin
      pending_match[r] = busy[r] & (busy_group[r] == head_group);
    end
  end

  property no_pending_update;
    @(posedge clk) disable iff (!rst_n)
      (issue_now && !head_error) |-> pending_match == 4'd0;
  endproperty

  assert property (no_pending_update)
    else $error("group %0d issued while its previous update is pending", head_group);

  // The state read's copies of issue_slot always equal it
  always @(posedge clk)
    if (rst_n)
      for (int copy = 0; copy < 8; copy++)
        assert (issue_slot_copies[2 * copy +: 2] == issue_slot)
          else $error("copy %0d of issue_slot differs", copy);

  // R5: a carrier that can issue at a slot boundary does issue, so issues are exactly
  // 14 cycles apart in sustained traffic
  property issue_when_allowed;
    @(posedge clk) disable iff (!rst_n)
      (mode == RUN && boundary && head_valid && !config_hold && credit_ok && (head_error || head_ready)) |=> issue_valid;
  endproperty

  assert property (issue_when_allowed)
    else $error("a carrier that could issue did not");

  // At most one apply for each head carrier, counted until it pops
  logic applied_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      applied_seen <= 1'b0;
    end else if (apply) begin
      applied_seen <= 1'b1;
    end
  end

  property one_apply_per_carrier;
    @(posedge clk) disable iff (!rst_n)
      apply |-> !applied_seen;
  endproperty

  assert property (one_apply_per_carrier)
    else $error("second set applied for the same head carrier");

  // Loads land only in a register that waits for one
  property load_expected;
    @(posedge clk) disable iff (!rst_n)
      load_valid |-> tag_filling[load_slot];
  endproperty

  assert property (load_expected)
    else $error("load into register %0d that waits for none", load_slot);

  // Keep requests off a register that an issued carrier or the head carrier uses
  property request_on_unused;
    @(posedge clk) disable iff (!rst_n)
      (write_back_now || fetch_now) |-> !busy[plan_victim] && !(head_valid && !head_error && head_match[plan_victim]);
  endproperty

  assert property (request_on_unused)
    else $error("register %0d refilled or written back while a carrier uses it", plan_victim);
`endif

endmodule
