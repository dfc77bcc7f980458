// Farrow lane

module farrow_lane
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [WINDOW*SAMPLE_BITS-1:0] window,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [MU_BITS-1:0] mu,
  input  logic valid,
  output logic [RESULT_BITS-1:0] result,
  output logic result_valid
);

  localparam int TAPS = 4;

  // Shift the valid from E3 in bit 0 to E8 in the top bit
  logic [TILE_STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[TILE_STAGES-2:0], valid};
    end
  end

  assign result_valid = stage_valid[TILE_STAGES-1];

  // Select the four samples at the offset
  logic [TAPS*SAMPLE_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int start = 0; start <= WINDOW - TAPS; start++) begin
      if (offset == OFFSET_BITS'(start)) begin
        selected = selected | window[start*SAMPLE_BITS +: TAPS*SAMPLE_BITS];
      end
    end
  end

  // Register the taps
  logic [TAPS*SAMPLE_BITS-1:0] taps;
  logic [MU_BITS-1:0] mu_e3;

  always_ff @(posedge clk) begin
    if (valid) begin
      taps <= selected;
      mu_e3 <= mu;
    end
  end

  // Carry mu with the data
  logic [MU_BITS-1:0] mu_e4;
  logic [MU_BITS-1:0] mu_e5;
  logic [MU_BITS-1:0] mu_e6;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      mu_e4 <= mu_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      mu_e5 <= mu_e4;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      mu_e6 <= mu_e5;
    end
  end

  // Interpolate each tributary
  for (genvar tributary = 0; tributary < TRIBUTARIES; tributary++) begin : g_tributary
    logic [TAPS-1:0][IN_BITS-1:0] tributary_taps;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign tributary_taps[tap] = taps[tap*SAMPLE_BITS + tributary*IN_BITS +: IN_BITS];
    end

    farrow_interpolator u_interpolator (
      .clk,
      .taps(tributary_taps),
      .mu_e4,
      .mu_e5,
      .mu_e6,
      .subfilter_enable(stage_valid[0]),
      .horner1_enable(stage_valid[1]),
      .horner2_enable(stage_valid[2]),
      .horner3_enable(stage_valid[3]),
      .result_enable(stage_valid[4]),
      .result(result[tributary*OUT_BITS +: OUT_BITS])
    );
  end

endmodule
