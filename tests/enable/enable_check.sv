// Engine clock-gate enables, proof wrapper

module enable_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        issue_valid,
  input  logic [12:0] issue_index,
  input  logic        issue_first,
  input  logic        issue_error,
  input  logic [1:0]  issue_slot,
  input  logic        load_valid,
  input  logic [1:0]  load_slot
);

  ccic_engine engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue_valid(issue_valid),
    .issue_branch('0),
    .issue_estimate('0),
    .issue_index(issue_index),
    .issue_first(issue_first),
    .issue_error(issue_error),
    .issue_slot(issue_slot),
    .issue_slot_copies('0),
    .cfg_lambda('0),
    .cfg_inv_lambda('0),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_data('0),
    .store_slot('0),
    .store_data(),
    .slot_busy(),
    .result_valid(),
    .result_y(),
    .result_hph(),
    .result_index(),
    .result_first(),
    .result_error(),
    .result_clamps(),
    .result_saturations()
  );

  // start in reset, then leave the reset free
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

endmodule
