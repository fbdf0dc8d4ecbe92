# Top routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/route
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the design with its clock tree
read_db $build_dir/cts/4_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Count the gcell edges that global routing left over the adjusted capacity
proc overflow_edges {file_name} {
    if {![file exists $file_name]} { return 0 }
    set file [open $file_name]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# Route globally without timing, stopping where any gcell edge is short of tracks
# Timed, the router held some thousand late nets of the broadcasts straight along the foot of the
# strip and overflowed on 1,559 gcell edges there; untimed it spreads them over the strip.
# The router fails only where an edge has no free track. Edges over the adjusted capacity that
# keep free tracks are counted and reported, not stopped on: about 85 remain, one track each,
# beside the via stacks under the M7 straps.
set_route_adjustments
file delete $report_dir/congestion.rpt
if {[catch {global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
    puts "Global route stopped with overflow: $message"
    exit 1
}
set crowded_edges [overflow_edges $report_dir/congestion.rpt]
puts "Global route: $crowded_edges gcell edges over the adjusted capacity, see $report_dir/congestion.rpt"
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage $report_dir/timing_grt_before.rpt

# No repair on the global routes
# Repaired there, setup and hold added 14,500 cells, the global routes overflowed on 5,816 edges
# and the worst slack fell from -726 to -833 ps: the untimed routes of the late paths detour, and
# repair answers with buffers. The design goes to detailed routing as the tree stage left it.
check_placement -verbose
estimate_parasitics -global_routing
report_stage $report_dir/timing_grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_grt.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_grt.rpt
write_db $stage_dir/5_grt.odb

# Route in detail
# Signals stay on M2 to M7, as set at the floorplan, and the supply mesh holds M8 and M9.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set file [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "Route: $violations violations left by the router"

# Even out the routed clock tree
# Global routing leads some clock nets round the crowded foot of the strip. Balanced within 20 ps
# at the tree stage, the slices' registers then came out up to 31 ps after the top's mean.
layout_hook top_route_clock

# Fill every row, keeping the taps
# Plain fillers only: the decap cells carry M1 shapes that routed wires may already cross.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Write the routed design before any extraction, which drops the router's patches
write_db $stage_dir/5_route.odb
write_def $stage_dir/5_route.def

# Report timing on extracted wires
extract_wires $stage_dir/5_route
read_spef $stage_dir/5_route.spef
read_constraints
read_spef $stage_dir/5_route.spef
report_stage $report_dir/summary.rpt $violations
set summary [open $report_dir/summary.rpt a]
puts $summary "grt_crowded_edges $crowded_edges"
close $summary
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "Routed design written to $stage_dir"
