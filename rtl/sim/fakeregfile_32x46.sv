// Register file macro model

module fakeregfile_32x46 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [4:0] raddr_in,
  input  logic [4:0] waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];

  // Replace the bits under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read before any write at the same edge, and hold while not reading
  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in];
  end

endmodule
