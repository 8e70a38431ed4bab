// Late-path case: partition
module late_part (clk,
    d,
    q);
  input clk;
  input d;
  output q;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_R u_inv1 (.A(d),
    .Y(n1));
  INVx1_ASAP7_75t_R u_inv2 (.A(n1),
    .Y(n2));
  INVx1_ASAP7_75t_R u_inv3 (.A(n2),
    .Y(n3));
  INVx1_ASAP7_75t_R u_inv4 (.A(n3),
    .Y(n4));
  DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk),
    .D(n4),
    .QN(q));
endmodule
