// Phase accumulator

module phase_accumulator
  import resampler_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(SAMPLES + 1)
)
(
  input  logic clk,
  input  logic reset,
  input  logic word_new,
  input  logic core_enable,
  input  logic [STEP_BITS-1:0] core_step,
  input  logic [CORRECTION_BITS-1:0] port_correction,
  output logic started,
  output logic pending,
  output logic [SAMPLES*INDEX_BITS-1:0] position_index,
  output logic [SAMPLES*MU_BITS-1:0] position_mu,
  output logic [SAMPLES-1:0] position_valid,
  output logic [COUNT_BITS-1:0] position_count
);

  localparam int PHASE_BITS = FRACTION_BITS + 1;
  localparam int DIGITS = $clog2(SAMPLES + 1) + 1;
  localparam int SUM_BITS = STEP_BITS + 2;
  localparam int SIGNED_BITS = POSITION_BITS + 1;

  // Bound the step by STEP at its limit and the largest correction
  localparam longint STEP_LARGEST = (longint'(1) << FRACTION_BITS) + longint'(STEP_LIMIT) + (longint'(1) << (CORRECTION_BITS - 1)) - 1;

  // Lanes below FIRST_COUNT are valid at every step, so the count and the
  // next phase are selected only among the counts that can occur.
  localparam int FIRST_COUNT = int'((longint'(SAMPLES) << FRACTION_BITS) / STEP_LARGEST);

  // Find the nonzero digits of k in non-adjacent form
  function automatic logic [DIGITS-1:0] signed_digits(int k, bit negative);
    logic [DIGITS-1:0] digits;
    int rest;
    digits = '0;
    rest = k;
    for (int e = 0; e < DIGITS; e++) begin
      if (rest % 4 == 1 && !negative)
        digits[e] = 1'b1;
      if (rest % 4 == 3 && negative)
        digits[e] = 1'b1;
      if (rest % 4 == 3)
        rest = rest + 1;
      rest = rest / 2;
    end
    return digits;
  endfunction

  // Compress three operands to two
  function automatic logic [1:0][SIGNED_BITS-1:0] compress(logic [SIGNED_BITS-1:0] a, logic [SIGNED_BITS-1:0] b, logic [SIGNED_BITS-1:0] c);
    logic [1:0][SIGNED_BITS-1:0] pair;
    pair[0] = a ^ b ^ c;
    pair[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return pair;
  endfunction


  logic [PHASE_BITS-1:0] phase;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] delta;
  logic [STEP_BITS-1:0] delta_next;
  logic [SAMPLES:FIRST_COUNT][SIGNED_BITS-1:0] step_part;
  logic [SAMPLES:FIRST_COUNT][SIGNED_BITS-1:0] threshold;
  logic [SAMPLES:FIRST_COUNT][SIGNED_BITS-1:0] threshold_next;
  logic [SUM_BITS-1:0] step_sum;
  logic floor_step;
  logic [SIGNED_BITS-1:0] step_term;
  logic [SIGNED_BITS-1:0] correction_term;
  logic [TILES-1:0][PHASE_BITS-1:0] group_phase;
  logic [TILES-1:0][STEP_BITS-1:0] group_delta;
  logic [TILES-1:0][COUNT_BITS-1:0] group_count;
  logic [SAMPLES-1:0][POSITION_BITS-1:0] position;
  logic [SAMPLES-1:0] below;
  logic [SAMPLES:FIRST_COUNT-1] in_word;
  logic [SAMPLES:FIRST_COUNT][PHASE_BITS-1:0] wrapped;
  logic [PHASE_BITS-1:0] phase_next;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] word_count;
  logic position_load;

  // Copy the step beside the loop
  // The step and its threshold parts are taken one edge after the core
  // registers change, and the ADC port accepts words one edge later too,
  // so every word sees the step and its parts from the same load.
  assign step_term = SIGNED_BITS'(core_step);

  always_ff @(posedge clk) begin
    step <= core_step;
  end

  // Floor the excess of the step at zero
  assign step_sum = SUM_BITS'(step) + {{(SUM_BITS-CORRECTION_BITS){port_correction[CORRECTION_BITS-1]}}, port_correction};
  assign floor_step = step_sum[SUM_BITS-1];
  assign delta_next = floor_step ? '0 : step_sum[STEP_BITS-1:0];

  // The phase loop compares the phase with S - k s for the counts that can
  // occur. The part S - k f of each threshold is registered from the step,
  // so that only the terms of k c remain in the carry-save tree ahead of the
  // threshold register, and the floor selects S - k after the sum.
  assign correction_term = {{(SIGNED_BITS-CORRECTION_BITS){port_correction[CORRECTION_BITS-1]}}, port_correction};

  for (genvar k = FIRST_COUNT; k <= SAMPLES; k++) begin : g_threshold
    localparam logic [DIGITS-1:0] ADD = signed_digits(k, 1'b0);
    localparam logic [DIGITS-1:0] SUBTRACT = signed_digits(k, 1'b1);
    localparam logic [SIGNED_BITS-1:0] REST = SIGNED_BITS'(SAMPLES - k) << FRACTION_BITS;
    localparam int NEGATED = $countones(ADD);
    localparam int OPERANDS = 3;
    logic [OPERANDS-1:0][SIGNED_BITS-1:0] step_operand;
    logic [OPERANDS-1:0][SIGNED_BITS-1:0] correction_operand;
    logic [1:0][SIGNED_BITS-1:0] step_first;
    logic [1:0][SIGNED_BITS-1:0] step_last;
    logic [1:0][SIGNED_BITS-1:0] first;
    logic [1:0][SIGNED_BITS-1:0] last;
    logic [SIGNED_BITS-1:0] sum;

    // Subtract k f as inverted terms, with the ones of both parts in the constant
    always_comb begin
      step_operand = '0;
      correction_operand = '0;
      for (int e = 0, slot = 0; e < DIGITS; e++) begin
        if (ADD[e]) begin
          step_operand[slot] = ~(step_term << e);
          correction_operand[slot] = ~(correction_term << e);
          slot = slot + 1;
        end
        if (SUBTRACT[e]) begin
          step_operand[slot] = step_term << e;
          correction_operand[slot] = correction_term << e;
          slot = slot + 1;
        end
      end
    end

    assign step_first = compress(step_operand[0], step_operand[1], step_operand[2]);
    assign step_last = compress(step_first[0], step_first[1], REST + SIGNED_BITS'(2 * NEGATED));

    always_ff @(posedge clk) begin
      step_part[k] <= step_last[0] + step_last[1];
    end

    // Subtract k c from the registered part
    assign first = compress(step_part[k], correction_operand[0], correction_operand[1]);
    assign last = compress(first[0], first[1], correction_operand[2]);
    assign sum = last[0] + last[1];
    assign threshold_next[k] = floor_step ? REST : sum;
  end

  // Load the step for the next word
  always_ff @(posedge clk) begin
    if (word_new || !started) begin
      delta <= delta_next;
      threshold <= threshold_next;
    end
  end

  // Copy the phase, step and count of the word beside each feeder group, which
  // forms its own lane positions phi + k s one edge after the loop. This
  // keeps the wide position adders off the loop's cycle and out of the
  // fan-out to the eight feeders.
  for (genvar g = 0; g < TILES; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (word_new) begin
        group_phase[g] <= phase;
        group_delta[g] <= delta;
        group_count[g] <= count_next;
      end
    end
  end

  // Add k s to the phase in a carry-save tree
  for (genvar k = 0; k < SAMPLES; k++) begin : g_position
    localparam int GROUP = k / LANES_PER_TILE;
    localparam logic [DIGITS-1:0] ADD = signed_digits(k, 1'b0);
    localparam logic [DIGITS-1:0] SUBTRACT = signed_digits(k, 1'b1);
    localparam logic [SIGNED_BITS-1:0] WHOLE = SIGNED_BITS'(k) << FRACTION_BITS;
    localparam int NEGATED = $countones(SUBTRACT);
    localparam int OPERANDS = 3;
    logic [OPERANDS-1:0][SIGNED_BITS-1:0] operand;
    logic [1:0][SIGNED_BITS-1:0] first;
    logic [1:0][SIGNED_BITS-1:0] second;
    logic [1:0][SIGNED_BITS-1:0] last;
    logic [SIGNED_BITS-1:0] sum;

    always_comb begin
      operand = '0;
      for (int e = 0, slot = 0; e < DIGITS; e++) begin
        if (ADD[e]) begin
          operand[slot] = SIGNED_BITS'(group_delta[GROUP]) << e;
          slot = slot + 1;
        end
        if (SUBTRACT[e]) begin
          operand[slot] = ~(SIGNED_BITS'(group_delta[GROUP]) << e);
          slot = slot + 1;
        end
      end
    end

    assign first = compress(operand[0], operand[1], operand[2]);
    assign second = compress(first[0], first[1], SIGNED_BITS'(group_phase[GROUP]));
    assign last = compress(second[0], second[1], WHOLE + SIGNED_BITS'(NEGATED));
    assign sum = last[0] + last[1];
    assign position[k] = sum[POSITION_BITS-1:0];

    // Mark the lanes below the word's count, which are exactly those with p_k < S
    assign below[k] = COUNT_BITS'(k) < group_count[GROUP];
  end

  // Compare the phase with every threshold
  assign in_word[FIRST_COUNT-1] = 1'b1;

  for (genvar k = FIRST_COUNT; k <= SAMPLES; k++) begin : g_inside
    logic negative;
    logic distant;
    assign negative = threshold[k][SIGNED_BITS-1];
    assign distant = |threshold[k][SIGNED_BITS-2:PHASE_BITS];
    assign in_word[k] = !negative && (distant || phase < threshold[k][PHASE_BITS-1:0]);
    assign wrapped[k] = phase - threshold[k][PHASE_BITS-1:0];
  end

  // Select the first position past the word
  always_comb begin
    phase_next = '0;
    count_next = '0;
    for (int k = FIRST_COUNT; k <= SAMPLES; k++) begin
      if (in_word[k-1] && !in_word[k]) begin
        phase_next = phase_next | wrapped[k];
        count_next = count_next | COUNT_BITS'(k);
      end
    end
  end

  // Close the phase loop
  always_ff @(posedge clk) begin
    if (reset)
      phase <= '0;
    else if (word_new)
      phase <= phase_next;
  end

  // Hold the count for the positions
  always_ff @(posedge clk) begin
    if (word_new) word_count <= count_next;
  end

  // Track the first word and the waiting word
  always_ff @(posedge clk) begin
    if (reset)
      started <= 1'b0;
    else
      started <= core_enable && (started || word_new);
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (word_new)
      pending <= 1'b1;
  end

  // Register the lane positions one edge after the loop
  always_ff @(posedge clk) begin
    if (reset)
      position_load <= 1'b0;
    else
      position_load <= word_new;
  end

  for (genvar k = 0; k < SAMPLES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (position_load) begin
        position_index[k*INDEX_BITS +: INDEX_BITS] <= position[k][FRACTION_BITS +: INDEX_BITS];
        position_mu[k*MU_BITS +: MU_BITS] <= position[k][FRACTION_BITS-MU_BITS +: MU_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position_load) position_count <= word_count;
  end

  always_ff @(posedge clk) begin
    if (reset)
      position_valid <= '0;
    else if (position_load)
      position_valid <= below;
  end

endmodule
