// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Sample the foreign signal
  always_ff @(posedge clk) begin
    if (reset) begin
      meta <= '0;
    end else begin
      meta <= d;
    end
  end

  // Resolve into the local domain
  always_ff @(posedge clk) begin
    if (reset) begin
      q <= '0;
    end else begin
      q <= meta;
    end
  end

endmodule
