module mcs_slice (core_clk);
  input core_clk;
endmodule
