module pair(a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_first (.Y(n), .A(a));
  INVx1_ASAP7_75t_L u_second (.Y(y), .A(n));
endmodule

module top(a, y);
  input a;
  output [2:0] y;
  pair u_pair0 (.a(a), .y(y[0]));
  pair u_pair1 (.a(a), .y(y[1]));
  BUFx2_ASAP7_75t_L u_buffer (.Y(y[2]), .A(a));
endmodule
