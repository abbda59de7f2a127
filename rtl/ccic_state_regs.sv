// State register pool

module ccic_state_regs #(
  parameter int VIEWS = 2
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         load_valid,
  input  logic [1:0]   load_slot,
  input  logic [255:0] load_data,
  input  logic         factor_valid [6],
  input  logic [1:0]   factor_slot [6],
  input  logic [31:0]  factor_data [6],
  input  logic         diagonal_valid [4],
  input  logic [1:0]   diagonal_slot [4],
  input  logic [15:0]  diagonal_data [4],
  input  logic [1:0]   view_slot [VIEWS],
  output logic [255:0] view_data [VIEWS],
  input  logic [1:0]   store_slot,
  output logic [255:0] store_data
);

  logic [255:0] words [4];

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

      if (field < 6) begin : factor
        assign writing = factor_valid[field] && factor_slot[field] == 2'(slot);
        assign next = loading ? load_data[BASE +: WIDTH] : factor_data[field];
      end else begin : diagonal
        assign writing = diagonal_valid[field - 6] && diagonal_slot[field - 6] == 2'(slot);
        assign next = loading ? load_data[BASE +: WIDTH] : diagonal_data[field - 6];
      end

      ccic_clock_gate gate (
        .clk(clk),
        .enable(loading || writing),
        .test_enable(test_mode),
        .gated_clk(gated_clock)
      );

      always_ff @(posedge gated_clock)
        stored <= next;

      assign words[slot][BASE +: WIDTH] = stored;
    end
  end

  // read ports
  for (genvar view = 0; view < VIEWS; view++) begin : read
    assign view_data[view] = words[view_slot[view]];
  end

  assign store_data = words[store_slot];

endmodule
