# Top, functional mode

# Set the clocks and the scan enable
set core_period 1111
set ring_period 10000
set scan_en_value 0

# Set the interface budgets
set enqueue_budget 450
set grant_budget 600
set copy_budget 500
set credit_return_budget 560
set ring_budget 4000

source [file join [file dirname [info script]] mcs_top.sdc]
