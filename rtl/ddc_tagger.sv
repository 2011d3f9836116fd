// Time tag accumulators of the 32 subbands, set at each grid origin and advanced per output sample.
module ddc_tagger (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_active,
  input  logic [31:0][1:0]  rcode,
  input  logic [31:0][2:0]  h,
  input  logic [31:0][31:0] step,
  input  logic              origin0_valid,
  input  logic [4:0]        origin0_subband,
  input  logic [47:0]       origin0_index,
  input  logic              origin1_valid,
  input  logic [4:0]        origin1_subband,
  input  logic [47:0]       origin1_index,
  input  logic              sample_accept,
  input  logic [4:0]        sample_subband,
  output logic [79:0]       tag               // two cycles after sample_accept
);

  localparam logic [31:0] PREFILTER_STEP = 32'h6666_6666;

  logic quiet;

  assign quiet = rst || sweep_active;

  // ORIGIN QUEUES
  // A subband starts only in its own slot of a rotation whose index matches
  // it modulo D, a multiple of 8, so a lane sends at most two origins in
  // consecutive cycles and then none for 7 cycles. Two entries per lane
  // are therefore enough while samples take at most one cycle in four.
  logic [1:0]       origin_empty;
  logic [1:0]       origin_pop;
  logic [1:0][52:0] origin_head;

  ddc_packet_fifo #(
    .WIDTH (53),
    .DEPTH (2)
  ) u_origin0_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push         (origin0_valid),
    .push_data    ({origin0_subband, origin0_index}),
    .pop          (origin_pop[0]),
    .head         (origin_head[0]),
    .empty        (origin_empty[0]),
    .count        ()
  );

  ddc_packet_fifo #(
    .WIDTH (53),
    .DEPTH (2)
  ) u_origin1_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .push         (origin1_valid),
    .push_data    ({origin1_subband, origin1_index}),
    .pop          (origin_pop[1]),
    .head         (origin_head[1]),
    .empty        (origin_empty[1]),
    .count        ()
  );

  // SELECT
  // Chosen a cycle ahead, so that the configuration look-up starts from a
  // register. A sample goes first; an origin takes a cycle without one,
  // lane 0 first. A lane whose head is being popped waits a cycle.
  logic       select_clk;
  logic       select_sample;
  logic       select_origin;
  logic       select_lane;
  logic [4:0] select_subband;
  logic [1:0] origin_ready;
  logic       origin_go;
  logic       origin_lane;

  assign origin_ready[0] = !origin_empty[0] && !(select_origin && !select_lane);
  assign origin_ready[1] = !origin_empty[1] && !(select_origin && select_lane);
  assign origin_lane = !origin_ready[0];
  assign origin_go = !sample_accept && (origin_ready != 2'b00);

  ddc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sample_accept || origin_go || quiet),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_subband <= sample_accept ? sample_subband : origin_head[origin_lane][52:48];
    select_lane <= origin_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_sample <= 1'b0;
      select_origin <= 1'b0;
    end else begin
      select_sample <= sample_accept;
      select_origin <= origin_go;
    end
  end

  // OPERATION STAGE
  // The accumulators leave out the six low bits, which every tag has zero.
  // In those units 16 STEP D is 2 X and the group delay G is
  // 9 X + 2^25 (6D (1 + pre) - 3R - 3), with X = STEP << log2(D/8).
  // The accumulator is read here, two cycles before its write, which is
  // safe because samples of one subband come at least four cycles apart and
  // an origin does not read it.
  logic [31:0][73:0] accumulator;
  logic [31:0]       select_step;
  logic [1:0]        select_rcode;
  logic [2:0]        select_h;
  logic [3:0]        select_shift;             // log2(D) - 3
  logic              select_prefilter;
  logic              operation_clk;
  logic              operation_sample;
  logic              operation_origin;
  logic [4:0]        operation_subband;
  logic [73:0]       operation_current;
  logic [40:0]       operation_step;           // X
  logic [15:0]       operation_offset;         // 6D (1 + pre) - 3R - 3
  logic [47:0]       operation_index;

  assign select_step = step[select_subband];
  assign select_rcode = rcode[select_subband];
  assign select_h = h[select_subband];
  assign select_shift = {2'b00, select_rcode} + {1'b0, select_h};
  assign select_prefilter = (select_step > PREFILTER_STEP) && (select_h != 3'd6);
  assign origin_pop[0] = select_origin && !select_lane;
  assign origin_pop[1] = select_origin && select_lane;

  ddc_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (select_sample || select_origin || quiet),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_subband <= select_subband;
    operation_current <= accumulator[select_subband];
    operation_step <= {9'b0, select_step} << select_shift;
    operation_offset <= ((select_prefilter ? 16'd96 : 16'd48) << select_shift) - ((16'd24 << select_rcode) + 16'd3);
    operation_index <= origin_head[select_lane][47:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operation_sample <= 1'b0;
      operation_origin <= 1'b0;
    end else begin
      operation_sample <= select_sample;
      operation_origin <= select_origin;
    end
  end

  // RESULT STAGE
  // The result is registered before it fans out to the 32 accumulators.
  logic [73:0] advanced;
  logic [45:0] delay;
  logic [73:0] origin_tag;
  logic        result_clk;
  logic        result_valid;
  logic [4:0]  result_subband;
  logic [73:0] result;

  assign advanced = operation_current + {32'b0, operation_step, 1'b0};
  assign delay = {2'b0, operation_step, 3'b0} + {5'b0, operation_step} + {5'b0, operation_offset, 25'b0};
  assign origin_tag = {operation_index, 26'b0} - {28'b0, delay};
  assign tag = {operation_current, 6'b0};

  ddc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (operation_sample || operation_origin || quiet),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_subband <= operation_subband;
    result <= operation_origin ? origin_tag : advanced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= operation_sample || operation_origin;
    end
  end

  // ACCUMULATORS
  // One clock gate per subband; every accumulator loads the same result bus.
  // An accumulator is written at its origin before any sample reads it, so
  // it needs no reset.
  for (genvar k = 0; k < 32; k++) begin : g_subband
    logic subband_clk;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((result_valid && result_subband == 5'(k)) || quiet),
      .test_enable (scan_en),
      .gated_clk   (subband_clk)
    );

    always_ff @(posedge subband_clk) begin
      accumulator[k] <= result;
    end
  end

endmodule
