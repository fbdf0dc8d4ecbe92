# Top final database, netlist and reports

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/final
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the routed design after its ECO and the port buffers' last balance
read_db $build_dir/ports/5_ports.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

# Fill the core with rows at every height, cut by the slices and their halos
# The layout keeps rows only in the near band and the strip, and the sign-off legality check
# stops on a core whose rows leave a gap. The new rows hold no cells: hard blockages keep the
# channels and the area over the slices empty, as the floorplan wants.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [$block getRows]
set reference [lindex $rows 0]
set row_site [$reference getSite]
set row_pitch [$row_site getHeight]
set site_step [$row_site getWidth]
set core_left [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
set core_right [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
set reference_y [[$reference getBBox] yMin]
set kept_heights {}
foreach row $rows { dict set kept_heights [[$row getBBox] yMin] 1 }
set slice_bottom [[[$block findInst u_slice_0] getBBox] yMin]
set gap_bottom [tcl::mathfunc::max {*}[lmap row $rows {
    expr {[[$row getBBox] yMax] <= $slice_bottom ? [[$row getBBox] yMax] : 0}
}]]
set gap_top [tcl::mathfunc::min {*}[lmap row $rows {
    expr {[[$row getBBox] yMin] > $slice_bottom ? [[$row getBBox] yMin] : 1e12}
}]]
set gap_top [expr {int($gap_top)}]
set halo [expr {int(round($slice_halo * $units))}]
set added 0
for {set y $gap_bottom} {$y < $gap_top} {incr y $row_pitch} {
    if {[dict exists $kept_heights $y]} continue
    set steps [expr {($y - $reference_y) / $row_pitch}]
    set orient [expr {$steps % 2 == 0 ? [$reference getOrient] : ([$reference getOrient] eq "R0" ? "MX" : "R0")}]
    set free [list [list $core_left $core_right]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set box [$inst getBBox]
        if {$y + $row_pitch <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
        set cut_left [expr {[$box xMin] - $halo}]
        set cut_right [expr {[$box xMax] + $halo}]
        set pieces {}
        foreach span $free {
            lassign $span left right
            if {$cut_left > $left} { lappend pieces [list $left [expr {min($right, $cut_left)}]] }
            if {$cut_right < $right} { lappend pieces [list [expr {max($left, $cut_right)}] $right] }
        }
        set free $pieces
    }
    foreach span $free {
        lassign $span left right
        set left [expr {$core_left + (($left - $core_left + $site_step - 1) / $site_step) * $site_step}]
        set sites [expr {($right - $left) / $site_step}]
        if {$sites < 1} continue
        odb::dbRow_create $block gap_row_$added $row_site $left $y $orient HORIZONTAL $sites $site_step
        incr added
    }
}
odb::dbBlockage_create $block $core_left $gap_bottom $core_right $gap_top
puts [format "Rows: added %d rows from %.3f to %.3f um, under one hard placement blockage" $added \
    [expr {double($gap_bottom) / $units}] [expr {double($gap_top) / $units}]]

# Check the layout once more
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final database and DEF before extraction
write_db $stage_dir/msc_top.odb
write_def $stage_dir/msc_top.def

# Write the netlist without the cells that have no logic
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/msc_top.v

# Report timing at both corners on extracted wires
extract_wires $stage_dir/msc_top
read_spef $stage_dir/msc_top.spef
read_constraints
read_spef $stage_dir/msc_top.spef
report_stage $report_dir/summary.rpt
report_slice_clocks $report_dir/slice_clocks.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "Final design written to $stage_dir"
