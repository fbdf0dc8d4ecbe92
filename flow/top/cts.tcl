# Top clock tree and repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/cts
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the placed design
read_db $build_dir/place/3_place.odb
read_timing_views
read_constraints
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunk rises
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Place the root buffer at the middle of the strip, straight above the clock pin
# The pin sits in the channel between slices 3 and 4, which has no rows, so the wire rises through
# it unbuffered. The root is held, so that the builder hangs the whole tree below it.
set clock_pin [$block findBTerm clk]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set root_x [expr {double($pin_x) / $units}]
set rows_y [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]]
set root_y [expr {([lindex $rows_y 0] + [lindex $rows_y end]) / 2.0 / $units}]
set root [insert_buffer -buffer_cell $clock_root_buffer -net clk -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
puts [format "CTS: root %s at (%.1f, %.1f) um" [get_full_name $root] $root_x $root_y]

# Build both trees, counting each slice clock pin's insertion delay from its timing view
# The builder reads max_clock_tree_path of the slice view, so the top's registers are clocked about
# as late as the slices' own registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
repair_clock_nets

# Give each slice a feed of its own from the root, reaching the aim at the slow corner
source $flow_dir/slice_clocks.tcl
build_slice_clock_feeds [get_full_name $root]
set ::slice_feed_estimate {set_wire_rc -clock -layer $::clock_wire_layer; estimate_parasitics -placement}
estimate_slice_feed_parasitics
set feed_aim [expr {[top_register_arrival WC] - [slice_insertion WC]}]
puts [format "Slice feeds: aim %.1f ps at WC" $feed_aim]
trim_slice_feeds WC [dict create 0 $feed_aim 1 $feed_aim 2 $feed_aim 3 $feed_aim 4 $feed_aim 5 $feed_aim \
    6 $feed_aim 7 $feed_aim] $slice_feed_tolerance 1
hold_slice_feeds

# Buffer scan_en and test_mode along the row
free_test_ports
repair_design

# Read the constraints again, with port budgets against the built tree
# The budgets take their reference register when the constraints are read, so the wires are
# estimated first, and again after, since the loads at the ports are set anew.
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/skew_before_repair.rpt
report_stage $report_dir/timing_before_repair.rpt

# Repair setup, then hold at both corners with a margin
repair_setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Repair hold of the shift paths, which the functional constraints hold off by case analysis
read_sdc $project_dir/sdc/msc_top_shift.sdc
estimate_parasitics -placement
report_worst_slack -min > $report_dir/shift_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_worst_slack -min > $report_dir/shift_hold.rpt
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Write the design with its tree
write_db $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def

# Report the tree and timing at both corners
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_latency -digits 1 > $report_dir/latency.rpt
report_slice_clocks $report_dir/slice_clocks.rpt
report_slice_feeds $report_dir/slice_feeds.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_stage $report_dir/summary.rpt
puts "Clock tree written to $stage_dir"
