// Four-entry FIFO between two asynchronous clocks, with Gray-coded pointers.
module ddc_async_fifo #(
  parameter int WIDTH = 32
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_clear,  // holds this side empty
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_used,   // 4 and above mean full
  // READ SIDE
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             scan_en
);

  logic [WIDTH-1:0] entries [4];
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_next;
  logic [2:0] write_gray_seen;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_next;
  logic [2:0] read_gray_seen;
  logic [2:0] read_binary_seen;

  // WRITE POINTER
  assign write_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_valid) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // ENTRIES
  // Each entry has its own clock gate and changes only when written. The
  // entries hold no reset state, so the clear stays out of the gate enable,
  // and an entry that the other side may still be reading is never touched.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ddc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_valid && !write_clear && write_binary[1:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[i] = value;
  end

  ddc_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Right after a clear the seen pointer may be stale and read as full
  assign read_binary_seen[2] = read_gray_seen[2];
  assign read_binary_seen[1] = read_gray_seen[2] ^ read_gray_seen[1];
  assign read_binary_seen[0] = read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0];
  assign write_used = write_binary - read_binary_seen;

  // READ POINTER
  assign read_next = read_binary + 3'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_ready && read_valid) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  ddc_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign read_valid = write_gray_seen != read_gray;

  // The entry is stable for two read clocks before its pointer arrives
  assign read_data = entries[read_binary[1:0]];

endmodule
