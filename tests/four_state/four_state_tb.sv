// Four-state reset harness

`timescale 1ns/1ps

module four_state_tb;
  import resampler_pkg::*;

  // Reset lengths of the specification
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_AHB_CYCLES = 4;
  localparam int FABRIC_RESET_AHB_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_CYCLES = 8;
  localparam real AHB_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.05;

  // The core is in reset at most four core_clk edges after core_rst_n falls
  localparam int RESET_EDGES = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_UNLISTED = 12'h014;

  localparam int MAX_REPORTS = 20;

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
  logic eq_ready = 1'b0;
  wire eq_overflow;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // The resampler is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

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
    .eq_ready,
    .eq_overflow,
    .ahb_hclk,
    .ahb_hresetn,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hburst,
    .ahb_hprot,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Settings
  int seed;
  real period_ns;
  real ahb_phase_ns;
  bit settings_ready = 1'b0;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Report failures, the first few in full
  int failures = 0;

  function automatic void report(string text);
    failures++;
    if (failures <= MAX_REPORTS) $display("[%0t] FAIL %s", $time, text);
  endfunction

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) report($sformatf("%s has %0d unknown bits", `"signal`", $countbits(signal, 1'bx, 1'bz)));

  // Clocks
  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin : fabric_clock
    wait (settings_ready);
    #(ahb_phase_ns);
    forever begin
      #(AHB_PERIOD_NS / 2.0);
      ahb_hclk = !ahb_hclk;
    end
  end

  // Count reset edges in each domain
  int core_cycle = 0;
  int core_reset_edges = 0;
  bit core_released = 1'b0;
  bit core_checks = 1'b0;
  bit ready_checks = 1'b0;
  int fabric_reset_edges = 0;
  bit fabric_released = 1'b0;
  bit fabric_checks = 1'b0;
  int taken_words = 0;
  int overflow_pulses = 0;

  // Check the core outputs and the control state behind them
  always @(posedge core_clk) begin : core_monitor
    core_cycle++;
    if (core_reset_edges >= RESET_EDGES || core_released) begin
      `CHECK_KNOWN(eq_valid)
      `CHECK_KNOWN(eq_overflow)
      if (!core_released && (eq_valid !== 1'b0 || eq_overflow !== 1'b0))
        report("eq_valid or eq_overflow high in core reset");
    end
    if (eq_valid === 1'b1) `CHECK_KNOWN(eq_data)
    if (eq_valid === 1'b1 && eq_ready === 1'b1) taken_words++;
    if (eq_overflow === 1'b1) overflow_pulses++;
    if (core_checks) begin
      `CHECK_KNOWN(dut.u_control.core_reset)
      `CHECK_KNOWN(dut.u_control.core_ready)
      `CHECK_KNOWN(dut.u_adc_input.word_new)
      `CHECK_KNOWN(dut.u_phase.started)
      `CHECK_KNOWN(dut.u_phase.pending)
      `CHECK_KNOWN(dut.u_phase.position_valid)
      `CHECK_KNOWN(dut.u_history.feeder_load)
      `CHECK_KNOWN(dut.u_history_gate.enable)
      `CHECK_KNOWN(dut.u_write_control.write_active)
      `CHECK_KNOWN(dut.u_write_control.overflow_event)
      `CHECK_KNOWN(dut.u_write_control.overflow_port)
      `CHECK_KNOWN(dut.u_write_control.fine_enable)
      `CHECK_KNOWN(dut.u_write_control.group_enable)
      `CHECK_KNOWN(dut.u_write_control.bank_write)
      `CHECK_KNOWN(dut.u_write_control.written_pointer)
      `CHECK_KNOWN(dut.u_write_gate.enable)
      `CHECK_KNOWN(dut.u_read_output.read_enable)
      `CHECK_KNOWN(dut.u_read_output.read_pointer)
      `CHECK_KNOWN(dut.u_read_output.read_active)
      `CHECK_KNOWN(dut.u_read_output.output_valid)
      `CHECK_KNOWN(dut.u_read_gate.enable)
      `CHECK_KNOWN(dut.u_tile0.result_valid)
      `CHECK_KNOWN(dut.u_tile1.result_valid)
      `CHECK_KNOWN(dut.u_tile2.result_valid)
      `CHECK_KNOWN(dut.u_tile3.result_valid)
      `CHECK_KNOWN(dut.u_tile4.result_valid)
      `CHECK_KNOWN(dut.u_tile5.result_valid)
      `CHECK_KNOWN(dut.u_tile6.result_valid)
      `CHECK_KNOWN(dut.u_tile7.result_valid)
      `CHECK_KNOWN(dut.u_control.u_register_receiver.acknowledge)
      `CHECK_KNOWN(dut.u_control.u_register_receiver.capture)
      `CHECK_KNOWN(dut.u_control.u_status_sender.request)
      `CHECK_KNOWN(dut.u_control.u_status_sender.launch)
    end
    if (ready_checks) begin
      `CHECK_KNOWN(dut.u_control.core_enable)
      `CHECK_KNOWN(dut.u_control.core_step)
    end
    if (core_rst_n !== 1'b1) core_reset_edges++;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_feeder_monitor
    always @(posedge core_clk) begin
      if (core_checks) begin
        `CHECK_KNOWN(dut.g_feeder[t].u_feeder.lane_valid)
        `CHECK_KNOWN(dut.u_tile_clock.g_tile[t].u_gate.enable)
      end
    end
  end

  // Check the bus outputs and the fabric control state
  always @(posedge ahb_hclk) begin : fabric_monitor
    if (fabric_reset_edges >= 1) begin
      `CHECK_KNOWN(ahb_hreadyout)
      `CHECK_KNOWN(ahb_hresp)
      if (!fabric_released && ahb_hreadyout !== 1'b1) report("HREADYOUT low in fabric reset");
    end
    if (fabric_checks) begin
      `CHECK_KNOWN(dut.u_control.u_ahb_registers.register_send)
      `CHECK_KNOWN(dut.u_control.u_ahb_registers.clear_request)
      `CHECK_KNOWN(dut.u_control.u_ahb_registers.control_enable)
      `CHECK_KNOWN(dut.u_control.u_ahb_registers.step)
      `CHECK_KNOWN(dut.u_control.u_register_sender.request)
      `CHECK_KNOWN(dut.u_control.u_register_sender.launch)
      `CHECK_KNOWN(dut.u_control.u_register_sender.done)
      `CHECK_KNOWN(dut.u_control.u_status_receiver.acknowledge)
      `CHECK_KNOWN(dut.u_control.u_status_receiver.capture)
    end
    if (ahb_hresetn !== 1'b1) fabric_reset_edges++;
  end

  // Bus master for single transfers
  task automatic after_edge();
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(posedge ahb_hclk);
    after_edge();
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge ahb_hclk);
    after_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge ahb_hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(posedge ahb_hclk);
    end
    rdata = ahb_hrdata;
    if (waits >= 200) report($sformatf("transfer to 0x%03h never completes", address));
    if (!write && $isunknown(rdata))
      report($sformatf("HRDATA has %0d unknown bits on a read of 0x%03h", $countbits(rdata, 1'bx, 1'bz), address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata);
    ahb_transfer(1'b0, address, '0, rdata);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, wdata, ignored);
  endtask

  task automatic read_all(string label);
    logic [31:0] value;
    ahb_read(ADDR_ID, value);
    ahb_read(ADDR_CONTROL, value);
    ahb_read(ADDR_STEP, value);
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_COUNT, value);
    ahb_read(ADDR_UNLISTED, value);
    $display("[%0t] registers read %s", $time, label);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[1:0] !== 2'b01 && polls < 100);
    if (status[1:0] !== 2'b01) report($sformatf("STATUS stays 0x%08h, the core never loads its registers", status));
  endtask

  // Resets from power-up at their minimum lengths
  task automatic fabric_reset_release();
    int by_core;
    int cycles;
    by_core = $rtoi(FABRIC_RESET_CORE_CYCLES * period_ns / AHB_PERIOD_NS) + 1;
    cycles = (by_core > FABRIC_RESET_AHB_CYCLES) ? by_core : FABRIC_RESET_AHB_CYCLES;
    wait (fabric_reset_edges >= cycles);
    after_edge();
    ahb_hresetn = 1'b1;
    fabric_released = 1'b1;
    $display("[%0t] ahb_hresetn released after %0d ahb_hclk edges", $time, fabric_reset_edges);
    @(posedge ahb_hclk);
    fabric_checks = 1'b1;
  endtask

  task automatic core_reset_release();
    real by_core;
    real by_fabric;
    real length;
    real phase;
    by_core = CORE_RESET_CORE_CYCLES * period_ns;
    by_fabric = CORE_RESET_AHB_CYCLES * AHB_PERIOD_NS;
    length = (by_core > by_fabric) ? by_core : by_fabric;
    #(length);

    // Keep the release clear of core_clk edges
    phase = length - $floor(length / period_ns) * period_ns;
    if (phase < 0.1 * period_ns || (phase > 0.4 * period_ns && phase < 0.6 * period_ns) || phase > 0.9 * period_ns)
      #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("[%0t] core_rst_n released after %0d core_clk edges", $time, core_reset_edges);
    @(posedge core_clk);
    core_checks = 1'b1;
  endtask

  // ADC words and eq_ready
  bit traffic_on = 1'b0;
  int ready_percent = 100;
  int gap_percent = 0;

  always @(posedge core_clk) begin : stimulus
    bit valid;
    valid = traffic_on && (next_random() % 100 >= gap_percent);
    if (valid) begin
      for (int k = 0; k < SAMPLES * IN_BITS / 32; k++) begin
        adc_xi[32*k +: 32] <= next_random();
        adc_xq[32*k +: 32] <= next_random();
        adc_yi[32*k +: 32] <= next_random();
        adc_yq[32*k +: 32] <= next_random();
      end
      timing_correction <= CORRECTION_BITS'(next_random());
    end
    adc_valid <= valid;
    eq_ready <= (next_random() % 100 < ready_percent);
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Sequence
  initial begin : main
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    void'(next_random());
    ahb_phase_ns = (next_random() % 2400 + 50) / 1000.0;
    ready_percent = 0;
    settings_ready = 1'b1;
    $display("[%0t] seed %0d, core_clk %.4f ns, ahb_hclk phase %.3f ns, both resets from power-up", $time, seed,
             period_ns, ahb_phase_ns);

    // Release both resets at their minimum lengths, eq_ready low
    fork
      fabric_reset_release();
      core_reset_release();
      begin
        wait (fabric_checks);
        read_all("in the first cycles after ahb_hresetn");
      end
    join

    // First load
    wait_ready();
    ready_checks = 1'b1;
    $display("[%0t] core loaded its registers at cycle %0d", $time, core_cycle);
    core_cycles(20);

    // Traffic with eq_ready random, then held low until words are dropped
    ahb_write(ADDR_STEP, 32'h002AAAAA);
    wait_ready();
    ready_percent = 70;
    gap_percent = 10;
    traffic_on = 1'b1;
    core_cycles(150);
    $display("[%0t] %0d words taken with eq_ready random", $time, taken_words);
    ready_percent = 0;
    gap_percent = 0;
    core_cycles(60);
    ready_percent = 100;
    traffic_on = 1'b0;
    core_cycles(80);
    $display("[%0t] %0d words taken, %0d eq_overflow pulses", $time, taken_words, overflow_pulses);
    if (overflow_pulses == 0) report("no word dropped with eq_ready low");
    repeat (20) @(posedge ahb_hclk);
    read_all("after traffic");

    // Verdict
    core_cycles(4);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d failures", failures);
      $error("%0d failures after reset", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #(20000.0);
    $display("FOUR-STATE FAIL watchdog at cycle %0d", core_cycle);
    $error("watchdog");
    $finish;
  end

endmodule
