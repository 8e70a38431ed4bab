# Collector partition, functional mode

# Set the clock and the scan enable
set core_period 1111
set scan_en_value 0

# Name the macros that have only a typical view (none here)
set typical_macros {}

source [file join [file dirname [info script]] mcs_partition.sdc]
