# Slice partition, scan shift, as written

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_en]
