# Slice partition, functional mode, resolved but for one file it reads

current_design mcs_slice
create_clock -name core_clk -period 1111.0000 [get_ports {core_clk}]
source /somewhere/outside.tcl
set_input_delay 334.0000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_credit.request[24]$_SDFF_PP0_/CLK}] [get_ports {award[0]}]
set_output_delay 667.0000 -clock [get_clocks {core_clk}] -max -add_delay [list [get_ports {copy_valid}]\
    [get_ports {copy_queue[0]}]]
