// Block-floating sum of up to five terms

module ccic_block_sum #(
  parameter int TERMS = 5,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [40*TERMS-1:0] in_terms,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [39:0]         out_value,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int WIDTH = 23;

  // Stage 1: largest exponent and alignment distances

  logic signed [7:0] largest;
  logic [5*TERMS-1:0] distance;

  always_comb begin
    logic [TERMS-1:0] winner;
    logic signed [7:0] exponent_k;
    logic signed [7:0] exponent_m;
    logic [8:0] gap;
    for (int k = 0; k < TERMS; k++) begin
      winner[k] = 1'b1;
      exponent_k = in_terms[40 * k + 32 +: 8];
      for (int m = 0; m < TERMS; m++) begin
        exponent_m = in_terms[40 * m + 32 +: 8];
        if (m < k && !(exponent_k > exponent_m))
          winner[k] = 1'b0;
        if (m > k && !(exponent_k >= exponent_m))
          winner[k] = 1'b0;
      end
    end
    largest = '0;
    for (int k = 0; k < TERMS; k++)
      if (winner[k])
        largest = largest | in_terms[40 * k + 32 +: 8];
    for (int k = 0; k < TERMS; k++) begin
      exponent_k = in_terms[40 * k + 32 +: 8];
      gap = 9'(largest) - 9'(exponent_k);
      distance[5 * k +: 5] = (gap > 9'd31) ? 5'd31 : gap[4:0];
    end
  end

  logic                stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [32*TERMS-1:0] stage1_mantissa;
  logic [5*TERMS-1:0]  stage1_distance;
  logic [7:0]          stage1_largest;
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
    for (int k = 0; k < TERMS; k++)
      stage1_mantissa[32 * k +: 32] <= in_terms[40 * k +: 32];
    stage1_distance <= distance;
    stage1_largest <= largest;
  end

  // Stage 2: align with four guard bits and reduce to two rows

  function automatic logic [2*WIDTH-1:0] reduce(input logic [TERMS*WIDTH-1:0] rows);
    logic [TERMS*WIDTH-1:0] level;
    logic [TERMS*WIDTH-1:0] next;
    logic [WIDTH-1:0] a, b, c;
    int count;
    int groups;
    level = rows;
    count = TERMS;
    for (int step = 0; step < TERMS - 2; step++) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < TERMS / 3; g++) begin
        if (g < groups) begin
          a = level[(3 * g) * WIDTH +: WIDTH];
          b = level[(3 * g + 1) * WIDTH +: WIDTH];
          c = level[(3 * g + 2) * WIDTH +: WIDTH];
          next[(2 * g) * WIDTH +: WIDTH] = a ^ b ^ c;
          next[(2 * g + 1) * WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int n = 0; n < 2; n++)
        if (n < count - 3 * groups)
          next[(2 * groups + n) * WIDTH +: WIDTH] = level[(3 * groups + n) * WIDTH +: WIDTH];
      count = count - groups;
      level = next;
    end
    reduce = level[2*WIDTH-1:0];
  endfunction

  logic [2*WIDTH-1:0] real_sum_rows;
  logic [2*WIDTH-1:0] imag_sum_rows;

  always_comb begin
    logic [TERMS*WIDTH-1:0] real_terms;
    logic [TERMS*WIDTH-1:0] imag_terms;
    logic signed [19:0] aligned;
    for (int k = 0; k < TERMS; k++) begin
      aligned = $signed({stage1_mantissa[32 * k +: 16], 4'd0}) >>> stage1_distance[5 * k +: 5];
      real_terms[k * WIDTH +: WIDTH] = WIDTH'(aligned);
      aligned = $signed({stage1_mantissa[32 * k + 16 +: 16], 4'd0}) >>> stage1_distance[5 * k +: 5];
      imag_terms[k * WIDTH +: WIDTH] = WIDTH'(aligned);
    end
    real_sum_rows = reduce(real_terms);
    imag_sum_rows = reduce(imag_terms);
  end

  logic                stage2_valid;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [2*WIDTH-1:0]  stage2_real;
  logic [2*WIDTH-1:0]  stage2_imag;
  logic [7:0]          stage2_largest;
  logic                stage2_clock;

  ccic_clock_gate stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_mode),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_tag <= stage1_tag;
    stage2_real <= real_sum_rows;
    stage2_imag <= imag_sum_rows;
    stage2_largest <= stage1_largest;
  end

  // Stage 3: add, normalise

  always_comb begin
    logic [WIDTH-1:0] real_total;
    logic [WIDTH-1:0] imag_total;
    logic [WIDTH-2:0] differs;
    logic [4:0] left_shift;
    logic [WIDTH-1:0] real_shifted;
    logic [WIDTH-1:0] imag_shifted;
    logic signed [9:0] exponent;
    real_total = stage2_real[WIDTH-1:0] + stage2_real[2*WIDTH-1:WIDTH];
    imag_total = stage2_imag[WIDTH-1:0] + stage2_imag[2*WIDTH-1:WIDTH];
    differs = (real_total[WIDTH-2:0] ^ {(WIDTH - 1){real_total[WIDTH-1]}})
            | (imag_total[WIDTH-2:0] ^ {(WIDTH - 1){imag_total[WIDTH-1]}});
    left_shift = 5'(WIDTH - 1);
    for (int bit_index = 0; bit_index < WIDTH - 1; bit_index++)
      if (differs[bit_index])
        left_shift = 5'(WIDTH - 2 - bit_index);
    real_shifted = real_total << left_shift;
    imag_shifted = imag_total << left_shift;
    exponent = 10'($signed(stage2_largest)) + 10'sd3 - $signed({5'd0, left_shift});
    if ((real_total == '0 && imag_total == '0) || exponent < -10'sd127)
      out_value = {8'h80, 32'h0};
    else if (exponent > 10'sd127)
      out_value = {8'h7F, imag_shifted[WIDTH-1:WIDTH-16], real_shifted[WIDTH-1:WIDTH-16]};
    else
      out_value = {exponent[7:0], imag_shifted[WIDTH-1:WIDTH-16], real_shifted[WIDTH-1:WIDTH-16]};
  end

  assign out_valid = stage2_valid;
  assign out_tag = stage2_tag;

endmodule
