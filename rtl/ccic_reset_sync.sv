// Reset synchroniser
module ccic_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic synced_n;
  logic delayed_n;

  // Sample the pin
  ccic_sync u_sync (
    .clk     (clk),
    .async_in(reset_pin_n),
    .sync_out(synced_n)
  );

  // Hold the logic one cycle behind the port flops
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // Let the pin act directly in scan test
  assign port_reset_n = test_mode ? reset_pin_n : synced_n;
  assign logic_reset_n = test_mode ? reset_pin_n : delayed_n;

endmodule
