// Resampler tile

module resampler_tile
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [WINDOW*SAMPLE_BITS-1:0] window,
  input  logic [LANES_PER_TILE*OFFSET_BITS-1:0] lane_offset,
  input  logic [LANES_PER_TILE*MU_BITS-1:0] lane_mu,
  input  logic [LANES_PER_TILE-1:0] lane_valid,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  output logic [LANES_PER_TILE*RESULT_BITS-1:0] result,
  output logic [LANES_PER_TILE-1:0] result_valid
);

  // Leave the chains open until scan insertion
  assign scan_out = '0;

  // Build one pipeline per lane
  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
    farrow_lane u_lane (
      .clk,
      .reset,
      .window,
      .offset(lane_offset[lane*OFFSET_BITS +: OFFSET_BITS]),
      .mu(lane_mu[lane*MU_BITS +: MU_BITS]),
      .valid(lane_valid[lane]),
      .result(result[lane*RESULT_BITS +: RESULT_BITS]),
      .result_valid(result_valid[lane])
    );
  end

endmodule
