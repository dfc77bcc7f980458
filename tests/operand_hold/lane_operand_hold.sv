// Lane operand hold check

module lane_operand_hold
  import resampler_pkg::*;
  import operand_hold_pkg::*;
#(
  parameter int LANE = 0
)
(
  input logic clk,
  input logic reset,
  input logic valid,
  input logic [OPERAND_BITS-1:0] inputs,
  input logic [OPERAND_BITS-1:0] taps,
  input logic [OPERAND_BITS-1:0] horner1,
  input logic [OPERAND_BITS-1:0] horner2,
  input logic [OPERAND_BITS-1:0] horner3
);

  // Follow the valid of the lane's data down the stages
  // Bit g is the valid of the data that group g takes at the coming edge.
  logic [GROUPS-1:1] later_valid = '0;
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0][OPERAND_BITS-1:0] group;

  assign group_valid = {later_valid, valid};
  assign group = {horner3, horner2, horner1, taps};

  always @(posedge clk) begin
    if (reset)
      later_valid <= '0;
    else
      later_valid <= group_valid[GROUPS-2:0];
  end

  // Compare each group across every edge at which its data was invalid
  logic [GROUPS-1:0] previous_valid;
  logic [GROUPS-1:0][OPERAND_BITS-1:0] previous_group;
  bit primed = 1'b0;
  int edge_number = 0;

  always @(posedge clk) begin
    edge_number++;
    if (primed) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (previous_valid[g] === 1'b0) begin
          checked[LANE][g]++;
          if (group[g] !== previous_group[g]) begin
            misses++;
            if (misses <= MAX_REPORTS)
              $display("MISS at edge %0d: lane %0d changed its %s operands while invalid, %0h to %0h", edge_number,
                       LANE, group_name(g), previous_group[g], group[g]);
          end
        end
      end
    end
    if (valid === 1'b0 && !$isunknown({inputs, taps}) && inputs !== taps) exposed[LANE]++;
    previous_valid = group_valid;
    previous_group = group;
    primed = 1'b1;
  end

endmodule
