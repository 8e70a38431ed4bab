module mcs_slice (core_clk, scan_in);
  input core_clk;
  input scan_in;
endmodule
