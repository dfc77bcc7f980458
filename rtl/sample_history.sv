// Sample history

module sample_history
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic word_new,
  input  logic pending,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] port_sample,
  output logic feeder_load,
  output logic [TILES-1:0] feeder_group_load,
  output logic [(SAMPLES+3)*SAMPLE_BITS-1:0] extended_word
);

  logic window_load;
  logic [SAMPLES*SAMPLE_BITS-1:0] history_word;
  logic [SAMPLE_BITS-1:0] history_last;
  logic [SAMPLES*SAMPLE_BITS-1:0] window_word;
  logic [2*SAMPLE_BITS-1:0] window_head;
  logic [SAMPLE_BITS-1:0] window_last;

  // Keep the previous accepted word
  always_ff @(posedge clk) begin
    if (word_new) history_word <= port_sample;
  end

  // The last sample of the word before it is zero until a real word has
  // passed through the history, because the history has no reset.
  always_ff @(posedge clk) begin
    if (word_new) history_last <= pending ? history_word[(SAMPLES-1)*SAMPLE_BITS +: SAMPLE_BITS] : '0;
  end

  // Take the waiting word's window when the next word arrives
  assign window_load = word_new && pending;

  always_ff @(posedge clk) begin
    if (window_load) window_word <= history_word;
  end

  // The edge samples sit beside the feeders that read them: the last
  // sample of the word before beside the feeder of u_tile0, and samples 0
  // and 1 of the next word beside the southern feeders, so that no feeder
  // path runs the length of the band.
  always_ff @(posedge clk) begin
    if (window_load) begin
      window_head <= port_sample[2*SAMPLE_BITS-1:0];
      window_last <= history_last;
    end
  end

  assign extended_word = {window_head, window_word, window_last};

  // Load the feeders one edge after the window, when the positions of the
  // waiting word are in the position register
  always_ff @(posedge clk) begin
    if (reset)
      feeder_load <= 1'b0;
    else
      feeder_load <= window_load;
  end

  // Copy the load beside each feeder, which enables its whole window register
  always_ff @(posedge clk) begin
    if (reset)
      feeder_group_load <= '0;
    else
      feeder_group_load <= {TILES{window_load}};
  end

endmodule
