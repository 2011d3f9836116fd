// One filter history bank with its two-entry write buffer and read forwarding.
module ddc_engine_bank (
  input  logic        clk,             // memory clock
  input  logic        gated_clk,       // engine flops
  input  logic        rst,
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
  logic        drain;
  logic        direct;
  logic [7:0]  drain_addr;
  logic [47:0] drain_data;
  logic        push;
  logic [1:0]  fill_next;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic        forward_late;
  logic        forward_early;

  // WRITE BUFFER
  // The bank takes a buffered or arriving word in every cycle in which the
  // issued job does not read it; a word that arrives during a read waits.
  assign drain      = !sweep_active && !read_enable && (fill != 2'd0 || arrival_valid);
  assign direct     = fill == 2'd0;
  assign drain_addr = direct ? arrival_addr : entry_addr[0];
  assign drain_data = direct ? arrival_data : entry_data[0];
  assign push       = arrival_valid && !(drain && direct);
  assign fill_next  = fill + 2'(push) - 2'(drain && !direct);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill <= 2'd0;
    end else begin
      fill <= fill_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain && !direct) begin
      entry_addr[0] <= entry_addr[1];
      entry_data[0] <= entry_data[1];
    end
    if (push) begin
      if (fill_next == 2'd1) begin
        entry_addr[0] <= arrival_addr;
        entry_data[0] <= arrival_data;
      end else begin
        entry_addr[1] <= arrival_addr;
        entry_data[1] <= arrival_data;
      end
    end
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
  // A word still in the buffer is newer than the bank, and the later entry
  // is the newer of two with the same address. Entries do not move in the
  // read cycle and a hit entry does not move in the next one either, so the
  // data is taken from the entry itself one cycle later.
  always_ff @(posedge gated_clk) begin
    forward_late <= fill == 2'd2 && entry_addr[1] == read_addr;
    forward_early <= fill != 2'd0 && entry_addr[0] == read_addr && !(fill == 2'd2 && entry_addr[1] == read_addr);
  end

  always_ff @(posedge gated_clk) begin
    if (forward_late) begin
      read_data <= entry_data[1];
    end else if (forward_early) begin
      read_data <= entry_data[0];
    end else begin
      read_data <= memory_rdata[47:0];
    end
  end

endmodule
