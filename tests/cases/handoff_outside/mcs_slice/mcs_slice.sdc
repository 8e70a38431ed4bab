current_design mcs_slice
create_clock -name core_clk -period 1111.0000 [get_ports {core_clk}]
