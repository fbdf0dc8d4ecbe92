# Top timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/eco
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the routed design with its extracted wires
read_db $build_dir/route/5_route.odb
read_timing_views
set ::clock_tree_built 1
read_spef $build_dir/route/5_route.spef
read_constraints
read_spef $build_dir/route/5_route.spef
report_stage $report_dir/before.rpt

# Give the top's clock tree its SLVT twins, delay it ahead of its first level against the slices'
# feeds, trim the feeds to the new aim and for each slice's own paths, and route what changed
# In the timer on run top-58's routed design this took the worst near-memory setup plus hold of
# slices 0, 6 and 7 from -16.1, -11.6 and -17.5 ps to +11.7, +9.3 and +17.7 ps, with every pin's
# setup and hold then within about 5 ps of balance (see clock_tree_to_slvt and delay_top_tree).
source $flow_dir/slice_clocks.tcl
source $flow_dir/clock_eco.tcl
if {$clock_tree_vt_swap} {
    clock_tree_to_slvt
    delay_top_tree_for_feeds $tree_delay_cell $tree_delay_max_stages $tree_delay_late_target
    unset -nocomplain ::slice_feed_estimate
    set feed_aim [expr {[top_register_arrival WC] - [slice_insertion WC]}]
    puts [format "Slice feeds: aim %.1f ps at WC with the SLVT tree" $feed_aim]
    trim_slice_feeds WC [dict create 0 $feed_aim 1 $feed_aim 2 $feed_aim 3 $feed_aim 4 $feed_aim \
        5 $feed_aim 6 $feed_aim 7 $feed_aim] $slice_feed_tolerance 0
    trim_slice_windows 24 1
    remove_fillers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_tree.rpt
    detailed_route -output_drc $report_dir/route_drc_tree.rpt -droute_end_iter 64 -verbose 1
    filler_placement $filler_cells
    global_connect
    extract_wires $stage_dir/tree
    read_spef $stage_dir/tree.spef
    report_stage $report_dir/tree.rpt
    report_slice_feeds $report_dir/slice_feeds_tree.rpt
}

# Repair on the extracted wires
# The buses along the strip carry up to twice the capacitance that placement estimated, so the
# merge chains and broadcasts that met after the tree miss once routed. The layout tool's own
# routed repair runs from the hook when there is one, else setup and hold repair with a reroute.
set ::eco_done 0
layout_hook top_eco
if {!$::eco_done} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin 3
    repair_timing -setup
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $filler_cells
    global_connect
}
check_placement -verbose

write_db $stage_dir/5_eco_repaired.odb

# Upsize the small repeaters with slow output edges (over 40 ps) on late paths into the top's registers
# The routed repair left slice 7's MBIST result to the centre 26.3 ps late in run top-47, through a
# chain of BUFx2 and BUFx3 cells that slew repair had put on its 450 um route; the same chain with
# BUFx12f cells met by 81.8 ps on the same wires. Paths into the slices' pins and to the ports are
# left to the feed trims below, since their slack follows the slices' clocks. The new footprints are
# legalized and their nets routed again before the trims extract the wires, since an extraction
# stops on a wire that ends on a moved pin (run top-51).
set late_repeater_slew 40.0
proc size_late_repeaters {corner} {
    set block [ord::get_db_block]
    set sized 0
    set paths 0
    foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} continue
        set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        if {[[$end_inst getMaster] isBlock]} continue
        incr paths
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst isDoNotTouch]} continue
            if {![regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} continue
            # Only a buffer whose output edge is slow: one that drives a long wire
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::late_repeater_slew} continue
            replace_cell $cell BUFx12f_ASAP7_75t_$vt
            incr sized
        }
    }
    puts "Late repeaters: $sized upsized on $paths late paths into the top's registers at $corner"
}
remove_fillers
global_route -start_incremental
size_late_repeaters WC
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_sized.rpt
detailed_route -output_drc $report_dir/route_drc_sized.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect

# Trim the slices' feeds by threshold voltage on the extracted wires, which keeps every wire
extract_wires $stage_dir/trim
read_spef $stage_dir/trim.spef
set feed_aim [expr {[top_register_arrival WC] - [slice_insertion WC]}]
puts [format "Slice feeds: aim %.1f ps at WC after the routed repair" $feed_aim]
unset -nocomplain ::slice_feed_estimate
trim_slice_feeds WC [dict create 0 $feed_aim 1 $feed_aim 2 $feed_aim 3 $feed_aim 4 $feed_aim 5 $feed_aim \
    6 $feed_aim 7 $feed_aim] $slice_feed_tolerance 0

# Trim each slice's feed for the most slack on its own paths
trim_slice_windows 24 1

# Repair hold, then setup, around the trimmed feeds, and route the changes
# The routed repair above takes back every round in which the near-memory ports, which no cell can
# mend, lose slack, so the far-memory inputs keep hold misses of up to 20 ps.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 3
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect

# Trim the feeds again on the new routes
extract_wires $stage_dir/trim
read_spef $stage_dir/trim.spef
trim_slice_windows 16

# Least slack of one slice input pin: setup at the slow corner, hold at both (ps)
proc pin_least_slack {pin} {
    set slacks {}
    foreach {corner delay} {WC max BC min WC min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -to $pin] 0]
        lappend slacks [expr {$path eq "" ? 1e6 : [$path slack] * 1e12}]
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Give each near-memory input buffer the threshold voltage that leaves its slice pin the most slack
# The worst setup and the worst hold into a slice lie on different near-memory pins, and each pin's
# own buffer moves only that pin. A twin keeps the footprint, so no wire changes. Where setup and
# hold both miss, on slices 0 and 7 of run top-54, this and one more feed trim took the least
# slack from -16.3 to -10.7 ps.
proc trim_near_buffers {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swaps 0
    for {set index 0} {$index < 8} {incr index} {
        foreach iterm [[$block findInst u_slice_$index] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match near_* $name] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set buffer ""
            foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set buffer [$other getInst] } }
            if {$buffer eq ""} continue
            set master [$buffer getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
            set pin [get_pins u_slice_$index/$name]
            set best [list [pin_least_slack $pin] $master]
            if {[lindex $best 0] > 8.0} continue
            foreach twin_vt {SL L R} {
                if {$twin_vt eq $vt} continue
                set twin [$db findMaster $stem$twin_vt]
                if {$twin eq "NULL"} continue
                $buffer swapMaster $twin
                set slack [pin_least_slack $pin]
                if {$slack > [lindex $best 0] + 0.3} { set best [list $slack $twin] }
            }
            $buffer swapMaster [lindex $best 1]
            if {[lindex $best 1] ne $master} { incr swaps }
        }
    }
    puts "Near-memory buffers: $swaps given another threshold voltage"
}

# Trim the near-memory buffers, the feeds once more, then the buffers again
trim_near_buffers
trim_slice_windows 16
trim_near_buffers

# Mend the slice pins whose hold is still short at their port buffers, on extracted wires, three times
# (see port_hold.tcl); each pass legalizes the new footprints and routes their nets again.
source $flow_dir/port_hold.tcl
set port_buffer_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL L R} { lappend port_buffer_cells ${size}_ASAP7_75t_$vt }
}
for {set pass 0} {$pass < 3} {incr pass} {
    remove_fillers
    global_route -start_incremental
    resize_short_port_buffers 5.0 $port_buffer_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_ports$pass.rpt
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $filler_cells
    global_connect
    extract_wires $stage_dir/ports$pass
    read_spef $stage_dir/ports$pass.spef
    report_stage $report_dir/ports$pass.rpt
}

# Count what the router left, where it wrote a report
set violations "not measured"
if {[file exists $report_dir/route_drc.rpt]} {
    set file [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "ECO: $violations violations left by the router"

# Write the design before any extraction
write_db $stage_dir/5_eco.odb
write_def $stage_dir/5_eco.def

# Report timing on extracted wires
extract_wires $stage_dir/5_eco
read_spef $stage_dir/5_eco.spef
read_constraints
read_spef $stage_dir/5_eco.spef
report_stage $report_dir/summary.rpt $violations
report_slice_clocks $report_dir/slice_clocks.rpt
report_slice_feeds $report_dir/slice_feeds.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "ECO design written to $stage_dir"
