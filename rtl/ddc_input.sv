// Sample input capture, two-entry buffer, sample index, marker and rotation slots.
module ddc_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_done,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_pps,
  input  logic        index_set_valid,
  input  logic [47:0] index_set_value,
  output logic        slot_valid,
  output logic [3:0]  slot,
  output logic [47:0] slot_index,
  output logic [15:0] slot_i,
  output logic [15:0] slot_q,
  output logic [47:0] next_index,
  output logic [47:0] pps_index,
  output logic [15:0] pps_count,
  output logic [15:0] overflow_count
);

  // PORT REGISTERS
  // No reset here: the flops sit right at the pins, and a sample is only
  // taken once reset and the sweep are over.
  logic        port_valid;
  logic [15:0] port_i;
  logic [15:0] port_q;
  logic        port_pps;

  always_ff @(posedge clk) begin
    port_valid <= smp_valid;
    port_i     <= smp_i;
    port_q     <= smp_q;
    port_pps   <= smp_pps;
  end

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ACCEPT
  logic accept;
  logic pop;
  logic push;
  logic [1:0] fill;

  assign accept = port_valid && !rst_q && sweep_done;
  assign pop = (fill != 2'd0) && (!slot_valid || (slot == 4'd15));
  assign push = accept && ((fill != 2'd2) || pop);

  // SAMPLE INDEX AND MARKER
  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_index <= '0;
    end else if (index_set_valid) begin
      next_index <= index_set_value;
    end else if (accept) begin
      next_index <= next_index + 48'd1;
    end
  end

  // The marker and overflow registers are held inverted, so the flops'
  // inverted outputs drive the status ports as they are.
  logic [47:0] pps_index_n;
  logic [15:0] pps_count_n;
  logic [15:0] overflow_count_n;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pps_index_n <= '1;
      pps_count_n <= '1;
    end else if (accept && port_pps) begin
      pps_index_n <= ~next_index;
      pps_count_n <= ~(pps_count + 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      overflow_count_n <= '1;
    end else if (accept && !push && (overflow_count != 16'hFFFF)) begin
      overflow_count_n <= ~(overflow_count + 16'd1);
    end
  end

  assign pps_index = ~pps_index_n;
  assign pps_count = ~pps_count_n;
  assign overflow_count = ~overflow_count_n;

  // BUFFER
  logic write_pointer;
  logic read_pointer;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill          <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fill <= fill + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // The entries and the slot data are held inverted, so each loads from
  // the inverted outputs before it and the slot ports need no inverters.
  logic [1:0]  entry_clk;
  logic [79:0] entry [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    ddc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == e[0])) || rst_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [79:0] value_n;

    always_ff @(posedge entry_clk[e]) begin
      value_n <= ~{next_index, port_q, port_i};
    end

    assign entry[e] = ~value_n;
  end

  // ROTATION
  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_valid <= 1'b0;
      slot       <= 4'd0;
    end else if (pop) begin
      slot_valid <= 1'b1;
      slot       <= 4'd0;
    end else if (slot_valid) begin
      slot_valid <= (slot != 4'd15);
      slot       <= slot + 4'd1;
    end
  end

  logic slot_data_clk;

  ddc_clock_gate u_slot_data_gate (
    .clk         (clk),
    .enable      (pop || rst_q),
    .test_enable (scan_en),
    .gated_clk   (slot_data_clk)
  );

  logic [79:0] slot_data_n;

  always_ff @(posedge slot_data_clk) begin
    slot_data_n <= ~entry[read_pointer];
  end

  assign {slot_index, slot_q, slot_i} = ~slot_data_n;

endmodule
