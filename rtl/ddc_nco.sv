// NCO state and segment hold counts of the 16 subbands of a lane in a register ring that advances one subband per slot.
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

  // RING
  // The head holds the subband of the current slot. The ring advances once
  // per slot, and a rotation has exactly 16 slots, so every subband is back
  // at the head for its next slot with its update done.
  // The kit's flops have only an inverted output, so every other entry is
  // stored inverted and a shift needs no inverter. Entry 15 holds the state
  // as it is, the head (entry 0) holds it inverted.
  logic [15:0][47:0] ring_phase;
  logic [15:0][63:0] ring_frequency;
  logic [15:0][31:0] ring_rate;
  logic [15:0][1:0]  ring_hold;
  logic [47:0]       head_phase;
  logic [63:0]       head_frequency;
  logic [31:0]       head_rate;
  logic [1:0]        head_hold;

  assign head_phase = ~ring_phase[0];
  assign head_frequency = ~ring_frequency[0];
  assign head_rate = ~ring_rate[0];
  assign head_hold = ~ring_hold[0];
  assign phase = head_phase;

  // HOLD COUNT
  // The segment decision is made a stage ahead of the head. Its subband is
  // in entry 1 while the head's slot advances, else already at the head.
  logic [1:0] hold_next;

  assign hold_done = advance ? (ring_hold[1] == 2'd0) : (head_hold == 2'd0);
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

  // Reset and the sweep shift zeros in for far more than 16 cycles, which
  // clears every entry (in its own polarity) without a reset term on each
  // flop.
  logic clear;
  logic ring_clk;

  assign clear = rst || sweep_active;

  ddc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (advance || clear),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int e = 0; e < 15; e++) begin
      ring_phase[e]     <= ~ring_phase[e + 1];
      ring_frequency[e] <= ~ring_frequency[e + 1];
      ring_rate[e]      <= ~ring_rate[e + 1];
      ring_hold[e]      <= ~ring_hold[e + 1];
    end
    if (clear) begin
      ring_phase[15]     <= '0;
      ring_frequency[15] <= '0;
      ring_rate[15]      <= '0;
      ring_hold[15]      <= '0;
    end else begin
      ring_phase[15]     <= phase_next;
      ring_frequency[15] <= frequency_next;
      ring_rate[15]      <= rate_used;
      ring_hold[15]      <= hold_next;
    end
  end

endmodule
