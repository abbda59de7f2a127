// Configuration crossing
module ccic_config_cdc
  import ccic_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        commit,
  input  logic        commit_reinit,
  input  logic [14:0] committed_lambda,
  input  logic [15:0] committed_init_diag,
  input  logic [15:0] committed_weight_min,
  input  logic [4:0]  committed_out_shift,
  output logic        transfer_busy,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_up,
  output logic        set_valid,
  output config_set_t set_data
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        want;
  logic        asked;
  logic        want_synced;
  logic        send_pending;
  logic        send_reinit;
  logic        start;
  logic        take;
  logic [2:0]  settle;
  logic        payload_clk;
  logic        capture_clk;
  config_set_t payload;

  // Bring the core's state over to the ring
  ccic_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  ccic_sync u_want_sync (
    .clk     (ring_clk),
    .async_in(want),
    .sync_out(want_synced)
  );

  // Start a transfer for a commit, or when the core asks; a commit in this cycle wins
  assign start = ring_rst_n & ~request & ~acknowledge_synced & ~commit & (send_pending | want_synced);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_pending <= 1'b0;
      send_reinit <= 1'b0;
    end else if (commit) begin
      send_pending <= 1'b1;
      send_reinit <= send_reinit | commit_reinit;
    end else if (start) begin
      send_pending <= 1'b0;
      send_reinit <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Count the core's own ask as busy too: a request dropped after a core reset closes before
  // the ring side starts the set again, and bit 0 of COMMAND must not fall in that cycle
  assign transfer_busy = send_pending | request | acknowledge_synced | want_synced;

  // Hold the payload from request to acknowledge; a ring reset leaves it alone
  ccic_clock_gate u_payload_gate (
    .clk        (ring_clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {send_pending & send_reinit, committed_lambda, committed_init_diag, committed_weight_min, committed_out_shift};
  end

  // Take the set on the core side
  ccic_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_synced)
  );

  // Drop every request seen in the first cycles after a core reset. Such a request can be
  // one that the reset cut or that started while the core was in reset, so its payload may
  // predate the last commit; it is acknowledged but not taken, and the ring side answers
  // want with the committed set as it then stands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (!(&settle)) begin
      settle <= settle + 3'd1;
    end
  end

  // Take no set while the ring reset pin is seen low on clk: before the ring node's own
  // reset has acted, its side of the crossing holds the state it powered up in. A request
  // in that time is still acknowledged, so the handshake ends, but the core keeps asking
  // (want) and takes the set that the reset ring node sends afterwards.
  assign take = request_synced & ~acknowledge & ring_up & (&settle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      set_valid <= take;
    end
  end

  // Ask for a set once the reset has ended, so that a set committed during the reset
  // is the first one the core takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asked <= 1'b0;
      want <= 1'b0;
    end else begin
      asked <= 1'b1;
      want <= (want | ~asked) & ~take;
    end
  end

  ccic_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    set_data <= payload;
  end

endmodule
