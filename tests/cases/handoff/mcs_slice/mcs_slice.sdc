current_design mcs_slice
create_clock -name core_clk -period 1111 [get_ports {core_clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {scan_in}]
