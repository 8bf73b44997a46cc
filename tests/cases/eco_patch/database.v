module eco_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \state[0]  (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_R g3 (.A(q), .Y(y));
endmodule
