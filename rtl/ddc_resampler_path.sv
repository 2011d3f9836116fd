// Cubic Farrow interpolation of one real component, twelve register stages.
module ddc_resampler_path (
  input  logic               clk,
  input  logic signed [23:0] y0,            // registered by the caller
  input  logic signed [23:0] y1,
  input  logic signed [23:0] y2,
  input  logic signed [23:0] y3,
  input  logic        [15:0] mu,
  output logic signed [23:0] result
);

  localparam logic signed [23:0] MAX24 = 24'sh7FFFFF;
  localparam logic signed [23:0] MIN24 = -24'sh800000;

  // Each product is formed from two partial products in one stage and
  // summed in the next, with the following term of the polynomial.

  // STAGE 1: POLYNOMIAL COEFFICIENTS
  logic signed [27:0] a3_s1;
  logic signed [28:0] a2_s1;
  logic signed [28:0] a1_s1;
  logic signed [23:0] y1_s1;
  logic        [15:0] mu_s1;

  always_ff @(posedge clk) begin
    a3_s1 <= 28'(3 * 32'(y1) - 3 * 32'(y2) + 32'(y3) - 32'(y0));
    a2_s1 <= 29'(3 * 32'(y0) - 6 * 32'(y1) + 3 * 32'(y2));
    a1_s1 <= 29'(6 * 32'(y2) - 2 * 32'(y0) - 3 * 32'(y1) - 32'(y3));
    y1_s1 <= y1;
    mu_s1 <= mu;
  end

  // STAGE 2: A3 TIMES MU
  logic signed [36:0] a3_high_s2;
  logic signed [36:0] a3_low_s2;
  logic signed [28:0] a2_s2;
  logic signed [28:0] a1_s2;
  logic signed [23:0] y1_s2;
  logic        [15:0] mu_s2;

  always_ff @(posedge clk) begin
    a3_high_s2 <= a3_s1 * $signed({1'b0, mu_s1[15:8]});
    a3_low_s2  <= a3_s1 * $signed({1'b0, mu_s1[7:0]});
    a2_s2      <= a2_s1;
    a1_s2      <= a1_s1;
    y1_s2      <= y1_s1;
    mu_s2      <= mu_s1;
  end

  // STAGE 3: V2
  logic signed [46:0] v2_sum;
  logic signed [29:0] v2_s3;
  logic signed [28:0] a1_s3;
  logic signed [23:0] y1_s3;
  logic        [15:0] mu_s3;

  assign v2_sum = (47'(a3_high_s2) <<< 8) + 47'(a3_low_s2) + (47'(a2_s2) <<< 16);

  always_ff @(posedge clk) begin
    v2_s3 <= 30'(v2_sum >>> 16);
    a1_s3 <= a1_s2;
    y1_s3 <= y1_s2;
    mu_s3 <= mu_s2;
  end

  // STAGE 4: V2 TIMES MU
  logic signed [38:0] v2_high_s4;
  logic signed [38:0] v2_low_s4;
  logic signed [28:0] a1_s4;
  logic signed [23:0] y1_s4;
  logic        [15:0] mu_s4;

  always_ff @(posedge clk) begin
    v2_high_s4 <= v2_s3 * $signed({1'b0, mu_s3[15:8]});
    v2_low_s4  <= v2_s3 * $signed({1'b0, mu_s3[7:0]});
    a1_s4      <= a1_s3;
    y1_s4      <= y1_s3;
    mu_s4      <= mu_s3;
  end

  // STAGE 5: V1
  logic signed [48:0] v1_sum;
  logic signed [30:0] v1_s5;
  logic signed [23:0] y1_s5;
  logic        [15:0] mu_s5;

  assign v1_sum = (49'(v2_high_s4) <<< 8) + 49'(v2_low_s4) + (49'(a1_s4) <<< 16);

  always_ff @(posedge clk) begin
    v1_s5 <= 31'(v1_sum >>> 16);
    y1_s5 <= y1_s4;
    mu_s5 <= mu_s4;
  end

  // STAGE 6: V1 TIMES MU
  logic signed [39:0] v1_high_s6;
  logic signed [39:0] v1_low_s6;
  logic signed [23:0] y1_s6;

  always_ff @(posedge clk) begin
    v1_high_s6 <= v1_s5 * $signed({1'b0, mu_s5[15:8]});
    v1_low_s6  <= v1_s5 * $signed({1'b0, mu_s5[7:0]});
    y1_s6      <= y1_s5;
  end

  // STAGE 7: V0
  logic signed [48:0] v0_sum;
  logic signed [30:0] v0_s7;
  logic signed [23:0] y1_s7;

  assign v0_sum = (49'(v1_high_s6) <<< 8) + 49'(v1_low_s6);

  always_ff @(posedge clk) begin
    v0_s7 <= 31'(v0_sum >>> 16);
    y1_s7 <= y1_s6;
  end

  // STAGE 8: V0 TIMES 10923, SPLIT AS 42 * 256 + 171
  logic signed [39:0] scale_high_s8;
  logic signed [39:0] scale_low_s8;
  logic signed [23:0] y1_s8;

  always_ff @(posedge clk) begin
    scale_high_s8 <= 40'(v0_s7) * 40'sd42;
    scale_low_s8  <= 40'(v0_s7) * 40'sd171;
    y1_s8         <= y1_s7;
  end

  // STAGE 9: ROUND AND ADD Y1
  logic signed [48:0] final_sum;
  logic signed [32:0] final_s9;

  assign final_sum = (49'(scale_high_s8) <<< 8) + 49'(scale_low_s8) + 49'sd32768 + (49'(y1_s8) <<< 16);

  always_ff @(posedge clk) begin
    final_s9 <= 33'(final_sum >>> 16);
  end

  // STAGE 10: SATURATE
  always_ff @(posedge clk) begin
    if (final_s9 > 33'(MAX24)) begin
      result <= MAX24;
    end else if (final_s9 < 33'(MIN24)) begin
      result <= MIN24;
    end else begin
      result <= 24'(final_s9);
    end
  end

endmodule
