# Late-path case: a clock too fast for the partition's inverter chain

create_clock -name clk -period 60 [get_ports clk]
set_input_delay 40 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
