# Slice timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/port_buffers.tcl
source $flow_dir/reports.tcl
set stage_dir $build_dir/eco
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the routed design with its extracted wires
read_db $build_dir/route/$design.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
read_extracted $build_dir/route/$design.spef
report_stage $report_dir/before.rpt

# Measure the scan shift hold, which the functional constraints hold off
proc shift_hold {spef_file} {
    global project_dir
    read_extracted $spef_file $project_dir/sdc/msc_slice_shift.sdc
    set slack [sta::worst_slack -min]
    read_extracted $spef_file
    return $slack
}
set shift_slack [shift_hold $build_dir/route/$design.spef]
puts [format "ECO: shift hold %.1f ps" $shift_slack]

# Leave a design without misses as it is
# The near-memory inputs hold their registers within a window of about 230 ps at the slow
# corner, so padding hold beyond a miss here costs their setup. Only misses are repaired.
set hold_margin 3
set drc_file $build_dir/route/reports/route_drc.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack >= 0 && $hold_slack >= 0 && $shift_slack >= 0} {
    puts "ECO: nothing to repair"
} else {
    # Open the routes and note every cell as it stands
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    # Repair hold on the extracted wires, then setup
    if {$hold_slack < 0} { repair_timing -hold -hold_margin $hold_margin }
    if {$shift_slack < 0} {
        read_sdc $project_dir/sdc/msc_slice_shift.sdc
        repair_timing -hold -hold_margin $hold_margin
        read_constraints
    }
    repair_timing -setup
    buffer_bare_ports

    # Legalize with every unchanged cell locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $locked] locked"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Reroute what changed, then fill again
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    set drc_file $report_dir/route_drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

# Reroute the nets that the router left in violation, from their guides
# The whole-design route can stall on an end-of-line conflict at a macro pin, which a route of only
# the nets concerned clears.
set drc_nets {}
if {[file exists $drc_file]} {
    set file [open $drc_file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        if {$name ni $drc_nets} { lappend drc_nets $name }
    }
    close $file
}
if {[llength $drc_nets]} {
    puts "ECO: rerouting [llength $drc_nets] nets in violation: $drc_nets"
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    foreach name $drc_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_reroute.rpt
    set drc_file $report_dir/route_drc_reroute.rpt
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

# Count what the router left
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "ECO: $violations violations left by the router"

# Write the design before any extraction
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_extracted $stage_dir/$design.spef
report_stage $report_dir/summary.rpt $violations
puts [format "ECO: shift hold after %.1f ps" [shift_hold $stage_dir/$design.spef]]
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_clock_sinks $report_dir/clock_sinks.rpt
puts "ECO design written to $stage_dir"
