# Slice clock tree and repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/port_buffers.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set stage_dir $build_dir/cts
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the placed design
read_db $build_dir/place/$design.odb
read_timing_views
read_constraints
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunks run
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the macros' clock pins off the clock net
# The tree builder puts every macro on one tree of its own and clocks it far from the
# registers around it. The pins are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend macro_clock_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "CTS: clock pins of [dict size $macro_clock_pins] macros taken off the clock net"

# Build the register tree with a bounded skew
# The limits are in ps at the slow corner, so the 60 ps slew limit at the typical corner has room.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 60
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
repair_clock_nets

# Find the leaf buffers of the tree
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict set leaf_nets [$net getName] $net }
}
set leaves {}
foreach net [dict values $leaf_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
    }
}
puts "CTS: [llength $leaves] leaf buffers drive registers"

# Find where the M5 straps feed the VSS rails
set feed_points {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        lappend feed_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "CTS: [llength $feed_points] VSS rail feeds"

# Hang each macro's clock pins on the parent of the nearest leaf, through a buffer of their own
# A macro clock pin loads about as much as 40 flops, so a leaf that took it on would run late.
# A buffer beside the leaf, on the same parent net, keeps the macro near the registers' latency.
# The buffer is centred on the rail feed nearest the leaf, because it draws many times the mean
# cell current and a rail cut short by a macro's keep-out can run a strap pitch past its last feed.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set buffer_width [[[ord::get_db] findMaster $macro_clock_buffer] getWidth]
dict for {macro iterms} $macro_clock_pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    if {!$found} { lassign [[$block findInst $macro] getLocation] pin_x pin_y }
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend pins "$macro/[[$iterm getMTerm] getName]"
    }
    lassign [$best getLocation] x y
    set feed ""
    set feed_distance 1e30
    foreach point $feed_points {
        lassign $point feed_x feed_y
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        if {$distance < $feed_distance} {
            set feed $point
            set feed_distance $distance
        }
    }
    lassign $feed feed_x feed_y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
        -location [list [expr {($feed_x - $buffer_width / 2.0) / $units}] [expr {$feed_y / double($units)}]] \
        -buffer_name macro_clkbuf -net_name macro_clknet]
    puts [format "CTS: %s on %s, beside %s (%.1f um from the pin), on the rail feed at (%.3f, %.3f)" \
        [join $pins " "] [$parent getName] [$best getName] [expr {$best_distance / double($units)}] \
        [expr {$feed_x / double($units)}] [expr {$feed_y / double($units)}]]
}
estimate_parasitics -placement

# Buffer scan_en and the MBIST broadcast
# Both are held by case analysis or reach every macro input multiplexer, so they get trees here
# on top of what placement built. repair_design buffers case-analysis ports only when asked.
repair_design -case_ports
set test_nets [list scan_en]
set broadcast_register [$block findInst {test_enable$_SDFF_PP0_}]
if {$broadcast_register ne "NULL"} { lappend test_nets [[[$broadcast_register findITerm QN] getNet] getName] }
report_net_trees $test_nets $report_dir/test_nets.rpt

# Read the constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/skew_before_repair.rpt

# Repair setup, then hold at both corners with a margin
# The macros' inputs ask for about 50 ps of hold at every corner, which their Liberty states.
# The margin covers flat timing at the top, where hold inside a block reads a few ps worse.
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 30
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Repair hold of the scan shift paths, which the functional constraints hold off by case analysis
read_sdc $project_dir/sdc/msc_slice_shift.sdc
estimate_parasitics -placement
report_worst_slack -min > $report_dir/shift_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_worst_slack -min > $report_dir/shift_hold.rpt
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_stage

# Write the design with its tree
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Report timing and the tree at both corners
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_latency -digits 1 > $report_dir/latency.rpt
report_cts -out_file $report_dir/cts.rpt
report_clock_sinks $report_dir/clock_sinks.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
source $flow_dir/place_summary.tcl
puts "Clock tree written to $stage_dir"
