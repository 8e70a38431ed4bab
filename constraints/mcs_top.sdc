# Top constraints

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan_en at the mode's value: 0 in func, so that the flops' functional
# inputs are timed at speed, and 1 in shift, so that the chains are timed.
set_case_analysis $scan_en_value [get_ports scan_en]

source [file join [file dirname [info script]] mcs_boundary.sdc]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_test_budget [expr {ceil(0.4 * $core_period)}]
set ring_test_budget [expr {ceil(0.4 * $ring_period)}]

# Enqueue, west edge
set enqueue_inputs [get_ports {enq_valid enq_dest[*] enq_desc[*] enq_queue[*]}]
set_input_delay {*}$core_outside -max $enqueue_budget $enqueue_inputs
set_input_delay {*}$core_outside -min 0 $enqueue_inputs
set_output_delay {*}$core_outside -max $enqueue_budget [get_ports enq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports enq_ready]

# Grants and credit return, north edge
set grant_inputs [get_ports {grant_valid[*] grant_mask[*]}]
set_input_delay {*}$core_outside -max $grant_budget $grant_inputs
set_input_delay {*}$core_outside -min 0 $grant_inputs
set return_outputs [get_ports {credit_return_valid[*] credit_return_data[*]}]
set_output_delay {*}$core_outside -max $credit_return_budget $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# Copy issue, south edge
set_input_delay {*}$core_outside -max $copy_budget [get_ports {copy_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {copy_ready[*]}]
set copy_outputs [get_ports {copy_valid[*] copy_dest[*] copy_desc[*] copy_queue[*]}]
set_output_delay {*}$core_outside -max $copy_budget $copy_outputs
set_output_delay {*}$core_outside -min 0 $copy_outputs

# Register ring, east edge
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Scan, chain 7 on the ring clock and the rest on the core clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between core_clk and ring_clk
# The two clocks are asynchronous. Each crossing is bounded by one functional
# core period instead of being cut, because held data must settle within the
# two core cycles that its synchronized request takes.
set crossing_bound 1111

# Bound the asynchronous reset pins to their synchronizers, without hold checks,
# because the pins have no clock of their own.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.sync_first*}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.sync_first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells {u_ring_reset_sync.sync_first*}]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells {u_ring_reset_sync.sync_first*}]

# Ring to core: the request is synchronized, and write, address and data are held
# in ring flops while it is up, so the core flops that copy them sample a steady
# value. Bound these paths and drop their hold checks, which the handshake covers.
set ring_held [get_cells {u_ring_node.request_reg* u_ring_node.write_reg* u_ring_node.address_reg* u_ring_node.data_reg*}]
set core_takers [get_cells {u_registers.u_request_sync.sync_first* u_registers.held_write* u_registers.held_address* u_registers.held_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_held -to $core_takers
set_false_path -hold -from $ring_held -to $core_takers

# Core to ring: acknowledge and core_ready are synchronized, and the response is
# held in core flops while acknowledge is up, so the same bound applies.
set core_held [get_cells {u_registers.acknowledge* u_registers.core_ready* u_registers.response_data* u_registers.response_bad_address*}]
set ring_takers [get_cells {u_ring_node.u_acknowledge_sync.sync_first* u_ring_node.u_core_ready_sync.sync_first* u_ring_node.data_reg* u_ring_node.status_reg*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to $ring_takers
set_false_path -hold -from $core_held -to $ring_takers
