// Control block testbench

module resampler_control_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import resampler_pkg::*;

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime FABRIC_PERIOD = 2500.0;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam realtime CORE_RESET_MIN = 16 * CORE_PERIOD;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int READY_LIMIT = 24;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STEP_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COUNT_ADDRESS = 12'h010;

  // Ports
  logic                 ahb_hclk = 1'b0;
  logic                 ahb_hresetn = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [2:0]           ahb_hburst = '0;
  logic [3:0]           ahb_hprot = 4'b0011;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 core_reset;
  logic                 core_ready;
  logic                 core_enable;
  logic [STEP_BITS-1:0] core_step;
  logic                 overflow_event = 1'b0;

  int      errors = 0;
  int      core_stretch = 0;
  realtime last_core_edge = -1.0;
  bit      watch_core_reset = 1'b0;
  bit      watch_values = 1'b0;
  logic [STEP_BITS:0] allowed_old;
  logic [STEP_BITS:0] allowed_new;
  logic [STEP_BITS:0] allowed_middle;
  logic [STEP_BITS:0] allowed_reset;
  int      events_driven = 0;
  int      worst_ready = 0;
  int      count_max = 0;
  bit      watch_status = 1'b0;
  int      events_since_clear = 0;
  int      same_cycle_clears = 0;

  assign ahb_hready = ahb_hreadyout;

  resampler_control u_dut (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (1'b0),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .core_enable   (core_enable),
    .core_step     (core_step),
    .overflow_event(overflow_event)
  );

  // Wait a number of picoseconds
  task automatic wait_ps(input int count);
    repeat (count) #1;
  endtask

  // Run the clocks
  // A stretched low phase of core_clk moves its phase against ahb_hclk,
  // whose period is almost an exact multiple of 27 core periods.
  initial begin
    wait_ps($urandom_range(0, 740));
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
      wait_ps(core_stretch);
      core_stretch = 0;
    end
  end

  initial begin
    wait_ps($urandom_range(0, 2500));
    forever begin
      #(FABRIC_PERIOD / 2) ahb_hclk = 1'b1;
      #(FABRIC_PERIOD / 2) ahb_hclk = 1'b0;
    end
  end

  // Report a failure
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // Check that core_reset moves only with core_clk
  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  always @(core_reset) begin
    if (watch_core_reset && ($realtime != last_core_edge)) begin
      fail($sformatf("core_reset changed to %b away from a core_clk edge", core_reset));
    end
  end

  // Check that the core holds a complete register value
  always @(negedge core_clk) begin
    if (watch_values) begin
      if (({core_enable, core_step} !== allowed_old) && ({core_enable, core_step} !== allowed_new) && ({core_enable, core_step} !== allowed_middle) && ({core_enable, core_step} !== allowed_reset)) begin
        fail($sformatf("core holds enable %b step %h, neither old %h nor new %h", core_enable, core_step, allowed_old, allowed_new));
      end
    end
  end

  // Check that held data moves only while the receiver cannot capture
  always @(u_dut.register_held) begin
    if (watch_core_reset && ((u_dut.u_register_receiver.u_request_sync.meta !== 1'b0) || (u_dut.u_register_receiver.request_sync !== 1'b0))) begin
      fail("register holding changed while the core could capture it");
    end
  end

  always @(u_dut.status_held) begin
    if (watch_core_reset && ((u_dut.u_status_receiver.u_request_sync.meta !== 1'b0) || (u_dut.u_status_receiver.request_sync !== 1'b0))) begin
      fail("status holding changed while the fabric could capture it");
    end
  end

  // Check that no port shows a transfer in reset
  // HREADYOUT comes from registers, so it is checked from the first edge
  // that samples the reset.
  logic fabric_reset_seen = 1'b0;

  always @(posedge ahb_hclk) begin
    fabric_reset_seen <= !ahb_hresetn;
  end

  always @(negedge ahb_hclk) begin
    if (!ahb_hresetn && fabric_reset_seen && (ahb_hreadyout !== 1'b1)) begin
      fail("HREADYOUT low during the fabric reset");
    end
    if (ahb_hresetn && (ahb_hresp !== 1'b0)) begin
      fail("HRESP not OKAY");
    end
  end

  // Count the dropped words that follow a clear
  always @(posedge core_clk) begin
    if (u_dut.u_core_registers.clear_now === 1'b1) begin
      events_since_clear = overflow_event ? 1 : 0;
      if (overflow_event) begin
        same_cycle_clears = same_cycle_clears + 1;
      end
    end else if (overflow_event) begin
      events_since_clear = events_since_clear + 1;
    end
  end

  // Drive overflow pulses
  task automatic drive_overflow(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      overflow_event = 1'b1;
      events_driven = events_driven + 1;
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    overflow_event = 1'b0;
  endtask

  // Run one AHB transfer with an optional pipelined follower
  logic [31:0] read_first;
  logic [31:0] read_second;
  int          stall_first;
  int          stall_second;

  task automatic ahb_pair(input bit two, input logic [11:0] address_a, input bit write_a, input logic [31:0] data_a, input logic [11:0] address_b, input bit write_b, input logic [31:0] data_b, input logic [2:0] size_a = 3'd2);
    logic ready;
    logic [31:0] data;
    int stalls;
    int phases;
    phases = two ? 3 : 2;
    for (int i = 0; i < phases; i++) begin
      if (i == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address_a;
        ahb_hwrite = write_a;
        ahb_hsize = size_a;
      end else if ((i == 1) && two) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address_b;
        ahb_hwrite = write_b;
        ahb_hsize = 3'd2;
        ahb_hwdata = data_a;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = (i == 1) ? data_a : data_b;
      end
      stalls = 0;
      forever begin
        @(negedge ahb_hclk);
        ready = ahb_hreadyout;
        data = ahb_hrdata;
        @(posedge ahb_hclk);
        #(DRIVE_DELAY);
        if (ready) begin
          break;
        end
        stalls = stalls + 1;
        if (stalls > 200) begin
          fail("AHB transfer stalled for 200 cycles");
          break;
        end
      end
      if (i == 1) begin
        read_first = data;
        stall_first = stalls;
      end
      if (i == 2) begin
        read_second = data;
        stall_second = stalls;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_pair(1'b0, address, 1'b1, data, '0, 1'b0, '0, size);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_pair(1'b0, address, 1'b0, '0, '0, 1'b0, '0);
    data = read_first;
    if (stall_first != 0) begin
      fail($sformatf("read of %h stalled for %0d cycles", address, stall_first));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge ahb_hclk);
    #(DRIVE_DELAY);
  endtask

  // Wait until the core holds what the registers hold
  task automatic expect_converged(input string what);
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] step;
    int waited;
    waited = 0;
    forever begin
      ahb_read(STATUS_ADDRESS, status);
      if ((status[0] === 1'b1) && (status[1] === 1'b0)) begin
        break;
      end
      waited = waited + 1;
      if (waited > 100) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        return;
      end
    end
    ahb_read(CONTROL_ADDRESS, control);
    ahb_read(STEP_ADDRESS, step);
    if (core_ready !== 1'b1) begin
      fail($sformatf("%s: core_ready low while STATUS.ready is set", what));
    end
    if ((core_enable !== control[0]) || (core_step !== step[STEP_BITS-1:0])) begin
      fail($sformatf("%s: core holds enable %b step %h, registers %b %h", what, core_enable, core_step, control[0], step[STEP_BITS-1:0]));
    end
  endtask

  // Wait until the fabric shows the core's overflow status
  task automatic expect_status(input logic expected_flag, input logic [15:0] expected_count, input string what);
    logic [31:0] status;
    logic [31:0] count;
    int waited;
    waited = 0;
    forever begin
      ahb_read(STATUS_ADDRESS, status);
      ahb_read(COUNT_ADDRESS, count);
      if ((status[2] === expected_flag) && (count === {16'd0, expected_count})) begin
        break;
      end
      waited = waited + 1;
      if (waited > 100) begin
        fail($sformatf("%s: overflow %b count %h, expected %b %h", what, status[2], count, expected_flag, expected_count));
        return;
      end
    end
  endtask

  // Assert the core reset at its pin
  task automatic core_reset_pulse(input int extra_ps = 0);
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    wait_ps(extra_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    ahb_hresetn = 1'b0;
    fabric_cycles(cycles);
    ahb_hresetn = 1'b1;
  endtask

  // Measure the first load after a core reset
  task automatic measure_ready(input int index);
    int cycles;
    int entry;
    core_stretch = $urandom_range(0, 740);
    wait_ps($urandom_range(0, 5000));
    fork
      core_reset_pulse($urandom_range(0, 3000));
      begin
        entry = 0;
        while ((core_reset !== 1'b1) || (core_ready !== 1'b0)) begin
          @(posedge core_clk);
          entry = entry + 1;
          #1;
          if (entry > 30) begin
            break;
          end
        end
        if ((entry < 2) || (entry > 3)) begin
          fail($sformatf("core entered reset after %0d core_clk edges", entry));
        end
      end
    join
    cycles = 0;
    while (core_ready !== 1'b1) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      #1;
      if (cycles > 100) begin
        break;
      end
    end
    if (cycles > worst_ready) begin
      worst_ready = cycles;
    end
    $display("  release %0d: core_ready after %0d core cycles", index, cycles);
    if (cycles > READY_LIMIT) begin
      fail($sformatf("first load took %0d core cycles", cycles));
    end
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
  endtask

  // Reset during a register transfer
  task automatic register_reset_in_flight(input int kind, input int offset);
    logic [STEP_BITS-1:0] old_step;
    logic [STEP_BITS-1:0] new_step;
    old_step = 24'h2AAAAA;
    new_step = 24'h555555;
    ahb_write(CONTROL_ADDRESS, 32'h0);
    ahb_write(STEP_ADDRESS, {8'd0, old_step});
    expect_converged("before the transfer");
    allowed_old = {1'b0, old_step};
    allowed_new = {1'b1, new_step};
    allowed_middle = {1'b1, old_step};
    allowed_reset = {1'b1, 24'd0};
    watch_values = 1'b1;
    fork
      begin
        ahb_pair(1'b1, CONTROL_ADDRESS, 1'b1, 32'h1, STEP_ADDRESS, 1'b1, {8'd0, new_step});
      end
      begin
        if (kind == 1) begin
          repeat (offset) @(posedge core_clk);
          wait_ps($urandom_range(0, 740));
          core_reset_pulse();
        end else begin
          repeat (offset + 1) @(posedge ahb_hclk);
          #(DRIVE_DELAY);
          if (kind == 2) begin
            fabric_reset_pulse(FABRIC_RESET_MIN);
          end else begin
            fork
              fabric_reset_pulse(FABRIC_RESET_MIN);
              core_reset_pulse();
            join
          end
        end
      end
    join
    if (kind != 1) begin
      fabric_cycles(1);
    end
    expect_converged($sformatf("reset kind %0d at offset %0d", kind, offset));
    watch_values = 1'b0;
  endtask

  // Check every status value that the fabric shows
  always @(negedge ahb_hclk) begin
    if (watch_status && ahb_hresetn && (u_dut.u_ahb_registers.status_valid === 1'b1)) begin
      if ((int'(u_dut.status_received[15:0]) > count_max) || (u_dut.status_received[16] !== (u_dut.status_received[15:0] != 0))) begin
        fail($sformatf("fabric holds overflow %b count %h, core reached %h", u_dut.status_received[16], u_dut.status_received[15:0], count_max));
      end
    end
  end

  always @(posedge core_clk) begin
    if (int'(u_dut.overflow_count) > count_max) begin
      count_max = int'(u_dut.overflow_count);
    end
  end

  // Reset during a status transfer
  task automatic status_reset_in_flight(input int kind, input int offset);
    logic [31:0] count;
    core_reset_pulse();
    expect_converged("status test start");
    count_max = 0;
    drive_overflow(255);
    expect_status(1'b1, 16'h00FF, "before the status transfer");
    watch_status = 1'b1;
    fork
      drive_overflow(1);
      begin
        if (kind == 1) begin
          repeat (offset) @(posedge core_clk);
          wait_ps($urandom_range(0, 740));
          core_reset_pulse();
        end else begin
          repeat (offset) @(posedge ahb_hclk);
          #(DRIVE_DELAY);
          fabric_reset_pulse(FABRIC_RESET_MIN);
        end
      end
    join
    fabric_cycles(1);
    if (kind == 1) begin
      expect_status(1'b0, 16'h0000, $sformatf("status after core reset at offset %0d", offset));
    end else begin
      expect_status(1'b1, 16'h0100, $sformatf("status after fabric reset at offset %0d", offset));
    end
    watch_status = 1'b0;
  endtask

  // Main sequence
  initial begin
    $display("control testbench: starting");

    // Come out of both resets
    #(20000.0);
    core_rst_n = 1'b1;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    fabric_cycles(2);
    watch_core_reset = 1'b1;

    // Check reset values
    $display("control testbench: reset values");
    expect_read(ID_ADDRESS, 32'h54525331, "ID");
    expect_read(CONTROL_ADDRESS, 32'h1, "CONTROL reset");
    expect_read(STEP_ADDRESS, 32'h0, "STEP reset");
    expect_read(COUNT_ADDRESS, 32'h0, "OVERFLOW_COUNT reset");
    expect_read(12'h014, 32'h0, "unlisted address");
    expect_read(12'h104, 32'h0, "unlisted address above CONTROL");
    expect_converged("after both resets");
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS after the first load");
    if ((core_enable !== 1'b1) || (core_step !== '0)) begin
      fail("core reset values");
    end

    // Read after write and the step clamp
    $display("control testbench: read after write and step clamp");
    ahb_pair(1'b1, STEP_ADDRESS, 1'b1, 32'h00123456, STEP_ADDRESS, 1'b0, '0);
    if (read_second !== 32'h00123456) begin
      fail($sformatf("read right after write gave %h", read_second));
    end
    if (stall_second != 0) begin
      fail("read behind a write stalled");
    end
    ahb_write(STEP_ADDRESS, 32'h00555556);
    expect_read(STEP_ADDRESS, 32'h00555555, "STEP clamp above limit");
    ahb_write(STEP_ADDRESS, 32'hFFFFFFFF);
    expect_read(STEP_ADDRESS, 32'h00555555, "STEP clamp all ones");
    ahb_write(STEP_ADDRESS, 32'hAB555555);
    expect_read(STEP_ADDRESS, 32'h00555555, "STEP at limit with upper bits");
    ahb_write(STEP_ADDRESS, 32'h12345678);
    expect_read(STEP_ADDRESS, 32'h00345678, "STEP upper bits ignored");
    ahb_write(CONTROL_ADDRESS, 32'hFFFFFFFE);
    expect_read(CONTROL_ADDRESS, 32'h0, "CONTROL write of zero enable");
    expect_converged("after single writes");
    ahb_write(CONTROL_ADDRESS, 32'h1);
    expect_converged("after enable");

    // Back-to-back writes
    $display("control testbench: back-to-back writes");
    ahb_pair(1'b1, STEP_ADDRESS, 1'b1, 32'h00000011, STEP_ADDRESS, 1'b1, 32'h00000022);
    $display("  first write stalled %0d, second %0d cycles", stall_first, stall_second);
    if (stall_first != 0) begin
      fail("first write stalled");
    end
    if (stall_second == 0) begin
      fail("second write did not stall");
    end
    ahb_pair(1'b1, CONTROL_ADDRESS, 1'b1, 32'h0, STATUS_ADDRESS, 1'b0, '0);
    if (stall_second != 0) begin
      fail("read behind a write stalled");
    end
    if (read_second[1] !== 1'b1) begin
      fail("STATUS.busy not set behind a write");
    end
    expect_read(STEP_ADDRESS, 32'h22, "second of back-to-back writes");
    expect_converged("after back-to-back writes");
    ahb_write(CONTROL_ADDRESS, 32'h1);

    // Writes of other sizes
    $display("control testbench: other sizes");
    expect_converged("before other sizes");
    ahb_write(STEP_ADDRESS, 32'h00000033, 3'd0);
    ahb_write(STEP_ADDRESS, 32'h00000033, 3'd1);
    ahb_write(CONTROL_ADDRESS, 32'h00000000, 3'd1);
    ahb_write(STEP_ADDRESS, 32'h00000033, 3'd3);
    expect_read(STEP_ADDRESS, 32'h22, "STEP after other sizes");
    expect_read(CONTROL_ADDRESS, 32'h1, "CONTROL after other sizes");
    expect_read(STATUS_ADDRESS, 32'h1, "STATUS after other sizes");

    // Writes to read-only registers
    ahb_write(ID_ADDRESS, 32'h0);
    ahb_write(STATUS_ADDRESS, 32'h7);
    ahb_write(COUNT_ADDRESS, 32'hFFFF);
    expect_read(ID_ADDRESS, 32'h54525331, "ID after write");
    expect_read(COUNT_ADDRESS, 32'h0, "OVERFLOW_COUNT after write");

    // First load after core reset
    $display("control testbench: first load after core reset");
    for (int i = 0; i < 16; i++) begin
      measure_ready(i);
    end
    $display("FIGURE worst_ready_core_cycles %0d", worst_ready);
    expect_converged("after core resets");

    // Write during core reset
    $display("control testbench: write during core reset");
    drive_overflow(3);
    expect_status(1'b1, 16'd3, "overflow before core reset");
    core_rst_n = 1'b0;
    fabric_cycles(6);
    expect_read(STATUS_ADDRESS, 32'h0, "STATUS during core reset");
    expect_read(COUNT_ADDRESS, 32'h0, "OVERFLOW_COUNT during core reset");
    ahb_pair(1'b1, STEP_ADDRESS, 1'b1, 32'h00000044, STEP_ADDRESS, 1'b1, 32'h00000055);
    if ((stall_first != 0) || (stall_second != 0)) begin
      fail("write during core reset stalled");
    end
    expect_read(STEP_ADDRESS, 32'h55, "STEP written during core reset");
    if (core_step === 24'h55) begin
      fail("core took a write during its reset");
    end
    core_rst_n = 1'b1;
    expect_converged("after write during core reset");

    // Access in the first cycle after each reset
    $display("control testbench: access right after each reset");
    core_reset_pulse();
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_write(STEP_ADDRESS, 32'h66);
    expect_read(STEP_ADDRESS, 32'h66, "write right after core reset");
    expect_converged("write right after core reset");
    fabric_reset_pulse(FABRIC_RESET_MIN);
    ahb_pair(1'b1, STEP_ADDRESS, 1'b1, 32'h77, STEP_ADDRESS, 1'b0, '0);
    if (read_second !== 32'h77) begin
      fail($sformatf("write right after fabric reset read back %h", read_second));
    end
    expect_converged("write right after fabric reset");
    fabric_reset_pulse(FABRIC_RESET_MIN);
    expect_read(ID_ADDRESS, 32'h54525331, "read right after fabric reset");
    expect_converged("read right after fabric reset");
    ahb_write(STEP_ADDRESS, 32'h88);
    fork
      fabric_reset_pulse(FABRIC_RESET_MIN);
      core_reset_pulse();
    join
    ahb_write(STEP_ADDRESS, 32'h99);
    expect_read(STEP_ADDRESS, 32'h99, "write right after both resets");
    expect_converged("write right after both resets");

    // Writes ignored in fabric reset
    $display("control testbench: transfers during fabric reset");
    ahb_hresetn = 1'b0;
    ahb_write(STEP_ADDRESS, 32'h123);
    ahb_write(CONTROL_ADDRESS, 32'h0);
    ahb_hresetn = 1'b1;
    expect_read(STEP_ADDRESS, 32'h0, "STEP after write in fabric reset");
    expect_read(CONTROL_ADDRESS, 32'h1, "CONTROL after write in fabric reset");
    expect_converged("after fabric reset");

    // Each kind of reset at its minimum length
    $display("control testbench: minimum reset lengths");
    ahb_write(STEP_ADDRESS, 32'h1234);
    expect_converged("before minimum resets");
    core_reset_pulse();
    fabric_cycles(1);
    expect_converged("core reset alone");
    if (core_step !== 24'h1234) begin
      fail("core reset alone lost STEP");
    end
    fabric_reset_pulse(FABRIC_RESET_MIN);
    expect_converged("fabric reset alone");
    if ((core_step !== 24'h0) || (core_enable !== 1'b1)) begin
      fail("fabric reset alone did not load reset values");
    end
    ahb_write(STEP_ADDRESS, 32'h4321);
    expect_converged("before both resets");
    fork
      fabric_reset_pulse(FABRIC_RESET_MIN);
      core_reset_pulse();
    join
    expect_converged("both resets");
    if (core_step !== 24'h0) begin
      fail("both resets did not load reset values");
    end

    // Resets in each cycle of a register transfer
    $display("control testbench: resets during register transfers");
    for (int offset = 0; offset < 72; offset++) begin
      register_reset_in_flight(1, offset);
    end
    for (int offset = 0; offset < 24; offset++) begin
      register_reset_in_flight(2, offset);
    end
    for (int offset = 0; offset < 24; offset++) begin
      register_reset_in_flight(3, offset);
    end

    // Overflow count, sticky flag and clear
    $display("control testbench: overflow count and clear");
    core_reset_pulse();
    expect_converged("overflow start");
    drive_overflow(37);
    expect_status(1'b1, 16'd37, "overflow count");
    ahb_write(CONTROL_ADDRESS, 32'h3);
    expect_read(CONTROL_ADDRESS, 32'h1, "clear_overflow reads 0");
    expect_status(1'b0, 16'd0, "after clear_overflow");
    expect_converged("after clear_overflow");
    drive_overflow(5);
    expect_status(1'b1, 16'd5, "count after clear");
    ahb_write(CONTROL_ADDRESS, 32'h1);
    expect_converged("write without clear");
    expect_status(1'b1, 16'd5, "count kept without clear");

    // Clear while words drop
    $display("control testbench: clear while words drop");
    fork
      drive_overflow(400);
      begin
        fabric_cycles(20);
        ahb_write(CONTROL_ADDRESS, 32'h3);
      end
    join
    expect_converged("clear while words drop");
    $display("  %0d words dropped from the clear on, %0d clears in the cycle of a drop", events_since_clear, same_cycle_clears);
    if ((same_cycle_clears == 0) || (events_since_clear == 0) || (events_since_clear >= 400)) begin
      fail("clear did not meet a dropped word");
    end
    expect_status(1'b1, events_since_clear[15:0], "count after clear in traffic");

    // Resets in each cycle of a status transfer
    $display("control testbench: resets during status transfers");
    for (int offset = 0; offset < 40; offset++) begin
      status_reset_in_flight(1, offset);
    end
    for (int offset = 0; offset < 12; offset++) begin
      status_reset_in_flight(2, offset);
    end

    // Saturate the count
    $display("control testbench: count saturation");
    core_reset_pulse();
    expect_converged("saturation start");
    drive_overflow(65545);
    expect_status(1'b1, 16'hFFFF, "saturated count");

    $display("control testbench: %0d overflow pulses driven", events_driven);
    if (errors != 0) begin
      $error("control testbench FAILED with %0d errors", errors);
    end else begin
      $display("control testbench PASSED");
    end
    $finish;
  end

endmodule
