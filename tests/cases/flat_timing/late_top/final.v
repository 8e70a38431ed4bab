// Late-path case: top
module late_top (clk,
    in,
    out);
  input clk;
  input in;
  output out;

  wire to_part;
  wire from_part;

  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk),
    .D(in),
    .QN(to_part));
  late_part u_part (.clk(clk),
    .d(to_part),
    .q(from_part));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk),
    .D(from_part),
    .QN(out));
endmodule
