# Top, scan shift

# Set the clocks and the scan enable
set core_period 10000
set ring_period 10000
set scan_en_value 1

# Give every interface 40% of its clock's period
set enqueue_budget 4000
set grant_budget 4000
set copy_budget 4000
set credit_return_budget 4000
set ring_budget 4000

source [file join [file dirname [info script]] mcs_top.sdc]
