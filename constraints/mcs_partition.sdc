# Partition constraints

# Define the clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]

# Close hold with 6 ps over the 8 ps uncertainty, because flat timing across
# the hierarchy reads hold inside a partition a few ps worse than alone
set_clock_uncertainty -hold 14 [get_clocks core_clk]

# Modes hold scan_en, and the flow leaves it free so that it repairs both kinds of path
if {[info exists scan_en_value]} {
  # Hold scan_en at the mode's value: 0 in func, so that the flops' functional
  # inputs are timed at speed, and 1 in shift, so that the chains are timed.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

source [file join [file dirname [info script]] mcs_boundary.sdc]

# Derate the SRAM macros, which have only a typical view, by 10%
foreach macro $typical_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Budget the ports
# Every partition port is registered at the top. An input comes from a top
# flop at the pin, whose clock to output and channel wire fit in 30% of the
# period, so the partition keeps 70% for the logic behind its inputs (the
# collector's request to award and return paths). An output leaves a partition
# flop and the top captures it next to the pin, so the top takes 60% and the
# partition keeps 40% for its clock to output and buffering. Inputs change no
# sooner than the top's fastest clock to output at FF (25 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_share [expr {ceil(0.3 * $core_period)}]
set output_share [expr {ceil(0.6 * $core_period)}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_share $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs
set_output_delay {*}$outside -max $output_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
