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
  input  logic [2:0]  clamp_count [2],
  output logic [4:0]  row,
  output logic        phase_live [2],
  output logic        phase_issuing [2],
  output logic [1:0]  phase_slot [2],
  output logic        result_capture,
  output logic        result_phase,
  output logic [12:0] capture_index,
  output logic        capture_first,
  output logic        capture_error,
  output logic [2:0]  capture_clamps,
  output logic [3:0]  slot_busy
);

  localparam int IDLE_AFTER = FLIGHT_CYCLES + 2;

  // Slot grid

  logic [5:0] since_issue;
  logic       idle;
  logic       issue_phase;

  assign idle = since_issue >= 6'(IDLE_AFTER);
  assign issue_phase = (row == 5'(TABLE_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      since_issue <= 6'(IDLE_AFTER);
    end else begin
      if (issue_valid)
        since_issue <= 6'd1;
      else if (!idle)
        since_issue <= since_issue + 6'd1;

      // the grid restarts at an issue into an idle engine
      if (issue_valid && idle)
        row <= 5'd1;
      else if (!issue_valid && (idle || since_issue + 6'd1 >= 6'(IDLE_AFTER)))
        row <= '0;
      else if (row == 5'(TABLE_ROWS - 1))
        row <= '0;
      else
        row <= row + 5'd1;
    end
  end

  // Carrier contexts, one for each phase of the grid

  logic        active [2];
  logic        error [2];
  logic [12:0] index [2];
  logic        first [2];
  logic [2:0]  clamps [2];

  for (genvar phase = 0; phase < 2; phase++) begin : carrier
    localparam logic [4:0] LAST_ROW = 5'((TABLE_ROWS - 1 + phase * TABLE_SLOT) % TABLE_ROWS);

    assign phase_issuing[phase] = issue_valid && issue_phase == phase[0];
    assign phase_live[phase] = (active[phase] && !error[phase]) || (phase_issuing[phase] && !issue_error);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[phase] <= 1'b0;
        error[phase] <= 1'b0;
        phase_slot[phase] <= '0;
        index[phase] <= '0;
        first[phase] <= 1'b0;
        clamps[phase] <= '0;
      end else if (phase_issuing[phase]) begin
        active[phase] <= 1'b1;
        error[phase] <= issue_error;
        phase_slot[phase] <= issue_slot;
        index[phase] <= issue_index;
        first[phase] <= issue_first;
        clamps[phase] <= '0;
      end else begin
        if (row == LAST_ROW)
          active[phase] <= 1'b0;
        clamps[phase] <= clamps[phase] + 3'(clamp_count[phase]);
      end
    end
  end

  // Result of the carrier that reaches its result offset

  always_comb begin
    result_capture = 1'b0;
    result_phase = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      if (active[phase] && row == 5'((RESULT_OFFSET + phase * TABLE_SLOT) % TABLE_ROWS)) begin
        result_capture = 1'b1;
        result_phase = phase[0];
      end
    end
    capture_index = index[result_phase];
    capture_first = first[result_phase];
    capture_error = error[result_phase];
    capture_clamps = clamps[result_phase] + 3'(clamp_count[result_phase]);
  end

  // Busy registers. The bit falls in the cycle of the last state write, because the sequencer
  // registers its issue decision and must see the register free one cycle before the next issue.

  logic [4:0] busy_count [4];

  for (genvar slot = 0; slot < 4; slot++) begin : busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        busy_count[slot] <= '0;
      else if (issue_valid && !issue_error && issue_slot == 2'(slot))
        busy_count[slot] <= 5'(LAST_WRITE);
      else if (busy_count[slot] != '0)
        busy_count[slot] <= busy_count[slot] - 5'd1;
    end
    assign slot_busy[slot] = busy_count[slot] > 5'd1;
  end

`ifndef SYNTHESIS
  // Issue rules
  issue_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid |-> since_issue >= 6'(SLOT_CYCLES))
    else $error("issue %0d cycles after the previous one", since_issue);

  issue_grid: assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid && !idle |-> row == '0 || row == 5'(TABLE_SLOT))
    else $error("issue off the slot grid at row %0d", row);

  issue_busy: assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid && !issue_error |-> !slot_busy[issue_slot])
    else $error("issue on busy state register %0d", issue_slot);

  load_busy: assert property (@(posedge clk) disable iff (!rst_n)
    load_valid |-> busy_count[load_slot] == '0)
    else $error("load of busy state register %0d", load_slot);
`endif

endmodule
