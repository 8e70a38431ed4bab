# Collector partition, for the flow

# Time at the functional clock and leave scan_en free, so that repair
# also sees the scan paths, whose hold matters in shift
set core_period 1111

# Name the macros that have only a typical view (none here)
set typical_macros {}

source [file join [file dirname [info script]] mcs_partition.sdc]
