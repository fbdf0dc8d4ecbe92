# Slice constraints, MBIST mode

set clock_period 833
set scan_enable_value 0
set test_mode_value 0

source [file join [file dirname [info script]] msc_slice_common.sdc]
