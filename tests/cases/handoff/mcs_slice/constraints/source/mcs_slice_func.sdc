# Slice partition, functional mode, shipped without the file it sources

set core_period 1111
set scan_en_value 0
source [file join [file dirname [info script]] mcs_partition.sdc]
