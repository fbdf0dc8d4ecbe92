# Top stage reports

# Write the cells, area and timing at each corner of a stage, and print them
proc report_stage {file_name {violations ""}} {
    global corners
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set lines [list \
        [format "cells %d" $cells] \
        [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "wns_ps %.1f" [sta::worst_slack -max]] \
        [format "tns_ps %.1f" [sta::total_negative_slack -max]] \
        [format "hold_ps %.1f" [sta::worst_slack -min]]]
    foreach corner $corners {
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
            lappend slacks [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
        }
        lappend lines "$corner: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
    }
    if {$violations ne ""} { lappend lines "router_violations $violations" }
    set report [open $file_name w]
    puts $report [join $lines "\n"]
    close $report
    puts "Stage: [join $lines {, }]"
}

# Mean of a pin's early and late clock arrival at one corner, in ps, or "" if it has none
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Write each corner's clock arrival at the top's registers and at every slice clock pin
# The slice's registers are clocked later than its pin by the insertion delay of its timing view,
# which report_clock_skew adds with -include_internal_latency.
proc report_slice_clocks {file_name} {
    global corners
    set report [open $file_name w]
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend registers $pin
    }
    foreach corner $corners {
        set arrivals {}
        foreach pin $registers {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} { lappend arrivals $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%s: top registers %d, clock arrival min %.1f mean %.1f max %.1f ps" $corner \
            [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        foreach pin [get_pins u_slice_*/clk] {
            puts $report [format "%s: %s at %.1f ps" $corner [get_full_name $pin] [clock_arrival $pin $corner]]
        }
    }
    puts $report ""
    with_output_to_variable text { report_clock_skew -include_internal_latency -digits 1 }
    puts $report $text
    close $report
    puts "Slice clocks reported in $file_name"
}
