// Compaction rotator

module compaction_rotator
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic [WORD_BITS-1:0] lane_result,
  input  logic [2:0] fine_shift,
  input  logic [SAMPLES-1:0] fine_enable,
  input  logic [$clog2(SAMPLES/8)-1:0] group_shift,
  input  logic [SAMPLES-1:0] group_enable,
  output logic [WORD_BITS-1:0] bank_data
);

  localparam int GROUPS = SAMPLES / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [SAMPLES-1:0][RESULT_BITS-1:0] stage_in;
  logic [SAMPLES-1:0][RESULT_BITS-1:0] by_one;
  logic [SAMPLES-1:0][RESULT_BITS-1:0] by_two;
  logic [SAMPLES-1:0][RESULT_BITS-1:0] by_four;
  logic [SAMPLES-1:0][RESULT_BITS-1:0] fine_lane;
  logic [SAMPLES-1:0][RESULT_BITS-1:0] grouped;

  assign stage_in = lane_result;

  // Rotate by the pointer's lane modulo 8
  for (genvar p = 0; p < SAMPLES; p++) begin : g_fine
    assign by_one[p] = fine_shift[0] ? stage_in[(p + SAMPLES - 1) % SAMPLES] : stage_in[p];
    assign by_two[p] = fine_shift[1] ? by_one[(p + SAMPLES - 2) % SAMPLES] : by_one[p];
    assign by_four[p] = fine_shift[2] ? by_two[(p + SAMPLES - 4) % SAMPLES] : by_two[p];

    always_ff @(posedge clk) begin
      if (fine_enable[p]) fine_lane[p] <= by_four[p];
    end
  end

  // Select among the 8-lane groups
  for (genvar b = 0; b < SAMPLES; b++) begin : g_group
    always_comb begin
      grouped[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_shift == GROUP_BITS'(g))
          grouped[b] = grouped[b] | fine_lane[(b + SAMPLES - 8 * g) % SAMPLES];
      end
    end

    always_ff @(posedge clk) begin
      if (group_enable[b]) bank_data[b*RESULT_BITS +: RESULT_BITS] <= grouped[b];
    end
  end

endmodule
