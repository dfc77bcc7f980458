// Handshake data check
// A receiver may capture the sender's held data only once it has stood still for at least one
// receiving clock period, which the two-flop request synchronizer guarantees when no reset tears
// the transfer. A change nearer the capturing edge would reach a real flop inside its setup window.
// The data is compared with its value at the receiver's previous edge.

module handshake_hold_check #(
  parameter int WIDTH = 1,
  parameter string LABEL = "handshake"
) (
  input logic             clk,
  input logic             capture,
  input logic [WIDTH-1:0] held_data
);

  logic [WIDTH-1:0] previous;
  bit have_previous = 1'b0;

  always @(posedge clk) begin
    if (capture === 1'b1 && have_previous && held_data !== previous) begin
      $display("BENCH FAIL %s data changed within one receiving period before its capture at %0t (%h, was %h)", LABEL,
               $time, held_data, previous);
      $error("%s data not settled at its capture", LABEL);
      $finish;
    end
    previous = held_data;
    have_previous = 1'b1;
  end

endmodule
