// One filter history bank with its two-entry write buffer and read forwarding.
module ddc_engine_bank (
  input  logic        clk,             // memory clock
  input  logic        gated_clk,       // engine flops
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic        arrival_valid,
  input  logic [7:0]  arrival_addr,
  input  logic [47:0] arrival_data,
  output logic [47:0] read_data,       // registered, two cycles after the read
  output logic [1:0]  fill
);

  logic [7:0]  entry_addr [2];
  logic [47:0] entry_data [2];
  logic        head;             // slot of the older entry
  logic        drain;
  logic        direct;
  logic [7:0]  drain_addr;
  logic [47:0] drain_data;
  logic        push;
  logic        push_slot;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic        forward;
  logic        forward_slot;

  // WRITE BUFFER
  // The bank takes a buffered or arriving word in every cycle in which the
  // issued job does not read it; a word that arrives during a read waits.
  assign drain      = !sweep_active && !read_enable && (fill != 2'd0 || arrival_valid);
  assign direct     = fill == 2'd0;
  assign drain_addr = direct ? arrival_addr : entry_addr[head];
  assign drain_data = direct ? arrival_data : entry_data[head];
  assign push       = arrival_valid && !(drain && direct);
  assign push_slot  = head ^ fill[0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill <= 2'd0;
      head <= 1'b0;
    end else begin
      fill <= fill + 2'(push) - 2'(drain && !direct);
      if (drain && !direct) begin
        head <= !head;
      end
    end
  end

  // Each entry has its own clock gate and loads only an arriving word.
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic entry_clk;

    ddc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && push_slot == 1'(slot)) || rst || sweep_active),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  stored_addr;
    logic [47:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_addr <= arrival_addr;
      stored_data <= arrival_data;
    end

    assign entry_addr[slot] = stored_addr;
    assign entry_data[slot] = stored_data;
  end

  // MEMORY PORT
  assign memory_enable = sweep_active || read_enable || drain;
  assign memory_write  = sweep_active || drain;
  assign memory_addr   = sweep_active ? sweep_addr : (read_enable ? read_addr : drain_addr);
  assign memory_wdata  = sweep_active ? 64'd0 : {16'd0, drain_data};

  ddc_history_ram u_history_ram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // FORWARDING
  // A word still in the buffer is newer than the bank, and with two entries
  // the one after the head is the newer. Neither moves before the data is
  // taken one cycle after the read: the read cycle has no drain, and a push
  // in it goes to a free slot.
  always_ff @(posedge gated_clk) begin
    if (fill == 2'd2 && entry_addr[!head] == read_addr) begin
      forward      <= 1'b1;
      forward_slot <= !head;
    end else begin
      forward      <= fill != 2'd0 && entry_addr[head] == read_addr;
      forward_slot <= head;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_data <= forward ? entry_data[forward_slot] : memory_rdata[47:0];
  end

endmodule
