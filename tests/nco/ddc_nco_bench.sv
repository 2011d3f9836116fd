`timescale 1ns / 1ps

module ddc_nco_bench;

  localparam int EPISODES = 200;
  localparam int MAX_MISMATCHES = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        sweep_active = 1'b0;
  logic        advance = 1'b0;
  logic        apply = 1'b0;
  logic [47:0] segment_frequency = '0;
  logic [31:0] segment_rate = '0;
  logic [47:0] phase;
  logic        hold_done;

  always #5 clk = ~clk;

  ddc_nco dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .advance           (advance),
    .apply             (apply),
    .segment_frequency (segment_frequency),
    .segment_rate      (segment_rate),
    .phase             (phase),
    .hold_done         (hold_done)
  );

  // MODEL
  logic [47:0] model_phase [16];
  logic [63:0] model_frequency [16];
  logic [31:0] model_rate [16];
  logic [1:0]  model_hold [16];
  int          slot;
  int          cycles = 0;
  int          slots_done = 0;
  int          applies = 0;
  int          mismatches = 0;
  logic        finished = 1'b0;

  task automatic clear_model();
    for (int s = 0; s < 16; s++) begin
      model_phase[s] = '0;
      model_frequency[s] = '0;
      model_rate[s] = '0;
      model_hold[s] = '0;
    end
    slot = 0;
  endtask

  task automatic update_model(input logic use_segment, input logic [47:0] frequency, input logic [31:0] rate);
    logic [63:0] frequency_used;
    logic [31:0] rate_used;

    if (use_segment) begin
      frequency_used = {frequency, 16'd0};
      rate_used = rate;
      model_hold[slot] = 2'd2;
    end else begin
      frequency_used = model_frequency[slot];
      rate_used = model_rate[slot];
      if (model_hold[slot] != 2'd0)
        model_hold[slot] = model_hold[slot] - 2'd1;
    end
    model_phase[slot] = model_phase[slot] + frequency_used[63:16];
    model_frequency[slot] = frequency_used + {{32{rate_used[31]}}, rate_used};
    model_rate[slot] = rate_used;
    slot = (slot + 1) % 16;
  endtask

  // CHECK
  task automatic report(input string name, input logic [47:0] expected, input logic [47:0] actual);
    mismatches++;
    $display("MISMATCH cycle %0d slot %0d %s: expected %h, got %h", cycles, slot, name, expected, actual);
    if (mismatches == MAX_MISMATCHES)
      finish_bench();
  endtask

  task automatic check_outputs();
    logic expected_done;

    // The lane decides a segment a stage ahead of the head, so while a slot
    // advances hold_done tells of the next slot's subband.
    expected_done = advance ? (model_hold[(slot + 1) % 16] == 2'd0) : (model_hold[slot] == 2'd0);
    if (phase !== model_phase[slot])
      report("phase", model_phase[slot], phase);
    if (hold_done !== expected_done)
      report("hold_done", 48'(expected_done), 48'(hold_done));
  endtask

  // ONE CYCLE
  // Inputs change on the falling edge, so the clock gates' latches see a
  // steady enable, and the outputs are compared just before the rising edge.
  task automatic cycle(input logic reset_on, input logic sweep_on, input logic slot_on, input logic segment_on);
    logic [47:0] frequency;
    logic [31:0] rate;

    frequency = {$urandom(), $urandom()};
    rate = $urandom();
    if (frequency == '0)
      frequency = 48'd1;
    if (rate == '0)
      rate = 32'hFFFF_FFFF;

    @(negedge clk);
    rst = reset_on;
    sweep_active = sweep_on;
    advance = slot_on;
    apply = segment_on;
    segment_frequency = frequency;
    segment_rate = rate;
    #4;

    cycles++;
    if (reset_on || sweep_on) begin
      clear_model();
    end else begin
      check_outputs();
      if (slot_on) begin
        slots_done++;
        applies += segment_on;
        update_model(segment_on, frequency, rate);
      end
    end
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d cycles, %0d slots, %0d segments applied, %0d mismatches", cycles, slots_done, applies, mismatches);
    if (slots_done == 0 || applies == 0)
      $display("no slot or no segment was driven");
    if (mismatches == 0 && slots_done > 0 && applies > 0) begin
      $display("NCO BENCH PASS");
    end else begin
      $error("the outputs differ from the model or the run is empty");
      $display("NCO BENCH FAIL");
    end
    $finish;
  endtask

  // STIMULUS
  // Each episode begins with a clear of 16 to 40 cycles, the reset first and
  // then the sweep, and ends mid-traffic at a random slot.
  initial begin
    int clear_length;
    int reset_length;
    int slot_count;
    int pause_percent;
    logic segment_on;

    for (int episode = 0; episode < EPISODES; episode++) begin
      clear_length = $urandom_range(40, 16);
      reset_length = $urandom_range(clear_length, 0);
      for (int c = 0; c < clear_length; c++)
        cycle(c < reset_length, c >= reset_length, 1'b0, 1'b0);

      slot_count = $urandom_range(600, 1);
      case ($urandom_range(2, 0))
        0: pause_percent = 0;
        1: pause_percent = 20;
        default: pause_percent = 60;
      endcase
      for (int s = 0; s < slot_count; s++) begin
        if ($urandom_range(99, 0) < pause_percent) begin
          repeat ($urandom_range(5, 1))
            cycle(1'b0, 1'b0, 1'b0, 1'b0);
        end
        segment_on = (model_hold[slot] == 2'd0) && ($urandom_range(3, 0) == 0);
        cycle(1'b0, 1'b0, 1'b1, segment_on);
      end
    end
    finish_bench();
  end

endmodule
