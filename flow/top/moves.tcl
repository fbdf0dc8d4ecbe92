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
#   stand at x = 460 to 480 um, so the enable ran 310 um through nine repeaters, four of whose
#   wires ran 60 to 105% beyond their pins' span; its reset input has over 600 ps of recovery slack.
# Each register that ends a late path behind a chain of repeaters, and whose output has the slack
# to carry that chain, moves beside the gate at the chain's head; the chain stays where it is with
# its wires and now carries the register's output to the old loads. A moved register takes its
# clock from the nearest leaf net of its own clock root, and its scan inputs are repeated from the
# old place. Each register that starts late paths into output ports stays where it is and takes a
# clock branch of its own, earlier by the gain that the path needs as far as the sign-off's port
# skew and clock slew limits allow, with the synchronizer stage before it; where the limits leave
# the path short, its detoured wires are routed again. Only what changed is placed and routed again.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/moves
set report_dir $stage_dir/reports
file delete -force $report_dir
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

# The sign-off's limits on a register's clock (ps): a register on a port path within 5% of the
# period of the mean arrival over such registers, at every corner and in the func and mbist modes,
# and at most 60 ps of slew at a register's clock pin at the typical corner, in every mode. The
# flow times WC and BC alone: its means of the port registers read 4.4 ps (SS) and 5.4 ps (FF)
# earlier than the sign-off's in run top-84, so 7 ps of the skew limit are kept in hand, and slew
# is held at WC, where it is larger than at the typical corner; the new clock wires are timed only
# once routed, so 10 ps of the slew limit are kept in hand as well.
set port_skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_skew_guard 7.0
set clock_slew_limit 60.0
set clock_slew_guard 10.0

# Clock pins of the top's registers on port paths, as report_port_registers counts them: those that
# an input other than a clock reaches, and those that start a path to an output
proc port_register_pins {} {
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
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [get_ports -filter "direction==output"] -startpoints_only -flat]] {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $inst]} { lappend names [dict get $clock_pins $inst] }
    }
    return [lsort -unique $names]
}

# Mean clock arrival over the port registers at each corner (ps)
proc port_register_means {} {
    set means [dict create]
    set names [port_register_pins]
    foreach corner $::corners {
        set times {}
        foreach name $names {
            set time [clock_arrival [get_pins $name] $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} { error "moves: no port register has a clock arrival at $corner" }
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    puts [format "Moves: %d port registers, mean clock arrival %.1f ps at WC and %.1f at BC" \
        [llength $names] [dict get $means WC] [dict get $means BC]]
    return $means
}

# Clock reconvergence credit of a register's worst path into an output port at WC (ps)
proc port_path_credit {reg port} {
    set pin [get_pins [$reg getName]/[[[clock_iterm $reg] getMTerm] getName]]
    with_output_to_variable text {
        report_checks -corner WC -path_delay max -from $pin -to [get_ports $port] -format full_clock_expanded -digits 3
    }
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} { return $credit }
    return 0.0
}

# Arrival at WC and BC and slew at WC at each register clock pin of a group (ps): the latest
# arrival, the earliest and the largest slew over the group
proc group_clock {group} {
    set late -1e30
    set early {WC 1e30 BC 1e30}
    set slew 0.0
    foreach member $group {
        set pin [get_pins [$member getName]/[[[clock_iterm $member] getMTerm] getName]]
        foreach corner {WC BC} {
            set time [clock_arrival $pin $corner]
            if {$time eq ""} { return "" }
            dict set early $corner [expr {min([dict get $early $corner], $time)}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list [dict get $early WC] [dict get $early BC] $slew]
}

# A branch of the clock of its own for a group of registers: a chain of buffers from a feed net of
# the tree, standing on the line from the feed net's driver to the group, the last one driving the
# group alone. Returns the buffers and nets made.
set branch_count 0
proc build_branch {feed cells group} {
    set from [inst_centre [[$feed getFirstOutput] getInst]]
    set to [inst_centre [lindex $group 0]]
    set made {}
    set net $feed
    set stages [llength $cells]
    foreach cell $cells step [lsearch -all $cells *] {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "moves: no cell $cell" }
        incr ::branch_count
        set inst [odb::dbInst_create $::block $master port_clock_buffer_$::branch_count]
        set share [expr {double($step) / $stages}]
        set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share)}]
        set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $::block port_clock_net_$::branch_count]
        $out setSigType CLOCK
        lassign [repeater_pins_of_master $inst] in_name out_name
        [$inst findITerm $in_name] connect $net
        [$inst findITerm $out_name] connect $out
        lappend made $inst $out
        set net $out
    }
    foreach member $group {
        set clock [clock_iterm $member]
        $clock disconnect
        $clock connect $net
    }
    return $made
}

# Take a branch away again and give the group back its clock net
proc remove_branch {made group old} {
    foreach member $group {
        set clock [clock_iterm $member]
        $clock disconnect
        $clock connect $old
    }
    foreach {inst net} $made {
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# The input and output pin names of a buffer
proc repeater_pins_of_master {inst} {
    set in ""
    set out ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { set in [$mterm getName] }
        if {[$mterm getIoType] eq "OUTPUT"} { set out [$mterm getName] }
    }
    return [list $in $out]
}

# Nets of a register's paths into output ports whose routes run over 1.3 times their pins' span
# and 5 um (a detour), with their length and span (um)
set detour_ratio 1.3
set detour_allowance 5.0
proc detoured_nets {reg} {
    set found [dict create]
    set pin [get_pins [$reg getName]/[[[clock_iterm $reg] getMTerm] getName]]
    foreach path [find_timing_paths -corner WC -path_delay max -from $pin -to [all_outputs] \
            -group_path_count 20 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set out [get_property $point pin]
            if {[get_property $out direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $out]
            if {$net eq ""} continue
            set db_net [$::block findNet [get_full_name $net]]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
            set box [$db_net getTermBBox]
            set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::units)}]
            set length [expr {[[$db_net getWire] getLength] / double($::units)}]
            if {$length > $::detour_ratio * $span + $::detour_allowance} {
                dict set found [$db_net getName] [list $length $span]
            }
        }
    }
    return $found
}

# Registers that start late paths into output ports take a clock of their own, earlier than their
# old one, together with the synchronizer stage before them (a flip-flop of the same clock net).
# The gain that a path needs is its slack at WC without the credit for the clock path that it shares
# with the register that its port budget counts from: in flat timing that register lies inside a
# slice and shares only the root of the tree, and flat timing read the core reset release 51 ps
# worse than the top's own timing (runs top-81 and top-83). The gain is held to what the port
# skew and clock slew limits allow; the clock comes from a net of the tree within 60 um through a
# chain of one to three buffers of the tree's flavour, the chain whose timing comes nearest to the
# gain needed within the limits and keeps 20 ps of hold on the group's paths. Where the limits
# leave the path short of its need, the detoured nets on it are routed again, each held to the
# length beyond which it counts as detoured.
set branch_cells {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f}
set short_nets [dict create]
proc clock_port_launchers {} {
    set late [dict create]
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {![$end is_top_level_port] || [$start is_top_level_port]} continue
        set reg [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {[clock_iterm $reg] eq "" || $reg in $::moved} continue
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $late $reg] || $slack < [lindex [dict get $late $reg] 0]} {
            dict set late $reg [list $slack [get_full_name $end]]
        }
    }
    if {![dict size $late]} return
    set means [port_register_means]
    dict for {reg worst} $late {
        lassign $worst slack port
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
        set credit [port_path_credit $reg $port]
        set need [expr {$credit - $slack}]
        lassign [group_clock $group] old_wc old_bc old_slew
        # The earliest arrival that the port skew limit allows at each corner, with the guard
        set earliest_wc [expr {[dict get $means WC] - $::port_skew_limit + $::port_skew_guard}]
        set earliest_bc [expr {[dict get $means BC] - $::port_skew_limit + $::port_skew_guard}]
        puts [format "Moves: %s (%d registers) starts a path into %s at %.1f ps with %.1f ps of clock credit, so needs %.1f ps; its clock arrives at %.1f ps at WC and %.1f at BC, and the port skew limit allows %.1f and %.1f (hold %.1f ps)" \
            [$reg getName] [llength $group] $port $slack $credit $need $old_wc $old_bc $earliest_wc $earliest_bc $hold]
        set clock_net [[clock_iterm $reg] getNet]
        set root [clock_root_net $clock_net]
        set flavour [regsub {^.*_ASAP7_75t_} [[[[$clock_net getFirstOutput] getInst] getMaster] getName] {}]
        set feeds {}
        foreach net [$::block getNets] {
            # the slices' clock feeds are held as they are
            if {[$net getSigType] ne "CLOCK" || $net eq $clock_net || [$net isDoNotTouch]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
            if {[distance_um [inst_centre [$driver getInst]] [inst_centre $reg]] > 60.0} continue
            if {[clock_root_net $net] ne $root} continue
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set wc [clock_arrival $pin WC]
            if {$wc eq "" || $wc >= $old_wc} continue
            lappend feeds $net
        }
        set best ""
        foreach feed $feeds {
            foreach base $::branch_cells {
                for {set stages 1} {$stages <= 3} {incr stages} {
                    set cells [lrepeat $stages ${base}_ASAP7_75t_$flavour]
                    set made [build_branch $feed $cells $group]
                    set timed [group_clock $group]
                    remove_branch $made $group $clock_net
                    if {$timed eq ""} continue
                    lassign $timed wc bc slew
                    set gain [expr {$old_wc - $wc}]
                    set loss [expr {$old_bc - $bc}]
                    set fits [expr {$wc >= $earliest_wc && $bc >= $earliest_bc && \
                        $slew <= $::clock_slew_limit - $::clock_slew_guard && $hold - $loss >= 20.0}]
                    if {!$fits} continue
                    # nearest to the need: the least gain that reaches it, else the most gain
                    set score [expr {$gain >= $need ? $gain - $need : 1e3 + $need - $gain}]
                    if {$best eq "" || $score < [lindex $best 0] - 0.1} {
                        set best [list $score $feed $cells $gain $loss $wc $bc $slew]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts [format "Moves: %s: no clock branch within the port skew and slew limits" [$reg getName]]
            continue
        }
        lassign $best score feed cells gain loss wc bc slew
        build_branch $feed $cells $group
        foreach member $group { lappend ::moved $member }
        puts [format "Moves: %s (%d registers) clocked from %s through %s: %.1f ps earlier at WC and %.1f at BC, %.1f ps from the port register mean at WC and %.1f at BC, slew %.1f ps at WC" \
            [$reg getName] [llength $group] [$feed getName] [join $cells { and }] $gain $loss \
            [expr {$wc - [dict get $means WC]}] [expr {$bc - [dict get $means BC]}] $slew]
        set ::branch_groups [concat $::branch_groups [list $group]]
        if {$gain >= $need} continue
        # The rest of the need: the detoured nets of its port paths, routed again and held to
        # the length beyond which they count as detoured
        dict for {name figures} [detoured_nets $reg] {
            lassign $figures length span
            set keep [expr {$::detour_ratio * $span + $::detour_allowance}]
            dict set ::short_nets $name [format %.1f $keep]
            puts [format "Moves: %s on the port path of %s runs %.1f um for a span of %.1f um; routed again within %.1f um" \
                $name [$reg getName] $length $span $keep]
        }
    }
}
set branch_groups {}

# Route the held nets again: the wire goes, and each load is joined anew so that the global router
# takes the net up; the tool hook gives them their length and layers
set short_net_layers M4-M7
proc reroute_short_nets {} {
    if {![dict size $::short_nets]} return
    layout_hook top_moves_lengths
    dict for {name keep} $::short_nets {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
}

remove_fillers
global_route -start_incremental
move_to_logic
clock_port_launchers
reroute_short_nets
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

# The reclocked groups against the limits that the choice kept to, on the extracted wires, and the
# nets routed again
set file [open $report_dir/moved_clocks.rpt w]
set means [port_register_means]
puts $file [format "port register mean clock arrival: WC %.1f ps, BC %.1f ps; limit %.2f ps, %.1f ps kept in hand" \
    [dict get $means WC] [dict get $means BC] $port_skew_limit $port_skew_guard]
foreach group $branch_groups {
    lassign [group_clock $group] wc bc slew
    set line [format "%s (%d registers): %+.1f ps from the mean at WC, %+.1f at BC; clock slew %.1f ps at WC" \
        [[lindex $group 0] getName] [llength $group] [expr {$wc - [dict get $means WC]}] \
        [expr {$bc - [dict get $means BC]}] $slew]
    puts $file $line
    puts "Moves: $line"
}
dict for {name keep} $short_nets {
    set net [$block findNet $name]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($units)}]
    set line [format "%s routed %.1f um, held to %.1f um" $name $length $keep]
    puts $file $line
    puts "Moves: $line"
}
close $file
puts "Moved design written to $stage_dir"
