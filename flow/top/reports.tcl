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
    report_port_registers $report
    puts $report ""
    with_output_to_variable text { report_clock_skew -include_internal_latency -digits 1 }
    puts $report $text
    close $report
    puts "Slice clocks reported in $file_name"
}

# Write each corner's spread of clock arrival at the top's registers on port paths
# Sign-off holds each of them within 30 ps or 5% of the period of their mean; the core reset
# synchronizer's output register was 48 ps after it in run top-44.
proc report_port_registers {report} {
    global corners
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
    }
    set inputs [lmap port [get_ports -filter "direction==input"] {
        if {[get_full_name $port] in {clk pclk}} continue
        set port
    }]
    set names {}
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to [get_ports -filter "direction==output"] -startpoints_only -flat]]
    foreach pin $ends {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $inst]} { lappend names [dict get $clock_pins $inst] }
    }
    set names [lsort -unique $names]
    foreach corner $corners {
        set times {}
        foreach name $names {
            set time [clock_arrival [get_pins $name] $corner]
            if {$time ne ""} { lappend times [list $time $name] }
        }
        if {![llength $times]} {
            puts $report "$corner: no port registers found"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
        set sorted [lsort -real -index 0 $times]
        lassign [lindex $sorted 0] early early_name
        lassign [lindex $sorted end] late late_name
        puts $report [format "%s: port registers %d, mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
            $corner [llength $times] $mean [expr {$early - $mean}] $early_name [expr {$late - $mean}] $late_name]
    }
}
