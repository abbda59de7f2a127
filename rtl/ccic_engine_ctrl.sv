// Engine slot control

module ccic_engine_ctrl
  import ccic_slot_pkg::*;
#(
  parameter int SLOT_CYCLES = ccic_pkg::SLOT_CYCLES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [12:0] issue_index,
  input  logic        issue_first,
  input  logic        issue_error,
  input  logic [1:0]  issue_slot,
  input  logic        load_valid,
  input  logic [1:0]  load_slot,
  input  logic [5:0]  clamp_count,
  input  logic [5:0]  saturation_count,
  output logic [4:0]  row,
  output logic [4:0]  next_row,
  output logic [1:0]  phase_live,
  output logic [1:0]  context_next,
  output logic [1:0]  phase_issuing,
  output logic [3:0]  phase_slot,
  output logic        result_capture,
  output logic        result_phase,
  output logic [12:0] capture_index,
  output logic        capture_first,
  output logic        capture_error,
  output logic [2:0]  result_clamps,
  output logic [2:0]  result_saturations,
  output logic [3:0]  slot_busy
);

  localparam int IDLE_AFTER = FLIGHT_CYCLES + 2;

  // Slot grid

  logic [5:0] since_issue;
  logic       idle;
  logic       issue_phase;

  assign idle = since_issue >= 6'(IDLE_AFTER);
  assign issue_phase = (row == 5'(TABLE_SLOT));

  // the grid restarts at an issue into an idle engine
  always_comb begin
    if (issue_valid && idle)
      next_row = 5'd1;
    else if (!issue_valid && (idle || since_issue + 6'd1 >= 6'(IDLE_AFTER)))
      next_row = '0;
    else if (row == 5'(TABLE_ROWS - 1))
      next_row = '0;
    else
      next_row = row + 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      since_issue <= 6'(IDLE_AFTER);
    end else begin
      row <= next_row;
      if (issue_valid)
        since_issue <= 6'd1;
      else if (!idle)
        since_issue <= since_issue + 6'd1;
    end
  end

  // Carrier contexts, one for each phase of the grid

  logic [1:0]  active;
  logic [1:0]  error;
  logic [25:0] index;
  logic [1:0]  first;
  logic [5:0]  clamps;
  logic [5:0]  saturations;

  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      phase_issuing[phase] = issue_valid && issue_phase == phase[0];
      phase_live[phase] = (active[phase] && !error[phase]) || (phase_issuing[phase] && !issue_error);
    end
  end

  // Live contexts of the next cycle, from which the units' clock-gate enables are registered
  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      if (phase_issuing[phase])
        context_next[phase] = !issue_error;
      else if (row == 5'((TABLE_ROWS - 1 + phase * TABLE_SLOT) % TABLE_ROWS))
        context_next[phase] = 1'b0;
      else
        context_next[phase] = active[phase] && !error[phase];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      error <= '0;
      phase_slot <= '0;
      index <= '0;
      first <= '0;
      clamps <= '0;
      saturations <= '0;
    end else begin
      for (int phase = 0; phase < 2; phase++) begin
        if (phase_issuing[phase]) begin
          active[phase] <= 1'b1;
          error[phase] <= issue_error;
          phase_slot[2 * phase +: 2] <= issue_slot;
          index[13 * phase +: 13] <= issue_index;
          first[phase] <= issue_first;
          clamps[3 * phase +: 3] <= '0;
          saturations[3 * phase +: 3] <= '0;
        end else begin
          if (row == 5'((TABLE_ROWS - 1 + phase * TABLE_SLOT) % TABLE_ROWS))
            active[phase] <= 1'b0;
          clamps[3 * phase +: 3] <= clamps[3 * phase +: 3] + clamp_count[3 * phase +: 3];
          saturations[3 * phase +: 3] <= saturations[3 * phase +: 3] + saturation_count[3 * phase +: 3];
        end
      end
    end
  end

  // Result of the carrier that reaches its result offset

  localparam logic [4:0] RESULT_ROW_A = 5'(RESULT_OFFSET % TABLE_ROWS);
  localparam logic [4:0] RESULT_ROW_B = 5'((RESULT_OFFSET + TABLE_SLOT) % TABLE_ROWS);

  assign result_phase = active[1] && row == RESULT_ROW_B;
  assign result_capture = (active[0] && row == RESULT_ROW_A) || result_phase;
  assign capture_index = index[13 * result_phase +: 13];
  assign capture_first = first[result_phase];
  assign capture_error = error[result_phase];

  // The counts are complete one cycle after the capture, because the flags of
  // the last state writes are registered. The carrier's context is cleared no
  // earlier than the end of that cycle.
  logic finish_phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      finish_phase <= 1'b0;
    else
      finish_phase <= result_phase;

  assign result_clamps = clamps[3 * finish_phase +: 3] + clamp_count[3 * finish_phase +: 3];
  assign result_saturations = saturations[3 * finish_phase +: 3] + saturation_count[3 * finish_phase +: 3];

  // Busy registers. The bit falls in the cycle of the last state write, because the sequencer
  // registers its issue decision and must see the register free one cycle before the next issue.

  logic [19:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (issue_valid && !issue_error && issue_slot == 2'(slot))
          busy_count[5 * slot +: 5] <= 5'(LAST_WRITE);
        else if (busy_count[5 * slot +: 5] != '0)
          busy_count[5 * slot +: 5] <= busy_count[5 * slot +: 5] - 5'd1;
      end
    end
  end

  always_comb
    for (int slot = 0; slot < 4; slot++)
      slot_busy[slot] = busy_count[5 * slot +: 5] > 5'd1;

`ifndef SYNTHESIS
  // Issue and load rules
  always @(posedge clk) begin
    if (rst_n && issue_valid) begin
      assert (since_issue >= 6'(SLOT_CYCLES))
        else $error("issue %0d cycles after the previous one", since_issue);
      assert (idle || row == '0 || row == 5'(TABLE_SLOT))
        else $error("issue off the slot grid at row %0d", row);
      assert (issue_error || !slot_busy[issue_slot])
        else $error("issue on busy state register %0d", issue_slot);
    end
    if (rst_n && load_valid)
      assert (busy_count[5 * load_slot +: 5] == '0)
        else $error("load of busy state register %0d", load_slot);
  end
`endif

endmodule
