# Routed clock tree ECO of the top: the tree's threshold voltage and its delay against the slices' feeds

# The top's tree in SLVT after routing, and the delay ahead of it that balances the outer feeds:
# its cell, the most stages, and how late the latest slice pin may reach against the aim at the
# slow corner with every feed in SLVT (ps)
set clock_tree_vt_swap 1
set tree_delay_cell BUFx12f_ASAP7_75t_SL
set tree_delay_max_stages 8
set tree_delay_late_target 10.0

# Give every cell of the top's clock tree its SLVT twin: buffers, inverters and clock gates, but
# not the slices' feeds, which the trims set
# The reference register of each port budget sits at the mean clock arrival, about 640 ps into the
# tree at the slow corner and 380 ps at the fast one, and the budgets give no reconvergence credit,
# so 5% of both clock paths falls inside each slice's input window. In LVT and RVT the top's tree
# also slows down 1.67 times from the fast corner to the slow one and the wire-loaded feeds of the
# outer slices only 1.45 times, so those slices' pins sit early against the reference at the slow
# corner and late at the fast one. SLVT cells shorten the tree at the slow corner and scale less,
# like the feeds: in the timer on run top-58's routed design the worst near-memory setup plus hold
# of slices 0 and 7 rose from -16.1 and -17.5 ps to +22.6 and +28.3 ps.
proc clock_tree_to_slvt {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[string match slice_clock_feed_* [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set output [$inst findITerm Y]
        } else continue
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || $output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set twin [$db findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        $inst setDoNotTouch $held
        incr swapped
    }
    puts "Clock tree: $swapped cells given their SLVT twins"
    return $swapped
}

# Delay the top's own tree against the slices' feeds: stages of one buffer ahead of each load of
# the root's net that is not a feed, each placed at that load's input pin so that the long wire
# stays on the root's net
# With the tree in SLVT the top's registers come about 110 ps earlier at the slow corner and 37 ps
# at the fast one, and the feeds of the outer slices, SLVT already, then reach the slice pins up to
# 48 ps after their aim, which leaves setup to spare and hold short. Larger or inverting feed
# cells either came later or narrowed the window (run top-58's routed design, in the timer). A
# delay of SLVT stages ahead of the tree moves the reference later by about as much as the outer
# feeds miss, and the trims then slow the inner feeds to match.
proc delay_top_tree {cell_name stages {prefix tree_delay}} {
    set block [ord::get_db_block]
    set head [$block findInst slice_clock_feed_0_0]
    if {$head eq "NULL"} { error "tree delay: no slice feed head" }
    set root_net [[$head findITerm A] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || [string match slice_clock_feed_* [[$iterm getInst] getName]]} continue
        lappend loads $iterm
    }
    if {![llength $loads]} { error "tree delay: the root's net [$root_net getName] has no tree load" }
    set count 0
    foreach iterm $loads {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $cell_name -load_pins [get_pins $pin_name] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name ${prefix}_${count}_$stage -net_name ${prefix}_${count}_$stage
        }
        # The new nets are clock nets like the one they split
        set net [[[$block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]] getNet]
        $net setSigType CLOCK
        puts "Tree delay: $stages x $cell_name ahead of $pin_name"
        incr count
    }
    foreach net [$block getNets] {
        if {[string match tree_delay_* [$net getName]]} { $net setSigType CLOCK }
    }
    return $count
}

# Give every stage of the slices' feeds its SLVT twin, the fastest that each feed can be
proc slice_feeds_to_slvt {} {
    set db [ord::get_db]
    set swapped 0
    for {set index 0} {$index < 8} {incr index} {
        foreach inst [slice_feed_cells $index] {
            set name [[$inst getMaster] getName]
            set twin [regsub {_(L|R)$} $name {_SL}]
            if {$twin eq $name} continue
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $twin]
            $inst setDoNotTouch $held
            incr swapped
        }
    }
    puts "Slice feeds: $swapped cells given their SLVT twins"
}

# How late the latest slice pin reaches against the aim at the slow corner, in ps
proc latest_slice_pin_error {} {
    set aim [expr {[top_register_arrival WC] - [slice_insertion WC]}]
    set latest -1e9
    for {set index 0} {$index < 8} {incr index} {
        set latest [expr {max($latest, [clock_arrival u_slice_$index/clk WC] - $aim)}]
    }
    return $latest
}

# Delay the top's tree one stage at a time until, with every feed in SLVT, no slice pin reaches
# more than target ps after the aim
# Two fixed stages served the slice of the freeze (outer pins 18.8 ps late in run top-75). The
# slice of run slice-36 has a longer insertion delay, and with two stages the outer feeds, SLVT
# throughout, stayed 53 ps late (run top-78, stopped in its ECO), so that their windows could not
# be balanced. The aim trims then slow the inner feeds to match.
proc delay_top_tree_for_feeds {cell_name max_stages target} {
    slice_feeds_to_slvt
    set stages 0
    while {1} {
        set late [latest_slice_pin_error]
        puts [format "Tree delay: %d stages, latest slice pin %+.1f ps after the aim at WC" $stages $late]
        if {$late <= $target || $stages >= $max_stages} break
        delay_top_tree $cell_name 1 tree_delay_$stages
        incr stages
    }
    return $stages
}
