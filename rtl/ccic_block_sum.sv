// Block-floating sum of up to five terms

module ccic_block_sum #(
  parameter int TERMS = 5,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [39:0]         in_terms [TERMS],
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [39:0]         out_value,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int WIDTH = 23;

  // Stage 1: largest exponent and alignment distances

  logic signed [7:0] largest;
  logic [4:0]        distance [TERMS];

  always_comb begin
    logic winner [TERMS];
    logic [8:0] gap;
    for (int k = 0; k < TERMS; k++) begin
      winner[k] = 1'b1;
      for (int m = 0; m < TERMS; m++) begin
        if (m < k && !($signed(in_terms[k][39:32]) > $signed(in_terms[m][39:32])))
          winner[k] = 1'b0;
        if (m > k && !($signed(in_terms[k][39:32]) >= $signed(in_terms[m][39:32])))
          winner[k] = 1'b0;
      end
    end
    largest = '0;
    for (int k = 0; k < TERMS; k++)
      if (winner[k])
        largest = largest | in_terms[k][39:32];
    for (int k = 0; k < TERMS; k++) begin
      gap = 9'($signed(largest)) - 9'($signed(in_terms[k][39:32]));
      distance[k] = (gap > 9'd31) ? 5'd31 : gap[4:0];
    end
  end

  logic                stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [31:0]         stage1_mantissa [TERMS];
  logic [4:0]          stage1_distance [TERMS];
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
    for (int k = 0; k < TERMS; k++) begin
      stage1_mantissa[k] <= in_terms[k][31:0];
      stage1_distance[k] <= distance[k];
    end
    stage1_largest <= largest;
  end

  // Stage 2: align with four guard bits and reduce to two rows

  function automatic void reduce(input logic [WIDTH-1:0] rows_in [TERMS], output logic [WIDTH-1:0] sum,
                                 output logic [WIDTH-1:0] carry);
    logic [WIDTH-1:0] level [TERMS];
    logic [WIDTH-1:0] next [TERMS];
    int count;
    int groups;
    level = rows_in;
    count = TERMS;
    for (int step = 0; step < TERMS - 2; step++) begin
      groups = count / 3;
      for (int n = 0; n < TERMS; n++)
        next[n] = '0;
      for (int g = 0; g < groups; g++) begin
        next[2 * g] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
        next[2 * g + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                          | (level[3 * g + 1] & level[3 * g + 2])) << 1;
      end
      for (int n = 0; n < count - 3 * groups; n++)
        next[2 * groups + n] = level[3 * groups + n];
      count = count - groups;
      level = next;
    end
    sum = level[0];
    carry = (count > 1) ? level[1] : '0;
  endfunction

  logic [WIDTH-1:0] real_sum_rows [2];
  logic [WIDTH-1:0] imag_sum_rows [2];

  always_comb begin
    logic [WIDTH-1:0] real_terms [TERMS];
    logic [WIDTH-1:0] imag_terms [TERMS];
    logic signed [19:0] aligned;
    for (int k = 0; k < TERMS; k++) begin
      aligned = $signed({stage1_mantissa[k][15:0], 4'd0}) >>> stage1_distance[k];
      real_terms[k] = WIDTH'(aligned);
      aligned = $signed({stage1_mantissa[k][31:16], 4'd0}) >>> stage1_distance[k];
      imag_terms[k] = WIDTH'(aligned);
    end
    reduce(real_terms, real_sum_rows[0], real_sum_rows[1]);
    reduce(imag_terms, imag_sum_rows[0], imag_sum_rows[1]);
  end

  logic                stage2_valid;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [WIDTH-1:0]    stage2_real [2];
  logic [WIDTH-1:0]    stage2_imag [2];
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

  // Leading zeros of a 32-bit word as a tree of 2:1 selections, 32 for zero
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [5:0] count [32];
    logic       empty [32];
    for (int i = 0; i < 32; i++) begin
      count[i] = '0;
      empty[i] = !value[i];
    end
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < (32 >> (level + 1)); group++) begin
        count[group] = empty[2 * group + 1] ? (6'(1 << level) | count[2 * group]) : count[2 * group + 1];
        empty[group] = empty[2 * group + 1] && empty[2 * group];
      end
    end
    leading_zeros = empty[0] ? 6'd32 : count[0];
  endfunction

  // Stage 3: add, normalise

  always_comb begin
    logic [WIDTH-1:0] real_total;
    logic [WIDTH-1:0] imag_total;
    logic [WIDTH-2:0] differs;
    logic [4:0] left_shift;
    logic [5:0] zeros;
    logic [WIDTH-1:0] real_shifted;
    logic [WIDTH-1:0] imag_shifted;
    logic signed [9:0] exponent;
    real_total = stage2_real[0] + stage2_real[1];
    imag_total = stage2_imag[0] + stage2_imag[1];
    differs = (real_total[WIDTH-2:0] ^ {(WIDTH - 1){real_total[WIDTH-1]}})
            | (imag_total[WIDTH-2:0] ^ {(WIDTH - 1){imag_total[WIDTH-1]}});
    // a marker bit below the word stops the count at WIDTH - 1 for a zero sum
    zeros = leading_zeros({differs, 1'b1, {(32 - WIDTH){1'b0}}});
    left_shift = zeros[4:0];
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
