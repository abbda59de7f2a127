// Interference canceller top
module ccic
  import ccic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Carrier input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_branch,
  input  logic [95:0] in_estimate,
  input  logic [12:0] in_index,
  input  logic        in_first,

  // Carrier output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [27:0] out_carrier,
  output logic [15:0] out_weight,
  output logic [12:0] out_index,
  output logic        out_first,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic ring_port_rst_n;
  logic ring_logic_rst_n;
  logic ring_up;
  logic core_up;

  // Input stage to sequencer and engine
  logic        head_valid;
  logic        head_first;
  logic        head_error;
  logic [8:0]  head_group;
  logic        next_valid;
  logic        next_error;
  logic [8:0]  next_group;
  logic        input_enable;
  logic        pop;
  logic [95:0] issue_branch;
  logic [95:0] issue_estimate;
  logic [12:0] issue_index;
  logic        issue_first;

  // Sequencer to engine and state bank
  logic         issue_valid;
  logic [1:0]   issue_slot;
  logic [15:0]  issue_slot_copies;
  logic         issue_error;
  logic [3:0]   slot_busy;
  logic [1:0]   store_slot;
  logic [255:0] store_data;
  logic         op_valid;
  logic         op_write;
  logic         op_init;
  logic [8:0]   op_address;
  logic [1:0]   op_slot;
  logic         load_valid;
  logic [1:0]   load_slot;
  logic [255:0] load_data;

  // Engine results
  logic        result_valid;
  logic [39:0] result_y;
  logic [39:0] result_hph;
  logic [12:0] result_index;
  logic        result_first;
  logic        result_error;
  logic [2:0]  result_clamps;
  logic [2:0]  result_saturations;
  logic        comb_valid;
  logic [27:0] comb_carrier;
  logic [15:0] comb_weight;
  logic [12:0] comb_index;
  logic        comb_first;
  logic [2:0]  output_count;

  // Configuration and status
  logic        commit;
  logic        commit_reinit;
  logic [14:0] committed_lambda;
  logic [15:0] committed_init_diag;
  logic [15:0] committed_weight_min;
  logic [4:0]  committed_out_shift;
  logic        transfer_busy;
  logic        set_valid;
  config_set_t set_data;
  logic        apply;
  logic        active_valid;
  logic        pending_valid;
  logic        pending_ready;
  logic        pending_reinit;
  logic [14:0] cfg_lambda;
  logic [15:0] cfg_inv_lambda;
  logic [15:0] cfg_init_diag;
  logic [15:0] cfg_weight_min;
  logic [4:0]  cfg_out_shift;
  logic        core_ready;
  logic [15:0] errors;
  logic [15:0] clamps;
  logic [15:0] uclamps;
  logic [16:0] uclamp_sum;
  logic        error_seen;
  status_t     core_status;
  status_t     ring_status;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Synchronise the resets
  ccic_reset_sync u_core_reset (
    .clk          (clk),
    .reset_pin_n  (rst_n),
    .test_mode    (test_mode),
    .port_reset_n (core_port_rst_n),
    .logic_reset_n(core_rst_n)
  );

  ccic_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_pin_n  (ring_rst_n),
    .test_mode    (test_mode),
    .port_reset_n (ring_port_rst_n),
    .logic_reset_n(ring_logic_rst_n)
  );

  // The ring reset pin as the core sees it, so that the configuration crossing takes no set
  // from a ring node whose reset has not yet acted (in shift the pin is held inactive)
  ccic_sync u_ring_reset_seen (
    .clk     (clk),
    .async_in(ring_rst_n),
    .sync_out(ring_up)
  );

  // The core reset pin as the ring sees it, so that the status registers read the reset
  // figures while the core is in reset (in shift the pin is held inactive)
  ccic_sync u_core_reset_seen (
    .clk     (ring_clk),
    .async_in(rst_n),
    .sync_out(core_up)
  );

  // Carrier path
  ccic_input u_input (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_branch     (in_branch),
    .in_estimate   (in_estimate),
    .in_index      (in_index),
    .in_first      (in_first),
    .enable        (input_enable),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_error    (head_error),
    .head_group    (head_group),
    .next_valid    (next_valid),
    .next_error    (next_error),
    .next_group    (next_group),
    .issue_branch  (issue_branch),
    .issue_estimate(issue_estimate),
    .issue_index   (issue_index),
    .issue_first   (issue_first)
  );

  ccic_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_error    (head_error),
    .head_group    (head_group),
    .next_valid    (next_valid),
    .next_error    (next_error),
    .next_group    (next_group),
    .input_enable  (input_enable),
    .pop           (pop),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_slot_copies(issue_slot_copies),
    .issue_error   (issue_error),
    .slot_busy     (slot_busy),
    .store_slot    (store_slot),
    .output_count  (output_count),
    .comb_valid    (comb_valid),
    .op_valid      (op_valid),
    .op_write      (op_write),
    .op_init       (op_init),
    .op_address    (op_address),
    .op_slot       (op_slot),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .active_valid  (active_valid),
    .pending_valid (pending_valid),
    .pending_ready (pending_ready),
    .pending_reinit(pending_reinit),
    .apply         (apply),
    .ready         (core_ready)
  );

  ccic_state_bank u_state_bank (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .op_valid  (op_valid),
    .op_write  (op_write),
    .op_init   (op_init),
    .op_address(op_address),
    .op_slot   (op_slot),
    .store_data(store_data),
    .init_diag (cfg_init_diag),
    .load_valid(load_valid),
    .load_slot (load_slot),
    .load_data (load_data)
  );

  ccic_engine #(
    .LANES      (LANES),
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .issue_valid   (issue_valid),
    .issue_branch  (issue_branch),
    .issue_estimate(issue_estimate),
    .issue_index   (issue_index),
    .issue_first   (issue_first),
    .issue_error   (issue_error),
    .issue_slot    (issue_slot),
    .issue_slot_copies(issue_slot_copies),
    .cfg_lambda    (cfg_lambda),
    .cfg_inv_lambda(cfg_inv_lambda),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_data     (load_data),
    .store_slot    (store_slot),
    .store_data    (store_data),
    .slot_busy     (slot_busy),
    .result_valid  (result_valid),
    .result_y      (result_y),
    .result_hph    (result_hph),
    .result_index  (result_index),
    .result_first  (result_first),
    .result_error  (result_error),
    .result_clamps (result_clamps),
    .result_saturations(result_saturations)
  );

  ccic_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result_valid  (result_valid),
    .result_y      (result_y),
    .result_hph    (result_hph),
    .result_index  (result_index),
    .result_first  (result_first),
    .cfg_weight_min(cfg_weight_min),
    .cfg_out_shift (cfg_out_shift),
    .comb_valid    (comb_valid),
    .comb_carrier  (comb_carrier),
    .comb_weight   (comb_weight),
    .comb_index    (comb_index),
    .comb_first    (comb_first)
  );

  ccic_output u_output (
    .clk          (clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .comb_valid   (comb_valid),
    .comb_carrier (comb_carrier),
    .comb_weight  (comb_weight),
    .comb_index   (comb_index),
    .comb_first   (comb_first),
    .result_valid (result_valid),
    .result_error (result_error),
    .result_clamps(result_clamps),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_carrier  (out_carrier),
    .out_weight   (out_weight),
    .out_index    (out_index),
    .out_first    (out_first),
    .count        (output_count),
    .errors       (errors),
    .clamps       (clamps),
    .error_seen   (error_seen)
  );

  // Core configuration
  ccic_core_config u_core_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // Register ring and the crossings
  ccic_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .port_rst_n          (ring_port_rst_n),
    .rst_n               (ring_logic_rst_n),
    .test_mode           (test_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .commit              (commit),
    .commit_reinit       (commit_reinit),
    .committed_lambda    (committed_lambda),
    .committed_init_diag (committed_init_diag),
    .committed_weight_min(committed_weight_min),
    .committed_out_shift (committed_out_shift),
    .transfer_busy       (transfer_busy),
    .status              (ring_status)
  );

  ccic_config_cdc u_config_cdc (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_logic_rst_n),
    .test_mode           (test_mode),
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

  // Count off-diagonal saturations, saturating like CLAMPS
  assign uclamp_sum = 17'(uclamps) + 17'(result_saturations);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      uclamps <= 16'd0;
    end else if (result_valid) begin
      uclamps <= uclamp_sum[16] ? 16'hFFFF : uclamp_sum[15:0];
    end
  end

  assign core_status = '{error_seen: error_seen, ready: core_ready, errors: errors, clamps: clamps,
                         uclamps: uclamps};

  ccic_status_cdc u_status_cdc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .core_status(core_status),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_logic_rst_n),
    .core_up    (core_up),
    .ring_status(ring_status)
  );

endmodule
