# Placement summary

# Count the cells, the SLVT share and the area without taps and end caps
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]

# List the worst paths by start, end, logic levels and delay
# Path pins run from the endpoint back to the clock source, and times are in seconds.
puts $summary "\nworst paths: slack_ps levels arrival_ps startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    while {[llength $pins] > 1 && [sta::is_clock [lindex $pins end]]} { set pins [lrange $pins 0 end-1] }
    set levels 0
    foreach pin $pins {
        if {[$pin is_driver] && ![$pin is_top_level_port]} { incr levels }
    }
    puts $summary [format "%8.1f %3d %7.1f %s %s" [expr {[$path_end slack] * 1e12}] [expr {$levels - 1}] \
        [expr {[$path_end data_arrival_time] * 1e12}] [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
close $summary

# Route globally for the congestion figures only
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
puts "Placement reports written to $report_dir"
