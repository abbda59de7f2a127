// State RAM, IHP SG13G2
module ccic_state_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         read,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable;
  logic         capture;
  logic         capture_clk;
  logic [255:0] macro_data;

  // Drive the macro pins
  assign enable = ~test_mode & (read | write);

  // Place four 512 x 64 macros, BIST port unused
  for (genvar m = 0; m < 4; m++) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data[64*m+:64]),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_data[64*m+:64]),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end

  // Capture one cycle after the read so that both kits give data two cycles after the request
  always_ff @(posedge clk) begin
    capture <= read & ~test_mode;
  end

  ccic_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
