# Flat timing of the top and its slices
# Usage: FLAT_CORNER=slow|fast FLAT_MODE=func|shift|mbist [FLAT_BUILD=build] [FLAT_OUT=DIR] sta -exit scripts/flat_timing.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set build_dir [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "$project_dir/build"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$project_dir/build/checks/flat_timing"}]
set slice_count 8
set offset_limit_ps 30.0
puts "flat-timing: mode $mode, corner $corner"

proc fail {message} {
    puts "flat-timing: FAIL $message"
    exit 1
}

# Find every input before reading any
if {$corner ni {slow fast}} { fail "unknown corner $corner" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach family [list AO_${flavour}_${process}_nldm_211120 INVBUF_${flavour}_${process}_nldm_220122 \
                        OA_${flavour}_${process}_nldm_211120 SIMPLE_${flavour}_${process}_nldm_211120 \
                        SEQ_${flavour}_${process}_nldm_220123] {
        lappend libraries [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_$family.lib*] 0]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
}
# Take each level's final netlist and extracted wires from its layout build
# The kit has one set of extraction rules, so one SPEF serves both corners.
set top_netlist $build_dir/msc_top/final/msc_top.v
set slice_netlist $build_dir/msc_slice/final/msc_slice.v
set top_spef $build_dir/msc_top/final/msc_top.spef
set slice_spef $build_dir/msc_slice/final/msc_slice.spef
set sdc_file $project_dir/sdc/msc_top_$mode.sdc
set missing {}
foreach file [concat $libraries [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file]] {
    if {$file eq "" || ![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    fail "missing input [join $missing {, }]"
}
file mkdir $out_dir

# Link the top with the slice netlist beneath it
foreach library $libraries {
    read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design msc_top]} { fail "the top did not link" }
for {set slice 0} {$slice < $slice_count} {incr slice} {
    if {[get_cells -quiet u_slice_$slice] eq ""} { fail "no instance u_slice_$slice in the top" }
}

# Annotate the top, then each slice copy
read_spef $top_spef
for {set slice 0} {$slice < $slice_count} {incr slice} {
    read_spef -path u_slice_$slice $slice_spef
}
puts "flat-timing: parasitics of the top and $slice_count slices read"

# Read the mode's constraints with the clocks as built
# The port budgets then count from the mean arrival over every register of both levels.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Slack of the whole design
set report $out_dir/$mode.$corner.rpt
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "flat-timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat-timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Worst paths of the whole design, then the worst across the boundary, both ways
set boundary [get_pins u_slice_*/*]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_checks -through $boundary -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -through $boundary -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
puts "flat-timing: worst paths and boundary paths in $report"
# Name the worst setup and hold endpoints in the log
foreach delay {max min} kind {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { fail "no $kind path found" }
    puts [format "flat-timing: worst %s path %s to %s, %.1f ps" $kind \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {[$path slack] * 1e12}]]
}

# Clock arrival at the port registers on each side of each crossing path
# A crossing path starts at a register on one level and ends at one on the other, so its two clock
# paths end at exactly the port registers that the link pairs.
set json $out_dir/$mode.$corner.boundary.json
# Clock gates are left out: a gate is clocked early on purpose, ahead of the registers behind it.
set flip_flop_clocks [all_registers -edge_triggered -clock_pins]
set flip_flop_data [all_registers -edge_triggered -data_pins]
# Take the derates off for the offset alone
# On a setup path the launch clock is late and the capture clock early by 5% of each insertion, about
# 83 ps between the payload registers and slice 7 at the slow corner (run top-58). That is on-chip
# variation, which the slack above already holds, not an offset between the two clocks.
unset_timing_derate
report_checks -from $flip_flop_clocks -through $boundary -to $flip_flop_data -path_delay min_max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format json > $json
set handle [open $json]
set section ""
set launch ""
set capture ""
set worst_offset 0.0
set worst_pair ""
set pairs 0
while {[gets $handle line] >= 0} {
    if {[regexp {"(source_clock_path|source_path|target_clock_path)"} $line -> section]} continue
    if {[regexp {"pin": "([^"]+)"} $line -> pin]} { set last_pin $pin }
    if {[regexp {"arrival": ([-+0-9.eE]+)} $line -> arrival]} {
        if {$section eq "source_clock_path"} { set launch [list $last_pin $arrival] }
        if {$section eq "target_clock_path"} { set capture [list $last_pin $arrival] }
    }
    if {[regexp {^\s*"slack"} $line] || [regexp {^\}} $line]} {
        if {$launch ne "" && $capture ne ""} {
            set offset [expr {abs([lindex $capture 1] - [lindex $launch 1]) * 1e12}]
            incr pairs
            if {$offset > $worst_offset} {
                set worst_offset $offset
                set worst_pair "[lindex $launch 0] to [lindex $capture 0]"
            }
        }
        set launch ""
        set capture ""
        set section ""
    }
}
close $handle
if {$pairs == 0} { fail "no register-to-register path crosses the slice boundary" }
puts [format "flat-timing: clock offset between port registers at most %.1f ps over %d paths (%s)" \
    $worst_offset $pairs $worst_pair]

# Verdict
set failures {}
if {$setup_wns < 0} { lappend failures "setup WNS [format %.1f $setup_wns] ps" }
if {$hold_wns < 0} { lappend failures "hold WNS [format %.1f $hold_wns] ps" }
if {$worst_offset > $offset_limit_ps} {
    lappend failures "clock offset [format %.1f $worst_offset] ps over $offset_limit_ps ps"
}
if {[llength $failures]} { fail "$mode $corner: [join $failures {, }]" }
puts "flat-timing: PASS $mode $corner"
