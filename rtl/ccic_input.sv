// Carrier input stage
module ccic_input
  import ccic_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  // Carrier stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_branch,
  input  logic [95:0] in_estimate,
  input  logic [12:0] in_index,
  input  logic        in_first,

  // Sequencer
  input  logic        enable,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_error,
  output logic [8:0]  head_group,
  output logic        next_valid,
  output logic        next_error,
  output logic [8:0]  next_group,

  // Carrier at the engine
  output logic [95:0] issue_branch,
  output logic [95:0] issue_estimate,
  output logic [12:0] issue_index,
  output logic        issue_first
);

  typedef struct packed {
    logic        first;
    logic [12:0] index;
    logic [95:0] estimate;
    logic [95:0] branch;
  } carrier_t;

  carrier_t   entry [2];
  carrier_t   head;
  carrier_t   issued;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic [1:0] entry_clk;
  logic       issue_clk;
  logic [1:0] settled;
  logic [8:0] group [2];
  logic [1:0] error;

  // Group of a carrier, 2 * floor(k / 24) + (k mod 2), with k / 24 as (k / 8) * 683 / 2048
  function automatic logic [8:0] group_of(input logic [12:0] index);
    logic [19:0] product;
    product = 20'(index[12:3]) * 20'd683;
    return {product[18:11], index[0]};
  endfunction

  // Count the entries
  assign push = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Drive the ready flop
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & (count_next != 2'd2);
    end
  end

  // Store the carriers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    ccic_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == 1'(e))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[e])
    );

    carrier_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= {in_first, in_index, in_estimate, in_branch};
    end

    assign entry[e] = stored;
  end

  // Register each entry's group and error flag; an entry shows once its group has settled
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      group[e] <= group_of(entry[e].index);
      error[e] <= entry[e].index > 13'(MAX_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 2'b11;
    end else begin
      settled[0] <= ~(push & ~write_pointer);
      settled[1] <= ~(push & write_pointer);
    end
  end

  // Show both entries to the sequencer
  assign head = entry[read_pointer];
  assign head_valid = (count != 2'd0) & settled[read_pointer];
  assign head_first = head.first;
  assign head_error = error[read_pointer];
  assign head_group = group[read_pointer];
  assign next_valid = (count == 2'd2) & settled[~read_pointer];
  assign next_error = error[~read_pointer];
  assign next_group = group[~read_pointer];

  // Hold the issued carrier for the engine
  ccic_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_mode),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued <= head;
  end

  assign issue_branch = issued.branch;
  assign issue_estimate = issued.estimate;
  assign issue_index = issued.index;
  assign issue_first = issued.first;

endmodule
