// Cubic Farrow interpolation of one real component, nine register stages.
module ddc_resampler_path (
  input  logic               clk,
  input  logic signed [23:0] y0,
  input  logic signed [23:0] y1,
  input  logic signed [23:0] y2,
  input  logic signed [23:0] y3,
  input  logic        [15:0] mu_stage1,     // mu one stage after the inputs
  input  logic        [15:0] mu_stage3,
  input  logic        [15:0] mu_stage5,
  output logic signed [23:0] result
);

  localparam logic signed [23:0] MAX24 = 24'sh7FFFFF;
  localparam logic signed [23:0] MIN24 = -24'sh800000;

  // STAGE 1: POLYNOMIAL COEFFICIENTS
  logic signed [27:0] a3_s1;
  logic signed [28:0] a2_s1;
  logic signed [28:0] a1_s1;
  logic signed [23:0] y1_s1;

  always_ff @(posedge clk) begin
    a3_s1 <= 28'(3 * 32'(y1) - 3 * 32'(y2) + 32'(y3) - 32'(y0));
    a2_s1 <= 29'(3 * 32'(y0) - 6 * 32'(y1) + 3 * 32'(y2));
    a1_s1 <= 29'(6 * 32'(y2) - 2 * 32'(y0) - 3 * 32'(y1) - 32'(y3));
    y1_s1 <= y1;
  end

  // STAGE 2: A3 TIMES MU
  logic signed [44:0] a3_mu_s2;
  logic signed [28:0] a2_s2;
  logic signed [28:0] a1_s2;
  logic signed [23:0] y1_s2;

  always_ff @(posedge clk) begin
    a3_mu_s2 <= a3_s1 * $signed({1'b0, mu_stage1});
    a2_s2      <= a2_s1;
    a1_s2      <= a1_s1;
    y1_s2      <= y1_s1;
  end

  // STAGE 3: V2
  logic signed [46:0] v2_sum;
  logic signed [29:0] v2_s3;
  logic signed [28:0] a1_s3;
  logic signed [23:0] y1_s3;

  assign v2_sum = 47'(a3_mu_s2) + (47'(a2_s2) <<< 16);

  always_ff @(posedge clk) begin
    v2_s3 <= 30'(v2_sum >>> 16);
    a1_s3 <= a1_s2;
    y1_s3 <= y1_s2;
  end

  // STAGE 4: V2 TIMES MU
  logic signed [46:0] v2_mu_s4;
  logic signed [28:0] a1_s4;
  logic signed [23:0] y1_s4;

  always_ff @(posedge clk) begin
    v2_mu_s4 <= v2_s3 * $signed({1'b0, mu_stage3});
    a1_s4      <= a1_s3;
    y1_s4      <= y1_s3;
  end

  // STAGE 5: V1
  logic signed [48:0] v1_sum;
  logic signed [30:0] v1_s5;
  logic signed [23:0] y1_s5;

  assign v1_sum = 49'(v2_mu_s4) + (49'(a1_s4) <<< 16);

  always_ff @(posedge clk) begin
    v1_s5 <= 31'(v1_sum >>> 16);
    y1_s5 <= y1_s4;
  end

  // STAGE 6: V1 TIMES MU
  logic signed [47:0] v1_mu_s6;
  logic signed [23:0] y1_s6;

  always_ff @(posedge clk) begin
    v1_mu_s6 <= v1_s5 * $signed({1'b0, mu_stage5});
    y1_s6      <= y1_s5;
  end

  // STAGE 7: V0
  logic signed [48:0] v0_sum;
  logic signed [30:0] v0_s7;
  logic signed [23:0] y1_s7;

  assign v0_sum = 49'(v1_mu_s6);

  always_ff @(posedge clk) begin
    v0_s7 <= 31'(v0_sum >>> 16);
    y1_s7 <= y1_s6;
  end

  // STAGE 8: V0 TIMES 10923
  logic signed [44:0] scale_s8;
  logic signed [23:0] y1_s8;

  always_ff @(posedge clk) begin
    scale_s8 <= 45'(v0_s7) * 45'sd10923;
    y1_s8         <= y1_s7;
  end

  // STAGE 9: ROUND, ADD Y1, SATURATE
  logic signed [48:0] final_sum;
  logic signed [32:0] final_value;

  assign final_sum   = 49'(scale_s8) + 49'sd32768 + (49'(y1_s8) <<< 16);
  assign final_value = 33'(final_sum >>> 16);

  always_ff @(posedge clk) begin
    if (final_value > 33'(MAX24)) begin
      result <= MAX24;
    end else if (final_value < 33'(MIN24)) begin
      result <= MIN24;
    end else begin
      result <= 24'(final_value);
    end
  end

endmodule
