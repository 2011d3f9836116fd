// One lane: predict-steered NCO, mixer and CIC integrators for 16 subbands in 16 slots.
module ddc_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_addr,
  input  logic              slot_valid,
  input  logic [3:0]        slot,
  input  logic [47:0]       slot_index,
  input  logic [15:0]       slot_i,
  input  logic [15:0]       slot_q,
  input  logic [15:0]       enable,
  input  logic [15:0][1:0]  rcode,
  input  logic [15:0][2:0]  h,
  input  logic [15:0][47:0] start,
  input  logic [15:0][4:0]  commit,
  input  logic              pred_req,
  input  logic              pred_write,
  input  logic [7:0]        pred_addr,
  input  logic [127:0]      pred_wdata,
  output logic              pred_ack,
  output logic [127:0]      pred_rdata,
  output logic [15:0][4:0]  rd_count,
  output logic [15:0]       next_loaded,
  output logic [15:0]       running,
  output logic              cic_valid,
  output logic              cic_first,
  output logic [4:0]        cic_subband,
  output logic [37:0]       cic_i,
  output logic [37:0]       cic_q,
  input  logic              cic_ready,
  output logic              origin_valid,
  output logic [4:0]        origin_subband,
  output logic [47:0]       origin_index,
  output logic              late_valid,
  output logic [4:0]        late_subband
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The engine's lane queue is sized for the worst load, so the lane never
  // waits; an overflow is flagged by the engine.
  logic unused_ready;

  assign unused_ready = cic_ready;

  // SLOT CAPTURE (A)
  logic        a_valid;
  logic [3:0]  a_slot;
  logic        a_parity;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= slot_valid;
    end
    a_slot <= slot;
  end

  // The index and sample of a rotation are kept in one of two entries
  // chosen by the rotation's parity, so they need not travel down the
  // pipeline. An entry is written again two rotations later, when its
  // last slot has long passed stage C.
  logic rotation_start;
  logic rotation_parity;
  logic [1:0] bank_clk;
  logic [1:0][79:0] rotation_bank;

  assign rotation_start = slot_valid && (slot == 4'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rotation_parity <= 1'b0;
    end else if (rotation_start) begin
      rotation_parity <= !rotation_parity;
    end
    a_parity <= rotation_start ? !rotation_parity : rotation_parity;
  end

  for (genvar p = 0; p < 2; p++) begin : g_bank
    ddc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((rotation_start && (rotation_parity != p[0])) || rst_q || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[p])
    );

    always_ff @(posedge bank_clk[p]) begin
      rotation_bank[p] <= {slot_index, slot_q, slot_i};
    end
  end

  // SUBBAND LOOKUP (B)
  localparam logic [11:0] SUBBAND_BASE = 12'(LANE * 16);

  logic        b_valid;
  logic [3:0]  b_slot;
  logic [47:0] b_index;
  logic        b_parity;
  logic        b_enable;
  logic        b_running;
  logic [47:0] b_start;
  logic [11:0] b_decimation_mask;
  logic [5:0]  b_rate_mask;
  logic [3:0]  a_exponent;

  assign b_index = rotation_bank[b_parity][79:32];
  assign a_exponent = {2'd0, rcode[a_slot]} + {1'b0, h[a_slot]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_slot            <= a_slot;
    b_parity          <= a_parity;
    b_enable          <= enable[a_slot];
    b_running         <= running[a_slot];
    b_start           <= start[a_slot];
    b_decimation_mask <= (12'd8 << a_exponent) - 12'd1;
    b_rate_mask       <= (6'd8 << rcode[a_slot]) - 6'd1;
  end

  logic        segment_loaded;
  logic [47:0] segment_start;
  logic [47:0] segment_frequency;
  logic [31:0] segment_rate;

  // SEGMENT AND LIFE DECISIONS (C)
  logic [11:0] subband;
  logic [47:0] segment_offset;
  logic [47:0] start_offset;
  logic        apply;
  logic        aligned;
  logic        begin_run;
  logic        hold_done;

  assign subband = SUBBAND_BASE + {8'd0, b_slot};
  assign segment_offset = b_index - segment_start;
  assign start_offset = b_index - b_start;
  // A segment applies no sooner than three rotations after the previous one,
  // so its timing never depends on how fast the prefetcher refilled.
  assign apply = segment_loaded && !segment_offset[47] && hold_done;
  assign aligned = ((b_index[11:0] ^ subband) & b_decimation_mask) == 12'd0;
  assign begin_run = b_enable && !b_running && aligned && !start_offset[47];

  logic        c_valid;
  logic [3:0]  c_slot;
  logic        c_parity;
  logic        c_apply;
  logic        c_run;
  logic        c_first;
  logic        c_decimate;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      c_valid      <= 1'b0;
      c_apply      <= 1'b0;
      c_run        <= 1'b0;
      origin_valid <= 1'b0;
      late_valid   <= 1'b0;
    end else begin
      c_valid      <= b_valid;
      c_apply      <= b_valid && apply;
      c_run        <= b_valid && b_enable && (b_running || begin_run);
      origin_valid <= b_valid && begin_run;
      late_valid   <= b_valid && apply && (segment_offset != 48'd0);
    end
    c_slot       <= b_slot;
    c_parity     <= b_parity;
    c_first      <= begin_run;
    c_decimate   <= ((b_index[5:0] ^ subband[5:0]) & b_rate_mask) == 6'd0;
  end

  assign origin_index = rotation_bank[c_parity][79:32];
  assign origin_subband = 5'(SUBBAND_BASE) + {1'b0, c_slot};
  assign late_subband = origin_subband;

  // Running drops in any cycle with enable low, so a disable is never
  // missed while no rotation runs.
  for (genvar s = 0; s < 16; s++) begin : g_life
    always_ff @(posedge clk) begin
      if (rst_q) begin
        running[s] <= 1'b0;
      end else begin
        running[s] <= enable[s] && (running[s] || (origin_valid && (c_slot == 4'(s))));
      end
    end
  end

  // PREDICT BANK AND NEXT SEGMENTS
  ddc_prefetch u_prefetch (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr),
    .commit            (commit),
    .lookup_slot       (a_slot),
    .terms_slot        (b_slot),
    .segment_loaded    (segment_loaded),
    .segment_start     (segment_start),
    .segment_frequency (segment_frequency),
    .segment_rate      (segment_rate),
    .consume_valid     (c_apply),
    .consume_slot      (c_slot),
    .pred_req          (pred_req),
    .pred_write        (pred_write),
    .pred_addr         (pred_addr),
    .pred_wdata        (pred_wdata),
    .pred_ack          (pred_ack),
    .pred_rdata        (pred_rdata),
    .rd_count          (rd_count),
    .next_loaded       (next_loaded)
  );

  // NCO
  logic [47:0] theta;

  ddc_nco u_nco (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .advance           (c_valid),
    .apply             (c_apply),
    .segment_frequency (segment_frequency),
    .segment_rate      (segment_rate),
    .phase             (theta),
    .hold_done         (hold_done)
  );

  // SINE AND COSINE (D TO F)
  logic signed [17:0] sine;
  logic signed [17:0] cosine;

  ddc_sincos u_sincos (
    .clk    (clk),
    .theta  (theta),
    .sine   (sine),
    .cosine (cosine)
  );

  // CONTROL PIPELINE (D TO H)
  // Stage 0 is C. Stage 3 meets the sine and cosine and reads the
  // integrator files, stage 5 meets the mixer output and the file data.
  logic [5:0]      run_pipe;
  logic [5:0][3:0] slot_pipe;
  logic [5:0]      first_pipe;
  logic [5:0]      decimate_pipe;
  logic [2:0]      parity_pipe;

  assign run_pipe[0] = c_run;
  assign slot_pipe[0] = c_slot;
  assign first_pipe[0] = c_first;
  assign decimate_pipe[0] = c_decimate;
  assign parity_pipe[0] = c_parity;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      run_pipe[5:1] <= '0;
    end else begin
      run_pipe[5:1] <= run_pipe[4:0];
    end
    slot_pipe[5:1]     <= slot_pipe[4:0];
    first_pipe[5:1]    <= first_pipe[4:0];
    decimate_pipe[5:1] <= decimate_pipe[4:0];
    parity_pipe[2:1]   <= parity_pipe[1:0];
  end

  // MIXER (G TO H)
  // The sample is taken from its bank a stage early, so the products start
  // from a plain register. It is zero in the sweep, which then writes the
  // zero sums of the integrators.
  logic [31:0]        sample;
  logic signed [19:0] mix_i;
  logic signed [19:0] mix_q;

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      sample <= '0;
    end else begin
      sample <= rotation_bank[parity_pipe[2]][31:0];
    end
  end

  ddc_mixer u_mixer (
    .clk      (clk),
    .sample_i (sample[15:0]),
    .sample_q (sample[31:16]),
    .sine     (sine),
    .cosine   (cosine),
    .mix_i    (mix_i),
    .mix_q    (mix_q)
  );

  // INTEGRATORS (I)
  // The state counts as zero at the first sample of a run and in the sweep.
  // The sweep's zero sums start a few cycles late, behind this register and
  // the mixer, which its four passes over the 64 file words absorb.
  logic zero_state;

  always_ff @(posedge clk) begin
    zero_state <= first_pipe[4] || sweep_active;
  end

  ddc_integrator #(
    .LANE (LANE)
  ) u_integrator (
    .clk          (clk),
    .rst          (rst_q),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .read_valid   (run_pipe[3]),
    .read_slot    (slot_pipe[3]),
    .valid        (run_pipe[5]),
    .slot         (slot_pipe[5]),
    .first        (first_pipe[5]),
    .zero_state   (zero_state),
    .decimate     (decimate_pipe[5]),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .cic_valid    (cic_valid),
    .cic_first    (cic_first),
    .cic_subband  (cic_subband),
    .cic_i        (cic_i),
    .cic_q        (cic_q)
  );

endmodule
