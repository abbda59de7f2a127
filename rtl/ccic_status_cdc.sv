// Status crossing
module ccic_status_cdc
  import ccic_pkg::*;
(
  // Core side
  input  logic    clk,
  input  logic    rst_n,
  input  logic    test_mode,
  input  status_t core_status,

  // Ring side
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    core_up,
  output status_t ring_status
);

  logic    request;
  logic [4:0] settle;
  logic    request_synced;
  logic    acknowledge;
  logic    acknowledge_synced;
  logic    send;
  logic    take;
  logic [1:0] core_settle;
  logic    payload_clk;
  status_t payload;

  // Send a new snapshot whenever the previous handshake has closed
  ccic_sync u_acknowledge_sync (
    .clk     (clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  assign send = rst_n & (&settle) & ~request & ~acknowledge_synced;

  // Wait 31 cycles after a core reset, so that a request cut by the reset has been dropped by
  // the ring side before the payload changes, and the first new one comes after the ring side
  // has seen the core leave its reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 5'd0;
    end else if (!(&settle)) begin
      settle <= settle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // Hold the payload from request to acknowledge; a core reset leaves it alone
  ccic_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_mode),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= core_status;
  end

  // Take the snapshot on the ring side
  ccic_sync u_request_sync (
    .clk     (ring_clk),
    .async_in(request),
    .sync_out(request_synced)
  );

  // Show the reset figures while the core reset pin is seen low, and take no snapshot until
  // three cycles after it is seen high again, so that a request cut by the core reset is
  // acknowledged but not taken
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_up) begin
      core_settle <= 2'd0;
    end else if (!(&core_settle)) begin
      core_settle <= core_settle + 2'd1;
    end
  end

  assign take = request_synced & ~acknowledge & (&core_settle);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_up) begin
      ring_status <= '0;
    end else if (take) begin
      ring_status <= payload;
    end
  end

endmodule
