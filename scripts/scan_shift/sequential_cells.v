// Sequential cell models for scan shift
`timescale 1ns / 1ps

// Update Q by nonblocking assignment. The kit's UDP flops update in the active
// region, so in a zero-delay simulation a flop whose clock comes a few
// buffers later takes its neighbour's new value, and shift skips registers.

`define SCAN_FLOP(NAME) \
module NAME (output reg Q, input CLK, input D, input SCD, input SCE); \
  always @(posedge CLK) Q <= SCE ? SCD : D; \
endmodule

`define SCAN_RESET_FLOP(NAME) \
module NAME (output reg Q, output Q_N, input CLK, input D, input SCD, input SCE, input RESET_B); \
  always @(posedge CLK or negedge RESET_B) \
    if (!RESET_B) Q <= 1'b0; \
    else Q <= SCE ? SCD : D; \
  assign Q_N = ~Q; \
endmodule

`define SCAN_SET_FLOP(NAME) \
module NAME (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B); \
  always @(posedge CLK or negedge SET_B) \
    if (!SET_B) Q <= 1'b1; \
    else Q <= SCE ? SCD : D; \
endmodule

`define SCAN_ENABLE_FLOP(NAME) \
module NAME (output reg Q, output Q_N, input CLK, input D, input DE, input SCD, input SCE); \
  always @(posedge CLK) Q <= SCE ? SCD : (DE ? D : Q); \
  assign Q_N = ~Q; \
endmodule

`SCAN_FLOP(sky130_fd_sc_hd__sdfxtp_1)
`SCAN_FLOP(sky130_fd_sc_hd__sdfxtp_2)
`SCAN_FLOP(sky130_fd_sc_hd__sdfxtp_4)
`SCAN_RESET_FLOP(sky130_fd_sc_hd__sdfrbp_1)
`SCAN_RESET_FLOP(sky130_fd_sc_hd__sdfrbp_2)
`SCAN_SET_FLOP(sky130_fd_sc_hd__sdfstp_1)
`SCAN_SET_FLOP(sky130_fd_sc_hd__sdfstp_2)
`SCAN_SET_FLOP(sky130_fd_sc_hd__sdfstp_4)
`SCAN_ENABLE_FLOP(sky130_fd_sc_hd__sedfxbp_1)
`SCAN_ENABLE_FLOP(sky130_fd_sc_hd__sedfxbp_2)

// Clock gate with its latch open while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @(CLK or SCE or GATE)
    if (!CLK) enable <= SCE | GATE;
  assign GCLK = CLK & enable;
endmodule
