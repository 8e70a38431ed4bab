# Skew case, functional mode

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 40 -clock clk [get_ports {scan_in d}]
set_output_delay 0 -clock clk [get_ports scan_out]
