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
  input  logic [15:0]  issue_slot_copies,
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
  output logic [2:0]   result_clamps,
  output logic [2:0]   result_saturations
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
  logic [4:0]  next_row;
  logic [1:0]  phase_live;
  logic [1:0]  context_next;
  logic        issue_live;
  logic [1:0]  phase_issuing;
  logic [3:0]  phase_slot;
  logic        result_capture;
  logic        result_phase;
  logic [12:0] capture_index;
  logic        capture_first;
  logic        capture_error;
  logic [5:0]  clamp_count;
  logic [5:0]  saturation_count;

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
    .saturation_count(saturation_count),
    .row(row),
    .next_row(next_row),
    .phase_live(phase_live),
    .context_next(context_next),
    .phase_issuing(phase_issuing),
    .phase_slot(phase_slot),
    .result_capture(result_capture),
    .result_phase(result_phase),
    .capture_index(capture_index),
    .capture_first(capture_first),
    .capture_error(capture_error),
    .result_clamps(result_clamps),
    .result_saturations(result_saturations),
    .slot_busy(slot_busy)
  );

  // State registers

  logic [5:0]   factor_valid;
  logic [11:0]  factor_slot;
  logic [191:0] factor_data;
  logic [3:0]   diagonal_valid;
  logic [7:0]   diagonal_slot;
  logic [63:0]  diagonal_data;
  logic [511:0] view_data;
  logic [31:0]  view_slot;

  logic [15:0]  view_direct;

  // A carrier reads its register from the issue cycle on. In rows 0 and 14 a phase's view serves only a
  // carrier that issues in that row, so the view follows issue_slot there whether or not an issue comes,
  // which keeps issue_valid off the state read. The row flags are registered in eight copies per phase.
  for (genvar copy = 0; copy < 8; copy++) begin : view_rows
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        {view_direct[8 + copy], view_direct[copy]} <= 2'b01;
      else
        {view_direct[8 + copy], view_direct[copy]} <= {next_row == 5'(TABLE_SLOT), next_row == '0};
  end

  // hold each phase's slot in eight copies as well
  for (genvar copy = 0; copy < 8; copy++) begin : view_slots
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        {view_slot[16 + 2 * copy +: 2], view_slot[2 * copy +: 2]} <= '0;
      else
        for (int phase = 0; phase < 2; phase++)
          if (phase_issuing[phase])
            view_slot[16 * phase + 2 * copy +: 2] <= issue_slot;
  end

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
    .direct_slot(issue_slot_copies),
    .view_direct(view_direct),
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

  logic [8*40-1:0] input_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_value[40 * i +: 40] = normalise_sample(issue_branch[24 * i +: 12], issue_branch[24 * i + 12 +: 12]);
      input_value[40 * (4 + i) +: 40] = normalise_sample(issue_estimate[24 * i +: 12],
                                                         issue_estimate[24 * i + 12 +: 12]);
    end
  end

  // Unit outputs

  logic [LANES-1:0]            lane_out_valid;
  logic [40*LANES-1:0]         lane_out_value;
  logic [36*LANES-1:0]         lane_out_step;
  logic [16*LANES-1:0]         lane_out_code;
  logic [LANES-1:0]            lane_out_clamp;
  logic [LANE_TAG*LANES-1:0]   lane_out_tag;
  logic [BSUM_UNITS-1:0]       bsum_out_valid;
  logic [40*BSUM_UNITS-1:0]    bsum_out_value;
  logic [BSUM_TAG*BSUM_UNITS-1:0] bsum_out_tag;
  logic                        recip_out_valid;
  logic [39:0]                 recip_out_value;
  logic [RECIP_TAG-1:0]        recip_out_tag;
  logic                        scale_out_valid;
  logic [39:0]                 scale_out_value;
  logic [RECIP_TAG-1:0]        scale_out_tag;

  // Register file, each register written by one unit

  logic [40*REGISTERS-1:0] register_value;

  for (genvar index = 0; index < REGISTERS; index++) begin : register_file
    localparam int UNIT = int'(REGISTER_UNIT[4 * index +: 4]);
    logic        write;
    logic [39:0] data;
    logic        gated_clock;

    if (UNIT == 0) begin : from_input
      always_comb begin
        write = 1'b0;
        data = ZERO;
        for (int phase = 0; phase < 2; phase++)
          for (int i = 0; i < 8; i++)
            if (INPUT_USED[8 * phase + i] && INPUT_DEST[6 * (8 * phase + i) +: 6] == 6'(index)
                && phase_issuing[phase]) begin
              write = 1'b1;
              data = input_value[40 * i +: 40];
            end
      end
    end else if (UNIT <= LANES) begin : from_lane
      localparam int LANE = UNIT - 1;
      assign write = lane_out_valid[LANE] && lane_out_tag[LANE_TAG * LANE + 6 +: 3] == 3'(KIND_REGISTER)
                  && lane_out_tag[LANE_TAG * LANE +: 6] == 6'(index);
      assign data = lane_out_value[40 * LANE +: 40];
    end else if (UNIT < UNIT_RECIP) begin : from_sum
      localparam int SUM = UNIT - 1 - LANES;
      assign write = bsum_out_valid[SUM] && bsum_out_tag[BSUM_TAG * SUM +: 6] == 6'(index);
      assign data = bsum_out_value[40 * SUM +: 40];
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

    if (REGISTER_REAL[index]) begin : real_value
      logic [23:0] stored;
      always_ff @(posedge gated_clock)
        stored <= {data[39:32], data[15:0]};
      assign register_value[40 * index +: 40] = {stored[23:16], 16'h0000, stored[15:0]};
    end else begin : complex_value
      logic [39:0] stored;
      always_ff @(posedge gated_clock)
        stored <= data;
      assign register_value[40 * index +: 40] = stored;
    end
  end

  // Operand sources

  logic [40*SOURCES-1:0] source_bus;

  always_comb begin
    logic [15:0] code;
    source_bus[39:0] = ZERO;
    source_bus[40 * SOURCE_REGISTER +: 40 * REGISTERS] = register_value;
    for (int phase = 0; phase < 2; phase++) begin
      for (int pair = 0; pair < 6; pair++)
        source_bus[40 * (SOURCE_STATE + 10 * phase + pair) +: 40] = {8'hF4, view_data[256 * phase + 32 * pair +: 32]};
      for (int j = 0; j < 4; j++) begin
        code = view_data[256 * phase + 192 + 16 * j +: 16];
        source_bus[40 * (SOURCE_STATE + 10 * phase + 6 + j) +: 40] = {8'({2'b00, code[15:10]} - 8'd62), 16'h0000,
                                                                      2'b01, code[9:0], 4'h0};
      end
    end
    for (int i = 0; i < 4; i++) begin
      source_bus[40 * (SOURCE_ISSUE + i) +: 40] = raw_sample(issue_branch[24 * i +: 12],
                                                             issue_branch[24 * i + 12 +: 12]);
      source_bus[40 * (SOURCE_ISSUE + 4 + i) +: 40] = raw_sample(issue_estimate[24 * i +: 12],
                                                                 issue_estimate[24 * i + 12 +: 12]);
    end
    source_bus[40 * SOURCE_LAMBDA +: 40] = {8'hF1, 16'h0000, 1'b0, cfg_lambda};
    source_bus[40 * SOURCE_INV_LAMBDA +: 40] = {8'hF2, 16'h0000, cfg_inv_lambda};
  end

  assign issue_live = issue_valid && !issue_error;

  // Clock-gate enable of a unit, registered a cycle ahead in two parts: the
  // unit's phase has a live context, or the row issues into that phase. The
  // second part waits for issue_live. entry holds the row's valid and phase bits.
  function automatic logic [1:0] enable_parts(input logic [1:0] entry, input logic [1:0] context_live,
                                              input logic [4:0] at_row);
    enable_parts = {entry[1] && ((at_row == 5'(TABLE_SLOT)) == entry[0]), entry[1] && context_live[entry[0]]};
  endfunction

  // Slot table, decoded one row ahead

  // One-hot source picks of an operand port, from its select code
  function automatic logic [PORT_SOURCES-1:0] one_hot(input logic [SELECT_BITS-1:0] select, input int count);
    one_hot = '0;
    for (int n = 0; n < PORT_SOURCES; n++)
      if (n < count && int'(select) == n)
        one_hot[n] = 1'b1;
  endfunction

  // Table entry of a lane: picks of both ports, then valid, phase, conj, real, kind and destination
  localparam int LANE_ENTRY = 2 * PORT_SOURCES + 13;

  function automatic logic [LANE_ENTRY-1:0] lane_entry(input logic [4:0] at_row, input int lane);
    int entry;
    entry = TABLE_LANES * int'(at_row) + lane;
    for (int side = 0; side < 2; side++)
      lane_entry[PORT_SOURCES * side +: PORT_SOURCES] =
        one_hot(LANE_SELECT[(2 * entry + side) * SELECT_BITS +: SELECT_BITS],
                int'(LANE_SOURCE_COUNT[8 * (2 * lane + side) +: 8]));
    lane_entry[2 * PORT_SOURCES +: 13] = {LANE_VALID[entry], LANE_PHASE[entry], LANE_CONJ[entry], LANE_REAL[entry],
                                          LANE_KIND[3 * entry +: 3], LANE_DEST[6 * entry +: 6]};
  endfunction

  // Table entry of a block-sum unit: picks of every term, then valid, phase and destination
  localparam int BSUM_ENTRY = BSUM_TERMS * PORT_SOURCES + 8;

  function automatic logic [BSUM_ENTRY-1:0] bsum_entry(input logic [4:0] at_row, input int unit);
    int entry;
    entry = BSUM_UNITS * int'(at_row) + unit;
    for (int term = 0; term < BSUM_TERMS; term++)
      bsum_entry[PORT_SOURCES * term +: PORT_SOURCES] =
        one_hot(BSUM_SELECT[(BSUM_TERMS * entry + term) * SELECT_BITS +: SELECT_BITS],
                int'(BSUM_SOURCE_COUNT[8 * (BSUM_TERMS * unit + term) +: 8]));
    bsum_entry[BSUM_TERMS * PORT_SOURCES +: 8] = {BSUM_VALID[entry], BSUM_PHASE[entry], BSUM_DEST[6 * entry +: 6]};
  endfunction

  // Table entry of the reciprocal unit: picks, then valid, phase and the two destinations
  localparam int RECIP_ENTRY = PORT_SOURCES + 16;

  function automatic logic [RECIP_ENTRY-1:0] recip_entry(input logic [4:0] at_row);
    recip_entry = {RECIP_VALID[at_row], RECIP_PHASE[at_row], RECIP_WRITE[at_row], RECIP_DEST[6 * at_row +: 6],
                   SCALE_VALID[at_row], SCALE_DEST[6 * at_row +: 6],
                   one_hot(RECIP_SELECT[SELECT_BITS * at_row +: SELECT_BITS], RECIP_SOURCE_COUNT)};
  endfunction

  // Every operand port holds its picks in COPIES registers, each driving 40 / COPIES bits.
  // The keep attribute stops synthesis from merging the copies back into one.
  localparam int COPIES = 4;
  localparam int COPY_BITS = 40 / COPIES;

  // Lanes

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic                valid;
    logic                conj;
    logic                real_only;
    logic [79:0]         operand;
    logic [LANE_TAG-1:0] tag;
    logic [12:0]         control;
    logic [1:0]          enable;

    // keep: without it synthesis moves control[11:9] into the slot table ROM's
    // read port and merges the lanes' registers, which leaves the
    // register-pairing proof without partners for them.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        control <= 13'(lane_entry('0, lane) >> (2 * PORT_SOURCES));
      else
        control <= 13'(lane_entry(next_row, lane) >> (2 * PORT_SOURCES));

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        enable <= enable_parts(2'(lane_entry('0, lane) >> (2 * PORT_SOURCES + 11)), 2'b00, '0);
      else
        enable <= enable_parts(2'(lane_entry(next_row, lane) >> (2 * PORT_SOURCES + 11)), context_next, next_row);

    assign valid = enable[0] || (enable[1] && issue_live);

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst_n)
        assert (valid == (control[12] && phase_live[control[11]]))
          else $error("lane %0d enable differs from its phase's context", lane);
`endif
    assign conj = control[10];
    assign real_only = control[9];
    assign tag = {control[11], control[8:0]};

    // select the operands with AND-OR from one-hot picks
    for (genvar side = 0; side < 2; side++) begin : ports
      localparam int COUNT = int'(LANE_SOURCE_COUNT[8 * (2 * lane + side) +: 8]);

      for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        logic [COUNT-1:0]     pick;
        logic [COPY_BITS-1:0] part;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n)
          if (!rst_n)
            pick <= COUNT'(lane_entry('0, lane) >> (PORT_SOURCES * side));
          else
            pick <= COUNT'(lane_entry(next_row, lane) >> (PORT_SOURCES * side));

        always_comb begin
          part = '0;
          for (int n = 0; n < COUNT; n++)
            part = part | ({COPY_BITS{pick[n]}}
              & source_bus[40 * LANE_SOURCE[8 * ((2 * lane + side) * PORT_SOURCES + n) +: 8] + COPY_BITS * copy +: COPY_BITS]);
        end

        assign operand[40 * side + COPY_BITS * copy +: COPY_BITS] = part;
      end
    end

    ccic_cmac_lane #(
      .TAG_BITS(LANE_TAG),
      .FACTOR_STEP(LANE_FACTOR_FIELDS[6 * lane +: 6] != '0),
      .DIAGONAL_CODE(LANE_DIAGONAL_FIELDS[4 * lane +: 4] != '0)
    ) lane_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .in_valid(valid),
      .in_a(operand[39:0]),
      .in_b(operand[79:40]),
      .in_conj(conj),
      .in_real(real_only),
      .in_tag(tag),
      .out_valid(lane_out_valid[lane]),
      .out_value(lane_out_value[40 * lane +: 40]),
      .out_step(lane_out_step[36 * lane +: 36]),
      .out_code(lane_out_code[16 * lane +: 16]),
      .out_clamp(lane_out_clamp[lane]),
      .out_tag(lane_out_tag[LANE_TAG * lane +: LANE_TAG])
    );
  end

  // Block sums

  for (genvar unit = 0; unit < BSUM_UNITS; unit++) begin : sums
    localparam int TERMS = int'(BSUM_UNIT_TERMS[4 * unit +: 4]);
    logic                valid;
    logic [40*TERMS-1:0] terms;
    logic [BSUM_TAG-1:0] tag;
    logic [7:0]          control;
    logic [1:0]          enable;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        control <= 8'(bsum_entry('0, unit) >> (BSUM_TERMS * PORT_SOURCES));
      else
        control <= 8'(bsum_entry(next_row, unit) >> (BSUM_TERMS * PORT_SOURCES));

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        enable <= enable_parts(2'(bsum_entry('0, unit) >> (BSUM_TERMS * PORT_SOURCES + 6)), 2'b00, '0);
      else
        enable <= enable_parts(2'(bsum_entry(next_row, unit) >> (BSUM_TERMS * PORT_SOURCES + 6)), context_next, next_row);

    assign valid = enable[0] || (enable[1] && issue_live);

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst_n)
        assert (valid == (control[7] && phase_live[control[6]]))
          else $error("block sum %0d enable differs from its phase's context", unit);
`endif
    assign tag = control[6:0];

    // select the terms with AND-OR from one-hot picks
    for (genvar term = 0; term < TERMS; term++) begin : ports
      localparam int COUNT = int'(BSUM_SOURCE_COUNT[8 * (BSUM_TERMS * unit + term) +: 8]);

      for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        logic [COUNT-1:0]     pick;
        logic [COPY_BITS-1:0] part;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n)
          if (!rst_n)
            pick <= COUNT'(bsum_entry('0, unit) >> (PORT_SOURCES * term));
          else
            pick <= COUNT'(bsum_entry(next_row, unit) >> (PORT_SOURCES * term));

        always_comb begin
          part = '0;
          for (int n = 0; n < COUNT; n++)
            part = part | ({COPY_BITS{pick[n]}}
              & source_bus[40 * BSUM_SOURCE[8 * ((BSUM_TERMS * unit + term) * PORT_SOURCES + n) +: 8]
                           + COPY_BITS * copy +: COPY_BITS]);
        end

        assign terms[40 * term + COPY_BITS * copy +: COPY_BITS] = part;
      end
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
      .out_value(bsum_out_value[40 * unit +: 40]),
      .out_tag(bsum_out_tag[BSUM_TAG * unit +: BSUM_TAG])
    );
  end

  // Reciprocal

  logic                 recip_valid;
  logic [39:0]          recip_operand;
  logic [RECIP_TAG-1:0] recip_tag;
  logic [15:0]          recip_control;
  logic [1:0]           recip_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      recip_control <= 16'(recip_entry('0) >> PORT_SOURCES);
    else
      recip_control <= 16'(recip_entry(next_row) >> PORT_SOURCES);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      recip_enable <= enable_parts(2'(recip_entry('0) >> (PORT_SOURCES + 14)), 2'b00, '0);
    else
      recip_enable <= enable_parts(2'(recip_entry(next_row) >> (PORT_SOURCES + 14)), context_next, next_row);

  assign recip_valid = recip_enable[0] || (recip_enable[1] && issue_live);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n)
      assert (recip_valid == (recip_control[15] && phase_live[recip_control[14]]))
        else $error("reciprocal enable differs from its phase's context");
`endif
  assign recip_tag = recip_control[14:0];

  // select the operand with AND-OR from one-hot picks
  for (genvar copy = 0; copy < COPIES; copy++) begin : recip_port
    logic [RECIP_SOURCE_COUNT-1:0] pick;
    logic [COPY_BITS-1:0]          part;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        pick <= RECIP_SOURCE_COUNT'(recip_entry('0));
      else
        pick <= RECIP_SOURCE_COUNT'(recip_entry(next_row));

    always_comb begin
      part = '0;
      for (int n = 0; n < RECIP_SOURCE_COUNT; n++)
        part = part | ({COPY_BITS{pick[n]}} & source_bus[40 * RECIP_SOURCE[8 * n +: 8] + COPY_BITS * copy +: COPY_BITS]);
    end

    assign recip_operand[COPY_BITS * copy +: COPY_BITS] = part;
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

  // new u = old u - step, saturated; bit 16 flags a saturation
  function automatic logic [16:0] factor_step(input logic [15:0] old, input logic [17:0] step);
    logic signed [18:0] difference;
    difference = 19'($signed(old)) - 19'($signed(step));
    if (difference > 19'sd32767)
      factor_step = {1'b1, 16'h7FFF};
    else if (difference < -19'sd32768)
      factor_step = {1'b1, 16'h8000};
    else
      factor_step = {1'b0, difference[15:0]};
  endfunction

  logic [LANES-1:0]    lane_factor_valid;
  logic [3*LANES-1:0]  lane_factor_field;
  logic [2*LANES-1:0]  lane_factor_slot;
  logic [32*LANES-1:0] lane_factor_data;
  logic [LANES-1:0]    lane_diagonal_valid;
  logic [16*LANES-1:0] lane_diagonal_data;
  logic [LANES-1:0]    lane_factor_saturated;
  logic [LANES-1:0]    lane_factor_phase;
  logic [LANES-1:0]    lane_diagonal_entered;

  for (genvar lane = 0; lane < LANES; lane++) begin : updates
    localparam logic [5:0] FACTOR_FIELDS = LANE_FACTOR_FIELDS[6 * lane +: 6];
    localparam logic [3:0] DIAGONAL_FIELDS = LANE_DIAGONAL_FIELDS[4 * lane +: 4];
    logic              lane_phase;
    logic [2:0]        lane_kind;

    assign lane_phase = lane_out_tag[LANE_TAG * lane + 9];
    assign lane_kind = lane_out_tag[LANE_TAG * lane + 6 +: 3];

    // factor: new u one cycle after the product. The lane gives the step
    // fixed(b p, 12) with the product, so that the cycle of the state write only
    // subtracts and saturates.
    if (FACTOR_FIELDS != '0) begin : factor
      logic        pending;
      logic        pending_phase;
      logic [2:0]  pending_field;
      logic [35:0] pending_step;
      logic [31:0] old_pair;
      logic [16:0] new_real;
      logic [16:0] new_imag;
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
        pending_field <= lane_out_tag[LANE_TAG * lane +: 3];
        pending_step <= lane_out_step[36 * lane +: 36];
      end

      always_comb begin
        old_pair = '0;
        for (int field = 0; field < 6; field++)
          if (FACTOR_FIELDS[field] && pending_field == 3'(field))
            old_pair = old_pair | view_data[256 * pending_phase + 32 * field +: 32];
      end

      assign new_imag = factor_step(old_pair[31:16], pending_step[35:18]);
      assign new_real = factor_step(old_pair[15:0], pending_step[17:0]);

      assign lane_factor_valid[lane] = pending;
      assign lane_factor_field[3 * lane +: 3] = pending_field;
      assign lane_factor_slot[2 * lane +: 2] = phase_slot[2 * pending_phase +: 2];
      assign lane_factor_data[32 * lane +: 32] = {new_imag[15:0], new_real[15:0]};
      assign lane_factor_saturated[lane] = new_imag[16] | new_real[16];
      assign lane_factor_phase[lane] = pending_phase;
    end else begin : no_factor
      assign lane_factor_valid[lane] = 1'b0;
      assign lane_factor_field[3 * lane +: 3] = '0;
      assign lane_factor_slot[2 * lane +: 2] = '0;
      assign lane_factor_data[32 * lane +: 32] = '0;
      assign lane_factor_saturated[lane] = 1'b0;
      assign lane_factor_phase[lane] = 1'b0;
    end

    // diagonal: code() in the last lane stage
    if (DIAGONAL_FIELDS != '0) begin : diagonal
      logic [15:0] old_code;

      always_comb begin
        old_code = '0;
        for (int field = 0; field < 4; field++)
          if (DIAGONAL_FIELDS[field] && lane_out_tag[LANE_TAG * lane +: 2] == 2'(field))
            old_code = old_code | view_data[256 * lane_phase + 192 + 16 * field +: 16];
      end

      // Count a new code at a bound that the old code did not hold. The lane's
      // clamp flag is not used, because a value rounded exactly onto 0xFFFF or
      // 0x0000 enters the bound without a clamp.
      assign lane_diagonal_entered[lane] = (&lane_diagonal_data[16 * lane +: 16] & ~&old_code)
                                         | (~|lane_diagonal_data[16 * lane +: 16] & |old_code);

      assign lane_diagonal_valid[lane] = lane_out_valid[lane] && lane_kind == 3'(KIND_DIAGONAL);
      assign lane_diagonal_data[16 * lane +: 16] = lane_out_code[16 * lane +: 16];
    end else begin : no_diagonal
      assign lane_diagonal_valid[lane] = 1'b0;
      assign lane_diagonal_data[16 * lane +: 16] = '0;
      assign lane_diagonal_entered[lane] = 1'b0;
    end
  end

  // Saturation flags, counted one cycle after the state write

  logic [LANES-1:0] clamp_flag;
  logic [LANES-1:0] clamp_phase;
  logic [LANES-1:0] saturation_flag;
  logic [LANES-1:0] saturation_phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clamp_flag <= '0;
      clamp_phase <= '0;
      saturation_flag <= '0;
      saturation_phase <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        clamp_flag[lane] <= lane_diagonal_valid[lane] & lane_diagonal_entered[lane];
        clamp_phase[lane] <= lane_out_tag[LANE_TAG * lane + 9];
        saturation_flag[lane] <= lane_factor_valid[lane] & lane_factor_saturated[lane];
        saturation_phase[lane] <= lane_factor_phase[lane];
      end
    end

  always_comb begin
    clamp_count = '0;
    saturation_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int phase = 0; phase < 2; phase++) begin
        if (clamp_flag[lane] && clamp_phase[lane] == phase[0])
          clamp_count[3 * phase +: 3] = clamp_count[3 * phase +: 3] + 3'd1;
        if (saturation_flag[lane] && saturation_phase[lane] == phase[0])
          saturation_count[3 * phase +: 3] = saturation_count[3 * phase +: 3] + 3'd1;
      end
  end

  // Gather the field writes; at most one lane writes a field in a cycle
  always_comb begin
    factor_valid = '0;
    factor_slot = '0;
    factor_data = '0;
    diagonal_valid = '0;
    diagonal_slot = '0;
    diagonal_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 6; field++) begin
        if (LANE_FACTOR_FIELDS[6 * lane + field] && lane_factor_valid[lane]
            && lane_factor_field[3 * lane +: 3] == 3'(field)) begin
          factor_valid[field] = 1'b1;
          factor_slot[2 * field +: 2] = factor_slot[2 * field +: 2] | lane_factor_slot[2 * lane +: 2];
          factor_data[32 * field +: 32] = factor_data[32 * field +: 32] | lane_factor_data[32 * lane +: 32];
        end
      end
      for (int field = 0; field < 4; field++) begin
        if (LANE_DIAGONAL_FIELDS[4 * lane + field] && lane_diagonal_valid[lane]
            && lane_out_tag[LANE_TAG * lane +: 2] == 2'(field)) begin
          diagonal_valid[field] = 1'b1;
          diagonal_slot[2 * field +: 2] = diagonal_slot[2 * field +: 2]
                                        | phase_slot[2 * lane_out_tag[LANE_TAG * lane + 9] +: 2];
          diagonal_data[16 * field +: 16] = diagonal_data[16 * field +: 16] | lane_diagonal_data[16 * lane +: 16];
        end
      end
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
    end else begin
      result_valid <= result_capture;
      if (result_capture) begin
        result_y <= capture_error ? ZERO : lane_out_value[40 * RESULT_LANE +: 40];
        result_hph <= capture_error ? ZERO : register_value[40 * HPH_REGISTER[6 * result_phase +: 6] +: 40];
        result_index <= capture_index;
        result_first <= capture_first;
        result_error <= capture_error;
      end
    end
  end

endmodule
