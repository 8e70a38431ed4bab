// Unknown-role case: synthesized netlist
module tiny (clk,
    in,
    out);
  input clk;
  input in;
  output out;

  wire n1;

  DFFHQNx1_ASAP7_75t_R \state_reg$_DFF_P_  (.CLK(clk),
    .D(in),
    .QN(n1));
  INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(out));
endmodule
