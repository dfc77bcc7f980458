// AHB register slave

import resampler_pkg::*;

module ahb_registers (
  input  logic                 ahb_hclk,
  input  logic                 ahb_hresetn,
  input  logic                 fabric_running,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  input  logic                 core_in_reset,
  input  logic                 register_launch,
  input  logic                 register_done,
  input  logic                 register_request,
  output logic                 register_send,
  output logic                 clear_request,
  output logic                 control_enable,
  output logic [STEP_BITS-1:0] step,
  input  logic                 status_capture,
  input  logic                 status_overflow,
  input  logic [15:0]          status_count
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CONTROL_INDEX = 10'h001;
  localparam logic [9:0] STEP_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] OVERFLOW_COUNT_INDEX = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h54525331;
  localparam logic [2:0] WORD_SIZE = 3'd2;

  logic                   fabric_reset;
  logic                   register_reset;
  logic                   handshake_reset;
  logic                   take;
  logic                   take_write;
  logic [9:0]             read_index;
  logic                   write_control_phase;
  logic                   write_step_phase;
  logic                   busy;
  logic                   write_stall;
  logic                   commit_control;
  logic                   commit_step;
  logic [STEP_BITS-1:0]   step_clamped;
  logic                   ready;
  logic                   status_valid;
  logic                   overflow_shown;
  logic [15:0]            count_shown;

  // Two resets from one pin
  // The data phase follows the pin, so that the first transfer after its
  // synchronous release is taken. Every register that a transfer to the core
  // carries, or that decides one, follows the register of the pin, as the
  // handshakes do, so that a fall of the pin near an edge cannot leave some
  // of them reset and others not when a word is launched.
  assign fabric_reset = !ahb_hresetn;
  assign register_reset = !fabric_running;
  assign handshake_reset = register_reset || core_in_reset;

  // Decode the address phase
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign take_write = take && ahb_hwrite && (ahb_hsize == WORD_SIZE);

  // Register the data phase
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset) begin
      read_index <= '0;
      write_control_phase <= 1'b0;
      write_step_phase <= 1'b0;
    end else if (ahb_hready) begin
      read_index <= take ? ahb_haddr[11:2] : '0;
      write_control_phase <= take_write && (ahb_haddr[11:2] == CONTROL_INDEX);
      write_step_phase <= take_write && (ahb_haddr[11:2] == STEP_INDEX);
    end
  end

  // Stall a core register write behind a transfer in flight
  // A core in reset takes no transfer, so its writes complete at once and
  // go out with the load that follows its reset.
  assign busy = (register_send || register_request) && !core_in_reset;
  assign write_stall = (write_control_phase || write_step_phase) && busy;
  assign commit_control = write_control_phase && !busy;
  assign commit_step = write_step_phase && !busy;

  // The stall comes only from registers, which the synchronous reset clears at
  // its first edge, so HREADYOUT is high through reset without a path from
  // the reset pin to the output.
  assign ahb_hreadyout = !write_stall;
  assign ahb_hresp = 1'b0;

  // Clamp the step
  assign step_clamped = (ahb_hwdata[STEP_BITS-1:0] > STEP_LIMIT) ? STEP_LIMIT : ahb_hwdata[STEP_BITS-1:0];

  // Write the core registers
  always_ff @(posedge ahb_hclk) begin
    if (register_reset) begin
      control_enable <= 1'b1;
      step <= '0;
    end else begin
      if (commit_control) begin
        control_enable <= ahb_hwdata[0];
      end
      if (commit_step) begin
        step <= step_clamped;
      end
    end
  end

  // Keep a clear until a transfer carries it
  always_ff @(posedge ahb_hclk) begin
    if (register_reset) begin
      clear_request <= 1'b0;
    end else if (commit_control && ahb_hwdata[1]) begin
      clear_request <= 1'b1;
    end else if (register_launch) begin
      clear_request <= 1'b0;
    end
  end

  // Request a transfer after each reset and each write
  always_ff @(posedge ahb_hclk) begin
    if (handshake_reset) begin
      register_send <= 1'b1;
    end else if (commit_control || commit_step) begin
      register_send <= 1'b1;
    end else if (register_launch) begin
      register_send <= 1'b0;
    end
  end

  // Track the core's load and status
  always_ff @(posedge ahb_hclk) begin
    if (handshake_reset) begin
      ready <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      if (register_done) begin
        ready <= 1'b1;
      end
      if (status_capture) begin
        status_valid <= 1'b1;
      end
    end
  end

  // Show no status until the core has sent it
  assign overflow_shown = status_valid && status_overflow;
  assign count_shown = status_valid ? status_count : '0;

  // Read back the registers
  always_comb begin
    ahb_hrdata = '0;
    case (read_index)
      ID_INDEX: ahb_hrdata = ID_VALUE;
      CONTROL_INDEX: ahb_hrdata[0] = control_enable;
      STEP_INDEX: ahb_hrdata[STEP_BITS-1:0] = step;
      STATUS_INDEX: ahb_hrdata[2:0] = {overflow_shown, busy, ready};
      OVERFLOW_COUNT_INDEX: ahb_hrdata[15:0] = count_shown;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
