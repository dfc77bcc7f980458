// Window feeder

module window_feeder
  import resampler_pkg::*;
#(
  parameter int TILE = 0
)
(
  input  logic clk,
  input  logic reset,
  input  logic feeder_load,
  input  logic [(SAMPLES+3)*SAMPLE_BITS-1:0] extended_word,
  input  logic [LANES_PER_TILE*INDEX_BITS-1:0] position_index,
  input  logic [LANES_PER_TILE*MU_BITS-1:0] position_mu,
  input  logic [LANES_PER_TILE-1:0] position_valid,
  output logic [WINDOW*SAMPLE_BITS-1:0] window,
  output logic [LANES_PER_TILE*OFFSET_BITS-1:0] lane_offset,
  output logic [LANES_PER_TILE*MU_BITS-1:0] lane_mu,
  output logic [LANES_PER_TILE-1:0] lane_valid
);

  localparam longint STEP_LARGEST = (longint'(1) << FRACTION_BITS) + longint'(STEP_LIMIT) + (longint'(1) << (CORRECTION_BITS - 1)) - 1;

  // Count the window starts that the first lane of this tile can reach
  localparam int FIRST = LANES_PER_TILE * TILE;
  localparam int REACH = int'((((longint'(FIRST) + 1) * STEP_LARGEST) - 1) >> FRACTION_BITS);
  localparam int LAST = REACH < SAMPLES - 1 ? REACH : SAMPLES - 1;
  localparam int STARTS = LAST - FIRST + 1;

  logic tile_load;
  logic [INDEX_BITS-1:0] start;
  logic [STARTS-1:0] start_select;
  logic [WINDOW*SAMPLE_BITS-1:0] window_next;
  logic [LANES_PER_TILE*OFFSET_BITS-1:0] offset_next;

  // Load only when the tile has a valid lane
  assign tile_load = feeder_load && position_valid[0];

  // Decode the window start
  assign start = position_index[INDEX_BITS-1:0];

  for (genvar k = 0; k < STARTS; k++) begin : g_start
    assign start_select[k] = start == INDEX_BITS'(FIRST + k);
  end

  // Select the window from the extended word, which holds x[-1] in its
  // sample 0. Indices past x[S+1] read as zero.
  always_comb begin
    window_next = '0;
    for (int k = 0; k < STARTS; k++) begin
      for (int m = 0; m < WINDOW; m++) begin
        if (start_select[k] && FIRST + k + m <= SAMPLES + 2)
          window_next[m*SAMPLE_BITS +: SAMPLE_BITS] = window_next[m*SAMPLE_BITS +: SAMPLE_BITS] | extended_word[(FIRST+k+m)*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // Measure the lane offsets from the window start
  for (genvar j = 0; j < LANES_PER_TILE; j++) begin : g_offset
    logic [INDEX_BITS-1:0] difference;
    assign difference = position_index[j*INDEX_BITS +: INDEX_BITS] - start;
    assign offset_next[j*OFFSET_BITS +: OFFSET_BITS] = difference[OFFSET_BITS-1:0];
  end

  // Register the window
  always_ff @(posedge clk) begin
    if (tile_load) begin
      window <= window_next;
      lane_offset <= offset_next;
      lane_mu <= position_mu;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_valid <= '0;
    else if (feeder_load)
      lane_valid <= position_valid;
    else
      lane_valid <= '0;
  end

endmodule
