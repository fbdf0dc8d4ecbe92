# Stage checks

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply pin
proc check_stage {} {
    set block [ord::get_db_block]
    set failures {}

    # Constraints reach every endpoint and port
    # A port or pin that a path delay alone times has a finite slack, and counts as constrained.
    with_output_to_variable setup_report { check_setup -verbose }
    set kind ""
    foreach line [split $setup_report "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match Warning:* $name]} {
            set kind $name
            if {![regexp {unconstrained endpoints|missing set_(input|output)_delay} $kind]} { lappend failures $kind }
            continue
        }
        set object [get_ports -quiet $name]
        if {![llength $object]} { set object [get_pins -quiet $name] }
        if {[llength $object] && [get_property $object slack_max] < 1e20} continue
        lappend failures "$kind $name"
    }

    # Macros are placed, fixed, inside the core, on the grid and apart
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend failures "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend failures "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Every supply pin is on a supply net
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr open_supplies
                if {$open_supplies <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            }
        }
    }
    if {$open_supplies > 10} { lappend failures "$open_supplies supply pins are not connected" }

    if {[llength $failures]} {
        foreach failure $failures { puts "Check failed: $failure" }
        error "stage checks failed: [llength $failures]"
    }
    puts "Stage checks passed: constraints, macros and supplies"
}
