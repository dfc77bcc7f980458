// Resampler control

import resampler_pkg::*;

module resampler_control (
  input  logic                 ahb_hclk,
  input  logic                 ahb_hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 test_mode,
  output logic                 core_reset,
  output logic                 core_ready,
  output logic                 core_enable,
  output logic [STEP_BITS-1:0] core_step,
  input  logic                 overflow_event
);

  localparam int REGISTER_BITS = STEP_BITS + 2;
  localparam int STATUS_BITS = 17;

  logic                     fabric_running_core;
  logic                     core_handshake_reset;
  logic                     core_reset_fabric;
  logic                     fabric_handshake_reset;
  logic                     register_send;
  logic                     register_launch;
  logic                     register_done;
  logic                     register_request;
  logic                     register_acknowledge;
  logic                     register_capture;
  logic                     clear_request;
  logic                     control_enable;
  logic [STEP_BITS-1:0]     step;
  logic [REGISTER_BITS-1:0] register_held;
  logic [REGISTER_BITS-1:0] register_loaded;
  logic                     status_send;
  logic                     status_launch;
  logic                     status_request;
  logic                     status_acknowledge;
  logic                     status_capture;
  logic                     overflow_flag;
  logic [15:0]              overflow_count;
  logic                     fabric_running;
  logic [STATUS_BITS-1:0]   status_held;
  logic [STATUS_BITS-1:0]   status_received;

  // Synchronize the core reset's assertion and release
  sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (!core_rst_n),
    .q    (core_reset)
  );

  // Register the fabric reset
  // ahb_hresetn may fall at any time and rises synchronously to ahb_hclk.
  // This register is the only flop of the crossings that samples the pin:
  // both handshakes' fabric halves, the registers that they carry and the
  // core's copy of the reset all follow it, so that a fall of the pin near
  // an edge reaches all of them at the same edge, and a word in transfer goes
  // out whole or not at all. The register has the rest of an ahb_hclk period
  // to settle before the flops that it resets sample it, and the core's
  // synchronizer samples it rather than the pin, which carries the AHB input
  // budget.
  always_ff @(posedge ahb_hclk) begin
    fabric_running <= ahb_hresetn;
  end

  // Carry each reset into the other domain
  sync_2ff #(
    .WIDTH(1)
  ) u_fabric_reset_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (fabric_running),
    .q    (fabric_running_core)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_fabric_sync (
    .clk  (ahb_hclk),
    .reset(1'b0),
    .d    (core_reset),
    .q    (core_reset_fabric)
  );

  // Hold both handshakes in reset while either domain is
  assign core_handshake_reset = core_reset || !fabric_running_core;
  assign fabric_handshake_reset = !fabric_running || core_reset_fabric;

  // Register slave
  ahb_registers u_ahb_registers (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .fabric_running  (fabric_running),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_in_reset   (core_reset_fabric),
    .register_launch (register_launch),
    .register_done   (register_done),
    .register_request(register_request),
    .register_send   (register_send),
    .clear_request   (clear_request),
    .control_enable  (control_enable),
    .step            (step),
    .status_capture  (status_capture),
    .status_overflow (status_received[16]),
    .status_count    (status_received[15:0])
  );

  // Registers to the core
  handshake_sender #(
    .WIDTH(REGISTER_BITS)
  ) u_register_sender (
    .clk        (ahb_hclk),
    .reset      (fabric_handshake_reset),
    .send       (register_send),
    .data       ({clear_request, control_enable, step}),
    .acknowledge(register_acknowledge),
    .request    (register_request),
    .held_data  (register_held),
    .launch     (register_launch),
    .done       (register_done)
  );

  handshake_receiver #(
    .WIDTH(REGISTER_BITS)
  ) u_register_receiver (
    .clk        (core_clk),
    .reset      (core_handshake_reset),
    .request    (register_request),
    .held_data  (register_held),
    .acknowledge(register_acknowledge),
    .capture    (register_capture),
    .data       (register_loaded)
  );

  assign core_enable = register_loaded[STEP_BITS];
  assign core_step = register_loaded[STEP_BITS-1:0];

  // Core register half
  core_registers u_core_registers (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .handshake_reset     (core_handshake_reset),
    .register_capture    (register_capture),
    .register_clear      (register_loaded[STEP_BITS+1]),
    .overflow_event      (overflow_event),
    .status_launch       (status_launch),
    .status_held_overflow(status_held[16]),
    .status_held_count   (status_held[15:0]),
    .core_ready          (core_ready),
    .status_send         (status_send),
    .overflow_flag       (overflow_flag),
    .overflow_count      (overflow_count)
  );

  // Status to the fabric
  handshake_sender #(
    .WIDTH(STATUS_BITS)
  ) u_status_sender (
    .clk        (core_clk),
    .reset      (core_handshake_reset),
    .send       (status_send),
    .data       ({overflow_flag, overflow_count}),
    .acknowledge(status_acknowledge),
    .request    (status_request),
    .held_data  (status_held),
    .launch     (status_launch),
    .done       ()
  );

  handshake_receiver #(
    .WIDTH(STATUS_BITS)
  ) u_status_receiver (
    .clk        (ahb_hclk),
    .reset      (fabric_handshake_reset),
    .request    (status_request),
    .held_data  (status_held),
    .acknowledge(status_acknowledge),
    .capture    (status_capture),
    .data       (status_received)
  );

endmodule
