// Top bring-up test

`timescale 1ps/1ps

module top_smoke_tb;
  import resampler_pkg::*;

  localparam int MAX_WORDS = 2048;
  localparam int MAX_SAMPLES = 65536;
  localparam int INPUT_BITS = SAMPLES * SAMPLE_BITS + CORRECTION_BITS;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [SAMPLES*IN_BITS-1:0] adc_xi = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_xq = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_yi = '0;
  logic [SAMPLES*IN_BITS-1:0] adc_yq = '0;
  logic adc_valid = 1'b0;
  logic [CORRECTION_BITS-1:0] timing_correction = '0;
  logic [WORD_BITS-1:0] eq_data;
  logic eq_valid;
  logic eq_ready = 1'b0;
  logic eq_overflow;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'd3;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out
  );

  always #370 core_clk = !core_clk;
  always #1250 ahb_hclk = !ahb_hclk;

  // Test vectors
  logic [INPUT_BITS-1:0] input_word [MAX_WORDS];
  logic [RESULT_BITS-1:0] expected [MAX_SAMPLES];
  logic [31:0] parameter_value [3];
  logic [7:0] word_count [MAX_WORDS];
  string case_name;
  string count_file;
  string ready_mode;
  int words;
  int expected_samples;
  int expected_rows;
  int gap_percent;
  int seed;
  int stall_start;
  int stall_length;

  // Edge bookkeeping
  int edge_number = 0;
  int word_edge [MAX_WORDS];
  int row_edge [MAX_SAMPLES/SAMPLES];
  int rows_seen = 0;
  int mismatches = 0;
  int overflows = 0;
  int word_start [MAX_WORDS + 1];
  int expect_index = 0;
  int expect_word = 0;
  int skipped = 0;
  bit stop_ready = 1'b0;

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge ahb_hclk);
    while (!ahb_hreadyout) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge ahb_hclk);
    while (!ahb_hreadyout) @(posedge ahb_hclk);
  endtask

  task automatic drive_word(input int index);
    logic [INPUT_BITS-1:0] value;
    value = input_word[index];
    for (int s = 0; s < SAMPLES; s++) begin
      adc_xi[s*IN_BITS +: IN_BITS] = value[s*SAMPLE_BITS +: IN_BITS];
      adc_xq[s*IN_BITS +: IN_BITS] = value[s*SAMPLE_BITS + IN_BITS +: IN_BITS];
      adc_yi[s*IN_BITS +: IN_BITS] = value[s*SAMPLE_BITS + 2*IN_BITS +: IN_BITS];
      adc_yq[s*IN_BITS +: IN_BITS] = value[s*SAMPLE_BITS + 3*IN_BITS +: IN_BITS];
    end
    timing_correction = value[SAMPLES*SAMPLE_BITS +: CORRECTION_BITS];
    adc_valid = 1'b1;
  endtask

  // Count edges and check every transfer
  always @(posedge core_clk) begin
    edge_number <= edge_number + 1;
    if (edge_number > 4 && ($isunknown(eq_valid) || $isunknown(eq_overflow))) begin
      if (mismatches < 10)
        $display("FAIL eq_valid or eq_overflow unknown at edge %0d", edge_number + 1);
      mismatches = mismatches + 1;
    end
    if (eq_overflow) overflows <= overflows + 1;
    if (eq_valid && eq_ready) begin
      for (int j = 0; j < SAMPLES; j++) begin
        // Skip a dropped word where the stream leaves the model
        while (expect_index < expected_samples && eq_data[j*RESULT_BITS +: RESULT_BITS] !== expected[expect_index] && expect_index == word_start[expect_word] && skipped < overflows) begin
          expect_word = expect_word + 1;
          expect_index = word_start[expect_word];
          skipped = skipped + 1;
        end
        // After drops the last rows can run past the whole rows of the case
        if (expect_index >= expected_samples) begin
          if (stall_length == 0) begin
            if (mismatches < 10)
              $display("FAIL row %0d sample %0d past the end of the model stream", rows_seen, j);
            mismatches = mismatches + 1;
          end
        end else if (eq_data[j*RESULT_BITS +: RESULT_BITS] !== expected[expect_index]) begin
          if (mismatches < 10)
            $display("FAIL row %0d sample %0d: got %h, expected %h", rows_seen, j, eq_data[j*RESULT_BITS +: RESULT_BITS], expected[expect_index]);
          mismatches = mismatches + 1;
        end
        expect_index = expect_index + 1;
        if (expect_index == word_start[expect_word + 1])
          expect_word = expect_word + 1;
      end
      row_edge[rows_seen] <= edge_number + 1;
      rows_seen <= rows_seen + 1;
    end
  end

  // Drive eq_ready at the falling edge
  always @(negedge core_clk) begin
    if (stop_ready || (edge_number >= stall_start && edge_number < stall_start + stall_length))
      eq_ready <= 1'b0;
    else if (ready_mode == "toggle")
      eq_ready <= !eq_ready;
    else if (ready_mode == "random")
      eq_ready <= ($urandom % 2) == 1;
    else
      eq_ready <= 1'b1;
  end

  initial begin
    int sample_total;
    int latency;
    int worst_latency;
    int worst_word;
    int first_row;

    if (!$value$plusargs("case=%s", case_name)) case_name = "tests/cases/workload";
    if (!$value$plusargs("counts=%s", count_file)) count_file = "build/top_rtl/workload.count.hex";
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "high";
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_start=%d", stall_start)) stall_start = 0;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
    void'($urandom(seed));

    $readmemh({case_name, ".param.hex"}, parameter_value);
    $readmemh({case_name, ".in.hex"}, input_word);
    $readmemh({case_name, ".out.hex"}, expected);
    $readmemh(count_file, word_count);
    words = int'(parameter_value[1]);
    expected_samples = int'(parameter_value[2]);
    expected_rows = expected_samples / SAMPLES;
    word_start[0] = 0;
    for (int w = 0; w < words; w++)
      word_start[w+1] = word_start[w] + int'(word_count[w]);
    $display("case %s: STEP %h, %0d words, %0d rows, eq_ready %s, gaps %0d%%", case_name, parameter_value[0], words, expected_rows, ready_mode, gap_percent);

    // Leave both resets and load STEP
    repeat (20) @(posedge core_clk);
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    ahb_write(12'h008, parameter_value[0]);
    repeat (200) @(posedge core_clk);
    $display("resets released, STEP written, driving words");

    // Drive the words, with random gaps if asked
    for (int w = 0; w < words; w++) begin
      while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        @(negedge core_clk);
        adc_valid = 1'b0;
      end
      @(negedge core_clk);
      drive_word(w);
      word_edge[w] = edge_number + 1;
      if (w % 100 == 0) $display("word %0d at edge %0d, %0d rows out", w, word_edge[w], rows_seen);
    end
    @(negedge core_clk);
    adc_valid = 1'b0;

    // Drain
    for (int cycle = 0; cycle < 20000 && rows_seen < expected_rows - overflows; cycle++) @(posedge core_clk);
    repeat (200) @(posedge core_clk);

    // Latency from E0 to the first row that holds samples of each word
    sample_total = 0;
    worst_latency = 0;
    worst_word = 0;
    for (int w = 0; w < words - 1; w++) begin
      first_row = sample_total / SAMPLES;
      if (word_count[w] != 0 && first_row < rows_seen) begin
        latency = row_edge[first_row] - word_edge[w];
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_word = w;
        end
      end
      sample_total = sample_total + int'(word_count[w]);
    end
    $display("latency of word 0: %0d edges, largest %0d edges (word %0d)", row_edge[0] - word_edge[0], worst_latency, worst_word);

    // Without a stall every row must arrive and nothing may be dropped
    $display("%0d rows received, %0d overflow pulses, %0d dropped words found in the stream", rows_seen, overflows, skipped);
    if (stall_length == 0 && rows_seen != expected_rows) begin
      $display("FAIL %0d rows received, %0d expected", rows_seen, expected_rows);
      mismatches = mismatches + 1;
    end
    if (stall_length == 0 && overflows != 0) begin
      $display("FAIL %0d overflow pulses", overflows);
      mismatches = mismatches + 1;
    end
    if (stall_length != 0 && (rows_seen < (expected_samples - 40 * overflows) / SAMPLES - 1 || skipped > overflows)) begin
      $display("FAIL %0d rows after the stall", rows_seen);
      mismatches = mismatches + 1;
    end
    if (mismatches != 0)
      $fatal(1, "FAIL %s eq_ready %s: %0d mismatches", case_name, ready_mode, mismatches);
    $display("PASS %s eq_ready %s: %0d rows match", case_name, ready_mode, rows_seen);
    $finish;
  end

endmodule
