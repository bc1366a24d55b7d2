# acct_partition, functional mode

# test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acct_partition.flow.sdc]
