// Output scaling and weight

module ccic_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [39:0] result_y,
  input  logic [39:0] result_hph,
  input  logic [12:0] result_index,
  input  logic        result_first,
  input  logic [15:0] cfg_weight_min,
  input  logic [4:0]  cfg_out_shift,
  output logic        comb_valid,
  output logic [27:0] comb_carrier,
  output logic [15:0] comb_weight,
  output logic [12:0] comb_index,
  output logic        comb_first
);

  // fixed(y, OUT_SHIFT) of one part, saturated to 14 bits
  function automatic logic [13:0] scale_part(input logic [15:0] mantissa, input logic signed [9:0] shift);
    logic signed [16:0] rounded;
    logic signed [31:0] widened;
    if (shift >= 10'sd16) begin
      scale_part = '0;
    end else if (shift > 10'sd0) begin
      rounded = (17'($signed(mantissa)) + (17'sd1 <<< (shift - 10'sd1))) >>> shift;
      if (rounded > 17'sd8191)
        scale_part = 14'h1FFF;
      else if (rounded < -17'sd8192)
        scale_part = 14'h2000;
      else
        scale_part = rounded[13:0];
    end else if (shift < -10'sd14) begin
      scale_part = (mantissa == '0) ? 14'h0000 : (mantissa[15] ? 14'h2000 : 14'h1FFF);
    end else begin
      widened = 32'($signed(mantissa)) <<< (-shift);
      if (widened > 32'sd8191)
        scale_part = 14'h1FFF;
      else if (widened < -32'sd8192)
        scale_part = 14'h2000;
      else
        scale_part = widened[13:0];
    end
  endfunction

  logic        pass;
  logic [27:0] carrier;
  logic [15:0] weight;

  always_comb begin
    logic hph_zero;
    logic minimum_zero;
    logic below;
    logic signed [7:0] minimum_exponent;
    logic [15:0] minimum_mantissa;
    logic signed [9:0] shift;
    logic signed [9:0] stored;
    logic [12:0] rounded;

    // threshold against WEIGHT_MIN taken as a block-floating value
    hph_zero = result_hph[39:32] == 8'h80;
    minimum_zero = cfg_weight_min == '0;
    minimum_exponent = $signed({2'b00, cfg_weight_min[15:10]}) - 8'sd62;
    minimum_mantissa = {2'b01, cfg_weight_min[9:0], 4'h0};
    if (minimum_zero)
      below = 1'b0;
    else if ($signed(result_hph[39:32]) != minimum_exponent)
      below = $signed(result_hph[39:32]) < minimum_exponent;
    else
      below = result_hph[15:0] < minimum_mantissa;
    pass = !hph_zero && !below;

    shift = -10'($signed(result_y[39:32])) - 10'($signed({1'b0, cfg_out_shift}));
    carrier = {scale_part(result_y[31:16], shift), scale_part(result_y[15:0], shift)};

    // code(hph), rounded and saturating
    rounded = 13'(result_hph[14:3]) + 13'd1;
    stored = 10'($signed(result_hph[39:32])) + 10'sd62 + 10'(rounded[12]);
    if (result_hph[15] || result_hph[15:0] == '0 || stored < 10'sd0)
      weight = 16'h0000;
    else if (stored > 10'sd63)
      weight = 16'hFFFF;
    else
      weight = {stored[5:0], rounded[10:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_carrier <= '0;
      comb_weight <= '0;
      comb_index <= '0;
      comb_first <= 1'b0;
    end else begin
      comb_valid <= result_valid;
      if (result_valid) begin
        comb_carrier <= pass ? carrier : '0;
        comb_weight <= pass ? weight : '0;
        comb_index <= result_index;
        comb_first <= result_first;
      end
    end
  end

endmodule
