// Reciprocal and scaled reciprocal

module ccic_recip #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [15:0]         inv_lambda,
  input  logic                in_valid,
  input  logic [39:0]         in_value,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [39:0]         out_value,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                scaled_valid,
  output logic [39:0]         scaled_value,
  output logic [TAG_BITS-1:0] scaled_tag
);

  // One radix-4 step of floor(2^29 / m): remainder times four against m, 2m and 3m.
  // Returns {next remainder, digit}.
  function automatic logic [18:0] divide_step(input logic [16:0] remainder, input logic [16:0] divisor,
                                              input logic [16:0] divisor3);
    logic [18:0] shifted;
    logic [18:0] less1, less2, less3;
    shifted = {remainder, 2'b00};
    less1 = shifted - {2'b00, divisor};
    less2 = shifted - {1'b0, divisor, 1'b0};
    less3 = shifted - {2'b00, divisor3};
    if (!less3[18])
      divide_step = {less3[16:0], 2'd3};
    else if (!less2[18])
      divide_step = {less2[16:0], 2'd2};
    else if (!less1[18])
      divide_step = {less1[16:0], 2'd1};
    else
      divide_step = {shifted[16:0], 2'd0};
  endfunction

  // Scale factor multiples, refreshed every cycle from the stable configuration
  logic [17:0] scale1;
  logic [17:0] scale3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale1 <= '0;
      scale3 <= '0;
    end else begin
      scale1 <= {2'b00, inv_lambda};
      scale3 <= {2'b00, inv_lambda} + {1'b0, inv_lambda, 1'b0};
    end
  end

  function automatic logic [30:0] scale_term(input logic [1:0] digit, input int position,
                                             input logic [17:0] one, input logic [17:0] three);
    logic [17:0] multiple;
    case (digit)
      2'd0: multiple = '0;
      2'd1: multiple = one;
      2'd2: multiple = {one[16:0], 1'b0};
      default: multiple = three;
    endcase
    scale_term = 31'(multiple) << (2 * position);
  endfunction

  // Stage 1: first two digits

  logic [16:0] divisor;
  logic [16:0] divisor3;
  logic [16:0] remainder1;
  logic [3:0]  digits1;

  always_comb begin
    logic [16:0] start;
    logic [1:0] digit;
    divisor = {2'b00, in_value[14:0]};
    divisor3 = divisor + {divisor[15:0], 1'b0};
    // 2^15 / m is 2 only for m = 2^14
    digits1[3:2] = (in_value[14:0] == 15'h4000) ? 2'd2 : 2'd1;
    start = 17'h08000 - (digits1[3] ? {divisor[15:0], 1'b0} : divisor);
    {remainder1, digit} = divide_step(start, divisor, divisor3);
    digits1[1:0] = digit;
  end

  logic                stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [16:0]         stage1_divisor;
  logic [16:0]         stage1_divisor3;
  logic [16:0]         stage1_remainder;
  logic [3:0]          stage1_digits;
  logic [7:0]          stage1_exponent;
  logic                stage1_clock;

  ccic_clock_gate stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always_ff @(posedge stage1_clock) begin
    stage1_tag <= in_tag;
    stage1_divisor <= divisor;
    stage1_divisor3 <= divisor3;
    stage1_remainder <= remainder1;
    stage1_digits <= digits1;
    stage1_exponent <= in_value[39:32];
  end

  // Stages 2 and 3 and the output cycle: two digits each, scaled product accumulated alongside

  logic [1:0]            middle_valid;
  logic [2*TAG_BITS-1:0] middle_tag;
  logic [2*17-1:0]       middle_divisor;
  logic [2*17-1:0]       middle_divisor3;
  logic [2*17-1:0]       middle_remainder;
  logic [2*16-1:0]       middle_quotient;
  logic [2*31-1:0]       middle_scaled;
  logic [2*8-1:0]        middle_exponent;
  logic [15:0]         last_quotient;
  logic [30:0]         last_scaled;

  for (genvar stage = 0; stage < 3; stage++) begin : digit_stage
    logic                valid_in;
    logic [TAG_BITS-1:0] tag_in;
    logic [16:0]         divisor_in;
    logic [16:0]         divisor3_in;
    logic [16:0]         remainder_in;
    logic [15:0]         quotient_in;
    logic [30:0]         scaled_in;
    logic [7:0]          exponent_in;
    logic [16:0]         remainder_out;
    logic [15:0]         quotient_out;
    logic [30:0]         scaled_out;

    if (stage == 0) begin : first
      assign valid_in = stage1_valid;
      assign tag_in = stage1_tag;
      assign divisor_in = stage1_divisor;
      assign divisor3_in = stage1_divisor3;
      assign remainder_in = stage1_remainder;
      assign quotient_in = {stage1_digits, 12'd0};
      assign scaled_in = '0;
      assign exponent_in = stage1_exponent;
    end else begin : later
      assign valid_in = middle_valid[stage - 1];
      assign tag_in = middle_tag[(stage - 1) * TAG_BITS +: TAG_BITS];
      assign divisor_in = middle_divisor[(stage - 1) * 17 +: 17];
      assign divisor3_in = middle_divisor3[(stage - 1) * 17 +: 17];
      assign remainder_in = middle_remainder[(stage - 1) * 17 +: 17];
      assign quotient_in = middle_quotient[(stage - 1) * 16 +: 16];
      assign scaled_in = middle_scaled[(stage - 1) * 31 +: 31];
      assign exponent_in = middle_exponent[(stage - 1) * 8 +: 8];
    end

    always_comb begin
      logic [16:0] remainder;
      logic [1:0] high_digit;
      logic [1:0] low_digit;
      {remainder, high_digit} = divide_step(remainder_in, divisor_in, divisor3_in);
      {remainder_out, low_digit} = divide_step(remainder, divisor_in, divisor3_in);
      quotient_out = quotient_in | (16'({high_digit, low_digit}) << (8 - 4 * stage));
      // the two digits settled one stage earlier
      scaled_out = scaled_in + scale_term(quotient_in[15 - 4 * stage -: 2], 7 - 2 * stage, scale1, scale3)
                 + scale_term(quotient_in[13 - 4 * stage -: 2], 6 - 2 * stage, scale1, scale3);
    end

    // the last two digits settle in the output cycle
    if (stage == 2) begin : output_digits
      assign last_quotient = quotient_out;
      assign last_scaled = scaled_out;
    end else begin : registered
      logic                valid_reg;
      logic [TAG_BITS-1:0] tag_reg;
      logic [16:0]         divisor_reg;
      logic [16:0]         divisor3_reg;
      logic [16:0]         remainder_reg;
      logic [15:0]         quotient_reg;
      logic [30:0]         scaled_reg;
      logic [7:0]          exponent_reg;
      logic                stage_clock;

      ccic_clock_gate gate (
        .clk(clk),
        .enable(valid_in),
        .test_enable(test_mode),
        .gated_clk(stage_clock)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid_reg <= 1'b0;
        else
          valid_reg <= valid_in;
      end

      always_ff @(posedge stage_clock) begin
        tag_reg <= tag_in;
        divisor_reg <= divisor_in;
        divisor3_reg <= divisor3_in;
        remainder_reg <= remainder_out;
        quotient_reg <= quotient_out;
        scaled_reg <= scaled_out;
        exponent_reg <= exponent_in;
      end

      assign middle_valid[stage] = valid_reg;
      assign middle_tag[stage * TAG_BITS +: TAG_BITS] = tag_reg;
      assign middle_divisor[stage * 17 +: 17] = divisor_reg;
      assign middle_divisor3[stage * 17 +: 17] = divisor3_reg;
      assign middle_remainder[stage * 17 +: 17] = remainder_reg;
      assign middle_quotient[stage * 16 +: 16] = quotient_reg;
      assign middle_scaled[stage * 31 +: 31] = scaled_reg;
      assign middle_exponent[stage * 8 +: 8] = exponent_reg;
    end
  end

  // Reciprocal out of the last digit stage

  logic [15:0] quotient;
  logic [30:0] scaled_partial;
  logic        recip_zero;
  logic signed [9:0] recip_exponent;

  assign quotient = last_quotient;
  assign scaled_partial = last_scaled;

  always_comb begin
    logic [15:0] mantissa;
    if (quotient[15]) begin
      mantissa = {1'b0, quotient[15:1]};
      recip_exponent = -10'($signed(middle_exponent[15:8])) - 10'sd28;
    end else begin
      mantissa = quotient;
      recip_exponent = -10'($signed(middle_exponent[15:8])) - 10'sd29;
    end
    recip_zero = recip_exponent < -10'sd127;
    out_value = recip_zero ? {8'h80, 32'h0} : {recip_exponent[7:0], 16'h0000, mantissa};
  end

  assign out_valid = middle_valid[1];
  assign out_tag = middle_tag[2*TAG_BITS-1:TAG_BITS];

  // Stage 4: last two digits of the scaled product, normalise

  logic                stage4_valid;
  logic [TAG_BITS-1:0] stage4_tag;
  logic [30:0]         stage4_scaled;
  logic [1:0]          stage4_digits [2];
  logic                stage4_halve;
  logic                stage4_zero;
  logic [9:0]          stage4_exponent;
  logic                stage4_clock;

  ccic_clock_gate stage4_gate (
    .clk(clk),
    .enable(middle_valid[1]),
    .test_enable(test_mode),
    .gated_clk(stage4_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= middle_valid[1];
  end

  always_ff @(posedge stage4_clock) begin
    stage4_tag <= middle_tag[2*TAG_BITS-1:TAG_BITS];
    stage4_scaled <= scaled_partial;
    stage4_digits[0] <= quotient[3:2];
    stage4_digits[1] <= quotient[1:0];
    stage4_halve <= quotient[15];
    stage4_zero <= recip_zero;
    stage4_exponent <= recip_exponent;
  end

  always_comb begin
    logic [30:0] product;
    logic [15:0] mantissa;
    logic signed [9:0] exponent;
    product = stage4_scaled + scale_term(stage4_digits[0], 1, scale1, scale3)
            + scale_term(stage4_digits[1], 0, scale1, scale3);
    // for m = 2^14 the reciprocal mantissa is half the quotient
    if (stage4_halve)
      product = product >> 1;
    // the product of two mantissas in [2^14, 2^15) needs 30 or 31 bits
    if (product[29]) begin
      mantissa = product[30:15];
      exponent = $signed(stage4_exponent) + 10'sd1;
    end else begin
      mantissa = product[29:14];
      exponent = $signed(stage4_exponent);
    end
    if (stage4_zero || exponent < -10'sd127)
      scaled_value = {8'h80, 32'h0};
    else
      scaled_value = {exponent[7:0], 16'h0000, mantissa};
  end

  assign scaled_valid = stage4_valid;
  assign scaled_tag = stage4_tag;

endmodule
