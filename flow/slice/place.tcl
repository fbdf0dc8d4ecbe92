# Slice repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/port_buffers.tcl
set stage_dir $build_dir/place
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the globally placed design
read_db $build_dir/gpl/$design.odb
read_timing_views
read_constraints
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout, without SLVT
set_dont_use $slvt_cells
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Repair setup, where SLVT cells may be used
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup

# Buffer again each port that the setup repair left facing logic
buffer_bare_ports
detailed_placement
optimize_mirroring
check_placement -verbose

# Write the placed design
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Report timing at the slow corner with the scan flops and derates in
estimate_parasitics -placement
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_worst_slack -min > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
source $flow_dir/place_summary.tcl
