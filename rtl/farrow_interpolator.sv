// Farrow interpolator

module farrow_interpolator
  import resampler_pkg::*;
(
  input  logic clk,
  input  logic [3:0][IN_BITS-1:0] taps,
  input  logic [MU_BITS-1:0] mu_e4,
  input  logic [MU_BITS-1:0] mu_e5,
  input  logic [MU_BITS-1:0] mu_e6,
  input  logic subfilter_enable,
  input  logic horner1_enable,
  input  logic horner2_enable,
  input  logic horner3_enable,
  input  logic result_enable,
  output logic [OUT_BITS-1:0] result
);

  // Size the stages
  // Each stage is only as wide as the largest value that 8-bit taps give,
  // up to four bits narrower than the specification's table: |c1| and |h2|
  // stay below 2^16, |h1| below 2^17 and |r| below 2^10.
  localparam int D3_BITS = IN_BITS + 3;
  localparam int C3_PRODUCT_BITS = D3_BITS + 12;
  localparam int C3_BITS = C3_PRODUCT_BITS - 6;
  localparam int C2_BASE_BITS = IN_BITS + 2;
  localparam int C1_BASE_BITS = IN_BITS + 1;
  localparam int C1_BITS = 17;
  localparam int H2_BITS = 17;
  localparam int H1_BITS = 18;
  localparam int ROUNDED_BITS = 11;
  localparam int HORNER1_BITS = H2_BITS + 6;
  localparam int HORNER2_BITS = H1_BITS + 6;
  localparam int HORNER3_BITS = ROUNDED_BITS + 12;

  // Name the taps x[i - 1] to x[i + 2]
  logic signed [IN_BITS-1:0] a;
  logic signed [IN_BITS-1:0] b;
  logic signed [IN_BITS-1:0] c;
  logic signed [IN_BITS-1:0] d;

  assign a = taps[0];
  assign b = taps[1];
  assign c = taps[2];
  assign d = taps[3];

  // Form the differences
  logic signed [IN_BITS:0] outer_difference;
  logic signed [IN_BITS:0] inner_difference;
  logic signed [C2_BASE_BITS-1:0] c2_base_next;
  logic signed [C1_BASE_BITS-1:0] c1_base_next;

  assign outer_difference = (IN_BITS+1)'(d) - (IN_BITS+1)'(a);
  assign inner_difference = (IN_BITS+1)'(b) - (IN_BITS+1)'(c);
  assign c2_base_next = C2_BASE_BITS'(a) + C2_BASE_BITS'(c) - (C2_BASE_BITS'(b) <<< 1);
  assign c1_base_next = C1_BASE_BITS'(c) - C1_BASE_BITS'(a);

  // Scale d3 by 2731 as one sum of shifted differences
  // d3 x 2731 = (d - a) x 2731 + (b - c) x 8193, and 8193 = 2^13 + 1, so the
  // sum needs nine operands and no carry chain ahead of it.
  logic signed [C3_PRODUCT_BITS-1:0] outer_wide;
  logic signed [C3_PRODUCT_BITS-1:0] inner_wide;
  logic signed [C3_PRODUCT_BITS-1:0] c3_product;

  assign outer_wide = C3_PRODUCT_BITS'(outer_difference);
  assign inner_wide = C3_PRODUCT_BITS'(inner_difference);
  assign c3_product = (outer_wide <<< 11) + (outer_wide <<< 9) + (outer_wide <<< 7) + (outer_wide <<< 5) + (outer_wide <<< 3) + (outer_wide <<< 1) + outer_wide + (inner_wide <<< 13) + inner_wide;

  // Register the sub-filters
  logic signed [C3_BITS-1:0] c3;
  logic signed [C2_BASE_BITS-1:0] c2_base;
  logic signed [C1_BASE_BITS-1:0] c1_base;
  logic signed [IN_BITS-1:0] c0_base_e4;

  always_ff @(posedge clk) begin
    if (subfilter_enable) begin
      c3 <= c3_product[C3_PRODUCT_BITS-1:6];
      c2_base <= c2_base_next;
      c1_base <= c1_base_next;
      c0_base_e4 <= b;
    end
  end

  // Evaluate the first Horner step and c1
  logic signed [MU_BITS:0] m_e4;
  logic signed [HORNER1_BITS-1:0] horner1_sum;
  logic signed [C1_BITS-1:0] c1_next;

  assign m_e4 = {1'b0, mu_e4};
  assign horner1_sum = c3 * m_e4 + (HORNER1_BITS'(c2_base) <<< 13);
  assign c1_next = (C1_BITS'(c1_base) <<< 7) - C1_BITS'(c3);

  logic signed [H2_BITS-1:0] h2;
  logic signed [C1_BITS-1:0] c1;
  logic signed [IN_BITS-1:0] c0_base_e5;

  always_ff @(posedge clk) begin
    if (horner1_enable) begin
      h2 <= horner1_sum[HORNER1_BITS-1:6];
      c1 <= c1_next;
      c0_base_e5 <= c0_base_e4;
    end
  end

  // Evaluate the second Horner step
  logic signed [MU_BITS:0] m_e5;
  logic signed [HORNER2_BITS-1:0] horner2_sum;

  assign m_e5 = {1'b0, mu_e5};
  assign horner2_sum = h2 * m_e5 + (HORNER2_BITS'(c1) <<< 6);

  logic signed [H1_BITS-1:0] h1;
  logic signed [IN_BITS-1:0] c0_base_e6;

  always_ff @(posedge clk) begin
    if (horner2_enable) begin
      h1 <= horner2_sum[HORNER2_BITS-1:6];
      c0_base_e6 <= c0_base_e5;
    end
  end

  // Evaluate the third Horner step and round
  // c0 and the rounding offset join the product, and one shift by 12 gives
  // r = floor((h1 m + 2^14 b + 2^11) / 2^12). This equals both floors of the
  // table because 64 c0 + 2048 is a multiple of 64.
  logic signed [MU_BITS:0] m_e6;
  logic signed [HORNER3_BITS-1:0] horner3_sum;

  assign m_e6 = {1'b0, mu_e6};
  assign horner3_sum = h1 * m_e6 + (HORNER3_BITS'(c0_base_e6) <<< 14) + HORNER3_BITS'(2048);

  logic signed [ROUNDED_BITS-1:0] rounded;

  always_ff @(posedge clk) begin
    if (horner3_enable) begin
      rounded <= horner3_sum[HORNER3_BITS-1:12];
    end
  end

  // Saturate to the output range
  logic overflow;
  logic [OUT_BITS-1:0] saturated;

  assign overflow = (rounded[ROUNDED_BITS-1:OUT_BITS-1] != '0) && (rounded[ROUNDED_BITS-1:OUT_BITS-1] != '1);
  assign saturated = overflow ? {rounded[ROUNDED_BITS-1], {(OUT_BITS-1){~rounded[ROUNDED_BITS-1]}}} : rounded[OUT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (result_enable) begin
      result <= saturated;
    end
  end

endmodule
