// Cells missing from the Liberty files

// Latch the enable while CLK is low and pass CLK while the latch holds 1.
// Yosys cannot write these cells from the Liberty files, which describe them
// as integrated clock gates.

`define GATE_CELL(NAME) \
module NAME (output GCLK, input GATE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = GATE; \
  assign GCLK = CLK & enable; \
endmodule

`define SCAN_GATE_CELL(NAME) \
module NAME (output GCLK, input GATE, input SCE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = GATE | SCE; \
  assign GCLK = CLK & enable; \
endmodule

// sky130
`GATE_CELL(sky130_fd_sc_hd__dlclkp_1)
`GATE_CELL(sky130_fd_sc_hd__dlclkp_2)
`GATE_CELL(sky130_fd_sc_hd__dlclkp_4)
`SCAN_GATE_CELL(sky130_fd_sc_hd__sdlclkp_1)
`SCAN_GATE_CELL(sky130_fd_sc_hd__sdlclkp_2)
`SCAN_GATE_CELL(sky130_fd_sc_hd__sdlclkp_4)

// IHP SG13G2
`GATE_CELL(sg13g2_lgcp_1)
`SCAN_GATE_CELL(sg13g2_slgcp_1)

// Physical-only cells, which carry no logic
`define EMPTY_CELL(NAME) \
module NAME (); \
endmodule

`EMPTY_CELL(sky130_fd_sc_hd__tapvpwrvgnd_1)
`EMPTY_CELL(sky130_fd_sc_hd__fill_1)
`EMPTY_CELL(sky130_fd_sc_hd__fill_2)
`EMPTY_CELL(sky130_fd_sc_hd__fill_4)
`EMPTY_CELL(sky130_fd_sc_hd__fill_8)
