// State RAM, sky130
module ccic_state_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         read,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         select_n;
  logic         write_n;
  logic         capture;
  logic         capture_clk;
  logic [255:0] macro_data;

  // Drive the macro pins
  assign select_n = test_mode | ~(read | write);
  assign write_n = ~write;

  // Place eight 512 x 32 macros, port 1 unused
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [31:0] spare_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0  (clk),
      .csb0  (select_n),
      .web0  (write_n),
      .wmask0(4'b1111),
      .addr0 (address),
      .din0  (write_data[32*m+:32]),
      .dout0 (macro_data[32*m+:32]),
      .clk1  (1'b0),
      .csb1  (1'b1),
      .addr1 (9'd0),
      .dout1 (spare_data)
    );
  end

  // Capture on the first edge after the read, while the macro still drives its data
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
