// FIFO read and output stage

module fifo_read_output
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic eq_ready,
  input  logic [$clog2(ROWS):0] written_pointer,
  input  logic [WORD_BITS-1:0] bank_data,
  output logic read_enable,
  output logic [$clog2(ROWS)-1:0] read_address,
  output logic [$clog2(ROWS):0] read_pointer,
  output logic read_active,
  output logic [WORD_BITS-1:0] output_data,
  output logic output_valid
);

  localparam int ROW_BITS = $clog2(ROWS);

  logic row_ready;
  logic bank_valid;
  logic data_valid;
  logic [WORD_BITS-1:0] read_data;
  logic output_load;
  logic data_load;
  logic bank_load;

  // Read a row once the written pointer has passed it
  assign row_ready = written_pointer != read_pointer;

  // eq_ready reaches every stage without a register, so that a word is
  // neither lost nor repeated when it falls. Each stage loads when it is
  // empty or the stage after it loads.
  assign output_load = !output_valid || eq_ready;
  assign data_load = !data_valid || output_load;
  assign bank_load = !bank_valid || data_load;
  assign read_enable = row_ready && bank_load;
  assign read_address = read_pointer[ROW_BITS-1:0];

  // Advance the read pointer and the stage valids
  always_ff @(posedge clk) begin
    if (reset)
      read_pointer <= '0;
    else if (read_enable)
      read_pointer <= read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      bank_valid <= 1'b0;
    else if (bank_load)
      bank_valid <= row_ready;
  end

  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else if (data_load)
      data_valid <= bank_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      output_valid <= 1'b0;
    else if (output_load)
      output_valid <= data_valid;
  end

  // Register the read data at E13
  always_ff @(posedge clk) begin
    if (data_load && bank_valid) read_data <= bank_data;
  end

  // Hold the word at E14 until it is taken
  always_ff @(posedge clk) begin
    if (output_load && data_valid) output_data <= read_data;
  end

  assign read_active = row_ready || bank_valid || data_valid || output_valid;

endmodule
