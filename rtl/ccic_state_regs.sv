// State register pool

module ccic_state_regs #(
  parameter int VIEWS = 2
) (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_valid,
  input  logic [1:0]         load_slot,
  input  logic [255:0]       load_data,
  input  logic [5:0]         factor_valid,
  input  logic [11:0]        factor_slot,
  input  logic [191:0]       factor_data,
  input  logic [3:0]         diagonal_valid,
  input  logic [7:0]         diagonal_slot,
  input  logic [63:0]        diagonal_data,
  input  logic [16*VIEWS-1:0] view_slot,
  input  logic [15:0]        direct_slot,
  input  logic [8*VIEWS-1:0] view_direct,
  output logic [256*VIEWS-1:0] view_data,
  input  logic [1:0]         store_slot,
  output logic [255:0]       store_data
);

  // field k of the word: six u pairs of 32 bits, then four d codes of 16 bits
  logic [4*256-1:0] words;
  logic [9:0]       field_valid;
  logic [19:0]      field_slot;
  logic [255:0]     field_data;

  assign field_valid = {diagonal_valid, factor_valid};
  assign field_slot = {diagonal_slot, factor_slot};
  assign field_data = {diagonal_data, factor_data};

  for (genvar slot = 0; slot < 4; slot++) begin : register
    logic loading;

    assign loading = load_valid && load_slot == 2'(slot);

    // one clock gate per field, so that a field write needs no hold path
    for (genvar field = 0; field < 10; field++) begin : field_store
      localparam int BASE = (field < 6) ? 32 * field : 192 + 16 * (field - 6);
      localparam int WIDTH = (field < 6) ? 32 : 16;
      logic             writing;
      logic [WIDTH-1:0] next;
      logic [WIDTH-1:0] stored;
      logic             gated_clock;

      assign writing = field_valid[field] && field_slot[2 * field +: 2] == 2'(slot);
      assign next = loading ? load_data[BASE +: WIDTH] : field_data[BASE +: WIDTH];

      ccic_clock_gate gate (
        .clk(clk),
        .enable(loading || writing),
        .test_enable(test_mode),
        .gated_clk(gated_clock)
      );

      always_ff @(posedge gated_clock)
        stored <= next;

      assign words[256 * slot + BASE +: WIDTH] = stored;
    end
  end

  // Read ports. Each 32 bits of a view take the word of their copy of direct_slot while their bit of view_direct is set,
  // and the word of their own copy of view_slot otherwise, so that a late direct_slot passes one 4:1 and
  // one 2:1 selection only and no select drives more than 32 bits.
  logic [255:0] direct_word;

  for (genvar part = 0; part < 8; part++) begin : direct
    assign direct_word[32 * part +: 32] = words[256 * direct_slot[2 * part +: 2] + 32 * part +: 32];
  end

  for (genvar view = 0; view < VIEWS; view++) begin : read
    for (genvar part = 0; part < 8; part++) begin : parts
      assign view_data[256 * view + 32 * part +: 32] = view_direct[8 * view + part]
        ? direct_word[32 * part +: 32] : words[256 * view_slot[16 * view + 2 * part +: 2] + 32 * part +: 32];
    end
  end

  assign store_data = words[256 * store_slot +: 256];

endmodule
