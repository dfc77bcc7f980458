// Operand hold in the tile

`timescale 1ps/10fs
`include "lane_operands.svh"

module operand_hold_tile_tb;

  import resampler_pkg::*;
  import operand_hold_pkg::*;

  localparam realtime HALF_PERIOD = 370.35;
  localparam int WATCHDOG_CYCLES = 20000;

  // Valid patterns of a segment
  typedef enum int {FULL, PREFIX, SCATTERED, IDLE} pattern_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [WINDOW*SAMPLE_BITS-1:0] window = '0;
  logic [LANES_PER_TILE*OFFSET_BITS-1:0] lane_offset = '0;
  logic [LANES_PER_TILE*MU_BITS-1:0] lane_mu = '0;
  logic [LANES_PER_TILE-1:0] lane_valid = '0;
  wire [TILE_SCAN_CHAINS-1:0] scan_out;
  wire [LANES_PER_TILE*RESULT_BITS-1:0] result;
  wire [LANES_PER_TILE-1:0] result_valid;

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

  always #(HALF_PERIOD) clk = !clk;

  // Check every lane against its own valid at the tile's ports
  for (genvar j = 0; j < LANES_PER_TILE; j++) begin : g_hold
    lane_operand_hold #(.LANE(j)) u_hold (
      .clk,
      .reset,
      .valid(lane_valid[j]),
      `LANE_OPERANDS(dut.g_lane[j].u_lane)
    );
  end

  // Drive new data at every edge, valid or not, so that any load shows
  pattern_t pattern = IDLE;
  int valid_per_mille = 500;
  int cycle = 0;

  function automatic logic [LANES_PER_TILE-1:0] valid_pattern();
    logic [LANES_PER_TILE-1:0] bits;
    case (pattern)
      FULL: bits = '1;
      PREFIX: bits = LANES_PER_TILE'((1 << random_below(LANES_PER_TILE + 1)) - 1);
      SCATTERED:
        for (int j = 0; j < LANES_PER_TILE; j++)
          bits[j] = random_below(1000) < valid_per_mille;
      default: bits = '0;
    endcase
    return bits;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < WINDOW; k++)
      window[k*SAMPLE_BITS +: SAMPLE_BITS] <= next_random();
    for (int j = 0; j < LANES_PER_TILE; j++) begin
      lane_offset[j*OFFSET_BITS +: OFFSET_BITS] <= OFFSET_BITS'(random_below(WINDOW - 3));
      lane_mu[j*MU_BITS +: MU_BITS] <= MU_BITS'(next_random());
    end
    lane_valid <= valid_pattern();
  end

  task automatic segment(pattern_t kind, int cycles, string label);
    $display("cycle %0d: %s for %0d cycles", cycle, label, cycles);
    pattern = kind;
    repeat (cycles) @(posedge clk);
  endtask

  // Run the segments
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    $display("operand hold in resampler_tile, %0d lanes, seed %0d", LANES_PER_TILE, seed);
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    segment(FULL, 200, "every lane valid");
    segment(PREFIX, 600, "the first lanes valid, as under partial load");
    segment(IDLE, 200, "idle");
    valid_per_mille = 700;
    segment(SCATTERED, 400, "scattered valids, 70%");
    @(posedge clk);
    reset <= 1'b1;
    segment(SCATTERED, 3, "reset in mid-traffic");
    reset <= 1'b0;
    valid_per_mille = 200;
    segment(SCATTERED, 400, "scattered valids, 20%");
    segment(PREFIX, 300, "the first lanes valid");
    segment(IDLE, 50, "idle");
    conclude("tile", LANES_PER_TILE, '1);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("OPERAND-HOLD FAIL tile: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

endmodule
