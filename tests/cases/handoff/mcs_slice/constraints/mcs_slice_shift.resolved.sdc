# Slice partition, scan shift, resolved in name only

current_design mcs_slice
source [file join [file dirname [info script]] source/mcs_boundary.sdc]
set_input_delay 25 {*}[at_mean_arrival core_clk] [get_ports {scan_in}]
set_input_delay [expr {ceil(0.3 * 10000)}] -clock [get_clocks {core_clk}] -max [get_ports {scan_in}]
set_output_delay $output_share -clock [get_clocks {core_clk}] -max [all_outputs]
set_output_delay -clock [get_clocks {core_clk}] -min [all_outputs]
