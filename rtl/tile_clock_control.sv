// Tile clock gates

module tile_clock_control
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic [TILES-1:0] reset,
  input  logic test_mode,
  input  logic [SAMPLES-1:0] feeder_valid,
  output logic [TILES-1:0] tile_clock
);

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic busy;
    logic [TILE_STAGES:0] hold;
    logic enable;

    // Hold the gate open for the depth of the tile
    assign busy = |feeder_valid[t*LANES_PER_TILE +: LANES_PER_TILE];

    always_ff @(posedge clk) begin
      if (reset[t])
        hold <= '0;
      else
        hold <= {hold[TILE_STAGES-1:0], busy};
    end

    assign enable = busy || (|hold) || reset[t];

    clock_gate u_gate (
      .clk,
      .enable,
      .test_enable(test_mode),
      .gated_clk(tile_clock[t])
    );
  end

endmodule
