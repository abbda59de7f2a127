// IHP SG13G2 SRAM macro, cycle model

// Follow the kit's functional model: every access acts on the rising edge of
// the selected clock, a write with A_REN high also reads the written word,
// and A_DOUT holds the last word read until the next read.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [8:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [8:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  reg [63:0] memory [0:511];
  reg [63:0] read_word;

  // select the BIST port
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_word <= merged;
    end else if (enable && read) begin
      read_word <= memory[address];
    end
  end

  assign A_DOUT = read_word;

endmodule
