// AXI4-Stream register slice at the block edge, with a two-entry skid buffer behind the port flops.
module ddc_stream_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_rst_n,        // sample reset synchronizer output
  input  logic         scan_en,
  input  logic         sweep_active,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // SKID BUFFER
  // The raw tready reaches only the port flops' load enable and one capture
  // flop. The buffer learns one cycle late whether its head was loaded, from
  // the captured tready, and steps past that entry before offering the next.
  logic [1:0][128:0] entries;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic              tready_captured;
  logic              tvalid_before;
  logic              offer_before;
  logic              taken_before;
  logic              head_pointer;
  logic [1:0]        held;
  logic              offer_valid;
  logic [128:0]      offer;
  logic              push;
  logic [1:0]        count_next;

  assign taken_before = offer_before & (tready_captured | ~tvalid_before);
  assign head_pointer = read_pointer ^ taken_before;
  assign held = count - {1'b0, taken_before};
  assign offer_valid = (held != 2'd0);
  assign offer = entries[head_pointer];
  assign push = in_valid & in_ready;
  assign count_next = held + {1'b0, push};

  always_ff @(posedge clk) begin
    tready_captured <= m_axis_tready;
    if (rst_local) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      tvalid_before <= 1'b0;
      offer_before <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      read_pointer <= head_pointer;
      count <= count_next;
      tvalid_before <= m_axis_tvalid;
      offer_before <= offer_valid;
      in_ready <= (count_next != 2'd2);
    end
  end

  // One clock gate per entry instead of a hold multiplexer on every bit
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 1'(entry)) || rst_local || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= {in_last, in_data};
    end
  end

  // PORT FLOPS
  // The valid flop also clears on stream_rst_n, which falls with
  // sample_rst_n and not in step with clk. A fall just before an edge can
  // leave tvalid high, or metastable, for one more cycle. The skid buffer
  // state that it feeds meanwhile is cleared by rst_local before the reset ends.
  logic load;
  logic clear;

  assign load = m_axis_tready | ~m_axis_tvalid;
  assign clear = rst_local | ~stream_rst_n;

  always_ff @(posedge clk) begin
    if (clear) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= offer_valid;
      m_axis_tlast <= offer_valid && offer[128];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= offer[127:0];
    end
  end

endmodule
