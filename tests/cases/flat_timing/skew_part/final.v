// Skew case: partition, its toggling scan flop behind six clock buffers
module skew_part (clk,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;

  wire clk1;
  wire clk2;
  wire clk3;
  wire clk4;
  wire clk5;
  wire clk6;

  BUFx2_ASAP7_75t_R u_clkbuf1 (.A(clk),
    .Y(clk1));
  BUFx2_ASAP7_75t_R u_clkbuf2 (.A(clk1),
    .Y(clk2));
  BUFx2_ASAP7_75t_R u_clkbuf3 (.A(clk2),
    .Y(clk3));
  BUFx2_ASAP7_75t_R u_clkbuf4 (.A(clk3),
    .Y(clk4));
  BUFx2_ASAP7_75t_R u_clkbuf5 (.A(clk4),
    .Y(clk5));
  BUFx2_ASAP7_75t_R u_clkbuf6 (.A(clk5),
    .Y(clk6));
  SDFHx1_ASAP7_75t_R r_chain (.CLK(clk6),
    .D(scan_out),
    .SE(scan_en),
    .SI(scan_in),
    .QN(scan_out));
endmodule
