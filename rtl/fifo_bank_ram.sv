// FIFO bank

module fifo_bank_ram
  import resampler_pkg::*;
(
  input  logic write_clk,
  input  logic write_enable,
  input  logic [4:0] write_address,
  input  logic [RESULT_BITS-1:0] write_data,
  input  logic read_clk,
  input  logic read_enable,
  input  logic [4:0] read_address,
  output logic [RESULT_BITS-1:0] read_data
);

  localparam int MACRO_BITS = 46;

  logic [MACRO_BITS-1:0] read_word;

  // Write the sample bits alone
  fakeregfile_32x46 u_ram (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in({{(MACRO_BITS-RESULT_BITS){1'b0}}, write_data}),
    .wmask_in({{(MACRO_BITS-RESULT_BITS){1'b0}}, {RESULT_BITS{1'b1}}}),
    .rdata_out(read_word)
  );

  assign read_data = read_word[RESULT_BITS-1:0];

endmodule
