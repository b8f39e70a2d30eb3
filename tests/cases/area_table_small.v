module bira_tile (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire qn;
  NAND2xp5_ASAP7_75t_L g1 (
    .A(a),
    .B(qn),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \q_reg$_DFFE_PP_  (
    .CLK(clk),
    .D(n1),
    .QN(qn)
  );
  INVx1_ASAP7_75t_L g2 (
    .A(qn),
    .Y(q)
  );
endmodule
