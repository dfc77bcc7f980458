// Stage hold check

module stage_hold_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic enable,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] previous_value;
  logic previous_enable = 1'b1;
  int held_edges = 0;

  // Compare each edge that the enable did not open
  always @(posedge clk) begin
    if (!previous_enable) begin
      held_edges++;
      if (value !== previous_value) begin
        $error("%m: register changed while its enable was low");
      end
    end
    previous_value <= value;
    previous_enable <= enable;
  end

  final begin
    if (held_edges == 0) begin
      $error("%m: the enable was never low");
    end
  end

endmodule
