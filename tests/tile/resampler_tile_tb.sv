// Resampler tile testbench

`timescale 1ps / 10fs

module resampler_tile_tb;

  import resampler_pkg::*;

  localparam int VECTOR_BITS = 1 + LANES_PER_TILE * (1 + OFFSET_BITS + MU_BITS + RESULT_BITS) + WINDOW * SAMPLE_BITS;
  localparam int INPUT_BITS = VECTOR_BITS - LANES_PER_TILE * RESULT_BITS;
  localparam int MAX_VECTORS = 20000;
  localparam int WATCHDOG_CYCLES = MAX_VECTORS + 100;

  logic clk = 1'b0;
  logic reset;
  logic [WINDOW*SAMPLE_BITS-1:0] window;
  logic [LANES_PER_TILE*OFFSET_BITS-1:0] lane_offset;
  logic [LANES_PER_TILE*MU_BITS-1:0] lane_mu;
  logic [LANES_PER_TILE-1:0] lane_valid;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [LANES_PER_TILE*RESULT_BITS-1:0] result;
  logic [LANES_PER_TILE-1:0] result_valid;

  resampler_tile dut (
    .clk,
    .reset,
    .window,
    .lane_offset,
    .lane_mu,
    .lane_valid,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out,
    .result,
    .result_valid
  );

  // Vectors after the count in entry 0
  // Each holds {reset, lane_valid, lane_offset, lane_mu, window, expected results}.
  logic [VECTOR_BITS-1:0] vectors [0:MAX_VECTORS];
  logic [MAX_VECTORS-1:0] vector_reset;
  logic [LANES_PER_TILE-1:0] vector_valid [0:MAX_VECTORS-1];
  logic [LANES_PER_TILE*RESULT_BITS-1:0] vector_expected [0:MAX_VECTORS-1];
  int vector_count;

  function automatic logic [INPUT_BITS-1:0] inputs_of(int index);
    return vectors[index + 1][VECTOR_BITS-1:LANES_PER_TILE*RESULT_BITS];
  endfunction

  // Tell whether input n keeps its valid through the given number of edges
  // Input n is taken at edge n, so a reset in any of the inputs n to
  // n + stages - 1 clears its valid on the way.
  function automatic logic alive(int index, int lane, int stages);
    if (index < 0 || index >= vector_count) begin
      return 1'b0;
    end
    if (!vector_valid[index][lane]) begin
      return 1'b0;
    end
    for (int step = 0; step < stages; step++) begin
      if (index + step < vector_count && vector_reset[index + step]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load the vectors
  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/tile_rtl/tile_vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    vector_count = int'(vectors[0]);
    if (vector_count <= TILE_STAGES || vector_count > MAX_VECTORS) begin
      $display("BENCH FAIL: %s holds %0d vectors", vector_file, vector_count);
      $fatal(1, "unusable vector file");
    end
    for (int index = 0; index < vector_count; index++) begin
      vector_reset[index] = vectors[index + 1][VECTOR_BITS-1];
      vector_valid[index] = vectors[index + 1][VECTOR_BITS-2 -: LANES_PER_TILE];
      vector_expected[index] = vectors[index + 1][LANES_PER_TILE*RESULT_BITS-1:0];
    end
    $display("loaded %0d vectors from %s, %0d lanes, window of %0d", vector_count, vector_file, LANES_PER_TILE, WINDOW);
    {reset, lane_valid, lane_offset, lane_mu, window} = inputs_of(0);
  end

  // Clock at 740.7 ps
  localparam realtime HALF_PERIOD = 370.35;

  always #(HALF_PERIOD) clk = ~clk;

  // Drive and check
  int cycle = 0;
  int errors = 0;
  int checked [LANES_PER_TILE];
  logic [LANES_PER_TILE*RESULT_BITS-1:0] last_result;

  initial begin
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      checked[lane] = 0;
    end
  end

  always @(posedge clk) begin
    if (cycle < vector_count) begin
      for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
        check_lane(lane);
      end
      last_result <= result;
      if (cycle + 1 < vector_count) begin
        {reset, lane_valid, lane_offset, lane_mu, window} <= inputs_of(cycle + 1);
      end
      if (cycle % 1000 == 0) begin
        $display("cycle %0d, %0d errors", cycle, errors);
      end
    end else begin
      finish_run();
    end
    cycle <= cycle + 1;
  end

  task automatic check_lane(int lane);
    logic expected_valid;
    logic may_change;
    logic [RESULT_BITS-1:0] expected;
    logic [RESULT_BITS-1:0] actual;
    int source;
    source = cycle - TILE_STAGES;
    if (source < 0) begin
      return;
    end
    expected_valid = alive(source, lane, TILE_STAGES);
    may_change = alive(source, lane, TILE_STAGES - 1);
    expected = vector_expected[source][lane*RESULT_BITS +: RESULT_BITS];
    actual = result[lane*RESULT_BITS +: RESULT_BITS];
    if (result_valid[lane] !== expected_valid) begin
      report_error($sformatf("cycle %0d lane %0d: result_valid %b, expected %b", cycle, lane, result_valid[lane], expected_valid));
    end else if (expected_valid) begin
      checked[lane]++;
      if (actual !== expected) begin
        report_error($sformatf("cycle %0d lane %0d: result %h, expected %h from vector %0d", cycle, lane, actual, expected, source));
      end
    end else if (cycle > TILE_STAGES && !may_change && actual !== last_result[lane*RESULT_BITS +: RESULT_BITS]) begin
      report_error($sformatf("cycle %0d lane %0d: result changed to %h while not valid", cycle, lane, actual));
    end
  endtask

  task automatic report_error(string message);
    errors++;
    $display("ERROR %s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  task automatic finish_run();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      $display("lane %0d: %0d results checked", lane, checked[lane]);
      total += checked[lane];
      if (checked[lane] == 0) begin
        errors++;
        $display("ERROR lane %0d never produced a result", lane);
      end
    end
    $display("%0d cycles, %0d results checked, %0d errors", cycle, total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tile results differ from the model");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

endmodule
