module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire m1;
  wire m2;
  wire q;
  AO21x1_ASAP7_75t_R u1 (.A1(a), .A2(b), .B(c), .Y(m1));
  DFFHQNx1_ASAP7_75t_R \state[0]  (.CLK(clk), .D(m1), .QN(q));
  INVx1_ASAP7_75t_R u2 (.A(q), .Y(y));
endmodule
