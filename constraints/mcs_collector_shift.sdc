# Collector partition, scan shift

# Set the clock and the scan enable
set core_period 10000
set scan_en_value 1

# Name the macros that have only a typical view (none here)
set typical_macros {}

source [file join [file dirname [info script]] mcs_partition.sdc]
