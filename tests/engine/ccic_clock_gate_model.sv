// Clock gate model for unit tests

module ccic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk)
      latched = enable || test_enable;
  end

  assign gated_clk = clk && latched;

endmodule
