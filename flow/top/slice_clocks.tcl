# Dedicated clock feeds of the slices (finding R10)
#
# The tree builder hangs each slice clock pin at the end of a branch of the top's tree, and the
# outer slices' branches run 400 um along the strip through weak wire buffers: slices 0 and 7 were
# clocked 78 and 103 ps after the others in run top-43, which broke hold into them and setup out of
# them on the near-memory ports. Here each slice gets a feed of its own from the root buffer: a
# straight chain of strong buffers along the foot of the strip to its clock pin, with as many
# stages as it needs to reach the aim, the top's mean register arrival less the slice's own
# insertion delay. The feeds are then trimmed by threshold voltage, which keeps every cell's
# footprint, and, where the stage routes its changes afterwards, by stages added or removed at the
# head, beside the root.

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

# Lift and restore the hold on one slice's feed, its cells and their nets, while a trim edits it
proc release_slice_feed {index} {
    foreach inst [slice_feed_cells $index] {
        $inst setDoNotTouch 0
        [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
}
proc hold_slice_feed {index} {
    foreach inst [slice_feed_cells $index] {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Add one stage at the head of a slice's feed, beside the root: the feed's own cell unless another
# master is given, at the head's place unless another location is given
proc add_feed_stage {index {master_name ""} {location ""} {orient ""}} {
    global slice_feed_buffer
    if {$master_name eq ""} { set master_name $slice_feed_buffer }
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
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] slice_clock_feed_${index}_0]
    if {$location eq ""} { set location [$head getLocation] }
    if {$orient eq ""} { set orient [$head getOrient] }
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set net [odb::dbNet_create $block slice_clock_${index}_0]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $input connect $net
}

# Whether a slice's head stage may be removed: only one that stands beside the next stage, as the
# stages that a trim adds do, so that no long wire is left without a buffer
proc feed_head_removable {index} {
    set cells [slice_feed_cells $index]
    if {[llength $cells] < 3} { return 0 }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[lindex $cells 0] getLocation] head_x head_y
    lassign [[lindex $cells 1] getLocation] next_x next_y
    return [expr {abs($head_x - $next_x) + abs($head_y - $next_y) <= 5 * $units}]
}

# Remove the head stage of a slice's feed; returns its master, location and orientation, to add
# it back
proc remove_feed_stage {index} {
    set block [ord::get_db_block]
    set cells [slice_feed_cells $index]
    set head [lindex $cells 0]
    set removed [list [[$head getMaster] getName] [$head getLocation] [$head getOrient]]
    set input [$head findITerm A]
    set source [$input getNet]
    set output [[$head findITerm Y] getNet]
    set next_input [[lindex $cells 1] findITerm A]
    $next_input disconnect
    foreach iterm [$head getITerms] { $iterm disconnect }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    $next_input connect $source
    for {set stage 1} {$stage < [llength $cells]} {incr stage} {
        set inst [lindex $cells $stage]
        $inst rename slice_clock_feed_${index}_[expr {$stage - 1}]
        [[$inst findITerm Y] getNet] rename slice_clock_${index}_[expr {$stage - 1}]
    }
    return $removed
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
    global slice_feed_stage_step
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
            if {$error < -$slice_feed_stage_step && $allow_stages} {
                release_slice_feed $index
                add_feed_stage $index
                hold_slice_feed $index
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

# Trim each slice's feed for the most slack on its own paths
# The two corners scale a feed's cells and wires differently, so a change moves the pin by
# different amounts at each. Every swap of one cell by one threshold-voltage step is tried, and,
# where stages are allowed, one more SLVT stage at the head or one stage fewer (only
# a head that a trim added); the arrivals are read at both corners, and the change that raises the
# least slack of the slice's paths most is kept, until none does. A delay made of SLVT stages keeps
# the SLVT tree's ratio between the corners, where slower twins widen it: feeds of slices 3 and 4
# trimmed by twins alone reached their pins about 20 ps early at the fast corner (run top-75), and
# in the timer SLVT twins with five SLVT stages at the head took their least output window from
# -6.8 and -7.2 ps to +16.8 and +16.2 ps. Stages are allowed only where the stage routes its
# changes afterwards.
proc trim_slice_windows {rounds {allow_stages 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    for {set index 0} {$index < 8} {incr index} {
        set slacks [slice_port_slacks $index]
        set slow [clock_arrival u_slice_$index/clk WC]
        set fast [clock_arrival u_slice_$index/clk BC]
        set least [predicted_least_slack $slacks 0 0]
        set start $least
        set swaps 0
        set added 0
        set removed 0
        set normal ""
        if {$allow_stages} {
            release_slice_feed $index
            set normal [normalize_slice_feed $index $slacks $slow $fast $least]
            if {$normal ne ""} {
                set slacks [slice_port_slacks $index]
                set slow [clock_arrival u_slice_$index/clk WC]
                set fast [clock_arrival u_slice_$index/clk BC]
                set least [predicted_least_slack $slacks 0 0]
            }
        }
        for {set round 0} {$round < $rounds} {incr round} {
            # Each candidate is a cell to swap (by name, "" for none), its twin, and a stage change
            set candidates {}
            foreach inst [slice_feed_cells $index] {
                foreach step {-1 1} {
                    set twin [feed_vt_twin [[$inst getMaster] getName] $step]
                    if {$twin ne ""} { lappend candidates [list [$inst getName] $twin none] }
                }
            }
            if {$allow_stages} {
                foreach candidate [concat [list [list "" "" none]] $candidates] {
                    lassign $candidate name twin
                    lappend candidates [list $name $twin add]
                    # A head that is itself swapped is not removed as well
                    if {$name ne "slice_clock_feed_${index}_0"} { lappend candidates [list $name $twin remove] }
                }
            }
            set best ""
            foreach candidate $candidates {
                lassign $candidate name twin stage
                if {$stage eq "remove" && ![feed_head_removable $index]} continue
                set undo [apply_feed_change $index $name $twin $stage]
                set value [predicted_least_slack $slacks \
                    [expr {[clock_arrival u_slice_$index/clk WC] - $slow}] \
                    [expr {[clock_arrival u_slice_$index/clk BC] - $fast}]]
                undo_feed_change $index $undo
                if {$value > $least + 0.5 && ($best eq "" || $value > [lindex $best 1])} {
                    set best [list $candidate $value]
                }
            }
            if {$best eq ""} break
            lassign [lindex $best 0] name twin stage
            apply_feed_change $index $name $twin $stage
            if {$name ne ""} { incr swaps }
            if {$stage eq "add"} { incr added }
            if {$stage eq "remove"} { incr removed }
            set slacks [slice_port_slacks $index]
            set slow [clock_arrival u_slice_$index/clk WC]
            set fast [clock_arrival u_slice_$index/clk BC]
            set least [predicted_least_slack $slacks 0 0]
        }
        if {$allow_stages} { hold_slice_feed $index }
        if {$normal ne ""} { puts "Slice windows: u_slice_$index feed made SLVT throughout, $normal" }
        puts [format "Slice windows: u_slice_%d least slack %.1f ps, %.1f after %d swaps, %d stages added, %d removed" \
            $index $start $least $swaps $added $removed]
    }
}

# Make one change to a slice's feed: a cell given a twin (by name, "" for none), then a stage added
# at the head, removed from it, or "none"; returns what undoes it
proc apply_feed_change {index name twin stage} {
    set db [ord::get_db]
    set undo [list "" "" none]
    if {$name ne ""} {
        set inst [[ord::get_db_block] findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set undo [list $name [[$inst getMaster] getName] none]
        $inst swapMaster [$db findMaster $twin]
        $inst setDoNotTouch $held
    }
    switch $stage {
        add {
            add_feed_stage $index $::slice_feed_trim_buffer
            lset undo 2 remove
        }
        remove {
            lset undo 2 [list add {*}[remove_feed_stage $index]]
        }
    }
    return $undo
}

# Undo a change that apply_feed_change made: the stage first, then the twin
proc undo_feed_change {index undo} {
    lassign $undo name master stage
    switch [lindex $stage 0] {
        remove { remove_feed_stage $index }
        add { add_feed_stage $index {*}[lrange $stage 1 end] }
    }
    if {$name ne ""} {
        set inst [[ord::get_db_block] findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $held
    }
}

# Give every stage of a slice's feed its SLVT twin and add SLVT stages at the head, as many as
# give the slice's paths the most slack; kept only if that beats the feed as it is
# One swap or one stage alone moves the pin at both corners at once, so a feed of slower twins
# cannot reach the SLVT feed of the same slow-corner delay one step at a time. Returns what was
# done, or "" when the feed was left as it was.
proc normalize_slice_feed {index slacks slow fast least} {
    global slice_feed_trim_buffer
    set db [ord::get_db]
    set original {}
    foreach inst [slice_feed_cells $index] { lappend original [$inst getName] [[$inst getMaster] getName] }
    set swapped 0
    foreach inst [slice_feed_cells $index] {
        set twin [regsub {_(L|R)$} [[$inst getMaster] getName] {_SL}]
        if {$twin eq [[$inst getMaster] getName]} continue
        $inst swapMaster [$db findMaster $twin]
        incr swapped
    }
    set best_value -1e9
    set best_stages 0
    for {set stages 0} {$stages <= 12} {incr stages} {
        if {$stages} { add_feed_stage $index $slice_feed_trim_buffer }
        set value [predicted_least_slack $slacks \
            [expr {[clock_arrival u_slice_$index/clk WC] - $slow}] \
            [expr {[clock_arrival u_slice_$index/clk BC] - $fast}]]
        if {$value > $best_value} {
            set best_value $value
            set best_stages $stages
        }
    }
    if {$best_value > $least + 0.5 && ($swapped || $best_stages)} {
        for {set stages 12} {$stages > $best_stages} {incr stages -1} { remove_feed_stage $index }
        return [format "%d twins and %d stages added, predicted %.1f ps" $swapped $best_stages $best_value]
    }
    for {set stages 12} {$stages > 0} {incr stages -1} { remove_feed_stage $index }
    foreach {name master} $original {
        [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
    }
    return ""
}
