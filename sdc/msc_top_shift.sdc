# Top constraints, scan shift mode

set core_period 10000
set scan_enable_value 1
set test_mode_value 1

source [file join [file dirname [info script]] msc_top_common.sdc]
