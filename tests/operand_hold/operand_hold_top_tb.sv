// Operand hold at the top

`timescale 1ps/10fs
`include "lane_operands.svh"

module operand_hold_top_tb;

  import resampler_pkg::*;
  import operand_hold_pkg::*;

  localparam realtime CORE_HALF_PERIOD = 370.35;
  localparam realtime AHB_HALF_PERIOD = 1250.0;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [23:0] STEP_PARTIAL = 24'h555555;
  localparam int SWEEP_STEPS = 10;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // Lanes below FIRST_COUNT are valid in every word. Above it, a lane other
  // than its tile's first can be invalid while its tile takes a window.
  localparam longint STEP_LARGEST = (longint'(1) << FRACTION_BITS) + longint'(STEP_LIMIT) + (longint'(1) << (CORRECTION_BITS - 1)) - 1;
  localparam int FIRST_COUNT = int'((longint'(SAMPLES) << FRACTION_BITS) / STEP_LARGEST);

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [SAMPLES*IN_BITS-1:0] adc_xi = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_xq = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_yi = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_yq = '0;
  logic adc_valid = 1'b0;
  logic [CORRECTION_BITS-1:0] timing_correction = '0;
  wire [WORD_BITS-1:0] eq_data;
  wire eq_valid;
  wire eq_overflow;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [SCAN_CHAINS-1:0] scan_out;

  resampler dut (
    .core_clk,
    .core_rst_n,
    .adc_xi,
    .adc_xq,
    .adc_yi,
    .adc_yq,
    .adc_valid,
    .timing_correction,
    .eq_data,
    .eq_valid,
    .eq_ready(1'b1),
    .eq_overflow,
    .ahb_hclk,
    .ahb_hresetn,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata,
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out
  );

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(AHB_HALF_PERIOD) ahb_hclk = !ahb_hclk;

  // Valid of each lane's data, from the positions and loads at the feeders
  logic [SAMPLES-1:0] lane_expected = '0;

  always @(posedge core_clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      if (dut.tile_reset[k / LANES_PER_TILE])
        lane_expected[k] <= 1'b0;
      else
        lane_expected[k] <= dut.feeder_group_load[k / LANES_PER_TILE] && dut.position_valid[k];
    end
  end

  // Check the five lanes of tile T
  `define TILE_HOLD(T) \
    for (genvar j = 0; j < LANES_PER_TILE; j++) begin : g_tile``T \
      lane_operand_hold #(.LANE(T * LANES_PER_TILE + j)) u_hold ( \
        .clk(core_clk), \
        .reset(dut.tile_reset[T]), \
        .valid(lane_expected[T * LANES_PER_TILE + j]), \
        `LANE_OPERANDS(dut.u_tile``T.g_lane[j].u_lane) \
      ); \
    end

  `TILE_HOLD(0)
  `TILE_HOLD(1)
  `TILE_HOLD(2)
  `TILE_HOLD(3)
  `TILE_HOLD(4)
  `TILE_HOLD(5)
  `TILE_HOLD(6)
  `TILE_HOLD(7)

  // Drive random words with corrections in a range and random gaps
  bit traffic = 1'b0;
  int gap_per_mille = 0;
  int correction_low = 0;
  int correction_high = 0;
  int words = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (traffic && random_below(1000) >= gap_per_mille) begin
      for (int c = 0; c < SAMPLES * IN_BITS / 32; c++) begin
        adc_xi[c*32 +: 32] <= next_random();
        adc_xq[c*32 +: 32] <= next_random();
        adc_yi[c*32 +: 32] <= next_random();
        adc_yq[c*32 +: 32] <= next_random();
      end
      timing_correction <= CORRECTION_BITS'(correction_low + int'(random_below(correction_high - correction_low + 1)));
      adc_valid <= 1'b1;
      words <= words + 1;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // Write STEP, which the core takes between two words
  task automatic write_step(logic [23:0] value);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_STEP;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'(value);
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic run_words(int count, int gaps, int low, int high, string label);
    int target;
    $display("cycle %0d: %s, %0d words, corrections %0d to %0d, %0d per mille gaps", cycle, label, count, low, high, gaps);
    gap_per_mille = gaps;
    correction_low = low;
    correction_high = high;
    target = words + count;
    traffic = 1'b1;
    wait (words >= target);
    traffic = 1'b0;
  endtask

  task automatic idle(int cycles);
    $display("cycle %0d: idle for %0d cycles", cycle, cycles);
    traffic = 1'b0;
    repeat (cycles) @(posedge core_clk);
  endtask

  // Run the segments
  int seed;
  logic [SAMPLES-1:0] must_expose;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    $display("operand hold in resampler, %0d tiles of %0d lanes, seed %0d", TILES, LANES_PER_TILE, seed);

    // Leave both resets, and let the core load the reset values (step 1.0)
    repeat (20) @(posedge core_clk);
    ahb_hresetn = 1'b1;
    #(CORE_HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    idle(100);

    // Full load, idle, partial load at 4/3, and the fewest lanes
    run_words(300, 0, -500, 500, "full load at step 1.0");
    idle(300);
    write_step(STEP_PARTIAL);
    idle(60);
    run_words(400, 0, 0, 0, "partial load at step 4/3, 30 of 40 lanes");
    run_words(400, 0, 16000, 32767, "step 4/3 with large positive corrections, 29 or 30 lanes");
    idle(200);

    // Sweep the step from 1.0 to 4/3 under traffic with gaps
    for (int k = 0; k <= SWEEP_STEPS; k++) begin
      write_step(24'(int'(STEP_PARTIAL) * k / SWEEP_STEPS));
      run_words(150, 100, -2000, 2000, $sformatf("step 1 + %0d/%0d", k, 3 * SWEEP_STEPS));
    end

    // Core reset in mid-traffic at 7/6
    write_step(24'h2AAAAA);
    fork
      run_words(400, 200, -32768, 32767, "step 7/6 with a core reset in mid-traffic");
      begin
        repeat (150) @(posedge core_clk);
        #(CORE_HALF_PERIOD / 3);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF_PERIOD / 3);
        core_rst_n = 1'b1;
        $display("cycle %0d: core reset released", cycle);
      end
    join
    idle(300);

    for (int k = 0; k < SAMPLES; k++)
      must_expose[k] = k >= FIRST_COUNT && k % LANES_PER_TILE != 0;
    conclude("top", SAMPLES, must_expose);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("OPERAND-HOLD FAIL top: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

endmodule
