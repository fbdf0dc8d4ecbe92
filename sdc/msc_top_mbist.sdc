# Top constraints, MBIST mode

set core_period 833
set scan_enable_value 0
set test_mode_value 0

source [file join [file dirname [info script]] msc_top_common.sdc]
