# Slice routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/port_buffers.tcl
source $flow_dir/reports.tcl
set stage_dir $build_dir/route
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the design with its clock tree
read_db $build_dir/cts/$design.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Route globally, stopping on any overflow
# The adjustment keeps a share of each layer for the detailed router, as at placement.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
    puts "Global route stopped with overflow: $message"
    puts "Congestion report: $report_dir/congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing
report_stage $report_dir/timing_grt_before.rpt

# Repair on the global routes, rerouting only what changed
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup
buffer_bare_ports
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt} message]} {
    puts "Global route stopped with overflow after repair: $message"
    exit 1
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage $report_dir/timing_grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_grt.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_grt.rpt
write_db $stage_dir/${design}_grt.odb

# Stop a run that is far from timing before the long detailed route
# Detailed routing usually gains setup over global routing, so a small miss may go on.
set entry_setup -17
set entry_hold -5
if {[sta::worst_slack -max] < $entry_setup || [sta::worst_slack -min] < $entry_hold} {
    puts "Timing at global route is too far off to route: see $report_dir/timing_grt.rpt"
    exit 1
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set file [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "Route: $violations violations left by the router"

# Fill every row, keeping the taps
# Plain fillers only: the decap cells carry M1 shapes that routed wires may already cross.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the routed design before any extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_extracted $stage_dir/$design.spef
report_stage $report_dir/summary.rpt $violations
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_sinks $report_dir/clock_sinks.rpt
puts "Routed design written to $stage_dir"
