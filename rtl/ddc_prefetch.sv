// Predict bank of a lane, next-segment prefetch for its 16 subbands, and host access to the bank.
module ddc_prefetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_addr,
  input  logic [15:0][4:0]  commit,
  input  logic [3:0]        lookup_slot,
  input  logic [3:0]        terms_slot,
  output logic              segment_loaded,
  output logic [47:0]       segment_start,
  output logic [47:0]       segment_frequency,
  output logic [31:0]       segment_rate,
  input  logic              consume_valid,
  input  logic [3:0]        consume_slot,
  input  logic              pred_req,
  input  logic              pred_write,
  input  logic [7:0]        pred_addr,
  input  logic [127:0]      pred_wdata,
  output logic              pred_ack,
  output logic [127:0]      pred_rdata,
  output logic [15:0][4:0]  rd_count,
  output logic [15:0]       next_loaded
);

  logic clear;

  assign clear = rst || sweep_active;

  // BANK CYCLES
  // The bank inputs are registers. In a cycle with prefetch_turn set they
  // are loaded for a prefetch read, otherwise for the host, so the bank
  // alternates between the two.
  logic prefetch_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_turn <= 1'b0;
    end else begin
      prefetch_turn <= !prefetch_turn;
    end
  end

  // ARBITRATION
  // The grant is found in the host turn and used in the prefetch turn. Any
  // read issued two cycles earlier has already set its pending bit.
  logic [15:0] pending;
  logic [15:0] candidate;
  logic [15:0] candidate_upper;
  logic [3:0]  pointer;
  logic        grant_found;
  logic [3:0]  grant_slot;
  logic        grant_valid;
  logic [3:0]  grant_slot_q;

  for (genvar s = 0; s < 16; s++) begin : g_candidate
    assign candidate[s] = !next_loaded[s] && !pending[s] && (rd_count[s] != commit[s]);
  end

  assign candidate_upper = candidate & (16'hFFFF << pointer);

  always_comb begin
    grant_found = 1'b0;
    grant_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (candidate[s]) begin
        grant_found = 1'b1;
        grant_slot = 4'(s);
      end
    end
    for (int s = 15; s >= 0; s--) begin
      if (candidate_upper[s]) begin
        grant_slot = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= !prefetch_turn && grant_found;
    end
    grant_slot_q <= grant_slot;
  end

  logic issue_prefetch;

  assign issue_prefetch = prefetch_turn && grant_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 4'd0;
    end else if (issue_prefetch) begin
      pointer <= grant_slot_q + 4'd1;
    end
  end

  // READ COUNTS
  // A count takes its new value a cycle after the read, from one shared
  // register, through a clock gate of its own. Its subband stays pending
  // until the data returns, so no read looks at the count in between.
  logic       count_valid;
  logic [3:0] count_slot;
  logic [4:0] count_next;

  always_ff @(posedge clk) begin
    if (clear) begin
      count_valid <= 1'b0;
      count_next  <= 5'd0;
    end else begin
      count_valid <= issue_prefetch;
      count_next  <= rd_count[grant_slot_q] + 5'd1;
    end
    count_slot <= grant_slot_q;
  end

  for (genvar s = 0; s < 16; s++) begin : g_count
    logic count_clk;

    ddc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((count_valid && (count_slot == 4'(s))) || clear),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      rd_count[s] <= count_next;
    end
  end

  // HOST REQUEST
  // The request fields stay unchanged from pred_req until pred_ack, so the
  // write data goes to the bank from the register that sends it.
  logic       host_pending;
  logic       host_write;
  logic [7:0] host_addr;
  logic       issue_host;

  assign issue_host = !prefetch_turn && host_pending;

  always_ff @(posedge clk) begin
    if (clear) begin
      host_pending <= 1'b0;
    end else if (pred_req) begin
      host_pending <= 1'b1;
    end else if (issue_host) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_req) begin
      host_write <= pred_write;
      host_addr  <= pred_addr;
    end
  end

  // BANK
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic         bank_zero;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce   <= 1'b0;
      bank_we   <= 1'b0;
      bank_addr <= 8'd0;
    end else if (sweep_active) begin
      bank_ce   <= 1'b1;
      bank_we   <= 1'b1;
      bank_addr <= sweep_addr;
    end else if (issue_prefetch) begin
      bank_ce   <= 1'b1;
      bank_we   <= 1'b0;
      bank_addr <= {grant_slot_q, rd_count[grant_slot_q][3:0]};
    end else if (issue_host) begin
      bank_ce   <= 1'b1;
      bank_we   <= host_write;
      bank_addr <= host_addr;
    end else begin
      bank_ce   <= 1'b0;
      bank_we   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bank_zero <= sweep_active;
  end

  assign bank_wdata = bank_zero ? '0 : pred_wdata;

  ddc_predict_ram u_predict_ram (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // RETURN
  // access_1 marks the bank cycle, access_2 the cycle of the read data.
  // The read data goes without a register to the next segment registers
  // and to the host registers, which take it in the cycle of pred_ack;
  // neither has logic in front of its flops but a selection.
  logic       prefetch_1;
  logic       prefetch_2;
  logic       host_1;
  logic       host_2;
  logic [3:0] slot_1;
  logic [3:0] slot_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_1 <= 1'b0;
      prefetch_2 <= 1'b0;
      host_1     <= 1'b0;
      host_2     <= 1'b0;
    end else begin
      prefetch_1 <= issue_prefetch;
      prefetch_2 <= prefetch_1;
      host_1     <= issue_host;
      host_2     <= host_1;
    end
    slot_1 <= grant_slot_q;
    slot_2 <= slot_1;
  end

  assign pred_ack = host_2;
  assign pred_rdata = bank_rdata;

  // NEXT SEGMENT REGISTERS
  logic [15:0]       entry_clk;
  logic [15:0][127:0] entry;

  for (genvar s = 0; s < 16; s++) begin : g_entry
    ddc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((prefetch_2 && (slot_2 == 4'(s))) || clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[s])
    );

    logic [127:0] value;

    always_ff @(posedge entry_clk[s]) begin
      value <= bank_rdata;
    end

    assign entry[s] = value;

    always_ff @(posedge clk) begin
      if (rst) begin
        next_loaded[s] <= 1'b0;
        pending[s]     <= 1'b0;
      end else begin
        if (prefetch_2 && (slot_2 == 4'(s))) begin
          next_loaded[s] <= 1'b1;
          pending[s]     <= 1'b0;
        end else if (consume_valid && (consume_slot == 4'(s))) begin
          next_loaded[s] <= 1'b0;
        end
        if (issue_prefetch && (grant_slot_q == 4'(s))) begin
          pending[s] <= 1'b1;
        end
      end
    end
  end

  // LOOKUP
  // The start is looked up a cycle ahead of the terms, which the NCO takes
  // a cycle after the decision. An entry that is loaded never changes
  // before it is applied, so both lookups see the same one. The terms are
  // held inverted, so the NCO takes the flops' inverted outputs as they are.
  logic [47:0] segment_frequency_n;
  logic [31:0] segment_rate_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_loaded <= 1'b0;
    end else begin
      segment_loaded <= next_loaded[lookup_slot];
    end
    segment_start       <= entry[lookup_slot][47:0];
    segment_frequency_n <= ~entry[terms_slot][95:48];
    segment_rate_n      <= ~entry[terms_slot][127:96];
  end

  assign segment_frequency = ~segment_frequency_n;
  assign segment_rate = ~segment_rate_n;

endmodule
