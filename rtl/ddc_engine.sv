// Filter engine: combs, halfbands, prefilter, resampler, HB7 and compensation filter of all subbands.
module ddc_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sweep_active,
  input  logic [7:0]       sweep_addr,

  // LANE 0
  input  logic             cic0_valid,
  input  logic             cic0_first,
  input  logic [4:0]       cic0_subband,
  input  logic [37:0]      cic0_i,
  input  logic [37:0]      cic0_q,
  output logic             cic0_ready,

  // LANE 1
  input  logic             cic1_valid,
  input  logic             cic1_first,
  input  logic [4:0]       cic1_subband,
  input  logic [37:0]      cic1_i,
  input  logic [37:0]      cic1_q,
  output logic             cic1_ready,

  // CONFIGURATION, STABLE WHILE A SUBBAND IS ENABLED
  input  logic [31:0][1:0]  rcode,
  input  logic [31:0][2:0]  h,
  input  logic [31:0][31:0] step,
  input  logic [31:0]       enable,

  // OUTPUT SAMPLES
  output logic             out_valid,
  output logic [4:0]       out_subband,
  output logic [31:0]      out_sample,
  input  logic             out_ready,

  output logic             overrun
);

  localparam int TAG_WIDTH   = 15;
  localparam int LANE_DEPTH  = 4;

  logic rst_q;
  logic active;
  logic gated_clk;

  // CLOCK GATE
  ddc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || rst_q || sweep_active || cic0_valid || cic1_valid || active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rst_q <= rst;
  end

  // LANE QUEUES
  logic [1:0]       head_valid;
  logic [1:0][81:0] head_data;
  logic [1:0]       head_pop;
  logic [1:0]       lane_full;

  ddc_engine_queue #(
    .WIDTH       (82),
    .DEPTH       (LANE_DEPTH),
    .COUNT_WIDTH (3)
  ) u_lane0_queue (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push       (cic0_valid),
    .push_data  ({cic0_first, cic0_subband, cic0_i, cic0_q}),
    .pop        (head_pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .full       (lane_full[0]),
    .count      ()
  );

  ddc_engine_queue #(
    .WIDTH       (82),
    .DEPTH       (LANE_DEPTH),
    .COUNT_WIDTH (3)
  ) u_lane1_queue (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push       (cic1_valid),
    .push_data  ({cic1_first, cic1_subband, cic1_i, cic1_q}),
    .pop        (head_pop[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .full       (lane_full[1]),
    .count      ()
  );

  assign cic0_ready = !lane_full[0] && !rst_q;
  assign cic1_ready = !lane_full[1] && !rst_q;

  // A push into a full queue is dropped and flagged until reset.
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      overrun <= 1'b0;
    end else if ((cic0_valid && lane_full[0]) || (cic1_valid && lane_full[1])) begin
      overrun <= 1'b1;
    end
  end

  // CONTROL
  logic                 arrival_valid;
  logic [TAG_WIDTH-1:0] arrival_tag;
  logic [47:0]          arrival_word;
  logic [7:0][1:0]      bank_fill;
  logic                 output_push;
  logic [2:0]           output_count;
  logic                 comb_valid;
  logic [4:0]           comb_subband;
  logic                 comb_first;
  logic [37:0]          comb_i;
  logic [37:0]          comb_q;
  logic [1:0]           comb_rcode;
  logic [TAG_WIDTH-1:0] comb_tag;
  logic [7:0]           read_enable;
  logic [7:0][7:0]      read_addr;
  logic                 tap_valid;
  logic [1:0]           tap_kind;
  logic                 tap_second;
  logic [1:0]           tap_class;
  logic [7:0][7:0]      tap_select;
  logic [15:0]          tap_mu;
  logic [4:0]           tap_subband;
  logic [TAG_WIDTH-1:0] tap_tag;
  logic                 control_busy;

  ddc_engine_control #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_control (
    .clk           (gated_clk),
    .row_clk       (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .rcode         (rcode),
    .h             (h),
    .step          (step),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .arrival_valid (arrival_valid),
    .arrival_tag   (arrival_tag),
    .bank_fill     (bank_fill),
    .output_push   (output_push),
    .output_count  (output_count),
    .comb_valid    (comb_valid),
    .comb_subband  (comb_subband),
    .comb_first    (comb_first),
    .comb_i        (comb_i),
    .comb_q        (comb_q),
    .comb_rcode    (comb_rcode),
    .comb_tag      (comb_tag),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .tap_valid     (tap_valid),
    .tap_kind      (tap_kind),
    .tap_second    (tap_second),
    .tap_class     (tap_class),
    .tap_select    (tap_select),
    .tap_mu        (tap_mu),
    .tap_subband   (tap_subband),
    .tap_tag       (tap_tag),
    .busy          (control_busy)
  );

  // COMB
  logic                 comb_result_valid;
  logic [47:0]          comb_result_word;
  logic [TAG_WIDTH-1:0] comb_result_tag;

  ddc_engine_comb #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_comb (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst_q),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .job_valid    (comb_valid),
    .job_subband  (comb_subband),
    .job_first    (comb_first),
    .job_i        (comb_i),
    .job_q        (comb_q),
    .job_rcode    (comb_rcode),
    .job_tag      (comb_tag),
    .result_valid (comb_result_valid),
    .result_word  (comb_result_word),
    .result_tag   (comb_result_tag)
  );

  // HISTORY BANKS
  logic [7:0][47:0] bank_word;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ddc_engine_bank u_bank (
      .clk           (clk),
      .gated_clk     (gated_clk),
      .rst           (rst_q),
      .scan_en       (scan_en),
      .sweep_active  (sweep_active),
      .sweep_addr    (sweep_addr),
      .read_enable   (read_enable[b]),
      .read_addr     (read_addr[b]),
      .arrival_valid (arrival_valid && arrival_tag[10:8] == 3'(b)),
      .arrival_addr  (arrival_tag[7:0]),
      .arrival_data  (arrival_word),
      .read_data     (bank_word[b]),
      .fill          (bank_fill[b])
    );
  end

  // FILTER DATAPATH
  logic                 sampler_valid;
  logic [3:0][23:0]     sampler_i;
  logic [3:0][23:0]     sampler_q;
  logic [15:0]          sampler_mu;
  logic [TAG_WIDTH-1:0] sampler_tag;
  logic                 filter_result_valid;
  logic [47:0]          filter_result_word;
  logic [TAG_WIDTH-1:0] filter_result_tag;
  logic [4:0]           output_subband;
  logic [31:0]          output_sample;

  ddc_engine_filter #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_filter (
    .gated_clk      (gated_clk),
    .rst            (rst_q),
    .tap_valid      (tap_valid),
    .tap_kind       (tap_kind),
    .tap_second     (tap_second),
    .tap_class      (tap_class),
    .tap_select     (tap_select),
    .bank_word      (bank_word),
    .tap_mu         (tap_mu),
    .tap_subband    (tap_subband),
    .tap_tag        (tap_tag),
    .sampler_valid  (sampler_valid),
    .sampler_i      (sampler_i),
    .sampler_q      (sampler_q),
    .sampler_mu     (sampler_mu),
    .sampler_tag    (sampler_tag),
    .result_valid   (filter_result_valid),
    .result_word    (filter_result_word),
    .result_tag     (filter_result_tag),
    .output_valid   (output_push),
    .output_subband (output_subband),
    .output_sample  (output_sample)
  );

  // RESAMPLER
  logic                 resampler_valid;
  logic [23:0]          resampler_i;
  logic [23:0]          resampler_q;
  logic [TAG_WIDTH-1:0] resampler_tag;

  ddc_resampler #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_resampler (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .in_valid     (sampler_valid),
    .in_i         (sampler_i),
    .in_q         (sampler_q),
    .in_mu        (sampler_mu),
    .in_tag       (sampler_tag),
    .out_valid    (resampler_valid),
    .out_i        (resampler_i),
    .out_q        (resampler_q),
    .out_tag      (resampler_tag)
  );

  // WRITES
  // Arbitration reserves the landing cycle, so at most one of the three is valid.
  always_comb begin
    arrival_valid = comb_result_valid || filter_result_valid || resampler_valid;
    if (comb_result_valid) begin
      arrival_tag  = comb_result_tag;
      arrival_word = comb_result_word;
    end else if (filter_result_valid) begin
      arrival_tag  = filter_result_tag;
      arrival_word = filter_result_word;
    end else begin
      arrival_tag  = resampler_tag;
      arrival_word = {resampler_q, resampler_i};
    end
  end

  // OUTPUT QUEUE
  logic        output_head_valid;
  logic [36:0] output_head_data;

  ddc_engine_queue #(
    .WIDTH       (37),
    .DEPTH       (4),
    .COUNT_WIDTH (3)
  ) u_output_queue (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push       (output_push),
    .push_data  ({output_subband, output_sample}),
    .pop        (out_ready),
    .head_valid (output_head_valid),
    .head_data  (output_head_data),
    .full       (),
    .count      (output_count)
  );

  assign out_valid   = output_head_valid;
  assign out_subband = output_head_data[36:32];
  assign out_sample  = output_head_data[31:0];

  // ACTIVITY
  // Every pipeline stage that holds work keeps the clock running: in-flight
  // writes and outstanding outputs are counted by the control.
  assign active = control_busy || head_valid != 2'b00 || bank_fill != '0 || output_head_valid;

endmodule
