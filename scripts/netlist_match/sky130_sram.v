// sky130 SRAM macro, cycle model

// Follow the kit model at the clock edges. The inputs are registered on the
// rising edge, and a read or write acts on the falling edge. The read word
// stays on dout from the falling edge to the next rising edge only. The kit
// model drives X after that rising edge, so this model drives X as well,
// which becomes random bits in a two-state simulator. Each rising
// edge flips rise0, and a read copies it to read0, so dout0 holds the word
// only while the two agree.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  // port 0, read and write
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] word0;
  reg                  rise0 = 1'b0;
  reg                  read0 = 1'b1;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    rise0 <= ~rise0;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < NUM_WMASKS; b++)
        if (wmask0_reg[b])
          mem[addr0_reg][8*b+:8] <= din0_reg[8*b+:8];
    end
    if (!csb0_reg && web0_reg)
      word0 <= mem[addr0_reg];
    read0 <= (!csb0_reg && web0_reg) ? rise0 : ~rise0;
  end

  assign dout0 = (read0 == rise0) ? word0 : {DATA_WIDTH{1'bx}};

  // port 1, read only
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] word1;
  reg                  rise1 = 1'b0;
  reg                  read1 = 1'b1;

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    rise1 <= ~rise1;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      word1 <= mem[addr1_reg];
    read1 <= !csb1_reg ? rise1 : ~rise1;
  end

  assign dout1 = (read1 == rise1) ? word1 : {DATA_WIDTH{1'bx}};

endmodule
