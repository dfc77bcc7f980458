// Resampler top

module resampler
  import resampler_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [SAMPLES*IN_BITS-1:0] adc_xi,
  input  logic [SAMPLES*IN_BITS-1:0] adc_xq,
  input  logic [SAMPLES*IN_BITS-1:0] adc_yi,
  input  logic [SAMPLES*IN_BITS-1:0] adc_yq,
  input  logic adc_valid,
  input  logic [CORRECTION_BITS-1:0] timing_correction,
  output logic [WORD_BITS-1:0] eq_data,
  output logic eq_valid,
  input  logic eq_ready,
  output logic eq_overflow,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_BITS = $clog2(SAMPLES + 1);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int GROUP_BITS = $clog2(SAMPLES / 8);

  // Connect the registers
  logic core_reset;
  logic core_ready;
  logic core_enable;
  logic [STEP_BITS-1:0] core_step;
  logic overflow_event;

  resampler_control u_control (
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
    .core_clk,
    .core_rst_n,
    .test_mode,
    .core_reset,
    .core_ready,
    .core_enable,
    .core_step,
    .overflow_event
  );

  // Delay the core's ready and enable by the edge that the step takes to
  // reach the phase loop, so that the first word after a load sees the
  // step of that load
  logic port_ready;
  logic port_enable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_ready <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_ready <= core_ready;
      port_enable <= core_enable;
    end
  end

  // Copy the synchronized reset beside the tiles and into the east band
  // The copies take the reset one edge later, inside the reset's minimum
  // length, so that no reset net runs the length of the die.
  logic [TILES-1:0] tile_reset;
  logic east_reset;

  always_ff @(posedge core_clk) begin
    tile_reset <= {TILES{core_reset}};
    east_reset <= core_reset;
  end

  // Register the ADC ports
  logic started;
  logic [SAMPLES*SAMPLE_BITS-1:0] port_sample;
  logic [CORRECTION_BITS-1:0] port_correction;
  logic word_new;

  adc_input_register u_adc_input (
    .clk(core_clk),
    .reset(core_reset),
    .core_ready(port_ready),
    .core_enable(port_enable),
    .started,
    .adc_xi,
    .adc_xq,
    .adc_yi,
    .adc_yq,
    .adc_valid,
    .timing_correction,
    .port_sample,
    .port_correction,
    .word_new
  );

  // Phase accumulator
  logic pending;
  logic [SAMPLES*INDEX_BITS-1:0] position_index;
  logic [SAMPLES*MU_BITS-1:0] position_mu;
  logic [SAMPLES-1:0] position_valid;
  logic [COUNT_BITS-1:0] position_count;

  phase_accumulator #(
    .COUNT_BITS(COUNT_BITS)
  ) u_phase (
    .clk(core_clk),
    .reset(core_reset),
    .word_new,
    .core_enable(port_enable),
    .core_step,
    .port_correction,
    .started,
    .pending,
    .position_index,
    .position_mu,
    .position_valid,
    .position_count
  );

  // Gate the history and feeder clock
  logic feeder_load;
  logic [TILES-1:0] feeder_group_load;
  logic feeder_active;
  logic history_enable;
  logic history_clock;
  logic [SAMPLES-1:0] feeder_valid;

  // Keep the gate open for the feeder load, one edge after the window
  // load, and for one edge after the last load, so that the feeder valids
  // return to zero.
  assign feeder_active = |feeder_valid;
  assign history_enable = word_new || feeder_load || feeder_active || core_reset;

  clock_gate u_history_gate (
    .clk(core_clk),
    .enable(history_enable),
    .test_enable(test_mode),
    .gated_clk(history_clock)
  );

  // Sample history and window stage
  logic [(SAMPLES+3)*SAMPLE_BITS-1:0] extended_word;

  sample_history u_history (
    .clk(history_clock),
    .reset(core_reset),
    .word_new,
    .pending,
    .port_sample,
    .feeder_load,
    .feeder_group_load,
    .extended_word
  );

  // Feed the tile windows
  logic [TILES-1:0][WINDOW*SAMPLE_BITS-1:0] feeder_window;
  logic [TILES-1:0][LANES_PER_TILE*OFFSET_BITS-1:0] feeder_offset;
  logic [TILES-1:0][LANES_PER_TILE*MU_BITS-1:0] feeder_mu;

  for (genvar t = 0; t < TILES; t++) begin : g_feeder
    window_feeder #(
      .TILE(t)
    ) u_feeder (
      .clk(history_clock),
      .reset(tile_reset[t]),
      .feeder_load(feeder_group_load[t]),
      .extended_word,
      .position_index(position_index[t*LANES_PER_TILE*INDEX_BITS +: LANES_PER_TILE*INDEX_BITS]),
      .position_mu(position_mu[t*LANES_PER_TILE*MU_BITS +: LANES_PER_TILE*MU_BITS]),
      .position_valid(position_valid[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .window(feeder_window[t]),
      .lane_offset(feeder_offset[t]),
      .lane_mu(feeder_mu[t]),
      .lane_valid(feeder_valid[t*LANES_PER_TILE +: LANES_PER_TILE])
    );
  end

  // Gate the tile clocks
  logic [TILES-1:0] tile_clock;

  tile_clock_control u_tile_clock (
    .clk(core_clk),
    .reset(tile_reset),
    .test_mode,
    .feeder_valid,
    .tile_clock
  );

  // Tiles
  logic [WORD_BITS-1:0] lane_result;
  logic [SAMPLES-1:0] result_valid;

  resampler_tile u_tile0 (
    .clk(tile_clock[0]),
    .reset(tile_reset[0]),
    .window(feeder_window[0]),
    .lane_offset(feeder_offset[0]),
    .lane_mu(feeder_mu[0]),
    .lane_valid(feeder_valid[0*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[0*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[0*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile1 (
    .clk(tile_clock[1]),
    .reset(tile_reset[1]),
    .window(feeder_window[1]),
    .lane_offset(feeder_offset[1]),
    .lane_mu(feeder_mu[1]),
    .lane_valid(feeder_valid[1*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[1*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[1*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile2 (
    .clk(tile_clock[2]),
    .reset(tile_reset[2]),
    .window(feeder_window[2]),
    .lane_offset(feeder_offset[2]),
    .lane_mu(feeder_mu[2]),
    .lane_valid(feeder_valid[2*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[2*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[2*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile3 (
    .clk(tile_clock[3]),
    .reset(tile_reset[3]),
    .window(feeder_window[3]),
    .lane_offset(feeder_offset[3]),
    .lane_mu(feeder_mu[3]),
    .lane_valid(feeder_valid[3*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[3*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[3*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile4 (
    .clk(tile_clock[4]),
    .reset(tile_reset[4]),
    .window(feeder_window[4]),
    .lane_offset(feeder_offset[4]),
    .lane_mu(feeder_mu[4]),
    .lane_valid(feeder_valid[4*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[4*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[4*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile5 (
    .clk(tile_clock[5]),
    .reset(tile_reset[5]),
    .window(feeder_window[5]),
    .lane_offset(feeder_offset[5]),
    .lane_mu(feeder_mu[5]),
    .lane_valid(feeder_valid[5*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[5*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[5*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile6 (
    .clk(tile_clock[6]),
    .reset(tile_reset[6]),
    .window(feeder_window[6]),
    .lane_offset(feeder_offset[6]),
    .lane_mu(feeder_mu[6]),
    .lane_valid(feeder_valid[6*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[6*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[6*LANES_PER_TILE +: LANES_PER_TILE])
  );

  resampler_tile u_tile7 (
    .clk(tile_clock[7]),
    .reset(tile_reset[7]),
    .window(feeder_window[7]),
    .lane_offset(feeder_offset[7]),
    .lane_mu(feeder_mu[7]),
    .lane_valid(feeder_valid[7*LANES_PER_TILE +: LANES_PER_TILE]),
    .test_mode,
    .scan_en,
    .scan_in(scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .result(lane_result[7*LANES_PER_TILE*RESULT_BITS +: LANES_PER_TILE*RESULT_BITS]),
    .result_valid(result_valid[7*LANES_PER_TILE +: LANES_PER_TILE])
  );

  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // Gate the write side clock
  logic write_active;
  logic write_enable;
  logic write_clock;

  assign write_enable = write_active || core_reset;

  clock_gate u_write_gate (
    .clk(core_clk),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(write_clock)
  );

  // Decide the FIFO writes
  logic [ROW_BITS:0] read_pointer;
  logic [ROW_BITS:0] written_pointer;
  logic overflow_port;
  logic [2:0] fine_shift;
  logic [SAMPLES-1:0] fine_enable;
  logic [GROUP_BITS-1:0] group_shift;
  logic [SAMPLES-1:0] group_enable;
  logic [SAMPLES-1:0] bank_write;
  logic [SAMPLES*ROW_BITS-1:0] bank_address;

  fifo_write_control #(
    .COUNT_BITS(COUNT_BITS)
  ) u_write_control (
    .clk(write_clock),
    .reset(east_reset),
    .feeder_load,
    .lane_count(position_count),
    .read_pointer,
    .write_active,
    .overflow_event,
    .overflow_port,
    .fine_shift,
    .fine_enable,
    .group_shift,
    .group_enable,
    .bank_write,
    .bank_address,
    .written_pointer
  );

  // Rotate the results onto the banks
  logic [WORD_BITS-1:0] bank_write_data;

  compaction_rotator u_rotator (
    .clk(write_clock),
    .lane_result,
    .fine_shift,
    .fine_enable,
    .group_shift,
    .group_enable,
    .bank_data(bank_write_data)
  );

  // Gate the read side clock
  logic read_active;
  logic read_gate_enable;
  logic read_clock;

  assign read_gate_enable = read_active || core_reset;

  clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_gate_enable),
    .test_enable(test_mode),
    .gated_clk(read_clock)
  );

  // Store the rows
  logic read_enable;
  logic [ROW_BITS-1:0] read_address;
  logic [WORD_BITS-1:0] bank_read_data;

  for (genvar b = 0; b < SAMPLES; b++) begin : g_bank
    fifo_bank_ram u_bank (
      .write_clk(write_clock),
      .write_enable(bank_write[b]),
      .write_address(bank_address[b*ROW_BITS +: ROW_BITS]),
      .write_data(bank_write_data[b*RESULT_BITS +: RESULT_BITS]),
      .read_clk(read_clock),
      .read_enable,
      .read_address,
      .read_data(bank_read_data[b*RESULT_BITS +: RESULT_BITS])
    );
  end

  // Read the rows out to the equalizer
  logic output_valid;

  fifo_read_output u_read_output (
    .clk(read_clock),
    .reset(east_reset),
    .eq_ready,
    .written_pointer,
    .bank_data(bank_read_data),
    .read_enable,
    .read_address,
    .read_pointer,
    .read_active,
    .output_data(eq_data),
    .output_valid
  );

  // Hide transfers while the core is in reset
  assign eq_valid = output_valid && !east_reset;
  assign eq_overflow = overflow_port && !east_reset;

endmodule
