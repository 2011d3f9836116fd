// Cubic Farrow resampler datapath for I and Q, eleven cycles from input to result.
module ddc_resampler #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 sweep_active,
  input  logic                 in_valid,
  input  logic [3:0][23:0]     in_i,          // y0 .. y3, oldest first
  input  logic [3:0][23:0]     in_q,
  input  logic [15:0]          in_mu,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [23:0]          out_i,
  output logic [23:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 11;

  logic                 gated_clk;
  logic [STAGES-1:0]    valid;
  logic [TAG_WIDTH-1:0] tag [STAGES];
  logic [3:0][23:0]     input_i;
  logic [3:0][23:0]     input_q;
  logic [15:0]          input_mu;

  // CLOCK GATE
  ddc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || (valid != '0) || rst || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID AND TAG PIPELINE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag[0] <= in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge gated_clk) begin
    input_i  <= in_i;
    input_q  <= in_q;
    input_mu <= in_mu;
  end

  // DATAPATHS
  ddc_resampler_path u_path_i (
    .clk       (gated_clk),
    .y0        (input_i[0]),
    .y1        (input_i[1]),
    .y2        (input_i[2]),
    .y3        (input_i[3]),
    .mu        (input_mu),
    .result    (out_i)
  );

  ddc_resampler_path u_path_q (
    .clk       (gated_clk),
    .y0        (input_q[0]),
    .y1        (input_q[1]),
    .y2        (input_q[2]),
    .y3        (input_q[3]),
    .mu        (input_mu),
    .result    (out_q)
  );

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
