// Carrier output stage
module ccic_output
  import ccic_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  // Combiner
  input  logic        comb_valid,
  input  logic [27:0] comb_carrier,
  input  logic [15:0] comb_weight,
  input  logic [12:0] comb_index,
  input  logic        comb_first,

  // Engine counts
  input  logic        result_valid,
  input  logic        result_error,
  input  logic [2:0]  result_clamps,

  // Carrier stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [27:0] out_carrier,
  output logic [15:0] out_weight,
  output logic [12:0] out_index,
  output logic        out_first,

  // Sequencer and status
  output logic [2:0]  count,
  output logic [15:0] errors,
  output logic [15:0] clamps,
  output logic        error_seen
);

  typedef struct packed {
    logic        first;
    logic [12:0] index;
    logic [15:0] weight;
    logic [27:0] carrier;
  } result_t;

  result_t    entry [CREDITS];
  result_t    head;
  logic [2:0] count_next;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       pop;
  logic [3:0] entry_clk;
  logic [16:0] clamp_sum;

  // Count the entries
  assign pop = out_valid & out_ready;
  assign count_next = count + 3'(comb_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer + 2'(comb_valid);
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  // Drive the valid flop
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rst_n & (count_next != 3'd0);
    end
  end

  // Store the results
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    ccic_clock_gate u_gate (
      .clk        (clk),
      .enable     (comb_valid & (write_pointer == 2'(e))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[e])
    );

    result_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= {comb_first, comb_index, comb_weight, comb_carrier};
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];
  assign out_carrier = head.carrier;
  assign out_weight = head.weight;
  assign out_index = head.index;
  assign out_first = head.first;

  // Count errors and clamps, saturating
  assign clamp_sum = 17'(clamps) + 17'(result_clamps);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 16'd0;
      clamps <= 16'd0;
      error_seen <= 1'b0;
    end else if (result_valid) begin
      if (result_error && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
      clamps <= clamp_sum[16] ? 16'hFFFF : clamp_sum[15:0];
      error_seen <= error_seen | result_error;
    end
  end

endmodule
