// Port-level stand-in whose control outputs are registers with synchronous reset.
module manatee_ddc (
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic         smp_valid,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,
  input  logic         smp_pps,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [127:0] data;

  always_ff @(posedge sample_clk) begin
    data <= {data[126:0], smp_valid};
    if (!sample_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= smp_valid;
      m_axis_tlast <= smp_pps;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= ~(hsel & htrans[1]);
      hresp <= 1'b0;
    end
  end

  assign m_axis_tdata = data;
  assign hrdata = data[31:0];
  assign scan_out = 16'd0;

endmodule
