// First-in first-out queue of the filter engine, built from flops.
module ddc_engine_queue #(
  parameter int WIDTH = 82,
  parameter int DEPTH = 8,
  parameter int COUNT_WIDTH = 4
) (
  input  logic                   clk,          // free clock for the entry gates
  input  logic                   gated_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sweep_active,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic                   full,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     accept;
  logic                     take;

  assign head_valid = count != '0;
  assign head_data  = entry[read_pointer];
  assign full       = count == COUNT_WIDTH'(DEPTH);
  assign accept     = push && !full;
  assign take       = pop && head_valid;

  // STORAGE
  // Each entry has its own clock gate and loads only the pushed word.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    ddc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((accept && write_pointer == POINTER_WIDTH'(index)) || rst || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // POINTERS AND COUNT
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(take);
    end
  end

endmodule
