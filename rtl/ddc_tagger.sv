// Time tag accumulators of the 32 subbands, set at each grid origin and advanced per output sample.
module ddc_tagger (
  input  logic              clk,
  input  logic              rst,
  input  logic [31:0][1:0]  rcode,
  input  logic [31:0][2:0]  h,
  input  logic [31:0][31:0] step,
  input  logic              origin0_valid,
  input  logic [4:0]        origin0_subband,
  input  logic [47:0]       origin0_index,
  input  logic              origin1_valid,
  input  logic [4:0]        origin1_subband,
  input  logic [47:0]       origin1_index,
  input  logic              sample_valid,
  input  logic [4:0]        sample_subband,
  output logic [79:0]       tag,              // two cycles after sample_valid
  output logic              active
);

  localparam logic [31:0] PREFILTER_STEP = 32'h6666_6666;

  // ORIGIN INPUTS BY LANE
  // Lane 0 owns subbands 0 to 15 and lane 1 subbands 16 to 31.
  logic [1:0]       origin_valid;
  logic [1:0][4:0]  origin_subband;
  logic [1:0][47:0] origin_index;

  assign origin_valid = {origin1_valid, origin0_valid};
  assign origin_subband = {origin1_subband, origin0_subband};
  assign origin_index = {origin1_index, origin0_index};

  // ORIGIN STAGE 1: CAPTURE
  logic [1:0]       capture_valid;
  logic [1:0][4:0]  capture_subband;
  logic [1:0][47:0] capture_index;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        capture_valid[lane] <= 1'b0;
      end else begin
        capture_valid[lane] <= origin_valid[lane];
      end
      if (origin_valid[lane]) begin
        capture_subband[lane] <= origin_subband[lane];
        capture_index[lane] <= origin_index[lane];
      end
    end
  end

  // ORIGIN STAGE 2: CONFIGURATION
  logic [1:0]       fetch_valid;
  logic [1:0][4:0]  fetch_subband;
  logic [1:0][47:0] fetch_index;
  logic [1:0][31:0] fetch_step;
  logic [1:0][1:0]  fetch_rcode;
  logic [1:0][3:0]  fetch_shift;      // log2(D) - 3
  logic [1:0]       fetch_last_h;     // H = 6, never prefiltered

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        fetch_valid[lane] <= 1'b0;
      end else begin
        fetch_valid[lane] <= capture_valid[lane];
      end
      if (capture_valid[lane]) begin
        fetch_subband[lane] <= capture_subband[lane];
        fetch_index[lane] <= capture_index[lane];
        fetch_step[lane] <= step[{1'(lane), capture_subband[lane][3:0]}];
        fetch_rcode[lane] <= rcode[{1'(lane), capture_subband[lane][3:0]}];
        fetch_shift[lane] <= {2'b00, rcode[{1'(lane), capture_subband[lane][3:0]}]} + {1'b0, h[{1'(lane), capture_subband[lane][3:0]}]};
        fetch_last_h[lane] <= (h[{1'(lane), capture_subband[lane][3:0]}] == 3'd6);
      end
    end
  end

  // ORIGIN STAGE 3: 72 STEP AND THE PREFILTER
  logic [1:0]       scale_valid;
  logic [1:0][4:0]  scale_subband;
  logic [1:0][47:0] scale_index;
  logic [1:0][38:0] scale_step;       // 72 STEP
  logic [1:0][1:0]  scale_rcode;
  logic [1:0][3:0]  scale_shift;
  logic [1:0]       scale_prefilter;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        scale_valid[lane] <= 1'b0;
      end else begin
        scale_valid[lane] <= fetch_valid[lane];
      end
      if (fetch_valid[lane]) begin
        scale_subband[lane] <= fetch_subband[lane];
        scale_index[lane] <= fetch_index[lane];
        scale_step[lane] <= {1'b0, fetch_step[lane], 6'b0} + {4'b0, fetch_step[lane], 3'b0};
        scale_rcode[lane] <= fetch_rcode[lane];
        scale_shift[lane] <= fetch_shift[lane];
        scale_prefilter[lane] <= (fetch_step[lane] > PREFILTER_STEP) && !fetch_last_h[lane];
      end
    end
  end

  // ORIGIN STAGE 4: 72 STEP D AND THE WHOLE-SAMPLE DELAY
  // G = 2^31 (6D (1 + pre) - 3R - 3) + 72 STEP D, in units of 2^-32 sample.
  logic [1:0]       align_valid;
  logic [1:0][4:0]  align_subband;
  logic [1:0][47:0] align_index;
  logic [1:0][51:0] align_step;       // 72 STEP D
  logic [1:0][15:0] align_offset;     // 6D (1 + pre) - 3R - 3

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        align_valid[lane] <= 1'b0;
      end else begin
        align_valid[lane] <= scale_valid[lane];
      end
      if (scale_valid[lane]) begin
        align_subband[lane] <= scale_subband[lane];
        align_index[lane] <= scale_index[lane];
        align_step[lane] <= {13'b0, scale_step[lane]} << (scale_shift[lane] + 4'd3);
        align_offset[lane] <= ((scale_prefilter[lane] ? 16'd96 : 16'd48) << scale_shift[lane]) - ((16'd24 << scale_rcode[lane]) + 16'd3);
      end
    end
  end

  // ORIGIN STAGE 5: GROUP DELAY
  logic [1:0]       delay_valid;
  logic [1:0][4:0]  delay_subband;
  logic [1:0][47:0] delay_index;
  logic [1:0][51:0] delay_total;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        delay_valid[lane] <= 1'b0;
      end else begin
        delay_valid[lane] <= align_valid[lane];
      end
      if (align_valid[lane]) begin
        delay_subband[lane] <= align_subband[lane];
        delay_index[lane] <= align_index[lane];
        delay_total[lane] <= align_step[lane] + {5'b0, align_offset[lane], 31'b0};
      end
    end
  end

  // ORIGIN TAG
  logic [1:0][79:0] origin_tag;       // low six bits are zero

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      origin_tag[lane] = {delay_index[lane], 32'b0} - {28'b0, delay_total[lane]};
    end
  end

  // SAMPLE STAGE 1: INCREMENT
  logic        advance_valid;
  logic [4:0]  advance_subband;
  logic [41:0] advance_step;         // 16 STEP D / 64

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= sample_valid;
    end
    if (sample_valid) begin
      advance_subband <= sample_subband;
      advance_step <= {10'b0, step[sample_subband]} << ({2'b00, rcode[sample_subband]} + {1'b0, h[sample_subband]} + 4'd1);
    end
  end

  // SAMPLE STAGE 2: TAG OUT AND ADVANCE
  // G and 16 STEP D are multiples of 64, so every tag is too, and the
  // accumulators leave out the six low bits.
  logic [31:0][73:0] accumulator;
  logic [73:0]       advance_current;
  logic [73:0]       advance_next;

  assign advance_current = accumulator[advance_subband];
  assign advance_next = advance_current + {32'b0, advance_step};

  always_ff @(posedge clk) begin
    if (advance_valid) begin
      tag <= {advance_current, 6'b0};
    end
  end

  // An origin write wins over an advance of the same subband, which can only
  // be a stale sample from before the subband was enabled again.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (delay_valid[k / 16] && delay_subband[k / 16] == 5'(k)) begin
        accumulator[k] <= origin_tag[k / 16][79:6];
      end else if (advance_valid && advance_subband == 5'(k)) begin
        accumulator[k] <= advance_next;
      end
    end
  end

  assign active = |{capture_valid, fetch_valid, scale_valid, align_valid, delay_valid, advance_valid};

endmodule
