// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift at 100 MHz with scan_en and test_mode high
  logic clock = 1'b0;
  always #5 clock = ~clock;

  // Chains, ports and the instance of the level under test
  `include "scan_setup.svh"

  int errors = 0;
  int flop_errors = 0;
  int first_error [CHAINS];
  bit chain_failed [CHAINS];

  // Keep the shifted bits as one queue of words, one word per edge
  // Do not use an array of queues. Where its size is not a power of two, Verilator 5.046 pushes every
  // chain's bit into every queue, which failed all 17 chains of the top.
  logic [CHAINS-1:0] stream [$];

  // Compare one flop with the bit that must sit in it
  // Flop j has inverted the bit j + 1 times, since each scan flop passes SI to QN inverted.
  task automatic check_flop(int chain, int position, logic value);
    int shifted = stream.size();
    logic expected = stream[shifted - 1 - position][chain] ^ logic'((position + 1) % 2);
    if (value !== expected) begin
      chain_failed[chain] = 1'b1;
      if (flop_errors < 20) begin
        $display("scan shift: chain %0d flop %0d holds %b, expected %b", chain, position, value, expected);
      end
      flop_errors++;
    end
  endtask

  initial begin
    int cycles;
    cycles = MAX_LENGTH + 64;
    scan_in_value = '0;
    foreach (first_error[chain]) begin
      first_error[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, MAX_LENGTH, cycles);

    // Shift a random stream into every chain and watch each scan output
    // After n edges the output shows the bit that entered at edge n - L + 1, inverted when L is odd.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clock);

      // Check every flop of the list in order over the last 16 edges
      // One look finds two swapped neighbours only where their bits differ, so 16 looks miss such a
      // swap once in 65,536 runs.
      // Read the flops through flop_value in a loop. A call for each of the top's 46,000 flops made this
      // block one function of two million lines, which the C++ compiler had not finished after 30 minutes.
      if (edge_count >= cycles - 16) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            check_flop(chain, position, flop_value[chain][position]);
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = stream[edge_count - LENGTH[chain]][chain] ^ logic'(LENGTH[chain] % 2);
          if (scan_out_value[chain] !== expected) begin
            chain_failed[chain] = 1'b1;
            if (first_error[chain] < 0) begin
              first_error[chain] = edge_count;
              $display("scan shift: chain %0d shows %b after %0d edges, expected %b",
                       chain, scan_out_value[chain], edge_count, expected);
            end
            errors++;
          end
        end
        scan_in_value[chain] = 1'($urandom);
      end
      stream.push_back(scan_in_value);
      if (edge_count % 1000 == 0) begin
        $display("scan shift: %0d edges", edge_count);
      end
    end

    // Report each chain
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_failed[chain]) begin
          $display("scan shift: chain %0d, %0d flops, failed", chain, LENGTH[chain]);
        end else begin
          $display("scan shift: chain %0d, %0d flops, passed", chain, LENGTH[chain]);
          passed++;
        end
      end
      if (errors + flop_errors != 0) begin
        $display("scan shift: %0d mismatches at the outputs, %0d in the flops", errors, flop_errors);
      end
      $display("%0d passed, %0d failed", passed, CHAINS - passed);
    end
    $finish;
  end

endmodule
