// NCO state and segment hold counts of the 16 subbands of a lane in four register rings that take turns by slot.
module ddc_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic        advance,
  input  logic        apply,
  input  logic [47:0] segment_frequency,
  input  logic [31:0] segment_rate,
  output logic [47:0] phase,
  output logic        hold_done
);

  // RINGS
  // Ring j holds the subbands of slots j, j + 4, j + 8 and j + 12 and
  // advances only at the end of one of its own slots, so each subband is
  // back at the head of its ring for its next slot with its update done.
  // The kit's flops have only an inverted output, so every other entry is
  // stored inverted and a shift needs no inverter. Entry 3 holds the state
  // as it is, the head (entry 0) holds it inverted.
  logic [3:0][47:0] stored_phase;       // entry 0 of each ring
  logic [3:0][63:0] stored_frequency;
  logic [3:0][31:0] stored_rate;
  logic [3:0][1:0]  stored_hold;
  logic [3:0]       current;            // one-hot ring of the current slot
  logic [3:0]       following;          // one-hot ring of the next slot

  assign following = {current[2:0], current[3]};

  // HEAD SELECT
  // Every 16 bits of the heads have their own copy of the current ring, so
  // the select reaches theta and the update through one gate level and no
  // buffer tree.
  logic [8:0][3:0] select;    // copies of current: phase 0 to 2, frequency 3 to 6, rate 7 and 8
  logic [47:0]     head_phase;
  logic [63:0]     head_frequency;
  logic [31:0]     head_rate;
  logic [1:0]      head_hold;
  logic [1:0]      following_hold;

  always_comb begin
    head_phase = '0;
    head_frequency = '0;
    head_rate = '0;
    head_hold = '0;
    following_hold = '0;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 3; s++) begin
        head_phase[16 * s +: 16] = head_phase[16 * s +: 16]
                                 | ({16{select[s][j]}} & ~stored_phase[j][16 * s +: 16]);
      end
      for (int s = 0; s < 4; s++) begin
        head_frequency[16 * s +: 16] = head_frequency[16 * s +: 16]
                                     | ({16{select[3 + s][j]}} & ~stored_frequency[j][16 * s +: 16]);
      end
      for (int s = 0; s < 2; s++) begin
        head_rate[16 * s +: 16] = head_rate[16 * s +: 16]
                                | ({16{select[7 + s][j]}} & ~stored_rate[j][16 * s +: 16]);
      end
      head_hold = head_hold | ({2{current[j]}} & ~stored_hold[j]);
      following_hold = following_hold | ({2{following[j]}} & ~stored_hold[j]);
    end
  end

  assign phase = head_phase;

  // HOLD COUNT
  // The segment decision is made a stage ahead of the head. Its subband is
  // at the head of the next ring while the head's slot advances, else
  // already at the head.
  logic [1:0] hold_next;

  assign hold_done = advance ? (following_hold == 2'd0) : (head_hold == 2'd0);
  assign hold_next = apply ? 2'd2 : head_hold - {1'b0, head_hold != 2'd0};

  // UPDATE
  logic [63:0] frequency_used;
  logic [31:0] rate_used;
  logic [47:0] phase_next;
  logic [63:0] frequency_next;

  assign frequency_used = apply ? {segment_frequency, 16'd0} : head_frequency;
  assign rate_used = apply ? segment_rate : head_rate;
  assign phase_next = head_phase + frequency_used[63:16];
  assign frequency_next = frequency_used + {{32{rate_used[31]}}, rate_used};

  // CURRENT RING
  logic clear;

  assign clear = rst || sweep_active;

  always_ff @(posedge clk) begin
    if (clear) begin
      current <= 4'b0001;
      select  <= {9{4'b0001}};
    end else if (advance) begin
      current <= following;
      for (int s = 0; s < 9; s++) begin
        select[s] <= {select[s][2:0], select[s][3]};
      end
    end
  end

  // RING SHIFT
  // Reset and the sweep open every ring and shift zeros in for far more
  // than 4 cycles, which clears every entry (in its own polarity) without a
  // reset term on each flop.
  for (genvar j = 0; j < 4; j++) begin : g_ring
    logic             ring_clk;
    logic [3:0][47:0] ring_phase;
    logic [3:0][63:0] ring_frequency;
    logic [3:0][31:0] ring_rate;
    logic [3:0][1:0]  ring_hold;

    ddc_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      ((advance && current[j]) || clear),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int e = 0; e < 3; e++) begin
        ring_phase[e]     <= ~ring_phase[e + 1];
        ring_frequency[e] <= ~ring_frequency[e + 1];
        ring_rate[e]      <= ~ring_rate[e + 1];
        ring_hold[e]      <= ~ring_hold[e + 1];
      end
      if (clear) begin
        ring_phase[3]     <= '0;
        ring_frequency[3] <= '0;
        ring_rate[3]      <= '0;
        ring_hold[3]      <= '0;
      end else begin
        ring_phase[3]     <= phase_next;
        ring_frequency[3] <= frequency_next;
        ring_rate[3]      <= rate_used;
        ring_hold[3]      <= hold_next;
      end
    end

    assign stored_phase[j] = ring_phase[0];
    assign stored_frequency[j] = ring_frequency[0];
    assign stored_rate[j] = ring_rate[0];
    assign stored_hold[j] = ring_hold[0];
  end

endmodule
