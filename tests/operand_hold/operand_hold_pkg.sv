// Operand hold counts

package operand_hold_pkg;

  import resampler_pkg::*;

  // Operand groups are compared zero-extended to one width, because the
  // interpolator keeps its stage widths local.
  localparam int OPERAND_BITS = 256;
  localparam int GROUPS = 4;
  localparam int MAX_REPORTS = 20;

  // Checked cycles of each lane and group, and cycles in which the lane was
  // invalid while other data stood at its inputs
  int checked [SAMPLES][GROUPS];
  int exposed [SAMPLES];
  int misses = 0;

  // Draw stimulus from one seeded generator, so that +seed changes every process
  int random_state = 1;

  function automatic void seed_random(int seed);
    random_state = seed;
  endfunction

  function automatic int unsigned next_random();
    return $random(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned count);
    return next_random() % count;
  endfunction

  function automatic string group_name(int group);
    case (group)
      0: return "taps";
      1: return "horner 1";
      2: return "horner 2";
      default: return "horner 3";
    endcase
  endfunction

  // Print the counts of the first lanes and judge them
  // Every lane must have had invalid cycles checked, and each lane in
  // must_expose must have been invalid while other data stood at its inputs.
  function automatic bit summarize(int lanes, logic [SAMPLES-1:0] must_expose);
    bit pass;
    longint total;
    pass = (misses == 0);
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      $display("lane %2d: %0d invalid cycles checked at the taps, %0d at horner 1, %0d at horner 2, %0d at horner 3, %0d with other data at its inputs",
               lane, checked[lane][0], checked[lane][1], checked[lane][2], checked[lane][3], exposed[lane]);
      for (int group = 0; group < GROUPS; group++) begin
        total += checked[lane][group];
        if (checked[lane][group] == 0) begin
          $display("FAIL lane %0d: no invalid cycle checked for the %s operands", lane, group_name(group));
          pass = 1'b0;
        end
      end
      if (must_expose[lane] && exposed[lane] == 0) begin
        $display("FAIL lane %0d: never invalid while other data stood at its inputs", lane);
        pass = 1'b0;
      end
    end
    $display("%0d lanes, %0d operand group cycles checked, %0d misses", lanes, total, misses);
    return pass;
  endfunction

  // Give the verdict of one level
  function automatic void conclude(string level, int lanes, logic [SAMPLES-1:0] must_expose);
    if (summarize(lanes, must_expose)) begin
      $display("OPERAND-HOLD PASS %s", level);
    end else begin
      $display("OPERAND-HOLD FAIL %s", level);
      $error("operand hold missed in the %s", level);
    end
  endfunction

endpackage
