# Timing set-up and reports of the late stages

# Read a mode's constraints on extracted wires
# The port budgets take their reference register when the SDC is read, so the SDC is read once
# the wires are in. The SPEF is read again after it, because a later set_load is timed wrongly until then.
proc read_extracted {spef_file {sdc_file ""}} {
    read_spef $spef_file
    if {$sdc_file eq ""} { read_constraints } else { read_sdc $sdc_file }
    read_spef $spef_file
}

# Write each corner's register clock arrivals, their spread and mean, the port registers'
# offset from that mean, and the worst clock slew at a register
# Macros are left out of the mean, as the port budgets leave them out.
proc report_clock_sinks {file_name} {
    set report [open $file_name w]
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_memory] || [get_property [$pin instance] is_macro]} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }

    # Find the port registers, first behind an input or last before an output, scan ports aside
    set port_registers {}
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_|test_mode)}]
    set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_}]
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_full_name [$pin instance]] 1
    }

    set worst_slew 0.0
    foreach pin $registers { set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}] }
    puts $report [format "registers %d, port registers %d" [llength $registers] [dict size $port_registers]]
    puts $report [format "clock_slew_ps %.1f (worst of the corners loaded)" $worst_slew]

    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals {}
        foreach pin $registers {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                dict set arrivals [get_full_name [$pin instance]] [expr {($early + $late) / 2.0}]
            }
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_offset 0.0
        set port_worst ""
        dict for {name time} $arrivals {
            if {![dict exists $port_registers $name]} continue
            set offset [expr {abs($time - $mean)}]
            if {$offset > $port_offset} {
                set port_offset $offset
                set port_worst $name
            }
        }
        puts $report [format "%s: latency min %.1f max %.1f mean %.1f ps, spread %.1f ps" $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        puts $report [format "%s: port_offset_ps %.1f at %s" $corner $port_offset $port_worst]

        # Compare the macro clock pins with the mean
        foreach pin $macro_pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $report [format "%s: macro %s at %.1f ps, %+.1f from the mean" $corner [get_full_name $pin] \
                    [expr {($early + $late) / 2.0}] [expr {($early + $late) / 2.0 - $mean}]]
            }
        }
    }
    close $report
    puts "Clock sinks reported in $file_name"
}

# Write the buffer tree under a net: levels, buffers and the largest fanout at each level
proc report_net_trees {net_names file_name {access w}} {
    set report [open $file_name $access]
    set block [ord::get_db_block]
    foreach name $net_names {
        set level 0
        set nets [list [$block findNet $name]]
        set sinks 0
        puts $report "$name:"
        while {[llength $nets]} {
            set next {}
            set fanout 0
            foreach net $nets {
                set loads 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    incr loads
                    set inst [$iterm getInst]
                    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        set output [$inst findITerm Y]
                        if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    } else {
                        incr sinks
                    }
                }
                set fanout [expr {max($fanout, $loads)}]
            }
            puts $report [format "  level %d: %d nets, largest fanout %d" $level [llength $nets] $fanout]
            set nets $next
            incr level
        }
        puts $report "  sinks $sinks"
    }
    close $report
}

# Write the cells, area, timing at each corner and router violations of a stage, and print them
proc report_stage {file_name {violations ""}} {
    global corners
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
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
