// Update engine

module ccic_engine
  import ccic_slot_pkg::*;
#(
  parameter int LANES = ccic_pkg::LANES,
  parameter int SLOT_CYCLES = ccic_pkg::SLOT_CYCLES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         issue_valid,
  input  logic [95:0]  issue_branch,
  input  logic [95:0]  issue_estimate,
  input  logic [12:0]  issue_index,
  input  logic         issue_first,
  input  logic         issue_error,
  input  logic [1:0]   issue_slot,
  input  logic [14:0]  cfg_lambda,
  input  logic [15:0]  cfg_inv_lambda,
  input  logic         load_valid,
  input  logic [1:0]   load_slot,
  input  logic [255:0] load_data,
  input  logic [1:0]   store_slot,
  output logic [255:0] store_data,
  output logic [3:0]   slot_busy,
  output logic         result_valid,
  output logic [39:0]  result_y,
  output logic [39:0]  result_hph,
  output logic [12:0]  result_index,
  output logic         result_first,
  output logic         result_error,
  output logic [2:0]   result_clamps
);

  localparam logic [39:0] ZERO = {8'h80, 32'h0};
  localparam int LANE_TAG = 10;
  localparam int BSUM_TAG = 7;
  localparam int RECIP_TAG = 15;

  if (LANES != TABLE_LANES || SLOT_CYCLES != TABLE_SLOT) begin : table_mismatch
    $error("slot table was generated for %0d lanes and %0d-cycle slots", TABLE_LANES, TABLE_SLOT);
  end

  // Control

  logic [4:0]  row;
  logic        phase_live [2];
  logic        phase_issuing [2];
  logic [1:0]  phase_slot [2];
  logic        result_capture;
  logic        result_phase;
  logic [12:0] capture_index;
  logic        capture_first;
  logic        capture_error;
  logic [2:0]  capture_clamps;
  logic [2:0]  clamp_count [2];

  ccic_engine_ctrl #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .issue_first(issue_first),
    .issue_error(issue_error),
    .issue_slot(issue_slot),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .clamp_count(clamp_count),
    .row(row),
    .phase_live(phase_live),
    .phase_issuing(phase_issuing),
    .phase_slot(phase_slot),
    .result_capture(result_capture),
    .result_phase(result_phase),
    .capture_index(capture_index),
    .capture_first(capture_first),
    .capture_error(capture_error),
    .capture_clamps(capture_clamps),
    .slot_busy(slot_busy)
  );

  // State registers

  logic         factor_valid [6];
  logic [1:0]   factor_slot [6];
  logic [31:0]  factor_data [6];
  logic         diagonal_valid [4];
  logic [1:0]   diagonal_slot [4];
  logic [15:0]  diagonal_data [4];
  logic [255:0] view_data [2];
  logic [1:0]   view_slot [2];

  // a carrier reads its register from the issue cycle on
  always_comb
    for (int phase = 0; phase < 2; phase++)
      view_slot[phase] = phase_issuing[phase] ? issue_slot : phase_slot[phase];

  ccic_state_regs #(
    .VIEWS(2)
  ) state (
    .clk(clk),
    .test_mode(test_mode),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_data(load_data),
    .factor_valid(factor_valid),
    .factor_slot(factor_slot),
    .factor_data(factor_data),
    .diagonal_valid(diagonal_valid),
    .diagonal_slot(diagonal_slot),
    .diagonal_data(diagonal_data),
    .view_slot(view_slot),
    .view_data(view_data),
    .store_slot(store_slot),
    .store_data(store_data)
  );

  // Inputs normalised at issue

  function automatic logic [39:0] normalise_sample(input logic [11:0] real_part, input logic [11:0] imag_part);
    logic [10:0] differs;
    logic [3:0] left_shift;
    logic [15:0] real_wide;
    logic [15:0] imag_wide;
    differs = (real_part[10:0] ^ {11{real_part[11]}}) | (imag_part[10:0] ^ {11{imag_part[11]}});
    left_shift = 4'd15;
    for (int bit_index = 0; bit_index < 11; bit_index++)
      if (differs[bit_index])
        left_shift = 4'(14 - bit_index);
    real_wide = {{4{real_part[11]}}, real_part} << left_shift;
    imag_wide = {{4{imag_part[11]}}, imag_part} << left_shift;
    if (real_part == '0 && imag_part == '0)
      normalise_sample = ZERO;
    else
      normalise_sample = {-8'(left_shift), imag_wide, real_wide};
  endfunction

  function automatic logic [39:0] raw_sample(input logic [11:0] real_part, input logic [11:0] imag_part);
    raw_sample = {8'd0, {4{imag_part[11]}}, imag_part, {4{real_part[11]}}, real_part};
  endfunction

  logic [39:0] input_value [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_value[i] = normalise_sample(issue_branch[24 * i +: 12], issue_branch[24 * i + 12 +: 12]);
      input_value[4 + i] = normalise_sample(issue_estimate[24 * i +: 12], issue_estimate[24 * i + 12 +: 12]);
    end
  end

  // Unit outputs

  logic                lane_out_valid [LANES];
  logic [39:0]         lane_out_value [LANES];
  logic [LANE_TAG-1:0] lane_out_tag [LANES];
  logic                bsum_out_valid [BSUM_UNITS];
  logic [39:0]         bsum_out_value [BSUM_UNITS];
  logic [BSUM_TAG-1:0] bsum_out_tag [BSUM_UNITS];
  logic                recip_out_valid;
  logic [39:0]         recip_out_value;
  logic [RECIP_TAG-1:0] recip_out_tag;
  logic                scale_out_valid;
  logic [39:0]         scale_out_value;
  logic [RECIP_TAG-1:0] scale_out_tag;

  // Register file, each register written by one unit

  logic [39:0] register_value [REGISTERS];

  for (genvar index = 0; index < REGISTERS; index++) begin : register_file
    localparam int UNIT = REGISTER_UNIT[index];
    logic        write;
    logic [39:0] data;
    logic        gated_clock;

    if (UNIT == 0) begin : from_input
      always_comb begin
        write = 1'b0;
        data = ZERO;
        for (int phase = 0; phase < 2; phase++)
          for (int i = 0; i < 8; i++)
            if (INPUT_USED[phase][i] && INPUT_DEST[phase][i] == index && phase_issuing[phase]) begin
              write = 1'b1;
              data = input_value[i];
            end
      end
    end else if (UNIT <= LANES) begin : from_lane
      assign write = lane_out_valid[UNIT - 1] && lane_out_tag[UNIT - 1][8:6] == 3'(KIND_REGISTER)
                  && lane_out_tag[UNIT - 1][5:0] == 6'(index);
      assign data = lane_out_value[UNIT - 1];
    end else if (UNIT < UNIT_RECIP) begin : from_sum
      assign write = bsum_out_valid[UNIT - 1 - LANES] && bsum_out_tag[UNIT - 1 - LANES][5:0] == 6'(index);
      assign data = bsum_out_value[UNIT - 1 - LANES];
    end else if (UNIT == UNIT_RECIP) begin : from_recip
      assign write = recip_out_valid && recip_out_tag[13] && recip_out_tag[12:7] == 6'(index);
      assign data = recip_out_value;
    end else begin : from_scale
      assign write = scale_out_valid && scale_out_tag[6] && scale_out_tag[5:0] == 6'(index);
      assign data = scale_out_value;
    end

    ccic_clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_mode),
      .gated_clk(gated_clock)
    );

`ifdef ENGINE_TRACE
    always @(posedge clk)
      if (write)
        $display("trace %0t reg %0d %h", $time, index, data);
`endif

    if (REGISTER_REAL[index]) begin : real_value
      logic [23:0] stored;
      always_ff @(posedge gated_clock)
        stored <= {data[39:32], data[15:0]};
      assign register_value[index] = {stored[23:16], 16'h0000, stored[15:0]};
    end else begin : complex_value
      logic [39:0] stored;
      always_ff @(posedge gated_clock)
        stored <= data;
      assign register_value[index] = stored;
    end
  end

  // Operand sources

  logic [39:0] source_bus [SOURCES];

  always_comb begin
    logic [15:0] code;
    source_bus[0] = ZERO;
    for (int index = 0; index < REGISTERS; index++)
      source_bus[SOURCE_REGISTER + index] = register_value[index];
    for (int phase = 0; phase < 2; phase++) begin
      for (int pair = 0; pair < 6; pair++)
        source_bus[SOURCE_STATE + 10 * phase + pair] = {8'hF3, view_data[phase][32 * pair +: 32]};
      for (int j = 0; j < 4; j++) begin
        code = view_data[phase][192 + 16 * j +: 16];
        source_bus[SOURCE_STATE + 10 * phase + 6 + j] = {8'({2'b00, code[15:10]} - 8'd62), 16'h0000,
                                                          2'b01, code[9:0], 4'h0};
      end
    end
    for (int i = 0; i < 4; i++) begin
      source_bus[SOURCE_ISSUE + i] = raw_sample(issue_branch[24 * i +: 12], issue_branch[24 * i + 12 +: 12]);
      source_bus[SOURCE_ISSUE + 4 + i] = raw_sample(issue_estimate[24 * i +: 12],
                                                    issue_estimate[24 * i + 12 +: 12]);
    end
    source_bus[SOURCE_LAMBDA] = {8'hF1, 16'h0000, 1'b0, cfg_lambda};
    source_bus[SOURCE_INV_LAMBDA] = {8'hF2, 16'h0000, cfg_inv_lambda};
  end

  // Lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic                valid;
    logic [39:0]         operand [2];
    logic [LANE_TAG-1:0] tag;

    always_comb begin
      logic phase;
      phase = LANE_PHASE[row][lane];
      valid = LANE_VALID[row][lane] && phase_live[phase];
      for (int side = 0; side < 2; side++) begin
        operand[side] = '0;
        for (int n = 0; n < PORT_SOURCES; n++)
          if (n < LANE_SOURCE_COUNT[lane][side] && LANE_SELECT[row][lane][side] == n)
            operand[side] = operand[side] | source_bus[LANE_SOURCE[lane][side][n]];
      end
      tag = {phase, 3'(LANE_KIND[row][lane]), 6'(LANE_DEST[row][lane])};
    end

    ccic_cmac_lane #(
      .TAG_BITS(LANE_TAG)
    ) lane_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(valid),
      .in_a(operand[0]),
      .in_b(operand[1]),
      .in_conj(LANE_CONJ[row][lane]),
      .in_real(LANE_REAL[row][lane]),
      .in_tag(tag),
      .out_valid(lane_out_valid[lane]),
      .out_value(lane_out_value[lane]),
      .out_tag(lane_out_tag[lane])
    );
  end

  // Block sums

  for (genvar unit = 0; unit < BSUM_UNITS; unit++) begin : sums
    localparam int TERMS = BSUM_UNIT_TERMS[unit];
    logic                valid;
    logic [39:0]         terms [TERMS];
    logic [BSUM_TAG-1:0] tag;

    always_comb begin
      logic phase;
      phase = BSUM_PHASE[row][unit];
      valid = BSUM_VALID[row][unit] && phase_live[phase];
      for (int term = 0; term < TERMS; term++) begin
        terms[term] = '0;
        for (int n = 0; n < PORT_SOURCES; n++)
          if (n < BSUM_SOURCE_COUNT[unit][term] && BSUM_SELECT[row][unit][term] == n)
            terms[term] = terms[term] | source_bus[BSUM_SOURCE[unit][term][n]];
      end
      tag = {phase, 6'(BSUM_DEST[row][unit])};
    end

    ccic_block_sum #(
      .TERMS(TERMS),
      .TAG_BITS(BSUM_TAG)
    ) sum_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(valid),
      .in_terms(terms),
      .in_tag(tag),
      .out_valid(bsum_out_valid[unit]),
      .out_value(bsum_out_value[unit]),
      .out_tag(bsum_out_tag[unit])
    );
  end

  // Reciprocal

  logic                 recip_valid;
  logic [39:0]          recip_operand;
  logic [RECIP_TAG-1:0] recip_tag;

  always_comb begin
    logic phase;
    phase = RECIP_PHASE[row];
    recip_valid = RECIP_VALID[row] && phase_live[phase];
    recip_operand = '0;
    for (int n = 0; n < PORT_SOURCES; n++)
      if (n < RECIP_SOURCE_COUNT && RECIP_SELECT[row] == n)
        recip_operand = recip_operand | source_bus[RECIP_SOURCE[n]];
    recip_tag = {phase, RECIP_WRITE[row], 6'(RECIP_DEST[row]), SCALE_VALID[row], 6'(SCALE_DEST[row])};
  end

  ccic_recip #(
    .TAG_BITS(RECIP_TAG)
  ) recip (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .inv_lambda(cfg_inv_lambda),
    .in_valid(recip_valid),
    .in_value(recip_operand),
    .in_tag(recip_tag),
    .out_valid(recip_out_valid),
    .out_value(recip_out_value),
    .out_tag(recip_out_tag),
    .scaled_valid(scale_out_valid),
    .scaled_value(scale_out_value),
    .scaled_tag(scale_out_tag)
  );

  // State updates

  function automatic logic [15:0] factor_step(input logic [15:0] old, input logic [15:0] mantissa,
                                              input logic [7:0] exponent);
    logic signed [9:0] shift;
    logic signed [17:0] step;
    logic signed [16:0] rounded;
    logic signed [32:0] widened;
    logic signed [18:0] difference;
    // fixed(b * p, 13): shift right with rounding half up, or left
    shift = -10'($signed(exponent)) - 10'sd13;
    if (shift >= 10'sd16) begin
      step = '0;
    end else if (shift > 10'sd0) begin
      rounded = (17'($signed(mantissa)) + (17'sd1 <<< (shift - 10'sd1))) >>> shift;
      step = 18'(rounded);
    end else if (shift < -10'sd16) begin
      step = (mantissa == '0) ? 18'sd0 : (mantissa[15] ? -18'sd131072 : 18'sd131071);
    end else begin
      widened = 33'($signed(mantissa)) <<< (-shift);
      if (widened > 33'sd131071)
        step = 18'sd131071;
      else if (widened < -33'sd131072)
        step = -18'sd131072;
      else
        step = 18'(widened);
    end
    difference = 19'($signed(old)) - 19'(step);
    if (difference > 19'sd32767)
      factor_step = 16'h7FFF;
    else if (difference < -19'sd32768)
      factor_step = 16'h8000;
    else
      factor_step = difference[15:0];
  endfunction

  logic        lane_factor_valid [LANES];
  logic [2:0]  lane_factor_field [LANES];
  logic [1:0]  lane_factor_slot [LANES];
  logic [31:0] lane_factor_data [LANES];
  logic        lane_diagonal_valid [LANES];
  logic [15:0] lane_diagonal_data [LANES];
  logic        lane_diagonal_clamp [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : updates
    logic        lane_phase;
    logic [2:0]  lane_kind;

    assign lane_phase = lane_out_tag[lane][9];
    assign lane_kind = lane_out_tag[lane][8:6];

    // factor: new u one cycle after the product
    if (LANE_FACTOR_FIELDS[lane] != '0) begin : factor
      logic        pending;
      logic        pending_phase;
      logic [2:0]  pending_field;
      logic [39:0] pending_value;
      logic [31:0] old_pair;
      logic        gated_clock;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pending <= 1'b0;
        else
          pending <= lane_out_valid[lane] && lane_kind == 3'(KIND_FACTOR);
      end

      ccic_clock_gate gate (
        .clk(clk),
        .enable(lane_out_valid[lane] && lane_kind == 3'(KIND_FACTOR)),
        .test_enable(test_mode),
        .gated_clk(gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        pending_phase <= lane_phase;
        pending_field <= lane_out_tag[lane][2:0];
        pending_value <= lane_out_value[lane];
      end

      always_comb begin
        old_pair = '0;
        for (int field = 0; field < 6; field++)
          if (LANE_FACTOR_FIELDS[lane][field] && pending_field == 3'(field))
            old_pair = old_pair | view_data[pending_phase][32 * field +: 32];
      end

      assign lane_factor_valid[lane] = pending;
      assign lane_factor_field[lane] = pending_field;
      assign lane_factor_slot[lane] = phase_slot[pending_phase];
      assign lane_factor_data[lane] = {factor_step(old_pair[31:16], pending_value[31:16], pending_value[39:32]),
                                       factor_step(old_pair[15:0], pending_value[15:0], pending_value[39:32])};
    end else begin : no_factor
      assign lane_factor_valid[lane] = 1'b0;
      assign lane_factor_field[lane] = '0;
      assign lane_factor_slot[lane] = '0;
      assign lane_factor_data[lane] = '0;
    end

    // diagonal: code() in the last lane stage, exponent field E = e + 62, fraction from mantissa bits 13:4
    if (LANE_DIAGONAL_FIELDS[lane] != '0) begin : diagonal
      always_comb begin
        logic signed [9:0] stored;
        logic [15:0] mantissa;
        mantissa = lane_out_value[lane][15:0];
        stored = 10'($signed(lane_out_value[lane][39:32])) + 10'sd62;
        lane_diagonal_valid[lane] = lane_out_valid[lane] && lane_kind == 3'(KIND_DIAGONAL);
        if (lane_out_value[lane][39:32] == 8'h80 || mantissa[15] || mantissa == '0) begin
          lane_diagonal_data[lane] = 16'h0000;
          lane_diagonal_clamp[lane] = 1'b1;
        end else if (stored > 10'sd63) begin
          lane_diagonal_data[lane] = 16'hFFFF;
          lane_diagonal_clamp[lane] = 1'b1;
        end else if (stored < 10'sd0) begin
          lane_diagonal_data[lane] = 16'h0000;
          lane_diagonal_clamp[lane] = 1'b1;
        end else begin
          lane_diagonal_data[lane] = {stored[5:0], mantissa[13:4]};
          lane_diagonal_clamp[lane] = 1'b0;
        end
      end
    end else begin : no_diagonal
      assign lane_diagonal_valid[lane] = 1'b0;
      assign lane_diagonal_data[lane] = '0;
      assign lane_diagonal_clamp[lane] = 1'b0;
    end
  end

  // Gather the field writes; at most one lane writes a field in a cycle
  always_comb begin
    for (int field = 0; field < 6; field++) begin
      factor_valid[field] = 1'b0;
      factor_slot[field] = '0;
      factor_data[field] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANE_FACTOR_FIELDS[lane][field] && lane_factor_valid[lane] && lane_factor_field[lane] == 3'(field)) begin
          factor_valid[field] = 1'b1;
          factor_slot[field] = factor_slot[field] | lane_factor_slot[lane];
          factor_data[field] = factor_data[field] | lane_factor_data[lane];
        end
      end
    end
    for (int field = 0; field < 4; field++) begin
      diagonal_valid[field] = 1'b0;
      diagonal_slot[field] = '0;
      diagonal_data[field] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANE_DIAGONAL_FIELDS[lane][field] && lane_diagonal_valid[lane]
            && lane_out_tag[lane][1:0] == 2'(field)) begin
          diagonal_valid[field] = 1'b1;
          diagonal_slot[field] = diagonal_slot[field] | phase_slot[lane_out_tag[lane][9]];
          diagonal_data[field] = diagonal_data[field] | lane_diagonal_data[lane];
        end
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      clamp_count[phase] = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_diagonal_valid[lane] && lane_diagonal_clamp[lane] && lane_out_tag[lane][9] == phase[0])
          clamp_count[phase] = clamp_count[phase] + 3'd1;
    end
  end

  // Result

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_y <= ZERO;
      result_hph <= ZERO;
      result_index <= '0;
      result_first <= 1'b0;
      result_error <= 1'b0;
      result_clamps <= '0;
    end else begin
      result_valid <= result_capture;
      if (result_capture) begin
        result_y <= capture_error ? ZERO : lane_out_value[RESULT_LANE];
        result_hph <= capture_error ? ZERO : register_value[HPH_REGISTER[result_phase]];
        result_index <= capture_index;
        result_first <= capture_first;
        result_error <= capture_error;
        result_clamps <= capture_clamps;
      end
    end
  end

endmodule
