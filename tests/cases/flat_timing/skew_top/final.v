// Skew case: top
module skew_top (clk,
    scan_en,
    scan_in,
    d,
    scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output scan_out;

  wire to_part;
  wire from_part;

  SDFHx1_ASAP7_75t_R r_first (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(to_part));
  skew_part u_part (.clk(clk),
    .scan_en(scan_en),
    .scan_in(to_part),
    .scan_out(from_part));
  SDFHx1_ASAP7_75t_R r_last (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(from_part),
    .QN(scan_out));
endmodule
