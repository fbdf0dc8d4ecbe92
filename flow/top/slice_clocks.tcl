# Dedicated clock feeds of the slices (finding R10)
#
# The tree builder hangs each slice clock pin at the end of a branch of the top's tree, and the
# outer slices' branches run 400 um along the strip through weak wire buffers: slices 0 and 7 were
# clocked 78 and 103 ps after the others in run top-43, which broke hold into them and setup out of
# them on the near-memory ports. Here each slice gets a feed of its own from the root buffer: a
# straight chain of strong buffers along the foot of the strip to its clock pin, with as many
# stages as it needs to reach the aim, the top's mean register arrival less the slice's own
# insertion delay. The feeds are then trimmed by threshold voltage alone, which keeps every cell's
# footprint, so that a routed design can be trimmed without new wires.

# Insertion delay of the slice's own tree at one corner, in ps, from its timing view
# The value is the view's max_clock_tree_path at an input slew of 20 ps, the feeds' slew.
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

# The feed's cells of one slice, from its head to the slice pin
proc slice_feed_cells {index} {
    set block [ord::get_db_block]
    set cells {}
    for {set stage 0} {1} {incr stage} {
        set inst [$block findInst slice_clock_feed_${index}_$stage]
        if {$inst eq "NULL"} break
        lappend cells $inst
    }
    return $cells
}

# Remove the buffers and inverters of the clock tree that drive nothing
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] ne "CLOCK" && ![string match clk* [$inst getName]]} continue
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            incr loads [llength [$net getBTerms]]
            if {$loads} continue
            foreach iterm [$inst getITerms] { $iterm disconnect }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

# Build one feed per slice from the root buffer's output
proc build_slice_clock_feeds {root_name} {
    global slice_feed_buffer slice_feed_spacing
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$db findMaster $slice_feed_buffer]
    if {$master eq "NULL"} { error "slice feeds: no cell $slice_feed_buffer" }
    set root [$block findInst $root_name]
    if {$root eq "NULL"} { error "slice feeds: no root buffer $root_name" }
    set source [[$root findITerm Y] getNet]
    lassign [$root getLocation] root_x root_y

    for {set index 0} {$index < 8} {incr index} {
        set slice [$block findInst u_slice_$index]
        set pin [$slice findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        $pin disconnect
        set distance [expr {abs($pin_x - $root_x)}]
        set stages [expr {max(2, int(ceil(double($distance) / ($slice_feed_spacing * $units))) + 1)}]
        set net $source
        for {set stage 0} {$stage < $stages} {incr stage} {
            set x [expr {$root_x + ($pin_x - $root_x) * ($stage + 1) / $stages}]
            set inst [odb::dbInst_create $block $master slice_clock_feed_${index}_$stage]
            $inst setLocation [expr {int($x)}] $root_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block slice_clock_${index}_$stage]
            $net setSigType CLOCK
            [$inst findITerm Y] connect $net
        }
        $pin connect $net
        puts [format "Slice feeds: u_slice_%d pin at (%.1f, %.1f) um, %.1f um from the root, %d stages" \
            $index [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}] \
            [expr {double($distance) / $units}] $stages]
    }
    puts "Slice feeds: removed [remove_unloaded_clock_buffers] tree buffers left without loads"
    global_connect
}

# Add one stage at the head of a slice's feed, beside the root
proc add_feed_stage {index} {
    global slice_feed_buffer
    set block [ord::get_db_block]
    set cells [slice_feed_cells $index]
    set head [lindex $cells 0]
    set count [llength $cells]
    set input [$head findITerm A]
    set source [$input getNet]
    $input disconnect
    # Renumber from the end so that stage 0 stays the head
    for {set stage [expr {$count - 1}]} {$stage >= 0} {incr stage -1} {
        set inst [lindex $cells $stage]
        $inst rename slice_clock_feed_${index}_[expr {$stage + 1}]
        set net [[$inst findITerm Y] getNet]
        $net rename slice_clock_${index}_[expr {$stage + 1}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $slice_feed_buffer] slice_clock_feed_${index}_0]
    lassign [$head getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set net [odb::dbNet_create $block slice_clock_${index}_0]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $input connect $net
}

# The same cell at another threshold voltage: step -1 faster, +1 slower, "" where none
proc feed_vt_twin {master_name step} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} { return "" }
    set position [expr {[lsearch $order $vt] + $step}]
    if {$position < 0 || $position >= [llength $order]} { return "" }
    return $stem[lindex $order $position]
}

# Move each slice's pin toward its aim: stages while far early (if allowed), then threshold swaps
# aims is a dict of slice index to the pin arrival aimed at (ps, at the corner given).
proc trim_slice_feeds {corner aims tolerance allow_stages} {
    set db [ord::get_db]
    for {set round 0} {$round < 24} {incr round} {
        set moved 0
        set lines {}
        dict for {index aim} $aims {
            set arrival [clock_arrival u_slice_$index/clk $corner]
            set error [expr {$arrival - $aim}]
            lappend lines [format "%d:%+.1f" $index $error]
            if {abs($error) <= $tolerance} continue
            # Stop a slice whose error changed sign: one step is coarser than the tolerance there
            if {[info exists last($index)] && $last($index) * $error < 0} continue
            set last($index) $error
            if {$error < -25 && $allow_stages} {
                add_feed_stage $index
                incr moved
                continue
            }
            # Late: a faster twin, from the head; early: a slower twin, from the head
            set step [expr {$error > 0 ? -1 : 1}]
            foreach inst [slice_feed_cells $index] {
                set twin [feed_vt_twin [[$inst getMaster] getName] $step]
                if {$twin eq ""} continue
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [$db findMaster $twin]
                $inst setDoNotTouch $held
                incr moved
                break
            }
        }
        puts "Slice feeds, $corner round $round (pin less aim, ps): [join $lines { }]"
        if {!$moved} break
        estimate_slice_feed_parasitics
    }
}

# Estimates between trims: the stage's own parasitics, from the callback the stage sets
proc estimate_slice_feed_parasitics {} {
    if {[info exists ::slice_feed_estimate]} { uplevel #0 $::slice_feed_estimate }
}

# Keep the feeds as built: the repairs and the routed tree repair leave them
proc hold_slice_feeds {} {
    set block [ord::get_db_block]
    for {set index 0} {$index < 8} {incr index} {
        foreach inst [slice_feed_cells $index] {
            set_dont_touch [get_cells [$inst getName]]
            set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
        }
    }
}

# Each slice pin's arrival against the aim, at each corner
proc report_slice_feeds {file_name} {
    global corners
    set report [open $file_name w]
    foreach corner $corners {
        set aim [expr {[top_register_arrival $corner] - [slice_insertion $corner]}]
        puts $report [format "%s: aim %.1f ps (top registers' mean less the slice's insertion)" $corner $aim]
        for {set index 0} {$index < 8} {incr index} {
            set cells [slice_feed_cells $index]
            set masters [lmap inst $cells { regsub {_ASAP7_75t} [[$inst getMaster] getName] {} }]
            puts $report [format "%s: u_slice_%d at %.1f ps (%+.1f), %d stages: %s" $corner $index \
                [clock_arrival u_slice_$index/clk $corner] \
                [expr {[clock_arrival u_slice_$index/clk $corner] - $aim}] [llength $cells] [join $masters { }]]
        }
    }
    close $report
}

# Worst slack at one corner over the paths a find_timing_paths call selects, in ps ("" for none)
proc worst_slack_ps {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Slacks of the paths into and out of one slice, in ps: setup and hold at each corner
proc slice_port_slacks {index} {
    set inputs [get_pins -filter "direction==input" u_slice_$index/*]
    set clock [get_pins u_slice_$index/clk]
    set slacks [dict create]
    foreach {name corner delay side} {in_setup WC max to in_hold_slow WC min to in_hold_fast BC min to \
            out_setup WC max from out_hold_slow WC min from out_hold_fast BC min from} {
        set value [expr {$side eq "to" ? [worst_slack_ps $corner $delay -to $inputs] \
            : [worst_slack_ps $corner $delay -from $clock]}]
        dict set slacks $name [expr {$value eq "" ? 1e6 : $value}]
    }
    return $slacks
}

# Least slack after the slice's pin moves by slow and fast ps at the two corners
proc predicted_least_slack {slacks slow fast} {
    return [tcl::mathfunc::min \
        [expr {[dict get $slacks in_setup] + $slow}] \
        [expr {[dict get $slacks in_hold_slow] - $slow}] \
        [expr {[dict get $slacks in_hold_fast] - $fast}] \
        [expr {[dict get $slacks out_setup] - $slow}] \
        [expr {[dict get $slacks out_hold_slow] + $slow}] \
        [expr {[dict get $slacks out_hold_fast] + $fast}]]
}

# Trim each slice's feed by threshold voltage for the most slack on its own paths
# The two corners scale a feed's cells and wires differently, so a swap moves the pin by different
# amounts at each. Every swap of one cell by one step is tried, its arrivals read at both corners,
# and the one that raises the least slack of the slice's paths most is kept, until none does.
proc trim_slice_windows {rounds} {
    set db [ord::get_db]
    for {set index 0} {$index < 8} {incr index} {
        set slacks [slice_port_slacks $index]
        set slow [clock_arrival u_slice_$index/clk WC]
        set fast [clock_arrival u_slice_$index/clk BC]
        set least [predicted_least_slack $slacks 0 0]
        set start $least
        set swaps 0
        for {set round 0} {$round < $rounds} {incr round} {
            set best ""
            foreach inst [slice_feed_cells $index] {
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                set master [$inst getMaster]
                foreach step {-1 1} {
                    set twin [feed_vt_twin [$master getName] $step]
                    if {$twin eq ""} continue
                    $inst swapMaster [$db findMaster $twin]
                    set value [predicted_least_slack $slacks \
                        [expr {[clock_arrival u_slice_$index/clk WC] - $slow}] \
                        [expr {[clock_arrival u_slice_$index/clk BC] - $fast}]]
                    $inst swapMaster $master
                    if {$value > $least + 0.5 && ($best eq "" || $value > [lindex $best 2])} {
                        set best [list $inst $twin $value]
                    }
                }
                $inst setDoNotTouch $held
            }
            if {$best eq ""} break
            lassign $best inst twin value
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $twin]
            $inst setDoNotTouch $held
            incr swaps
            set slacks [slice_port_slacks $index]
            set slow [clock_arrival u_slice_$index/clk WC]
            set fast [clock_arrival u_slice_$index/clk BC]
            set least [predicted_least_slack $slacks 0 0]
        }
        puts [format "Slice windows: u_slice_%d least slack %.1f ps, %.1f after %d swaps" $index $start $least $swaps]
    }
}
