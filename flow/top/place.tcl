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

# Buffer each near-memory feedthrough in the band of rows under its slice
# The buffer stands straight above its port, and both of its nets are a few um long. Repair leaves
# them alone, because the top keeps only 60 ps of the near-memory budget for the feedthrough.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_bottom [[[$block findInst u_slice_0] getBBox] yMin]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] < $slice_bottom} { lappend band_rows $row }
}
if {![llength $band_rows]} { error "near band: no rows under the slices" }
set band_bottom [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] yMax }]]
set band_xmin [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] xMin }]]
set band_xmax [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] xMax }]]
set band_region [odb::dbRegion_create $block near_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region $band_xmin $band_bottom $band_xmax $band_top
set band_group [odb::dbGroup_create $band_region near_buffers]
set near_nets {}
set count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match near_* $name]} continue
    lassign [$term getFirstPinLocation] found pin_x pin_y
    set net [get_nets -of_objects [get_ports $name]]
    set buffer [insert_buffer -buffer_cell $near_buffer_cell -net $net \
        -location [list [expr {double($pin_x) / $units}] [expr {($band_bottom + $band_top) / 2.0 / $units}]] \
        -buffer_name near_buffer -net_name near_wire]
    set inst [$block findInst [get_full_name $buffer]]
    $band_group addInst $inst
    lappend near_nets {*}[get_nets -of_objects [get_pins -of_objects $buffer]]
    incr count
}
set_dont_touch $near_nets
puts [format "Buffered %d near-memory ports in the band from %.3f to %.3f um" $count \
    [expr {double($band_bottom) / $units}] [expr {double($band_top) / $units}]]

# Fence each merge stage over its own slice's pins, in the middle of the strip
# The fences hold the chains' wires off the lowest rows, which the broadcasts to the slices fill.
# Repair and clock buffers join no group, so the fences leave rows below, above and between them.
set strip_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    expr {[[$row getBBox] yMin] > $slice_bottom ? [[$row getBBox] yMin] : 1e12}
}]]
set strip_bottom [expr {int($strip_bottom)}]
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

# Pin the centre's decision registers in the middle of the strip
# Placed for routes, the registers that take the slices' outputs drift toward the slices, and the
# decisions made from them then cross the strip twice in one cycle. They stand in a block above the
# merge fences, fixed through global placement and free again for the repairs.
set die_box [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_left [expr {([$die_box xMin] + [$die_box xMax]) / 2 - int($centre_block_width * $units / 2)}]
set pin_left [expr {$pin_left - $pin_left % $site_width}]
set pin_right [expr {$pin_left + int($centre_block_width * $units)}]
set pin_y [expr {$strip_bottom + int($centre_block_height * $units)}]
set pin_y [expr {$pin_y - ($pin_y - $strip_bottom) % $row_height}]
set pin_x $pin_left
set pinned {}
foreach inst [$block getInsts] {
    if {![regexp $centre_registers [$inst getName]]} { continue }
    set width [[$inst getMaster] getWidth]
    if {$pin_x + $width > $pin_right} {
        set pin_x $pin_left
        set pin_y [expr {$pin_y + 2 * $row_height}]
    }
    set row_orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $pin_y} { set row_orient [$row getOrient] }
    }
    $inst setOrient $row_orient
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
    set pin_x [expr {$pin_x + $width + 2 * $site_width}]
}
if {![llength $pinned]} { error "centre registers: none found" }
puts [format "Pinned %d centre registers from x %.1f um, y %.1f to %.1f um" [llength $pinned] \
    [expr {double($pin_left) / $units}] [expr {double($strip_bottom) / $units + $centre_block_height}] \
    [expr {double($pin_y) / $units}]]

# Place for routes, not timing
# Placed by timing, the round trips between the slices and the centre's take decision pulled
# cells apart and missed by more (run top-36) than placed for routes alone (run top-33).
set_dont_use $slvt_cells
global_placement -routability_driven -density $place_density -random_seed $place_seed
foreach inst $pinned { $inst setPlacementStatus PLACED }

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

# Give the long nets of late paths the upper layers, and repair again
# With the measured wire values, placement of run top-50 missed by 72.8 ps on slice 7's response
# valid to the centre's decision registers: a chain of eleven BUFx12f stages about 40 um apart along
# the strip. Such chains are few, and on M6 and M7 (12 ohm/um against 34 on average) they meet. The
# layout tool keeps nets to the layers given to them through placement, the tree and routing; the
# hook gives them, and without it the flow goes on with the average wire values.
set ::promoted_nets {}
for {set round 0} {$round < 3 && [sta::worst_slack -max] < 0} {incr round} {
    set ::late_long_nets [late_long_nets WC $promoted_net_length]
    if {![llength $::late_long_nets]} break
    set ::layers_given 0
    layout_hook top_place_layers
    if {!$::layers_given} break
    lappend ::promoted_nets {*}$::late_long_nets
    puts [format "Layers: round %d, %d late nets of %.0f um or more given %s, %d in all" $round \
        [llength $::late_long_nets] $promoted_net_length $promoted_net_layers [llength $::promoted_nets]]
    estimate_parasitics -placement
    repair_setup
    detailed_placement
}
set file [open $report_dir/promoted_nets.rpt w]
puts $file [join $::promoted_nets "\n"]
close $file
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
