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

# Place by timing at the slow corner, in the strip
set_dont_use $slvt_cells
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Stitch the chains now that every flop has a place, and time the new scan paths
stitch_top_chains $scan_chains $scan_chains_per_slice $scan_lockup_cell
read_constraints

# Repair slew, load and fanout, without SLVT
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup, where SLVT cells may be used
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
puts "Placement reports written to $report_dir"
