// Tap selection, symmetric pre-adds, eight multipliers and rounding of the filter jobs.
module ddc_engine_filter #(
  parameter int TAG_WIDTH = 15
) (
  input  logic                  gated_clk,
  input  logic                  rst,
  input  logic                  tap_valid,       // bank words and plan of one job
  input  logic [1:0]            tap_kind,
  input  logic                  tap_second,      // second pass of a compensation job
  input  logic [1:0]            tap_class,
  input  logic [7:0][7:0]       tap_select,      // one-hot bank of each tap, zero for none
  input  logic [7:0][47:0]      bank_word,
  input  logic [15:0]           tap_mu,
  input  logic [4:0]            tap_subband,
  input  logic [TAG_WIDTH-1:0]  tap_tag,
  output logic                  sampler_valid,   // one cycle after tap_valid
  output logic [3:0][23:0]      sampler_i,
  output logic [3:0][23:0]      sampler_q,
  output logic [15:0]           sampler_mu,
  output logic [TAG_WIDTH-1:0]  sampler_tag,
  output logic                  result_valid,    // five cycles after tap_valid
  output logic [47:0]           result_word,
  output logic [TAG_WIDTH-1:0]  result_tag,
  output logic                  output_valid,    // six cycles after the second pass
  output logic [4:0]            output_subband,
  output logic [31:0]           output_sample
);

  import ddc_tables_pkg::*;

  localparam logic [1:0] KIND_HALFBAND = 2'd0;
  localparam logic [1:0] KIND_SAMPLER  = 2'd1;
  localparam logic [1:0] KIND_COMP     = 2'd2;

  // STAGE 1: TAP SELECTION AND PRE-ADD
  logic [47:0]        tap_word [8];
  logic signed [24:0] pair_value [2][4];      // [part][pair]
  logic signed [17:0] coefficient [4];
  logic signed [17:0] class_coefficient [8];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      tap_word[tap] = 48'd0;
      for (int b = 0; b < 8; b++) begin
        tap_word[tap] = tap_word[tap] | (tap_select[tap][b] ? bank_word[b] : 48'd0);
      end
    end
    for (int part = 0; part < 2; part++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_value[part][pair] = 25'($signed(tap_word[2 * pair][24 * part +: 24]))
                               + 25'($signed(tap_word[2 * pair + 1][24 * part +: 24]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (tap_class)
        2'd0:    class_coefficient[j] = COMP_COEFF_CLASS0[j];
        2'd1:    class_coefficient[j] = COMP_COEFF_CLASS1[j];
        default: class_coefficient[j] = COMP_COEFF_CLASS2[j];
      endcase
    end
    for (int pair = 0; pair < 4; pair++) begin
      if (tap_kind == KIND_COMP) begin
        coefficient[pair] = tap_second ? class_coefficient[7 - pair] : class_coefficient[pair];
      end else begin
        coefficient[pair] = 18'sd0;
      end
    end
    // halfband: -(x[n] + x[n-6]) + 9 (x[n-2] + x[n-4]) + 16 x[n-3]
    if (tap_kind == KIND_HALFBAND) begin
      coefficient[0] = -18'sd1;
      coefficient[1] = 18'sd9;
      coefficient[2] = 18'sd16;
      coefficient[3] = 18'sd0;
    end
  end

  logic                 valid_s1;
  logic [1:0]           kind_s1;
  logic                 second_s1;
  logic [4:0]           subband_s1;
  logic [TAG_WIDTH-1:0] tag_s1;
  logic signed [24:0]   pair_s1 [2][4];
  logic signed [17:0]   coefficient_s1 [4];
  logic [15:0]          mu_s1;

  always_ff @(posedge gated_clk) begin
    kind_s1        <= tap_kind;
    second_s1      <= tap_second;
    subband_s1     <= tap_subband;
    tag_s1         <= tap_tag;
    pair_s1        <= pair_value;
    coefficient_s1 <= coefficient;
    mu_s1          <= tap_mu;
  end

  // RESAMPLER TAPS
  // A resampler job places y0 .. y3 alone in the four pairs.
  assign sampler_valid = valid_s1 && kind_s1 == KIND_SAMPLER;
  assign sampler_mu    = mu_s1;
  assign sampler_tag   = tag_s1;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      sampler_i[pair] = 24'(pair_s1[0][pair]);
      sampler_q[pair] = 24'(pair_s1[1][pair]);
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each product is split at coefficient bit 9 into two partial products.
  logic                 kind_comp_s2;
  logic                 second_s2;
  logic [4:0]           subband_s2;
  logic [TAG_WIDTH-1:0] tag_s2;
  logic signed [33:0]   high_s2 [2][4];
  logic signed [34:0]   low_s2 [2][4];

  always_ff @(posedge gated_clk) begin
    kind_comp_s2 <= kind_s1 == KIND_COMP;
    second_s2    <= second_s1;
    subband_s2   <= subband_s1;
    tag_s2       <= tag_s1;
    for (int part = 0; part < 2; part++) begin
      for (int pair = 0; pair < 4; pair++) begin
        high_s2[part][pair] <= pair_s1[part][pair] * $signed(coefficient_s1[pair][17:9]);
        low_s2[part][pair]  <= pair_s1[part][pair] * $signed({1'b0, coefficient_s1[pair][8:0]});
      end
    end
  end

  // STAGE 3: PRODUCTS SUMMED IN TWO HALVES
  logic                 kind_comp_s3;
  logic                 second_s3;
  logic [4:0]           subband_s3;
  logic [TAG_WIDTH-1:0] tag_s3;
  logic signed [45:0]   half_s3 [2][2];

  always_ff @(posedge gated_clk) begin
    kind_comp_s3 <= kind_comp_s2;
    second_s3    <= second_s2;
    subband_s3   <= subband_s2;
    tag_s3       <= tag_s2;
    for (int part = 0; part < 2; part++) begin
      for (int half = 0; half < 2; half++) begin
        half_s3[part][half] <= (46'(high_s2[part][2 * half]) <<< 9) + 46'(low_s2[part][2 * half])
                             + (46'(high_s2[part][2 * half + 1]) <<< 9) + 46'(low_s2[part][2 * half + 1]);
      end
    end
  end

  // STAGE 4: SUM, WITH THE FIRST PASS ADDED TO THE SECOND
  logic                 kind_comp_s4;
  logic                 second_s4;
  logic [4:0]           subband_s4;
  logic [TAG_WIDTH-1:0] tag_s4;
  logic signed [47:0]   sum_s4 [2];

  always_ff @(posedge gated_clk) begin
    kind_comp_s4 <= kind_comp_s3;
    second_s4    <= second_s3;
    subband_s4   <= subband_s3;
    tag_s4       <= tag_s3;
    for (int part = 0; part < 2; part++) begin
      sum_s4[part] <= 48'(half_s3[part][0]) + 48'(half_s3[part][1]) + (second_s3 ? sum_s4[part] : 48'sd0);
    end
  end

  // STAGE 5: ROUND AND SATURATE
  logic signed [47:0] rounded [2];
  logic signed [23:0] limited [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (kind_comp_s4) begin
        rounded[part] = (sum_s4[part] + 48'sd65536) >>> 17;
      end else begin
        rounded[part] = (sum_s4[part] + 48'sd16) >>> 5;
      end
      if (rounded[part] > 48'sh7FFFFF) begin
        limited[part] = 24'sh7FFFFF;
      end else if (rounded[part] < -48'sh800000) begin
        limited[part] = -24'sh800000;
      end else begin
        limited[part] = 24'(rounded[part]);
      end
    end
  end

  logic       comp_valid_s5;
  logic [4:0] subband_s5;

  always_ff @(posedge gated_clk) begin
    result_word <= {limited[1], limited[0]};
    result_tag  <= tag_s4;
    subband_s5  <= subband_s4;
  end

  // STAGE 6: OUTPUT ROUNDING TO 16 BITS
  logic signed [24:0] output_rounded [2];
  logic signed [15:0] output_limited [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      output_rounded[part] = (25'($signed(result_word[24 * part +: 24])) + 25'sd32) >>> 6;
      if (output_rounded[part] > 25'sd32767) begin
        output_limited[part] = 16'sd32767;
      end else if (output_rounded[part] < -25'sd32768) begin
        output_limited[part] = -16'sd32768;
      end else begin
        output_limited[part] = 16'(output_rounded[part]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    output_subband <= subband_s5;
    output_sample  <= {output_limited[1], output_limited[0]};
  end

  // VALID PIPELINE
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s1      <= 1'b0;
      valid_s2      <= 1'b0;
      valid_s3      <= 1'b0;
      valid_s4      <= 1'b0;
      result_valid  <= 1'b0;
      comp_valid_s5 <= 1'b0;
      output_valid  <= 1'b0;
    end else begin
      valid_s1      <= tap_valid;
      valid_s2      <= valid_s1 && kind_s1 != KIND_SAMPLER;
      valid_s3      <= valid_s2;
      valid_s4      <= valid_s3;
      result_valid  <= valid_s4 && !kind_comp_s4;
      comp_valid_s5 <= valid_s4 && kind_comp_s4 && second_s4;
      output_valid  <= comp_valid_s5;
    end
  end

endmodule
