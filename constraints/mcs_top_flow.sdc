# Top, for the flow

# Time at the functional clocks and leave scan_en free, so that repair
# also sees the scan paths, whose hold matters in shift
set core_period 1111
set ring_period 10000

# Set the interface budgets
set enqueue_budget 450
set grant_budget 600
set copy_budget 500
set credit_return_budget 560
set ring_budget 4000

source [file join [file dirname [info script]] mcs_top.sdc]
