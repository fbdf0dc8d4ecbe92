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

# Insertion delay of the slice's own tree at one corner, in ps, from its timing view
# The value is the view's max_clock_tree_path at an input slew of 20 ps, near the slews at the pins.
proc slice_insertion {corner} {
    global slice_views
    set file [open [dict get $slice_views $corner]]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $text -> values]} {
        error "no max_clock_tree_path in [dict get $slice_views $corner]"
    }
    return [lindex [split $values ,] 3]
}

# Mean clock arrival at the top's own registers at one corner, in ps
proc top_register_arrival {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend arrivals $time }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Input of a one-input cell, or "" for any other cell
proc buffer_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Clock the slices' registers with the top's (finding R10)
# The tree builder hangs each outer slice at the end of a long branch, and the buffers put on those
# wires clocked slices 0 and 7 about 80 ps after the others (run top-39). Each buffer that drives
# slice clock pins alone gets the strongest clock cell, and a slice that is then early by more than
# the tolerance gets delay buffers next to its clock pin.
proc balance_slice_clocks {corner tolerance} {
    global clock_root_buffer slice_delay_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set slices [lmap index {0 1 2 3 4 5 6 7} { $block findInst u_slice_$index }]

    # Find the buffers whose loads are slice clock pins and such buffers only
    set slice_only [dict create]
    foreach slice $slices { dict set slice_only [$slice findITerm clk] 1 }
    set changed 1
    while {$changed} {
        set changed 0
        foreach slice $slices {
            set net [[$slice findITerm clk] getNet]
            while {$net ne "NULL"} {
                set driver ""
                set only 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
                    if {![dict exists $slice_only $iterm]} { set only 0 }
                }
                if {$driver eq "" || !$only} break
                set inst [$driver getInst]
                if {[[$inst getMaster] getType] ne "CORE" || [llength [$inst getITerms]] > 4} break
                set input ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
                }
                if {$input eq "" || [dict exists $slice_only $input]} break
                dict set slice_only $input 1
                set changed 1
                set net [$input getNet]
            }
        }
    }

    # Give each of them the strongest clock cell
    set strongest [$db findMaster $clock_root_buffer]
    set resized 0
    dict for {iterm flag} $slice_only {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] ne $clock_root_buffer} {
            $inst swapMaster $strongest
            incr resized
        }
    }
    puts "Slice clocks: $resized buffers that drive slice clock pins alone resized to $clock_root_buffer"
    estimate_parasitics -placement

    # Feed a late slice's own branch from higher up the tree
    # A new buffer beside an earlier buffer of the tree drives the branch, so that the long wire to
    # the branch loads the new buffer and not the tree. It moves up one net at a time until the
    # slice is no longer late.
    set target [expr {[top_register_arrival $corner] - [slice_insertion $corner]}]
    puts [format "Slice clocks: pins aimed at %.1f ps at %s" $target $corner]
    foreach slice $slices {
        set name [$slice getName]
        if {[clock_arrival [get_pins $name/clk] $corner] <= $target + $tolerance} continue
        set branch [$slice findITerm clk]
        while {1} {
            set driver [[$branch getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set input [buffer_input [$driver getInst]]
            if {$input eq "" || ![dict exists $slice_only $input]} break
            set branch $input
        }
        set feed ""
        for {set moves 0} {$moves < 4} {incr moves} {
            set arrival [clock_arrival [get_pins $name/clk] $corner]
            if {$arrival <= $target + $tolerance} break
            set from [expr {$feed eq "" ? $branch : [buffer_input $feed]}]
            set driver [[$from getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set input [buffer_input [$driver getInst]]
            if {$input eq ""} break
            set upper [$input getNet]
            set upper_driver [[$upper getFirstOutput] getInst]
            lassign [$upper_driver getLocation] x y
            $from disconnect
            $from connect $upper
            if {$feed eq ""} {
                insert_buffer -load_pins [get_pins [[$branch getInst] getName]/[[$branch getMTerm] getName]] \
                    -buffer_cell $clock_root_buffer -buffer_name ${name}_clock_feed -net_name ${name}_clock_feed \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
                set feed [[[$branch getNet] getFirstOutput] getInst]
            } else {
                $feed setLocation $x $y
            }
            estimate_parasitics -placement
            puts [format "Slice clocks: %s fed from net %s, now at %.1f ps" $name [$upper getName] \
                [clock_arrival [get_pins $name/clk] $corner]]
        }
    }
    set target [expr {[top_register_arrival $corner] - [slice_insertion $corner]}]
    puts [format "Slice clocks: pins aimed at %.1f ps at %s after the moves" $target $corner]

    # Delay the slices that come early, one buffer at a time
    foreach slice $slices {
        set name [$slice getName]
        for {set count 0} {$count < 4} {incr count} {
            set arrival [clock_arrival [get_pins $name/clk] $corner]
            if {$arrival >= $target - $tolerance} break
            set pin [$slice findITerm clk]
            lassign [$pin getAvgXY] found x y
            set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $slice_delay_buffer \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 6.0}]]]
            estimate_parasitics -placement
        }
        puts [format "Slice clocks: %s at %.1f ps, %d delay buffers" $name \
            [clock_arrival [get_pins $name/clk] $corner] $count]
    }
}

# Delay the slices that the routed tree clocks early, on the routed design
# Routing and the routed clock repair move the slice pins by up to 45 ps against the top's registers
# (run top-41), and the near-memory ports leave almost no window for that. Each early slice gets delay
# buffers next to its clock pin. The new nets have no extracted wires until the final extraction, so
# each buffer is timed with its pin loads alone, which is close for a buffer beside the pin.
proc trim_slice_clocks {corner tolerance} {
    global slice_delay_buffer
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set target [expr {[top_register_arrival $corner] - [slice_insertion $corner]}]
    puts [format "Slice clock trim: pins aimed at %.1f ps at %s" $target $corner]
    set inserted 0
    foreach index {0 1 2 3 4 5 6 7} {
        set slice [$block findInst u_slice_$index]
        set name [$slice getName]
        for {set count 0} {$count < 4} {incr count} {
            set arrival [clock_arrival [get_pins $name/clk] $corner]
            if {$arrival >= $target - $tolerance} break
            lassign [[$slice findITerm clk] getAvgXY] found x y
            insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $slice_delay_buffer \
                -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 6.0}]]
            incr inserted
        }
        set arrival [clock_arrival [get_pins $name/clk] $corner]
        set state [expr {$arrival > $target + $tolerance ? "late, left as it is" : "within the tolerance"}]
        puts [format "Slice clock trim: %s at %.1f ps after %d buffers, %s" $name $arrival $count $state]
    }
    return $inserted
}
