// Sample history

module sample_history
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic word_new,
  input  logic pending,
  input  logic [SAMPLES*SAMPLE_BITS-1:0] port_sample,
  output logic [SAMPLES*SAMPLE_BITS-1:0] history_word,
  output logic [SAMPLE_BITS-1:0] history_last
);

  // Keep the previous accepted word
  always_ff @(posedge clk) begin
    if (word_new) history_word <= port_sample;
  end

  // The last sample of the word before it sits beside the feeder of
  // u_tile0, the only tile that reads it. It is zero until a real word has
  // passed through the history, because the history has no reset.
  always_ff @(posedge clk) begin
    if (word_new) history_last <= pending ? history_word[(SAMPLES-1)*SAMPLE_BITS +: SAMPLE_BITS] : '0;
  end

endmodule
