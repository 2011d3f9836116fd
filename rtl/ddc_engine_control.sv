// Job state of the 32 subbands, issue arbitration and the read plan of each filter job.
module ddc_engine_control #(
  parameter int TAG_WIDTH = 15
) (
  input  logic                  clk,            // engine clock, gated
  input  logic                  row_clk,        // free clock for the subband row gates
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sweep_active,

  // CONFIGURATION
  input  logic [31:0][1:0]      rcode,
  input  logic [31:0][2:0]      h,
  input  logic [31:0][31:0]     step,

  // LANE QUEUE HEADS: {first, subband, i, q}
  input  logic [1:0]            head_valid,
  input  logic [1:0][81:0]      head_data,
  output logic [1:0]            head_pop,

  // WRITES REACHING THE BANKS AND OUTPUTS LEAVING
  input  logic                  arrival_valid,
  input  logic [TAG_WIDTH-1:0]  arrival_tag,
  input  logic [7:0][1:0]       bank_fill,
  input  logic                  output_push,
  input  logic [2:0]            output_count,

  // COMB JOB, IN ITS MEMORY READ CYCLE
  output logic                  comb_valid,
  output logic [4:0]            comb_subband,
  output logic                  comb_first,
  output logic [37:0]           comb_i,
  output logic [37:0]           comb_q,
  output logic [1:0]            comb_rcode,
  output logic [TAG_WIDTH-1:0]  comb_tag,

  // BANK READS
  output logic [7:0]            read_enable,
  output logic [7:0][7:0]       read_addr,

  // FILTER JOB AT THE TAP STAGE
  output logic                  tap_valid,
  output logic [1:0]            tap_kind,
  output logic                  tap_second,
  output logic [1:0]            tap_class,
  output logic [7:0][7:0]       tap_select,     // one-hot bank of each tap, zero for none
  output logic [15:0]           tap_mu,
  output logic [4:0]            tap_subband,
  output logic [TAG_WIDTH-1:0]  tap_tag,

  output logic                  busy
);

  // RINGS: HB1..HB5, HB6 or prefilter, resampler, HB7, compensation
  localparam int RINGS = 9;
  localparam logic [3:0] RING_SIX     = 4'd5;
  localparam logic [3:0] RING_SAMPLER = 4'd6;
  localparam logic [3:0] RING_COMP    = 4'd8;

  localparam logic [1:0] KIND_HALFBAND = 2'd0;
  localparam logic [1:0] KIND_SAMPLER  = 2'd1;
  localparam logic [1:0] KIND_COMP     = 2'd2;

  // Write latencies from issue, by job class
  localparam int LATENCY_COMB     = 10;
  localparam int LATENCY_HALFBAND = 10;
  localparam int LATENCY_SAMPLER  = 17;
  localparam int OUTPUT_DEPTH     = 4;
  localparam logic signed [32:0] POSITION_START = 33'sd2147483648;
  localparam logic signed [32:0] POSITION_INPUT = 33'sd1073741824;

  // Banks a job of each ring may read
  localparam logic [RINGS-1:0][7:0] RING_BANKS = {
    8'b1111_1111, 8'b1111_1100, 8'b1111_0000, 8'b1111_1111, 8'b1111_0011,
    8'b1000_1111, 8'b0100_1111, 8'b0010_1111, 8'b0001_1111
  };

  // HISTORY LAYOUT
  // Word w of every bank of subband k is at address {k, w}. Even and odd
  // inputs of a decimating halfband sit in different banks, so the five
  // taps of a job, and the four of a resampler job, are read in one cycle.
  //   word 0: HB1 even (banks 0-3), resampler (4-7)
  //   word 1: HB2 even (0-3), HB7 even (4-7)
  //   word 2: HB3 even (0-3), HB5 even (4-7)
  //   word 3: HB4 even (0-3), odd HB1..HB4 (bank 4..7)
  //   word 4: odd HB5 (0-1), odd HB7 (2-3), odd HB1..HB4 (bank 4..7)
  //   word 5: HB6 (even 4-7, odd 0-1) or prefilter (even 4-7, odd 0-3)
  //   words 6, 7: compensation, input i in bank i mod 8
  function automatic logic [5:0] ring_cell(input logic [3:0] ring, input logic prefilter, input logic [3:0] index);
    logic [2:0] bank;
    logic [2:0] row;
    case (ring)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        bank = index[0] ? 3'(3'd4 + ring[1:0]) : {1'b0, index[2:1]};
        row  = index[0] ? 3'(3'd3 + index[1]) : ring[2:0];
      end
      4'd4: begin
        bank = index[0] ? {2'b00, index[1]} : {1'b1, index[2:1]};
        row  = index[0] ? 3'd4 : 3'd2;
      end
      4'd5: begin
        if (prefilter) begin
          bank = {!index[0], index[2:1]};
        end else begin
          bank = index[0] ? {2'b00, index[1]} : {1'b1, index[2:1]};
        end
        row = 3'd5;
      end
      4'd6: begin
        bank = {1'b1, index[1:0]};
        row  = 3'd0;
      end
      4'd7: begin
        bank = index[0] ? {2'b01, index[1]} : {1'b1, index[2:1]};
        row  = index[0] ? 3'd4 : 3'd1;
      end
      default: begin
        bank = index[2:0];
        row  = {2'b11, index[3]};
      end
    endcase
    return {bank, row};
  endfunction

  function automatic logic [3:0] next_ring(input logic [3:0] ring, input logic [2:0] stages, input logic prefilter);
    if (ring < 4'd5 && 3'(ring + 1'b1) < stages) begin
      return ring + 1'b1;
    end else if (ring < 4'd5) begin
      return prefilter ? RING_SIX : RING_SAMPLER;
    end else begin
      return ring + 1'b1;
    end
  endfunction

  function automatic logic [3:0] first_ring(input logic [2:0] stages, input logic prefilter);
    if (stages != 3'd0) begin
      return 4'd0;
    end
    return prefilter ? RING_SIX : RING_SAMPLER;
  endfunction

  // Ring size minus one
  function automatic logic [3:0] ring_last(input logic [3:0] ring);
    if (ring == RING_SAMPLER) begin
      return 4'd3;
    end else if (ring == RING_COMP) begin
      return 4'd15;
    end
    return 4'd7;
  endfunction

  // SUBBAND STATE
  // A row holds the fill count of every ring, with a flag once it has
  // wrapped, and the resampler position. Counts of the halfband rings run
  // modulo 8, the resampler's modulo 4 and the compensation ring's modulo 16.
  localparam int ROW_WIDTH = 69;
  localparam int POSITION_LOW = 36;

  function automatic logic [3:0] row_count(input logic [ROW_WIDTH-1:0] row, input logic [3:0] ring);
    case (ring)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: return {1'b0, row[4 * ring +: 3]};
      4'd6:    return {2'b00, row[25:24]};
      4'd7:    return {1'b0, row[29:27]};
      default: return row[34:31];
    endcase
  endfunction

  function automatic logic row_full(input logic [ROW_WIDTH-1:0] row, input logic [3:0] ring);
    case (ring)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: return row[4 * ring + 3];
      4'd6:    return row[26];
      4'd7:    return row[30];
      default: return row[35];
    endcase
  endfunction

  function automatic logic [ROW_WIDTH-1:0] row_with_count(input logic [ROW_WIDTH-1:0] row, input logic [3:0] ring,
                                                          input logic [3:0] value, input logic wrapped);
    logic [ROW_WIDTH-1:0] result;
    result = row;
    case (ring)
      4'd0:    result[3:0] = {row[3] | wrapped, value[2:0]};
      4'd1:    result[7:4] = {row[7] | wrapped, value[2:0]};
      4'd2:    result[11:8] = {row[11] | wrapped, value[2:0]};
      4'd3:    result[15:12] = {row[15] | wrapped, value[2:0]};
      4'd4:    result[19:16] = {row[19] | wrapped, value[2:0]};
      4'd5:    result[23:20] = {row[23] | wrapped, value[2:0]};
      4'd6:    result[26:24] = {row[26] | wrapped, value[1:0]};
      4'd7:    result[30:27] = {row[30] | wrapped, value[2:0]};
      default: result[35:31] = {row[35] | wrapped, value};
    endcase
    return result;
  endfunction

  localparam logic [ROW_WIDTH-1:0] ROW_START = {POSITION_START, 36'd0};

  logic [RINGS-1:0]     pending [32];
  logic [RINGS-1:0]     inflight [32];
  logic [ROW_WIDTH-1:0] row [32];
  logic [31:0]          prefilter;
  logic [2:0]           stages [32];     // h, registered to keep it off the issue path

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      prefilter[k] <= (step[k] > 32'h66666666) && (h[k] != 3'd6);
      stages[k]    <= h[k];
    end
  end

  // PIPELINE REGISTERS
  logic                 fetch_valid;
  logic                 fetch_comb;
  logic                 fetch_second;
  logic [4:0]           fetch_subband;
  logic [3:0]           fetch_ring;
  logic [81:0]          fetch_data;

  logic                 prep_valid;
  logic                 prep_comb;
  logic                 prep_second;
  logic [4:0]           prep_subband;
  logic [3:0]           prep_ring;
  logic [81:0]          prep_data;

  logic                 read_valid;
  logic [1:0]           read_kind;
  logic                 read_second;
  logic [1:0]           read_class;
  logic [7:0][2:0]      read_bank_select;
  logic [7:0]           read_zero;
  logic [15:0]          read_mu;
  logic [4:0]           read_subband;
  logic [TAG_WIDTH-1:0] read_tag;

  logic                 data_valid;
  logic [1:0]           data_kind;
  logic                 data_second;
  logic [1:0]           data_class;
  logic [7:0][2:0]      data_bank_select;
  logic [7:0]           data_zero;
  logic [15:0]          data_mu;
  logic [4:0]           data_subband;
  logic [TAG_WIDTH-1:0] data_tag;

  // ISSUE BOOKKEEPING
  logic [LATENCY_SAMPLER:0]   slot_taken;      // bit d: a bank write lands d cycles from now
  logic [LATENCY_SAMPLER-3:0][7:0] landing;    // entry d: bank written d cycles from now
  logic [2:0]                 comb_history;    // comb issued 1, 2, 3 cycles ago
  logic                       last_valid;
  logic [4:0]                 last_subband;
  logic                       earlier_valid;   // issue two cycles ago
  logic [4:0]                 earlier_subband;
  logic                       second_due;      // compensation pass B follows
  logic [2:0]                 comp_outstanding;
  logic                       lane_turn;

  // ELIGIBILITY
  logic [RINGS-1:0] ring_busy [32];
  logic [RINGS-1:0] candidate [32];    // eligible but for the ring's banks and slot
  logic [RINGS-1:0] eligible [32];
  logic [RINGS-1:0] ring_open;
  logic [7:0]       hot_now;
  logic [7:0]       hot_after;
  logic [7:0]       prep_banks;
  logic             comb_slot_free;
  logic             halfband_slot_free;
  logic             sampler_slot_free;
  logic             comp_room;
  logic [1:0]       comb_ready;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      ring_busy[k] = pending[k] | inflight[k];
    end
  end

  // Projected buffer fill of each bank in the read cycle of a job issued now,
  // three cycles ahead: exact for this cycle, and for the next two every bank
  // that the jobs in the fetch and planning stages may read is taken as read.
  logic [7:0] fetch_banks;

  always_comb begin
    if (!prep_valid || prep_comb) begin
      prep_banks = 8'd0;
    end else begin
      prep_banks = RING_BANKS[prep_ring];
    end
    if (!fetch_valid || fetch_comb) begin
      fetch_banks = 8'd0;
    end else begin
      fetch_banks = RING_BANKS[fetch_ring];
    end
    for (int b = 0; b < 8; b++) begin
      logic [2:0] level;
      level = 3'(bank_fill[b]) + 3'(landing[0][b]);
      if (level != 3'd0 && !read_enable[b]) begin
        level = level - 1'b1;
      end
      level = level + 3'(landing[1][b]);
      if (level != 3'd0 && !prep_banks[b]) begin
        level = level - 1'b1;
      end
      level = level + 3'(landing[2][b]);
      if (level != 3'd0 && !fetch_banks[b]) begin
        level = level - 1'b1;
      end
      level = level + 3'(landing[3][b]);
      hot_now[b]   = level > 3'd2;
      hot_after[b] = 3'(level + 3'(landing[4][b])) > 3'd2;
    end
  end

  assign comb_slot_free     = !slot_taken[LATENCY_COMB];
  assign halfband_slot_free = !slot_taken[LATENCY_HALFBAND];
  assign sampler_slot_free  = !slot_taken[LATENCY_SAMPLER];
  assign comp_room          = 4'(comp_outstanding) + 4'(output_count) < 4'(OUTPUT_DEPTH);

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_open[r] = !second_due && ((RING_BANKS[r] & hot_now) == 8'd0);
      if (r == int'(RING_SAMPLER)) begin
        ring_open[r] = ring_open[r] && sampler_slot_free;
      end else if (r == int'(RING_COMP)) begin
        ring_open[r] = ring_open[r] && hot_after == 8'd0 && comp_room;
      end else begin
        ring_open[r] = ring_open[r] && halfband_slot_free;
      end
    end
    for (int k = 0; k < 32; k++) begin
      for (int r = 0; r < RINGS; r++) begin
        logic output_free;
        if (r == int'(RING_COMP)) begin
          output_free = 1'b1;
        end else begin
          output_free = !ring_busy[k][next_ring(4'(r), stages[k], prefilter[k])];
        end
        candidate[k][r] = pending[k][r] && !inflight[k][r] && output_free
                       && !(last_valid && last_subband == 5'(k))
                       && !(earlier_valid && earlier_subband == 5'(k));
        eligible[k][r]  = candidate[k][r] && ring_open[r];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0] k;
      k = head_data[lane][80:76];
      comb_ready[lane] = head_valid[lane] && !second_due && comb_slot_free && !comb_history[2]
                      && !ring_busy[k][first_ring(stages[k], prefilter[k])]
                      && !(last_valid && last_subband == k)
                      && !(earlier_valid && earlier_subband == k);
    end
  end

  // HEAD SUBBANDS
  // A comb at a lane queue head waits for its subband's first ring, and the
  // whole queue waits behind it. The ring jobs of the two head subbands
  // therefore go before all other ring jobs, so a blocking chain drains in a
  // bounded time whatever the other subbands hold. The head's row is picked
  // from the flag terms and only then masked with the late ring_open, to keep
  // this path shorter than the arbitration beside it.
  logic [1:0][RINGS-1:0] head_eligible;
  logic [1:0]            head_any;
  logic                  head_lane;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_eligible[lane] = candidate[head_data[lane][80:76]] & ring_open;
      head_any[lane]      = head_valid[lane] && head_eligible[lane] != '0;
    end
    head_lane = !head_any[0];
  end

  // SELECTION
  // Combs first, then the ring jobs of the head subbands, then the earliest
  // ring, then the lowest subband.
  logic             issue_valid;
  logic             issue_comb;
  logic             issue_lane;
  logic [4:0]       issue_subband;
  logic [3:0]       issue_ring;
  logic [RINGS-1:0] ring_any;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_any[r] = 1'b0;
      for (int k = 0; k < 32; k++) begin
        ring_any[r] = ring_any[r] | eligible[k][r];
      end
    end
    issue_valid   = 1'b0;
    issue_comb    = 1'b0;
    issue_lane    = 1'b0;
    issue_subband = 5'd0;
    issue_ring    = 4'd0;
    if (second_due) begin
      issue_valid   = 1'b1;
      issue_subband = last_subband;
      issue_ring    = RING_COMP;
    end else if (comb_ready != 2'b00) begin
      issue_valid   = 1'b1;
      issue_comb    = 1'b1;
      issue_lane    = comb_ready[1] && (!comb_ready[0] || lane_turn);
      issue_subband = head_data[issue_lane][80:76];
    end else if (head_any != 2'b00) begin
      issue_valid   = 1'b1;
      issue_subband = head_data[head_lane][80:76];
      for (int r = RINGS - 1; r >= 0; r--) begin
        if (head_eligible[head_lane][r]) begin
          issue_ring = 4'(r);
        end
      end
    end else if (ring_any != '0) begin
      issue_valid = 1'b1;
      for (int r = RINGS - 1; r >= 0; r--) begin
        if (ring_any[r]) begin
          issue_ring = 4'(r);
        end
      end
      for (int k = 31; k >= 0; k--) begin
        if (eligible[k][issue_ring]) begin
          issue_subband = 5'(k);
        end
      end
    end
  end

  assign head_pop[0] = issue_valid && issue_comb && !issue_lane;
  assign head_pop[1] = issue_valid && issue_comb && issue_lane;

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid      <= 1'b0;
      prep_valid       <= 1'b0;
      last_valid       <= 1'b0;
      earlier_valid    <= 1'b0;
      second_due       <= 1'b0;
      comb_history     <= 3'd0;
      slot_taken       <= '0;
      comp_outstanding <= 3'd0;
      lane_turn        <= 1'b0;
    end else begin
      fetch_valid   <= issue_valid;
      prep_valid    <= fetch_valid;
      last_valid    <= issue_valid;
      earlier_valid <= last_valid;
      second_due   <= issue_valid && !issue_comb && issue_ring == RING_COMP && !second_due;
      comb_history <= {comb_history[1:0], issue_valid && issue_comb};
      slot_taken   <= slot_taken >> 1;
      if (issue_valid && issue_comb) begin
        slot_taken[LATENCY_COMB - 1] <= 1'b1;
        lane_turn <= !issue_lane;
      end else if (issue_valid && issue_ring == RING_SAMPLER) begin
        slot_taken[LATENCY_SAMPLER - 1] <= 1'b1;
      end else if (issue_valid && issue_ring != RING_COMP) begin
        slot_taken[LATENCY_HALFBAND - 1] <= 1'b1;
      end
      comp_outstanding <= comp_outstanding
                        + 3'(issue_valid && !issue_comb && issue_ring == RING_COMP && !second_due)
                        - 3'(output_push);
    end
  end

  always_ff @(posedge clk) begin
    fetch_comb      <= issue_comb;
    fetch_second    <= second_due;
    fetch_subband   <= issue_subband;
    fetch_ring      <= issue_ring;
    fetch_data      <= head_data[issue_lane];
    last_subband    <= issue_subband;
    earlier_subband <= last_subband;
  end

  // FETCH STAGE
  // The subband's row and configuration are registered before planning.
  logic [ROW_WIDTH-1:0] plan_row;
  logic [2:0]           plan_stages;
  logic                 plan_prefilter;
  logic signed [32:0]   plan_after_input;    // position after one more input
  logic signed [32:0]   plan_after_output;   // position after one more output
  logic [1:0]           plan_rcode;
  logic signed [32:0]   fetch_position;

  always_ff @(posedge clk) begin
    prep_comb      <= fetch_comb;
    prep_second    <= fetch_second;
    prep_subband   <= fetch_subband;
    prep_ring      <= fetch_ring;
    prep_data      <= fetch_data;
    plan_row       <= row[fetch_subband];
    plan_stages    <= stages[fetch_subband];
    plan_prefilter <= prefilter[fetch_subband];
    plan_rcode     <= rcode[fetch_subband];
  end

  // A first output restarts the position; the fetch stage forms both steps.
  assign fetch_position = (fetch_comb && fetch_data[81]) ? POSITION_START : $signed(row[fetch_subband][ROW_WIDTH-1:POSITION_LOW]);

  always_ff @(posedge clk) begin
    plan_after_input  <= fetch_position - POSITION_INPUT;
    plan_after_output <= fetch_position + $signed({1'b0, step[fetch_subband]});
  end

  // PLANNING STAGE
  logic [ROW_WIDTH-1:0] row_next;
  logic                 row_write;
  logic               plan_first;
  logic [3:0]         plan_count;
  logic               plan_full;
  logic [3:0]         plan_newest;
  logic               plan_writes;
  logic [3:0]         plan_target;
  logic [3:0]         target_count;
  logic [3:0]         target_count_next;
  logic               target_wrap;
  logic [5:0]         target_cell;
  logic               target_trigger;
  logic signed [32:0] position_next;
  logic               position_write;
  logic               sampler_again;
  logic [1:0]         plan_kind;
  logic [7:0][3:0]    tap_distance;
  logic [7:0]         tap_active;
  logic [7:0][2:0]    plan_bank_select;
  logic [7:0]         plan_zero;
  logic [7:0]         plan_read;
  logic [7:0][2:0]    plan_bank_row;
  logic [1:0]         plan_class;

  assign plan_first     = prep_comb && prep_data[81];
  assign plan_count     = row_count(plan_row, prep_ring);
  assign plan_full      = row_full(plan_row, prep_ring);
  assign plan_newest    = plan_count - 1'b1;
  assign plan_class     = (plan_stages >= 3'd2) ? 2'd2 : plan_stages[1:0];

  always_comb begin
    if (prep_ring == RING_SAMPLER) begin
      plan_kind = KIND_SAMPLER;
    end else if (prep_ring == RING_COMP) begin
      plan_kind = KIND_COMP;
    end else begin
      plan_kind = KIND_HALFBAND;
    end
    case (plan_kind)
      KIND_SAMPLER: begin
        tap_distance = {4'd0, 4'd0, 4'd0, 4'd1, 4'd0, 4'd2, 4'd0, 4'd3};
        tap_active   = 8'b0101_0101;
      end
      KIND_COMP: begin
        if (prep_second) begin
          tap_distance = {4'd4, 4'd11, 4'd5, 4'd10, 4'd6, 4'd9, 4'd7, 4'd8};
        end else begin
          tap_distance = {4'd12, 4'd3, 4'd13, 4'd2, 4'd14, 4'd1, 4'd15, 4'd0};
        end
        tap_active = 8'b1111_1111;
      end
      default: begin
        tap_distance = {4'd0, 4'd0, 4'd0, 4'd3, 4'd4, 4'd2, 4'd6, 4'd0};
        tap_active   = 8'b0001_1111;
      end
    endcase
  end

  always_comb begin
    plan_read = 8'd0;
    plan_bank_row = '0;
    for (int t = 0; t < 8; t++) begin
      logic [5:0] tap_cell;
      tap_cell = ring_cell(prep_ring, plan_prefilter, 4'(plan_newest - tap_distance[t]));
      plan_bank_select[t] = tap_cell[5:3];
      plan_zero[t] = !tap_active[t] || (!plan_full && plan_count <= tap_distance[t]);
      if (tap_active[t]) begin
        plan_read[tap_cell[5:3]] = 1'b1;
        plan_bank_row[tap_cell[5:3]] = tap_cell[2:0];
      end
    end
    if (!prep_valid || prep_comb) begin
      plan_read = 8'd0;
    end
  end

  // Destination of the result and its effect on the next ring
  always_comb begin
    plan_writes = prep_valid && !prep_second && (prep_comb || prep_ring != RING_COMP);
    if (prep_comb) begin
      plan_target = first_ring(plan_stages, plan_prefilter);
    end else begin
      plan_target = next_ring(prep_ring, plan_stages, plan_prefilter);
    end
    target_count      = plan_first ? 4'd0 : row_count(plan_row, plan_target);
    target_wrap       = target_count == ring_last(plan_target);
    target_count_next = target_wrap ? 4'd0 : target_count + 1'b1;
    target_cell       = ring_cell(plan_target, plan_prefilter, target_count);

    position_write = 1'b0;
    position_next  = POSITION_START;
    sampler_again  = 1'b0;
    if (plan_target == RING_SAMPLER) begin
      position_write = 1'b1;
      position_next  = plan_after_input;
    end else if (!prep_comb && prep_ring == RING_SAMPLER) begin
      position_write = 1'b1;
      position_next  = plan_after_output;
      sampler_again  = position_next < 0;
    end

    if (plan_target == RING_SAMPLER) begin
      target_trigger = position_next < 0;
    end else if (plan_target == RING_SIX && plan_prefilter) begin
      target_trigger = 1'b1;
    end else begin
      target_trigger = !target_count[0];
    end
  end

  // STATE UPDATE
  // Planning clears the pending job and records the write it will make,
  // and the write's arrival at the banks clears its in-flight mark.
  logic [4:0]       arrival_subband;
  logic [3:0]       arrival_ring;
  logic [RINGS-1:0] pending_next [32];
  logic [RINGS-1:0] inflight_next [32];

  assign arrival_subband = arrival_tag[7:3];
  assign arrival_ring    = arrival_tag[14:11];

  always_comb begin
    pending_next = pending;
    inflight_next = inflight;
    if (rst) begin
      for (int k = 0; k < 32; k++) begin
        pending_next[k]  = '0;
        inflight_next[k] = '0;
      end
    end else begin
      if (arrival_valid) begin
        inflight_next[arrival_subband][arrival_ring] = 1'b0;
      end
      // Cleared two cycles after issue; the subband cannot issue in between.
      if (prep_valid && !prep_comb && !prep_second) begin
        pending_next[prep_subband][prep_ring] = 1'b0;
      end
      if (plan_first) begin
        pending_next[prep_subband] = '0;
      end
      if (plan_writes) begin
        inflight_next[prep_subband][plan_target] = 1'b1;
        if (target_trigger) begin
          pending_next[prep_subband][plan_target] = 1'b1;
        end
      end
      if (prep_valid && sampler_again) begin
        pending_next[prep_subband][RING_SAMPLER] = 1'b1;
      end
    end
  end

  // JOB FLAGS
  // Each subband's flags have a clock gate of their own behind the engine's
  // gate. It opens for the terms above that can load them, and in reset and
  // the sweep.
  logic prep_load;

  assign prep_load = (prep_valid && !prep_comb && !prep_second) || plan_first || plan_writes
                   || (prep_valid && sampler_again);

  for (genvar k = 0; k < 32; k++) begin : g_flags
    logic             flag_load;
    logic             flag_clk;
    logic [RINGS-1:0] pending_value;
    logic [RINGS-1:0] inflight_value;

    assign flag_load = (arrival_valid && arrival_subband == 5'(k)) || (prep_load && prep_subband == 5'(k));

    ddc_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_load || rst || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      pending_value  <= pending_next[k];
      inflight_value <= inflight_next[k];
    end

    assign pending[k] = pending_value;
    assign inflight[k] = inflight_value;
  end

  // SUBBAND ROWS
  // One row changes in a cycle at most; each row has its own clock gate and
  // loads the shared next row, which is the start row during reset and sweep.
  always_comb begin
    row_next = plan_first ? ROW_START : plan_row;
    if (plan_writes) begin
      row_next = row_with_count(row_next, plan_target, target_count_next, target_wrap);
    end
    if (position_write || plan_first) begin
      row_next[ROW_WIDTH-1:POSITION_LOW] = position_next;
    end
    if (rst || sweep_active) begin
      row_next = ROW_START;
    end
  end

  assign row_write = prep_valid && !prep_second && (plan_writes || position_write);

  logic [ROW_WIDTH-1:0] row_data;

  always_ff @(posedge clk) begin
    row_data <= row_next;
  end

  logic [31:0] row_load;
  logic [31:0] row_load_q;

  for (genvar k = 0; k < 32; k++) begin : g_row
    logic row_clk_gated;

    assign row_load[k] = row_write && prep_subband == 5'(k);

    ddc_clock_gate u_row_gate (
      .clk         (row_clk),
      .enable      (row_load_q[k] || rst || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (row_clk_gated)
    );

    logic [ROW_WIDTH-1:0] row_value;

    always_ff @(posedge row_clk_gated) begin
      row_value <= row_data;
    end

    assign row[k] = row_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_load_q <= '0;
    end else begin
      row_load_q <= row_load;
    end
  end

  // Bank of each write, placed where it will land
  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= '0;
    end else begin
      for (int d = 0; d < LATENCY_SAMPLER - 3; d++) begin
        landing[d] <= landing[d + 1];
      end
      landing[LATENCY_SAMPLER - 3] <= 8'd0;
      if (plan_writes) begin
        if (prep_comb) begin
          landing[LATENCY_COMB - 3][target_cell[5:3]] <= 1'b1;
        end else if (prep_ring == RING_SAMPLER) begin
          landing[LATENCY_SAMPLER - 3][target_cell[5:3]] <= 1'b1;
        end else begin
          landing[LATENCY_HALFBAND - 3][target_cell[5:3]] <= 1'b1;
        end
      end
    end
  end

  // COMB JOB
  assign comb_valid   = prep_valid && prep_comb;
  assign comb_subband = prep_subband;
  assign comb_first   = prep_data[81];
  assign comb_i       = prep_data[75:38];
  assign comb_q       = prep_data[37:0];
  assign comb_rcode   = plan_rcode;
  assign comb_tag     = {plan_target, target_cell[5:3], prep_subband, target_cell[2:0]};

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 8'd0;
      read_valid  <= 1'b0;
    end else begin
      read_enable <= plan_read;
      read_valid  <= prep_valid && !prep_comb;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_addr[b] <= {prep_subband, plan_bank_row[b]};
    end
    read_kind        <= plan_kind;
    read_second      <= prep_second;
    read_class       <= plan_class;
    read_bank_select <= plan_bank_select;
    read_zero        <= plan_zero;
    read_mu          <= plan_row[POSITION_LOW + 29:POSITION_LOW + 14];
    read_subband     <= prep_subband;
    read_tag         <= {plan_target, target_cell[5:3], prep_subband, target_cell[2:0]};
  end

  // DATA AND TAP STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      tap_valid  <= 1'b0;
    end else begin
      data_valid <= read_valid;
      tap_valid  <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_kind        <= read_kind;
    data_second      <= read_second;
    data_class       <= read_class;
    data_bank_select <= read_bank_select;
    data_zero        <= read_zero;
    data_mu          <= read_mu;
    data_subband     <= read_subband;
    data_tag         <= read_tag;
    tap_kind         <= data_kind;
    tap_second       <= data_second;
    tap_class        <= data_class;
    for (int t = 0; t < 8; t++) begin
      tap_select[t] <= data_zero[t] ? 8'd0 : 8'd1 << data_bank_select[t];
    end
    tap_mu           <= data_mu;
    tap_subband      <= data_subband;
    tap_tag          <= data_tag;
  end

  // ACTIVITY
  always_comb begin
    busy = fetch_valid || prep_valid || read_valid || data_valid || tap_valid || comp_outstanding != 3'd0
        || slot_taken != '0;
    for (int k = 0; k < 32; k++) begin
      busy = busy || pending[k] != '0 || inflight[k] != '0;
    end
  end

endmodule
