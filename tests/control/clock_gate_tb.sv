// Clock gate model test

module clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic [7:0] counter = '0;
  logic [7:0] gated_copy = '0;
  logic [7:0] enabled_copy = '0;
  int         errors = 0;
  int         gated_edges = 0;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always #5 clk = ~clk;

  // Drive the enable from the ungated clock
  always_ff @(posedge clk) begin
    counter <= counter + 8'd1;
    enable <= (counter % 3) != 0;
  end

  // Change the test enable while the clock is low
  always @(negedge clk) begin
    #2;
    test_enable = (counter > 8'd200) && (counter < 8'd210);
  end

  // Compare a gated register with an enabled one
  always_ff @(posedge gated_clk) begin
    gated_copy <= counter;
    gated_edges <= gated_edges + 1;
  end

  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      enabled_copy <= counter;
    end
  end

  // Check after every settled edge
  always @(negedge clk) begin
    if (gated_copy !== enabled_copy) begin
      errors = errors + 1;
      $display("FAIL gated %0d, enabled %0d at %0t", gated_copy, enabled_copy, $time);
    end
  end

  initial begin
    $display("clock gate test: 300 cycles");
    repeat (300) @(posedge clk);
    #1;
    $display("clock gate test: %0d gated edges", gated_edges);
    if (errors != 0 || gated_edges < 150) begin
      $error("clock gate test FAILED with %0d errors", errors);
    end else begin
      $display("clock gate test PASSED");
    end
    $finish;
  end

endmodule
