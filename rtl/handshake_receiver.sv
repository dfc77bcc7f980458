// Handshake receiver

module handshake_receiver #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             request,
  input  logic [WIDTH-1:0] held_data,
  output logic             acknowledge,
  output logic             capture,
  output logic [WIDTH-1:0] data
);

  logic request_sync;

  // Synchronize the request
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (request),
    .q    (request_sync)
  );

  // Capture once per request
  assign capture = request_sync && !acknowledge && !reset;

  // Follow the request with the acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Take the sender's held data
  always_ff @(posedge clk) begin
    if (capture) begin
      data <= held_data;
    end
  end

  // Check that the held data stood still for a period before its capture
  // A change nearer the capturing edge would reach a real flop inside its setup window. The check
  // starts at the receiver's first reset: before it, both halves hold their power-up state, and the
  // fabric half, whose reset comes from a register of the reset pin, sees one ahb_hclk edge of it.
  // The flag is for simulation alone and is no register of the design.
  // synthesis translate_off
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  held_data_settled: assert property (@(posedge clk) disable iff (!reset_seen) capture |-> $stable(held_data))
    else $error("handshake data changed within a period of its capture");
  // synthesis translate_on

endmodule
