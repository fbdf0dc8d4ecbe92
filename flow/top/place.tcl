# Top placement, repair and timing report

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
set stage_dir $build_dir/place
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

read_db $build_dir/floorplan/2_pdn.odb
read_timing_views
read_constraints

# Keep repair off the near-memory feedthroughs
# Each runs a few um straight up from its pin to the slice pin, and the top keeps only 60 ps for it.
set near_nets [get_nets {near_*}]
set_dont_touch $near_nets
puts "Held [llength $near_nets] near-memory nets as they are"

# Fence each merge stage over its own slice's pins, in the middle of the strip
# The fences hold the chains' wires off the lowest rows, which the broadcasts to the slices fill.
# Repair and clock buffers join no group, so the fences leave rows below, above and between them.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_bottom [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]] 0]
foreach {module x_from x_to y_from y_to} $merge_fences {
    for {set index 0} {$index < 8} {incr index} {
        set stage u_${module}_$index
        set origin [[[$block findInst u_slice_$index] getBBox] xMin]
        set region [odb::dbRegion_create $block ${stage}_fence]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {$origin + int($x_from * $units)}] [expr {$strip_bottom + int($y_from * $units)}] \
            [expr {$origin + int($x_to * $units)}] [expr {$strip_bottom + int($y_to * $units)}]
        set group [odb::dbGroup_create $region $stage]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match $stage/* [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        if {$members == 0} { error "fence: no cells of $stage" }
        puts [format "Fence %-20s %4d cells, x %.1f to %.1f um" $stage $members \
            [expr {double($origin) / $units + $x_from}] [expr {double($origin) / $units + $x_to}]]
    }
}

# Place for routes, not timing
# Thousands of ends miss on the RTL's round trips across the strip, and placed by timing the
# broadcasts' buffers lined up along the foot of the strip, where global routing overflowed by
# 9,043 tracks. Placed for routes alone it overflowed by 142, at about the same slack.
set_dont_use $slvt_cells
global_placement -routability_driven -density $place_density -random_seed $place_seed

# Stitch the chains now that every flop has a place, and time the new scan paths
stitch_top_chains $scan_chains $scan_chains_per_slice $scan_lockup_cell
read_constraints

# Settings of the layout tool for the repairs
layout_hook top_place

# Buffer every port that switches, scan_en and test_mode too
# The near-memory feedthroughs stay as they are, held above.
free_test_ports
buffer_ports -inputs -outputs

# Repair slew, load and fanout, without SLVT
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, SLVT last
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
write_verilog $stage_dir/3_place.v

# Report timing at the slow corner on placement wires, clocks still ideal
estimate_parasitics -placement
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_worst_slack -min > $report_dir/hold.rpt
report_checks -corner WC -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -corner BC -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
check_setup -verbose > $report_dir/check_setup.rpt

# Count the cells, the SLVT share and the area without taps and end caps
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]
close $summary

# Route globally for the congestion figures only
set_route_adjustments
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
puts "Placement reports written to $report_dir"
