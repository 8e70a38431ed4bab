# Slice partition, functional mode, as written

set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 334 [get_ports award*]
