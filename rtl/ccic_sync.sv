// Two-flop synchroniser
module ccic_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // Keep both stages free of resets so they always follow the input
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
