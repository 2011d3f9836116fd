module chain_sample(clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_SL u_nand (.Y(n1), .A(d[0]), .B(d[1]));
  INVx1_ASAP7_75t_SL u_inverter (.Y(n2), .A(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.QN(q), .CLK(clk), .D(n2));
  fakeram_256x64 u_ram (.clk(clk), .rd_out(), .addr_in({d, 6'b0}));
endmodule
