# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set_thread_count $thread_count

# Read the kit, the macros and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_timing_views
read_verilog $synth_netlist
link_design $design
read_constraints
set block [ord::get_db_block]

# Measure the netlist, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set database_units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $database_units / $database_units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $database_units / $database_units}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Keep the frozen outline and report the utilization that the netlist reaches in it
# The top's floorplan and die area are built around this outline, so a grown netlist must not widen it.
set rows [expr {int(round($core_height / $row_height))}]
set sites $core_sites
set core_area [expr {$rows * $row_height * $sites * $site_width}]
puts [format "Cells %.1f um2 (%d flops as scan flops), macros %.1f um2, core %.1f um2 (%d rows of %d sites): utilization %.1f%%" \
    $cell_area $flop_count $macro_area $core_area $rows $sites [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($database_units)}]
set core_bottom [expr {[$core yMin] / double($database_units)}]
set core_right [expr {[$core xMax] / double($database_units)}]

# Find the macros by master, each pair in name order (way 0 first, line buffer 0 first)
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {[llength $found] != 2} { error "expected two $master_name macros, found [llength $found]" }
    return [lsort -dictionary $found]
}
lassign [macros_of fakeram7_256x32] tag_way0 tag_way1
lassign [macros_of fakeram_256x128] sector_way0 sector_way1
lassign [macros_of fakeregfile_128x64] line_buffer0 line_buffer1

proc master_size {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}
lassign [master_size $tag_way0] tag_width
lassign [master_size $sector_way0] sector_width sector_height
lassign [master_size $line_buffer0] line_width

# Place way 0 on the west edge, sector macro below its tag macro, mirrored so the pins face east
# The tag macro stands two rows above the sector macro, because its lowest pin lies 48 nm
# above its edge and the router can reach it only with room to the sector macro's obstruction.
set stack_gap [expr {2 * $row_height}]
set tag_bottom [expr {$core_bottom + $sector_height + $stack_gap}]
place_macro -macro_name $sector_way0 -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $tag_way0 -location [list $core_left $tag_bottom] -orientation MY

# Place way 1 on the east edge, unmirrored so the pins face west
place_macro -macro_name $sector_way1 -location [list [expr {$core_right - $sector_width}] $core_bottom] -orientation R0
place_macro -macro_name $tag_way1 -location [list [expr {$core_right - $tag_width}] $tag_bottom] -orientation R0

# Find the seam of the line buffers, the site nearest the middle that keeps their pins off the M5 tracks
# The line buffer's M4 supply stripes end 24 nm short of its signal pins. Where an M5 track crosses the
# pins, the router drops a via on each pin whose M4 enclosure comes within 17 nm of a stripe. The seam
# therefore moves by whole sites until the nearest track beyond each pin edge lies 12 to 20 nm outside
# the macro, where a via on it still overlaps the pin.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set site_units [expr {int(round($site_width * $database_units))}]
set line_units [[[$block findInst $line_buffer0] getMaster] getWidth]
set centre_seam [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) / 2.0 / $site_units) * $site_units}]
set clearance_min [expr {round(0.012 * $database_units)}]
set clearance_max [expr {round(0.020 * $database_units)}]
set seam ""
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$centre_seam + $step * $site_units}]
    set east_clearance [expr {($m5_origin - ($candidate + $line_units)) % $m5_pitch}]
    set west_clearance [expr {(($candidate - $line_units) - $m5_origin) % $m5_pitch}]
    if {min($east_clearance, $west_clearance) >= $clearance_min && max($east_clearance, $west_clearance) <= $clearance_max} {
        set seam $candidate
        break
    }
}
if {$seam eq ""} { error "no seam for the line buffers clears the M5 tracks" }
puts [format "Line buffer seam %.3f um (%+d sites from the middle), M5 tracks %.0f nm west and %.0f nm east of the pins" \
    [expr {$seam / double($database_units)}] [expr {($seam - $centre_seam) / $site_units}] \
    [expr {1000.0 * $west_clearance / $database_units}] [expr {1000.0 * $east_clearance / $database_units}]]

# Place the line buffers back to back at the seam, above the near-port band
set middle [expr {$seam / double($database_units)}]
set line_bottom [expr {$core_bottom + $south_band}]
place_macro -macro_name $line_buffer0 -location [list [expr {$middle - $line_width}] $line_bottom] -orientation R0
place_macro -macro_name $line_buffer1 -location [list $middle $line_bottom] -orientation MY

foreach inst [list $tag_way0 $sector_way0 $tag_way1 $sector_way1 $line_buffer0 $line_buffer1] {
    set macro [$block findInst $inst]
    set box [$macro getBBox]
    puts [format "Macro %-40s %-5s (%.3f %.3f) (%.3f %.3f)" $inst [$macro getOrient] \
        [expr {[$box xMin] / double($database_units)}] [expr {[$box yMin] / double($database_units)}] \
        [expr {[$box xMax] / double($database_units)}] [expr {[$box yMax] / double($database_units)}]]
    $macro setPlacementStatus FIRM
}

# Pin groups of the north edge, west to east
set north_groups {
    test     {rst_n test_mode scan_en scan_in* scan_out* mbist_*}
    config   {cfg_*}
    request  {host_req_*}
    response {host_rsp_*}
    far      {far_*}
}
set near_pins {near_*}

proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# Share the north edge among the groups by pin count
# Each group is weighted with some spare slots, so that a small group still fits its stretch.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($database_units)}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($database_units)}]
set north_total 0
set spare_slots 16
set group_ports {}
dict for {group patterns} $north_groups {
    set names [ports_matching $patterns]
    dict set group_ports $group $names
    incr north_total [expr {[llength $names] + $spare_slots}]
}
set edge_start [expr {$die_left + 1.0}]
set edge_span [expr {$die_width - 2.0}]
set position $edge_start
dict for {group names} $group_ports {
    set span [expr {$edge_span * ([llength $names] + $spare_slots) / double($north_total)}]
    set begin [format %.3f $position]
    set end [format %.3f [expr {$position + $span}]]
    puts "Pins $group: [llength $names] on top:$begin-$end"
    set_io_pin_constraint -pin_names $names -region top:$begin-$end
    set position [expr {$position + $span}]
}

# Put the near-memory port under the line buffers, at the same offset in every slice
set near_names [ports_matching $near_pins]
set near_begin [format %.3f [expr {$middle - $line_width - 12.0}]]
set near_end [format %.3f [expr {$middle + $line_width + 12.0}]]
puts "Pins near: [llength $near_names] on bottom:$near_begin-$near_end"
set_io_pin_constraint -pin_names $near_names -region bottom:$near_begin-$near_end

# Fix the clock at the middle of the north edge, on the nearest M5 track
# The pin is as wide as a plain M5 wire, since M5 allows only the widths of its width table.
set clock_x [format %.3f [expr {$die_left + $die_width / 2}]]
set die_top [expr {[$die yMax] / double($database_units)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers_vertical -exclude left:* -exclude right:* -corner_avoidance 1.0

# Swap every flop for its scan twin
swap_scan_flops

# Write the floorplan
write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
puts "Floorplan written to $stage_dir"
