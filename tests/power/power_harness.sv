// Power activity window

`timescale 1ns/1ps

module power_harness;

  resampler_tb bench ();

  // Settling time and window length in core cycles, by run
  string test_name;
  int settle_cycles;
  int window_cycles;
  real window_from_ps;
  bit window_given;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": begin
        settle_cycles = 200;
        window_cycles = 1000;
      end
      "partial": begin
        settle_cycles = 200;
        window_cycles = 600;
      end
      "idle": begin
        settle_cycles = 64;
        window_cycles = 400;
      end
      default: begin
        $display("POWER FAIL no activity window is defined for run %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("window_cycles=%d", window_cycles));
    window_given = $value$plusargs("window_from_ps=%f", window_from_ps);
  end

  // Steady state
  // A busy run settles once adc_valid has been high for the settling time. Idle
  // settles once, after the first traffic, both adc_valid and eq_valid have been
  // low for that long, so that the pipeline and the FIFO have drained.
  bit busy_run;
  int steady = 0;
  int elapsed = -1;
  real start_ps;

  always @(posedge bench.core_clk) begin : window
    bit in_state;
    busy_run = (test_name != "idle");
    if (busy_run)
      in_state = (bench.adc_valid === 1'b1);
    else
      in_state = (bench.words_sent > 0 && bench.adc_valid === 1'b0 && bench.eq_valid === 1'b0);

    // Wait for the steady state
    if (elapsed < 0) begin
      steady = in_state ? steady + 1 : 0;
      if (steady == settle_cycles) begin
        elapsed = 0;
        #(bench.period_ns / 4.0);
        start_ps = $realtime * 1000.0;
        $display("POWER WINDOW %s from_ps %0d cycles %0d core_cycle %0d", test_name, $rtoi(start_ps), window_cycles,
                 bench.core_cycle);
        if (window_given && (start_ps < window_from_ps - 1.0 || start_ps > window_from_ps + 1.0)) begin
          $display("POWER FAIL window starts at %0d ps, but the activity is counted from %0d ps", $rtoi(start_ps),
                   $rtoi(window_from_ps));
          $finish;
        end
      end

    // Check that the state holds through the window
    end else if (elapsed < window_cycles) begin
      elapsed++;
      if (!in_state) begin
        $display("POWER FAIL %s left its steady state %0d cycles into the window", test_name, elapsed);
        $finish;
      end
      if (elapsed == window_cycles) begin
        #(bench.period_ns / 4.0);
        $display("POWER WINDOW %s to_ps %0d failed %0d", test_name, $rtoi($realtime * 1000.0), bench.failed);
        if (window_given) begin
          $display("POWER DONE %s", test_name);
          $finish;
        end
      end
    end
  end

endmodule
