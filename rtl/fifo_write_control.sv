// FIFO write control

module fifo_write_control
  import resampler_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(SAMPLES + 1)
)
(
  input  logic clk,
  input  logic reset,
  input  logic feeder_load,
  input  logic [COUNT_BITS-1:0] lane_count,
  input  logic [$clog2(ROWS):0] read_pointer,
  output logic write_active,
  output logic overflow_event,
  output logic overflow_port,
  output logic [2:0] fine_shift,
  output logic [SAMPLES-1:0] fine_enable,
  output logic [$clog2(SAMPLES/8)-1:0] group_shift,
  output logic [SAMPLES-1:0] group_enable,
  output logic [SAMPLES-1:0] bank_write,
  output logic [SAMPLES*$clog2(ROWS)-1:0] bank_address,
  output logic [$clog2(ROWS):0] written_pointer
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int GROUP_BITS = $clog2(SAMPLES / 8);
  localparam int LANE_BITS = INDEX_BITS;
  localparam int FILL_BITS = $clog2(ROWS * SAMPLES + 1) + 1;

  // Carry the lane count beside the tiles, E2 in stage 0
  logic [TILE_STAGES-1:0] stage_valid;
  logic [TILE_STAGES-1:0][COUNT_BITS-1:0] stage_count;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[TILE_STAGES-2:0], feeder_load};
  end

  always_ff @(posedge clk) begin
    if (feeder_load) stage_count[0] <= lane_count;
  end

  for (genvar i = 1; i < TILE_STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_valid[i-1]) stage_count[i] <= stage_count[i-1];
    end
  end

  // Check the free space, counted before this cycle's read
  logic word_valid;
  logic [COUNT_BITS-1:0] count;
  logic [ROW_BITS:0] row_pointer;
  logic [LANE_BITS-1:0] lane;
  logic [ROW_BITS:0] rows_used;
  logic [FILL_BITS-1:0] fill;
  logic fits;
  logic accept;
  logic drop;

  assign word_valid = stage_valid[TILE_STAGES-1];
  assign count = stage_count[TILE_STAGES-1];
  assign rows_used = row_pointer - read_pointer;
  assign fill = FILL_BITS'(rows_used) * FILL_BITS'(SAMPLES) + FILL_BITS'(lane) + FILL_BITS'(count);
  assign fits = fill <= FILL_BITS'(ROWS * SAMPLES);
  assign accept = word_valid && fits;
  assign drop = word_valid && !fits;

  // Advance the pointer by the count
  logic [LANE_BITS:0] lane_sum;
  logic next_row;
  logic [LANE_BITS-1:0] lane_next;

  assign lane_sum = (LANE_BITS+1)'(lane) + (LANE_BITS+1)'(count);
  assign next_row = lane_sum >= (LANE_BITS+1)'(SAMPLES);
  assign lane_next = next_row ? LANE_BITS'(lane_sum - (LANE_BITS+1)'(SAMPLES)) : LANE_BITS'(lane_sum);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pointer <= '0;
      lane <= '0;
    end else if (accept) begin
      row_pointer <= row_pointer + (ROW_BITS+1)'(next_row);
      lane <= lane_next;
    end
  end

  // Rotate the valid lanes onto the banks
  logic [SAMPLES-1:0] full_mask;
  logic [SAMPLES-1:0] fine_mask;

  for (genvar b = 0; b < SAMPLES; b++) begin : g_mask
    logic [LANE_BITS-1:0] full_offset;
    logic [LANE_BITS-1:0] fine_offset;
    logic [LANE_BITS:0] full_base;
    logic [LANE_BITS:0] fine_base;
    assign full_base = LANE_BITS'(b) >= lane ? (LANE_BITS+1)'(b) : (LANE_BITS+1)'(b + SAMPLES);
    assign fine_base = LANE_BITS'(b) >= LANE_BITS'(lane[2:0]) ? (LANE_BITS+1)'(b) : (LANE_BITS+1)'(b + SAMPLES);
    assign full_offset = LANE_BITS'(full_base - (LANE_BITS+1)'(lane));
    assign fine_offset = LANE_BITS'(fine_base - (LANE_BITS+1)'(lane[2:0]));
    assign full_mask[b] = COUNT_BITS'(full_offset) < count;
    assign fine_mask[b] = COUNT_BITS'(fine_offset) < count;
  end

  // Register the decision at E8
  logic decided;
  logic accepted;
  logic [ROW_BITS-1:0] row_e8;
  logic [LANE_BITS-1:0] lane_e8;
  logic [SAMPLES-1:0] full_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
      accepted <= 1'b0;
      overflow_event <= 1'b0;
      fine_enable <= '0;
      full_enable <= '0;
    end else begin
      decided <= word_valid;
      accepted <= accept;
      overflow_event <= drop;
      fine_enable <= accept ? fine_mask : '0;
      full_enable <= accept ? full_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fine_shift <= lane[2:0];
      row_e8 <= row_pointer[ROW_BITS-1:0];
      lane_e8 <= lane;
    end
  end

  // Copy the rotate amount beside the group select at E9
  logic decided_e9;
  logic [ROW_BITS-1:0] row_e9;
  logic [LANE_BITS-1:0] lane_e9;
  logic [ROW_BITS:0] pointer_e9;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_e9 <= 1'b0;
      group_enable <= '0;
      overflow_port <= 1'b0;
      pointer_e9 <= '0;
    end else begin
      decided_e9 <= decided;
      group_enable <= full_enable;
      overflow_port <= overflow_event;
      pointer_e9 <= row_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      group_shift <= GROUP_BITS'(lane_e8 >> 3);
      row_e9 <= row_e8;
      lane_e9 <= lane_e8;
    end
  end

  // Register the bank enables and rows at E10. Lanes that wrapped past
  // the last bank go to the next row.
  logic decided_e10;
  logic [ROW_BITS:0] pointer_e10;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_e10 <= 1'b0;
      bank_write <= '0;
      pointer_e10 <= '0;
      written_pointer <= '0;
    end else begin
      decided_e10 <= decided_e9;
      bank_write <= group_enable;
      pointer_e10 <= pointer_e9;
      written_pointer <= pointer_e10;
    end
  end

  for (genvar b = 0; b < SAMPLES; b++) begin : g_address
    always_ff @(posedge clk) begin
      if (group_enable[b]) bank_address[b*ROW_BITS +: ROW_BITS] <= LANE_BITS'(b) >= lane_e9 ? row_e9 : row_e9 + 1'b1;
    end
  end

  // Keep the gate open while a word is in flight
  assign write_active = feeder_load || (|stage_valid) || decided || decided_e9 || decided_e10;

endmodule
