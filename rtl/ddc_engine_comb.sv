// Third-order comb and scaling of the CIC outputs, with the comb delay memory.
module ddc_engine_comb #(
  parameter int TAG_WIDTH = 15
) (
  input  logic                 clk,            // memory clock
  input  logic                 gated_clk,
  input  logic                 rst,
  input  logic                 sweep_active,
  input  logic [7:0]           sweep_addr,
  input  logic                 job_valid,      // memory read in this cycle
  input  logic [4:0]           job_subband,
  input  logic                 job_first,
  input  logic [37:0]          job_i,
  input  logic [37:0]          job_q,
  input  logic [1:0]           job_rcode,
  input  logic [TAG_WIDTH-1:0] job_tag,
  output logic                 result_valid,   // eight cycles after job_valid
  output logic [47:0]          result_word,
  output logic [TAG_WIDTH-1:0] result_tag
);

  // The result waits three more stages, so that it lands in the same cycle
  // after issue as a halfband result and the two never claim one write slot.
  localparam int EXTRA = 3;

  logic [255:0] memory_wdata;
  logic [255:0] memory_rdata;
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_addr;

  // STAGE 1: MEMORY READ
  logic                 valid_s1;
  logic [4:0]           subband_s1;
  logic                 first_s1;
  logic [37:0]          x_s1 [2];
  logic [1:0]           rcode_s1;
  logic [TAG_WIDTH-1:0] tag_s1;

  // STAGE 2: DELAYS REGISTERED
  logic                 valid_s2;
  logic [4:0]           subband_s2;
  logic [37:0]          x_s2 [2];
  logic [37:0]          delay_s2 [2][3];
  logic [1:0]           rcode_s2;
  logic [TAG_WIDTH-1:0] tag_s2;

  // STAGE 3: DIFFERENCES
  logic                 valid_s3;
  logic [4:0]           subband_s3;
  logic [37:0]          x_s3 [2];
  logic [37:0]          c1_s3 [2];
  logic [37:0]          c2_s3 [2];
  logic [37:0]          c3_s3 [2];
  logic [1:0]           rcode_s3;
  logic [TAG_WIDTH-1:0] tag_s3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
    end else begin
      valid_s1 <= job_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge gated_clk) begin
    subband_s1 <= job_subband;
    first_s1   <= job_first;
    x_s1[0]    <= job_i;
    x_s1[1]    <= job_q;
    rcode_s1   <= job_rcode;
    tag_s1     <= job_tag;
  end

  // The delays of a first output count as zero, whatever the memory holds.
  always_ff @(posedge gated_clk) begin
    subband_s2 <= subband_s1;
    x_s2       <= x_s1;
    rcode_s2   <= rcode_s1;
    tag_s2     <= tag_s1;
    for (int part = 0; part < 2; part++) begin
      for (int stage = 0; stage < 3; stage++) begin
        delay_s2[part][stage] <= first_s1 ? 38'd0 : memory_rdata[114 * part + 38 * stage +: 38];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    subband_s3 <= subband_s2;
    x_s3       <= x_s2;
    rcode_s3   <= rcode_s2;
    tag_s3     <= tag_s2;
    for (int part = 0; part < 2; part++) begin
      c1_s3[part] <= x_s2[part] - delay_s2[part][0];
      c2_s3[part] <= x_s2[part] - delay_s2[part][0] - delay_s2[part][1];
      c3_s3[part] <= x_s2[part] - delay_s2[part][0] - delay_s2[part][1] - delay_s2[part][2];
    end
  end

  // STAGE 4: ROUNDING CONSTANT
  logic                 valid_s4;
  logic signed [38:0]   rounded_s4 [2];
  logic [1:0]           rcode_s4;
  logic [TAG_WIDTH-1:0] tag_s4;

  always_ff @(posedge gated_clk) begin
    rcode_s4 <= rcode_s3;
    tag_s4   <= tag_s3;
    for (int part = 0; part < 2; part++) begin
      case (rcode_s3)
        2'd0:    rounded_s4[part] <= 39'($signed(c3_s3[part])) + 39'sd32;
        2'd1:    rounded_s4[part] <= 39'($signed(c3_s3[part])) + 39'sd256;
        2'd2:    rounded_s4[part] <= 39'($signed(c3_s3[part])) + 39'sd2048;
        default: rounded_s4[part] <= 39'($signed(c3_s3[part])) + 39'sd16384;
      endcase
    end
  end

  // STAGE 5: SCALE AND SATURATE
  logic signed [38:0] scaled [2];
  logic signed [23:0] limited [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      case (rcode_s4)
        2'd0:    scaled[part] = rounded_s4[part] >>> 6;
        2'd1:    scaled[part] = rounded_s4[part] >>> 9;
        2'd2:    scaled[part] = rounded_s4[part] >>> 12;
        default: scaled[part] = rounded_s4[part] >>> 15;
      endcase
      if (scaled[part] > 39'sh7FFFFF) begin
        limited[part] = 24'sh7FFFFF;
      end else if (scaled[part] < -39'sh800000) begin
        limited[part] = -24'sh800000;
      end else begin
        limited[part] = 24'(scaled[part]);
      end
    end
  end

  logic                 valid_s5;
  logic [47:0]          word_s5;
  logic [TAG_WIDTH-1:0] tag_s5;

  always_ff @(posedge gated_clk) begin
    word_s5 <= {limited[1], limited[0]};
    tag_s5  <= tag_s4;
  end

  // DELAY TO THE COMMON LANDING CYCLE
  logic [EXTRA-1:0]     valid_delay;
  logic [47:0]          word_delay [EXTRA];
  logic [TAG_WIDTH-1:0] tag_delay [EXTRA];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[EXTRA-2:0], valid_s5};
    end
  end

  always_ff @(posedge gated_clk) begin
    word_delay[0] <= word_s5;
    tag_delay[0]  <= tag_s5;
    for (int stage = 1; stage < EXTRA; stage++) begin
      word_delay[stage] <= word_delay[stage-1];
      tag_delay[stage]  <= tag_delay[stage-1];
    end
  end

  assign result_valid = valid_delay[EXTRA-1];
  assign result_word  = word_delay[EXTRA-1];
  assign result_tag   = tag_delay[EXTRA-1];

  // COMB MEMORY
  // Read in stage 1, written back from stage 3: entry k holds d1, d2, d3
  // of I in bits 113:0 and of Q in bits 227:114.
  always_comb begin
    memory_wdata = 256'd0;
    for (int part = 0; part < 2; part++) begin
      memory_wdata[114 * part +: 38]      = x_s3[part];
      memory_wdata[114 * part + 38 +: 38] = c1_s3[part];
      memory_wdata[114 * part + 76 +: 38] = c2_s3[part];
    end
  end

  assign memory_enable = sweep_active || job_valid || valid_s3;
  assign memory_write  = sweep_active || valid_s3;
  assign memory_addr   = sweep_active ? sweep_addr[5:0] : (valid_s3 ? {1'b0, subband_s3} : {1'b0, job_subband});

  ddc_comb_ram u_comb_ram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_addr),
    .wdata (sweep_active ? 256'd0 : memory_wdata),
    .rdata (memory_rdata)
  );

endmodule
