// ADC port registers

module adc_input_register
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic core_ready,
  input  logic core_enable,
  input  logic started,
  input  logic [SAMPLES*IN_BITS-1:0] adc_xi,
  input  logic [SAMPLES*IN_BITS-1:0] adc_xq,
  input  logic [SAMPLES*IN_BITS-1:0] adc_yi,
  input  logic [SAMPLES*IN_BITS-1:0] adc_yq,
  input  logic adc_valid,
  input  logic [CORRECTION_BITS-1:0] timing_correction,
  output logic [SAMPLES*SAMPLE_BITS-1:0] port_sample,
  output logic [CORRECTION_BITS-1:0] port_correction,
  output logic word_new
);

  logic accept;
  logic load;
  logic clear;
  logic [SAMPLES*SAMPLE_BITS-1:0] sample;

  // Accept words only from a ready and enabled core
  assign accept = !reset && core_ready && core_enable;
  assign load = adc_valid && accept;

  // Interleave the tributaries
  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
    assign sample[s*SAMPLE_BITS +: SAMPLE_BITS] = {
      adc_yq[s*IN_BITS +: IN_BITS],
      adc_yi[s*IN_BITS +: IN_BITS],
      adc_xq[s*IN_BITS +: IN_BITS],
      adc_xi[s*IN_BITS +: IN_BITS]
    };
  end

  // Register the word
  always_ff @(posedge clk) begin
    if (load) port_sample <= sample;
  end

  // The correction reads zero from reset or a disable until the first word
  // is accepted, because the step multiples load from it in every such
  // cycle. This takes the word flag off the multiples' adders.
  assign clear = !started || !core_enable;

  always_ff @(posedge clk) begin
    if (load)
      port_correction <= timing_correction;
    else if (clear)
      port_correction <= '0;
  end

  // Flag the cycle after an accepted word
  always_ff @(posedge clk) begin
    if (reset)
      word_new <= 1'b0;
    else
      word_new <= load;
  end

endmodule
