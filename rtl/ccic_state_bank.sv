// State bank
module ccic_state_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Requests from the sequencer
  input  logic         op_valid,
  input  logic         op_write,
  input  logic         op_init,
  input  logic [8:0]   op_address,
  input  logic [1:0]   op_slot,

  // Write sources
  input  logic [255:0] store_data,
  input  logic [15:0]  init_diag,

  // Fetched words to the engine
  output logic         load_valid,
  output logic [1:0]   load_slot,
  output logic [255:0] load_data
);

  logic         ram_read;
  logic         ram_write;
  logic [8:0]   ram_address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic         write_clk;
  logic         transport_clk;
  logic         read_sent;
  logic         read_back;
  logic [1:0]   slot_request;
  logic [1:0]   slot_sent;
  logic [1:0]   slot_back;
  logic [255:0] init_word;

  // Build the initial word
  assign init_word = {{4{init_diag}}, 192'd0};

  // Register the request at the RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_read <= op_valid & ~op_write;
      ram_write <= op_valid & op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      ram_address <= op_address;
      slot_request <= op_slot;
    end
  end

  // Load the write data register
  ccic_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (op_valid & op_write),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= op_init ? init_word : store_data;
  end

  // Place the RAM
  ccic_state_ram u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .read      (ram_read),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(write_data),
    .read_data (read_data)
  );

  // Follow each read to the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_back <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_sent <= ram_read;
      read_back <= read_sent;
      load_valid <= read_back;
    end
  end

  always_ff @(posedge clk) begin
    slot_sent <= slot_request;
    slot_back <= slot_sent;
    load_slot <= slot_back;
  end

  // Carry the word across to the engine
  ccic_clock_gate u_transport_gate (
    .clk        (clk),
    .enable     (read_back),
    .test_enable(test_mode),
    .gated_clk  (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    load_data <= read_data;
  end

endmodule
