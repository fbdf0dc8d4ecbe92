# Top register moves on the routed design, after the timing ECO
#
# Placement can leave a register far from the logic of its late path while the path's other end
# lies elsewhere, and no repair after placement moves a register. On run top-81 two such paths
# missed setup at the slow corner:
# - far_rsp_valid into u_far_arbiter.slice_rsp_valid[0] (-26.6 ps in the flow's timer): the register
#   stood at x = 311 um, toward slice 0, while the gates that decode its next value stood at
#   x = 497 um with the rest of the far arbiter, so the path ran 150 um east from the port and
#   190 um back west through four repeaters, with 212 ps of setup to spare after the register;
# - the core reset synchronizer into the port enables of far_req_valid, host_req_ready,
#   host_rsp_valid and far_rsp_ready (-5.4 ps in the flow's timer, -56.3 ps in flat timing): the
#   synchronizer stood at x = 165 um beside the reset input, while the gates that close the ports
#   stand at x = 460 to 480 um, so the enable ran 310 um through nine repeaters; its reset input
#   has over 600 ps of recovery slack.
# Each register that ends a late path behind a chain of repeaters, and whose output has the slack
# to carry that chain, moves beside the gate at the chain's head; the chain stays where it is with
# its wires and now carries the register's output to the old loads. A moved register takes its
# clock from the nearest leaf net of its own clock root, and its scan inputs are repeated from the
# old place. Each register that starts late paths into output ports stays where it is and takes an
# earlier net of its own clock tree within 60 um, with the synchronizer stage before it, where
# their other paths keep hold. Only what changed is placed and routed again.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/moves
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

read_db $build_dir/eco/5_eco.odb
read_timing_views
set ::clock_tree_built 1
read_spef $build_dir/eco/5_eco.spef
read_constraints
read_spef $build_dir/eco/5_eco.spef
report_stage $report_dir/before.rpt

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup that a register's outputs must keep for each um that it moves (ps): a repeated wire costs
# about 0.7 ps/um at the slow corner on the top's routes, and 30 ps are kept in hand.
set move_cost_ps_per_um 0.7
set move_reserve_ps 30.0
# Shortest move worth making (um)
set move_min_distance 40.0

proc is_repeater {inst} {
    regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::units)}
}

# The one input and the one output iterm of a repeater
proc repeater_pins {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set in $iterm }
        if {[$iterm isOutputSignal]} { set out $iterm }
    }
    return [list $in $out]
}

# Worst setup slack at WC over a register's output pins (ps)
proc output_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set path [lindex [find_timing_paths -corner WC -path_delay max -through $pin] 0]
        if {$path ne ""} { set worst [expr {min($worst, [$path slack] * 1e12)}] }
    }
    return $worst
}

# The ungated root of a clock net: the net at the top of its chain of clock buffers
proc clock_root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} { return $net }
        lassign [repeater_pins $inst] in out
        if {$in eq ""} {
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set in $iterm } }
        }
        if {$in eq ""} { return $net }
        set net [$in getNet]
    }
    return $net
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# The clock leaf net of the root's tree whose driver stands nearest a point, among the nets of the
# registers within 40 um of it
proc nearest_leaf_net {root point exclude} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {$inst eq $exclude || [[$inst getMaster] isBlock]} continue
        set clock [clock_iterm $inst]
        if {$clock eq ""} continue
        if {[distance_um [inst_centre $inst] $point] > 40.0} continue
        set net [$clock getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
        if {[clock_root_net $net] ne $root} continue
        set distance [distance_um [inst_centre [$driver getInst]] $point]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Move cells so that the first stands at a point, the others keeping their offsets from it; the
# legalizer finds their sites
proc move_cells {cells point} {
    set anchor [inst_centre [lindex $cells 0]]
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {[$box xMin] + [lindex $point 0] - [lindex $anchor 0]}]
        set y [expr {[$box yMin] + [lindex $point 1] - [lindex $anchor 1]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Give a moved register the clock leaf nearest its new place
proc reclock {inst} {
    set clock [clock_iterm $inst]
    if {$clock eq ""} { return }
    set old [$clock getNet]
    set root [clock_root_net $old]
    set leaf [nearest_leaf_net $root [inst_centre $inst] $inst]
    if {$leaf eq "" || $leaf eq $old} { return }
    $clock disconnect
    $clock connect $leaf
    puts "Moves: [$inst getName] clocked from [$leaf getName] in place of [$old getName]"
}

set moved {}

# Repeat a long input net of a moved register: buffers every step um from the register's pin back
# toward the net's driver
proc repeat_input {iterm cell step} {
    set count 0
    while {$count < 20} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set from [inst_centre [$driver getInst]]
        set to [inst_centre [$iterm getInst]]
        set length [distance_um $from $to]
        if {$length <= $step} break
        set share [expr {$step / $length}]
        set x [expr {([lindex $to 0] + ([lindex $from 0] - [lindex $to 0]) * $share) / double($::units)}]
        set y [expr {([lindex $to 1] + ([lindex $from 1] - [lindex $to 1]) * $share) / double($::units)}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
            -buffer_name move_repeater -net_name move_net]
        set inst [$::block findInst [get_full_name $buffer]]
        set iterm [lindex [repeater_pins $inst] 0]
        incr count
    }
    return $count
}

# Registers at the end of a late path behind a chain of repeaters, whose outputs have the slack to
# carry the chain instead: each moves to the chain's head, beside the gate that drives it, and the
# chain, left where it is with its wires, now carries the register's output to the old loads.
proc move_to_logic {} {
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} continue
        set reg [$::block findInst [get_full_name [get_cells -of_objects $end]]]
        if {[[$reg getMaster] isBlock] || [clock_iterm $reg] eq "" || $reg in $::moved} continue
        regexp {/([^/]+)$} [get_full_name $end] -> d_name
        set d_iterm [$reg findITerm $d_name]
        # Walk back through repeaters that drive one load each
        set chain {}
        set net [$d_iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![is_repeater $inst] || [llength [$net getITerms]] != 2} break
            lappend chain $inst
            set net [[lindex [repeater_pins $inst] 0] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength $chain] < 2} continue
        set gate [$driver getInst]
        # The register's one output, whose loads the chain takes over
        set outputs {}
        foreach iterm [$reg getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
        }
        if {[llength $outputs] != 1} continue
        set q_iterm [lindex $outputs 0]
        set distance [distance_um [inst_centre $gate] [inst_centre $reg]]
        set slack [output_slack $reg]
        set needed [expr {$distance * $::move_cost_ps_per_um + $::move_reserve_ps}]
        puts [format "Moves: %s ends a late path %.1f um from %s through %d repeaters; its output keeps %.1f ps, the move needs %.1f" \
            [$reg getName] $distance [$gate getName] [llength $chain] $slack $needed]
        if {$distance < $::move_min_distance || $slack < $needed} continue
        # head: the repeater next to the gate; tail: the one that drove the register
        set head [lindex $chain end]
        set tail [lindex $chain 0]
        set head_in [lindex [repeater_pins $head] 0]
        set tail_net [[lindex [repeater_pins $tail] 1] getNet]
        set q_net [$q_iterm getNet]
        set old_loads {}
        foreach iterm [$q_net getITerms] { if {$iterm ne $q_iterm} { lappend old_loads $iterm } }
        # gate -> register; register -> chain -> old loads
        $d_iterm disconnect
        $head_in disconnect
        $d_iterm connect $net
        $head_in connect $q_net
        foreach iterm $old_loads {
            $iterm disconnect
            $iterm connect $tail_net
        }
        move_cells [list $reg] [inst_centre $gate]
        reclock $reg
        lappend ::moved $reg
        # Its other inputs (scan data and enable) come from the old place
        foreach iterm [$reg getITerms] {
            if {![$iterm isInputSignal] || $iterm eq $d_iterm || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set added [repeat_input $iterm BUFx6f_ASAP7_75t_L 50.0]
            if {$added} { puts "Moves: [$reg getName]/[[$iterm getMTerm] getName] repeated by $added buffers" }
        }
    }
}

# Clock arrival at WC and BC of a register's clock pin (ps)
proc register_clock {inst} {
    set pin [get_pins [$inst getName]/[[[clock_iterm $inst] getMTerm] getName]]
    return [list [clock_arrival $pin WC] [clock_arrival $pin BC]]
}

# Registers that start late paths into output ports take an earlier clock net of their own tree
# within 60 um: the one that moves their clock least, among those that bring the worst port path
# to the margin, keeping hold on their other paths. A register with a flip-flop of its own clock
# before it (a synchronizer's first stage) takes the same net with it.
set port_launch_margin 70.0
proc clock_port_launchers {} {
    set late [dict create]
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {![$end is_top_level_port] || [$start is_top_level_port]} continue
        set reg [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {[clock_iterm $reg] eq "" || $reg in $::moved} continue
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $late $reg] || $slack < [dict get $late $reg]} { dict set late $reg $slack }
    }
    dict for {reg slack} $late {
        set group [list $reg]
        foreach iterm [$reg getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            # back through single-load inverters and repeaters to a flip-flop on the same clock net
            set net [$iterm getNet]
            for {set depth 0} {$depth < 4} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
                set inst [$driver getInst]
                if {[clock_iterm $inst] ne ""} {
                    if {[[clock_iterm $inst] getNet] eq [[clock_iterm $reg] getNet]} { lappend group $inst }
                    break
                }
                if {![is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} break
                set net [[lindex [repeater_pins $inst] 0] getNet]
            }
        }
        # Least hold slack at BC on the group's paths that leave it
        set hold 1e6
        foreach member $group {
            foreach path [find_timing_paths -corner BC -path_delay min -from [get_cells [$member getName]] \
                    -group_path_count 50 -endpoint_path_count 1] {
                set end [get_cells -quiet -of_objects [get_property $path endpoint]]
                if {$end ne "" && [$::block findInst [get_full_name $end]] in $group} continue
                set hold [expr {min($hold, [$path slack] * 1e12)}]
            }
        }
        lassign [register_clock $reg] old_wc old_bc
        set need [expr {$::port_launch_margin - $slack}]
        set clock_net [[clock_iterm $reg] getNet]
        set root [clock_root_net $clock_net]
        set best ""
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
            if {[distance_um [inst_centre [$driver getInst]] [inst_centre $reg]] > 60.0} continue
            if {[clock_root_net $net] ne $root} continue
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set wc [clock_arrival $pin WC]
            set bc [clock_arrival $pin BC]
            if {$wc eq "" || $bc eq ""} continue
            set gain [expr {$old_wc - $wc}]
            set loss [expr {$old_bc - $bc}]
            if {$gain < $need || $hold - $loss < 20.0} continue
            if {$best eq "" || $gain < [lindex $best 1]} { set best [list $net $gain $loss] }
        }
        if {$best eq ""} {
            puts [format "Moves: %s starts a port path at %.1f ps; no earlier clock net within reach" [$reg getName] $slack]
            continue
        }
        lassign $best net gain loss
        foreach member $group {
            set clock [clock_iterm $member]
            $clock disconnect
            $clock connect $net
            lappend ::moved $member
        }
        puts [format "Moves: %s (%d registers) start port paths at %.1f ps; clocked from %s, %.1f ps earlier at WC and %.1f at BC (hold kept: %.1f ps)" \
            [$reg getName] [llength $group] $slack [$net getName] $gain $loss $hold]
    }
}

remove_fillers
global_route -start_incremental
move_to_logic
clock_port_launchers
puts "Moves: [llength $moved] registers changed"
if {![llength $moved]} { error "moves: no register to move; the stage has nothing to do" }

# Legalize the moved and new cells and route what changed
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect

# Least setup (WC) and hold (both corners) over the paths through the changed registers (ps)
proc moved_slacks {} {
    set setup 1e6
    set hold 1e6
    foreach inst $::moved {
        set cell [get_cells [$inst getName]]
        foreach path [find_timing_paths -corner WC -path_delay max -through $cell -group_path_count 20 -endpoint_path_count 1] {
            set setup [expr {min($setup, [$path slack] * 1e12)}]
        }
        foreach corner {WC BC} {
            foreach path [find_timing_paths -corner $corner -path_delay min -through $cell -group_path_count 20 -endpoint_path_count 1] {
                set hold [expr {min($hold, [$path slack] * 1e12)}]
            }
        }
    }
    return [list $setup $hold]
}

# Time the new routes; where a path through a changed register misses, repair the misses once on
# the extracted wires and route again (hold with no margin beyond the miss, so that the ends that
# meet are left as they are)
extract_wires $stage_dir/routed
read_spef $stage_dir/routed.spef
lassign [moved_slacks] setup hold
puts [format "Moves: paths through the changed registers: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    remove_fillers
    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup -skip_pin_swap }
    if {$hold < 0} { repair_timing -hold -hold_margin -0.1 }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $filler_cells
    global_connect
    extract_wires $stage_dir/repaired
    read_spef $stage_dir/repaired.spef
    lassign [moved_slacks] setup hold
    puts [format "Moves: after the repair: setup %.1f ps, hold %.1f ps" $setup $hold]
}
check_placement -verbose

set violations "not measured"
if {[file exists $report_dir/route_drc.rpt]} {
    set file [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "Moves: $violations violations left by the router"

write_db $stage_dir/5_moves.odb
write_def $stage_dir/5_moves.def

extract_wires $stage_dir/5_moves
read_spef $stage_dir/5_moves.spef
read_constraints
read_spef $stage_dir/5_moves.spef
report_stage $report_dir/summary.rpt $violations
report_slice_clocks $report_dir/slice_clocks.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
foreach inst $moved {
    if {[clock_iterm $inst] eq ""} continue
    report_checks -corner WC -path_delay max -through [get_cells [$inst getName]] -fields {slew cap} -digits 1 >> $report_dir/moved_paths.rpt
    report_checks -corner BC -path_delay min -through [get_cells [$inst getName]] -fields {slew cap} -digits 1 >> $report_dir/moved_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "Moved design written to $stage_dir"
