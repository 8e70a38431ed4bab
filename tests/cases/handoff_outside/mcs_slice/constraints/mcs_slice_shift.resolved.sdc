# Slice partition, scan shift, resolved

current_design mcs_slice
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_case_analysis 1 [get_ports {scan_en}]
set_input_delay 3000.0000 -clock [get_clocks {core_clk}] -max [get_ports {scan_in}]
