// Netlist workload driver

`timescale 1ns/1ps

module netlist_match_tb;

  localparam int MAX_CARRIERS = 12288;
  localparam logic [6:0] NODE = 7'h2C;
  localparam real CLK_PERIOD_NS = 12.304;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 4;
  localparam int SLOT_CYCLES = 14;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int COMMIT_POLLS = 200;

  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_LAMBDA = 8'h02;
  localparam logic [7:0] REG_INIT_DIAG = 8'h03;
  localparam logic [7:0] REG_WEIGHT_MIN = 8'h04;
  localparam logic [7:0] REG_OUT_SHIFT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERRORS = 8'h09;
  localparam logic [7:0] REG_CLAMPS = 8'h0A;
  localparam logic [15:0] COMMIT = 16'h0001;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [95:0]  in_branch = '0;
  logic [95:0]  in_estimate = '0;
  logic [12:0]  in_index = '0;
  logic         in_first = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [27:0]  out_carrier;
  logic [15:0]  out_weight;
  logic [12:0]  out_index;
  logic         out_first;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // A net, not a variable, because a netlist written from the placed
  // database drives each scan_out bit twice and Icarus refuses a variable
  // with two drivers.
  wire  [7:0]   scan_out;

  ccic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_branch     (in_branch),
    .in_estimate   (in_estimate),
    .in_index      (in_index),
    .in_first      (in_first),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_carrier   (out_carrier),
    .out_weight    (out_weight),
    .out_index     (out_index),
    .out_first     (out_first),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Offset ring_clk by an odd fraction of a nanosecond so that its edges
  // never coincide with clk edges.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // run settings
  string case_folder = "tests/cases/workload/";
  string stream_path = "netlist_match_stream.hex";
  int    carrier_limit = 0;
  int    progress_cycles = 10000;

  // Size the case arrays one row above the longest case, so that a sentinel
  // row always remains after $readmemh.
  logic [207:0] in_words [MAX_CARRIERS + 1];
  logic [16:0]  config_words [16];
  logic [15:0]  set_a [4];
  int           case_length = 0;

  task automatic stop(input string message);
    $display("netlist_match: ERROR %s", message);
    $fflush();
    $finish;
  endtask

  task automatic load_case();
    int handle;
    handle = $fopen({case_folder, "in.hex"}, "r");
    if (handle == 0)
      stop({"cannot read ", case_folder, "in.hex"});
    $fclose(handle);
    handle = $fopen({case_folder, "config.hex"}, "r");
    if (handle == 0)
      stop({"cannot read ", case_folder, "config.hex"});
    $fclose(handle);
    for (int i = 0; i <= MAX_CARRIERS; i++) in_words[i] = {1'b1, 207'b0};
    for (int i = 0; i < 16; i++) config_words[i] = {1'b1, 16'b0};
    $readmemh({case_folder, "in.hex"}, in_words);
    $readmemh({case_folder, "config.hex"}, config_words);

    // count rows up to the first sentinel
    case_length = 0;
    while (case_length < MAX_CARRIERS && !in_words[case_length][207]) case_length++;
    if (case_length == 0)
      stop({"no carriers in ", case_folder, "in.hex"});
    for (int i = 0; i < 4; i++) begin
      if (config_words[i][16])
        stop({"config.hex of ", case_folder, " has fewer than 4 rows"});
      set_a[i] = config_words[i][15:0];
    end
    if (carrier_limit > 0 && carrier_limit < case_length) begin
      $display("netlist_match: short run, %0d of %0d carriers", carrier_limit, case_length);
      case_length = carrier_limit;
    end
    $display("netlist_match: %0d carriers from %s, set %h %h %h %h", case_length, case_folder,
             set_a[0], set_a[1], set_a[2], set_a[3]);
  endtask

  // idle data of the source
  logic [31:0] noise = 32'h1F2E3D4C;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // carrier stream and capture
  int  stream_file = 0;
  int  core_cycle = 0;
  int  taken = 0;
  int  outputs = 0;
  int  src_limit = 0;
  bit  src_on = 1'b0;
  bit  sink_on = 1'b0;
  bit  in_taken_last = 1'b0;
  int  first_takes [3];
  int  first_count = 0;

  always @(posedge clk) begin
    core_cycle++;
    in_taken_last = in_valid && in_ready;
    if (in_valid && in_ready) begin
      if (in_first && first_count < 3) begin
        first_takes[first_count] = core_cycle;
        first_count++;
      end
      taken++;
    end
    if (out_valid && out_ready) begin
      $fwrite(stream_file, "%015h\n", {2'b00, out_first, out_index, out_weight, out_carrier});
      outputs++;
    end
    if (progress_cycles > 0 && core_cycle % progress_cycles == 0) begin
      $display("netlist_match: cycle %0d, %0d carriers taken, %0d outputs", core_cycle, taken, outputs);
      $fflush();
    end
  end

  // Offer the next carrier as soon as the last one is taken, so the source
  // never idles once the stream has started.
  always @(negedge clk) begin
    logic [207:0] word;
    if (in_valid && !in_taken_last && src_on) begin
      // hold until taken
    end else if (src_on && taken < src_limit) begin
      word = in_words[taken];
      in_valid = 1'b1;
      in_first = word[205];
      in_index = word[204:192];
      in_estimate = word[191:96];
      in_branch = word[95:0];
    end else begin
      in_valid = 1'b0;
      in_first = next_noise() > 32'h8000_0000;
      in_index = 13'(next_noise());
      in_estimate = {next_noise(), next_noise(), next_noise()};
      in_branch = {next_noise(), next_noise(), next_noise()};
    end
  end

  always @(negedge clk) out_ready = sink_on;

  // ring access
  int          ring_cycle = 0;
  bit          ring_log_valid [256];
  logic [15:0] ring_log_data [256];

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_log_valid[ring_cycle & 255] = ring_out_valid;
    ring_log_data[ring_cycle & 255] = ring_out_data;
  end

  task automatic ring_drive(input bit valid, input logic [15:0] data, output int cycle);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 16'(next_noise());
    cycle = ring_cycle + 1;
  endtask

  task automatic ring_idle(input int cycles);
    int cycle;
    repeat (cycles) ring_drive(1'b0, '0, cycle);
  endtask

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, output int cycle);
    int unused;
    ring_drive(1'b1, header, cycle);
    ring_drive(1'b1, data, unused);
    ring_drive(1'b0, '0, unused);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int cycle;
    ring_frame({1'b1, NODE, address}, data, cycle);
  endtask

  // Wait one ring edge past the data word, so the log holds it whatever
  // order the edge's processes run in.
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    int cycle;
    header = {1'b0, NODE, address};
    ring_frame(header, 16'(next_noise()), cycle);
    while (ring_cycle < cycle + 4) @(posedge ring_clk);
    if (ring_log_valid[(cycle + 2) & 255] !== 1'b1 || ring_log_data[(cycle + 2) & 255] !== header)
      stop($sformatf("read of register %h: header %h did not leave two cycles later", address, header));
    if (ring_log_valid[(cycle + 3) & 255] !== 1'b1)
      stop($sformatf("read of register %h: no data word", address));
    value = ring_log_data[(cycle + 3) & 255];
  endtask

  task automatic wait_in_ready();
    int cycles;
    cycles = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (++cycles > PROGRESS_LIMIT)
        stop($sformatf("in_ready still low %0d cycles after the core reset", PROGRESS_LIMIT));
    end
  endtask

  task automatic wait_commit_done();
    logic [15:0] value;
    for (int poll = 0; poll < COMMIT_POLLS; poll++) begin
      ring_read(REG_COMMAND, value);
      if (value[0] === 1'b0)
        return;
    end
    stop($sformatf("COMMAND bit 0 still high after %0d reads", COMMIT_POLLS));
  endtask

  // workload
  logic [15:0] errors_value;
  logic [15:0] clamps_value;
  logic [15:0] status_value;
  int          seen;
  int          idle;

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("stream=%s", stream_path));
    void'($value$plusargs("carriers=%d", carrier_limit));
    void'($value$plusargs("progress=%d", progress_cycles));
    load_case();
    stream_file = $fopen(stream_path, "w");
    if (stream_file == 0)
      stop({"cannot write ", stream_path});

    // both resets from time zero, then the quiet time
    repeat (2 * RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(QUIET_CYCLES - 1);
    sink_on = 1'b1;

    // release the core, commit set A, and restart the core from it
    @(negedge clk);
    rst_n = 1'b1;
    wait_in_ready();
    ring_write(REG_LAMBDA, set_a[0]);
    ring_write(REG_INIT_DIAG, set_a[1]);
    ring_write(REG_WEIGHT_MIN, set_a[2]);
    ring_write(REG_OUT_SHIFT, set_a[3]);
    ring_write(REG_COMMAND, COMMIT);
    wait_commit_done();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("netlist_match: core reset released at cycle %0d, stream starts", core_cycle);

    // run the stream until every output has left
    src_limit = case_length;
    src_on = 1'b1;
    seen = 0;
    idle = 0;
    while (outputs < case_length) begin
      @(posedge clk);
      if (outputs != seen) begin
        seen = outputs;
        idle = 0;
      end else if (++idle > PROGRESS_LIMIT) begin
        $fclose(stream_file);
        stop($sformatf("no output for %0d cycles, %0d of %0d outputs seen, %0d carriers taken",
                       PROGRESS_LIMIT, outputs, case_length, taken));
      end
    end
    repeat (4 * SLOT_CYCLES) @(posedge clk);
    $fclose(stream_file);
    $display("netlist_match: stream done at cycle %0d, %0d carriers taken, %0d outputs", core_cycle, taken,
             outputs);
    if (first_count == 3)
      $display("netlist_match: symbol_cycles %0d", first_takes[2] - first_takes[1]);

    // core figures
    ring_idle(32);
    ring_read(REG_ERRORS, errors_value);
    ring_read(REG_CLAMPS, clamps_value);
    ring_read(REG_STATUS, status_value);
    $display("netlist_match: counts ERRORS %h CLAMPS %h STATUS %h", errors_value, clamps_value, status_value);
    $display("netlist_match: finished");
    $fflush();
    $finish;
  end

endmodule
