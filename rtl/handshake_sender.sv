// Handshake sender

module handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  output logic             launch,
  output logic             done
);

  logic acknowledge_sync;
  logic idle;

  // Synchronize the acknowledge
  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Start only from an idle four-phase cycle
  // The acknowledge synchronizer has no reset, so after a reset of either
  // side the sender waits until the receiver's cleared acknowledge arrives.
  assign idle = !request && !acknowledge_sync;
  assign launch = idle && send && !reset;
  assign done = request && acknowledge_sync;

  // Drive the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // Hold the data for the receiver
  always_ff @(posedge clk) begin
    if (launch) begin
      held_data <= data;
    end
  end

endmodule
