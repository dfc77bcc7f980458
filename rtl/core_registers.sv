// Core register half

module core_registers (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        handshake_reset,
  input  logic        register_capture,
  input  logic        register_clear,
  input  logic        overflow_event,
  input  logic        status_launch,
  input  logic        status_held_overflow,
  input  logic [15:0] status_held_count,
  output logic        core_ready,
  output logic        status_send,
  output logic        overflow_flag,
  output logic [15:0] overflow_count
);

  logic register_loaded;
  logic clear_now;
  logic status_resend;
  logic status_changed;

  // Mark the first load after reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      register_loaded <= 1'b0;
    end else begin
      register_loaded <= register_capture;
      if (register_capture) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Clear one cycle after the load, since the clear bit is read from the loaded register
  assign clear_now = register_loaded && register_clear;

  // Count dropped words
  // A word dropped in the cycle of a clear is counted after it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow_flag <= 1'b0;
      overflow_count <= '0;
    end else if (clear_now) begin
      overflow_flag <= overflow_event;
      overflow_count <= {15'd0, overflow_event};
    end else if (overflow_event) begin
      overflow_flag <= 1'b1;
      if (overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

  // Send the status once after each reset and on every change
  assign status_changed = (overflow_flag != status_held_overflow) || (overflow_count != status_held_count);
  assign status_send = status_resend || status_changed;

  always_ff @(posedge core_clk) begin
    if (handshake_reset) begin
      status_resend <= 1'b1;
    end else if (status_launch) begin
      status_resend <= 1'b0;
    end
  end

endmodule
