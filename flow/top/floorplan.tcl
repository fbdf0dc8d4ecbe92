# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
source $project_dir/flow/slice/scan.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set_thread_count $thread_count

# Take a copy of the slice abstract, so that every later stage and check reads this one
file copy -force $slice_abstract $slice_lef

# Read the kit, the slice abstract and the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $slice_lef
read_timing_views
read_verilog $synth_netlist
link_design $design
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Round up to a grid, and convert between um and database units
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc dbu {value} { expr {int(round($value * $::units))} }
proc um {value} { expr {$value / double($::units)} }

# Find the slices by name, west to east
set slices {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} { error "no slice u_slice_$index" }
    lappend slices $inst
}
set slice [[lindex $slices 0] getMaster]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

# Size the die from the slice abstract
# Slice origins sit on a common multiple of the M3, M5 and M4, M6 track pitches, so that every
# slice pin lies on a track of the top.
set core_inset [expr {4 * $row_height}]
set band_top [expr {$core_inset + $near_band_rows * $row_height}]
set slice_left [snap_up $side_margin $slice_grid_x]
set slice_bottom [snap_up [expr {$band_top + $slice_halo}] $slice_grid_y]
set slice_pitch [snap_up [expr {$slice_width + $channel_width}] $slice_grid_x]
set row_right [expr {$slice_left + 7 * $slice_pitch + $slice_width}]
set die_width [snap_up [expr {$row_right + $slice_left}] [expr {2 * $site_width}]]

set slice_top [expr {$slice_bottom + $slice_height}]
set strip_bottom [expr {$core_inset + [snap_up [expr {$slice_top + $strip_gap - $core_inset}] $row_height]}]
set strip_rows [expr {int(round($strip_height / $row_height))}]
set strip_top [expr {$strip_bottom + $strip_rows * $row_height}]
set die_height [expr {$strip_top + $north_margin}]
puts [format "Slice %.3f x %.3f um, pitch %.3f, channel %.3f; die %.3f x %.3f um; strip %.3f to %.3f (%d rows)" \
    $slice_width $slice_height $slice_pitch [expr {$slice_pitch - $slice_width}] \
    $die_width $die_height $strip_bottom $strip_top $strip_rows]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] $strip_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place the slices in one row along the south edge, all R0, with their keep-out
set index 0
foreach inst $slices {
    set x [expr {$slice_left + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0
    $inst setPlacementStatus FIRM
    set halo [dbu $slice_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Macro %-10s R0 at (%.3f %.3f)" [$inst getName] $x $slice_bottom]
    incr index
}

# Keep rows in the strip and in the near-memory band only, so that the top's cells stay north of the slices
set removed 0
foreach row [$block getRows] {
    set row_bottom [[$row getBBox] yMin]
    if {$row_bottom >= [dbu $band_top] && $row_bottom < [dbu $strip_bottom]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "Removed %d rows beside and between the slices, kept a band of %d rows up to %.3f um" $removed $near_band_rows $band_top]

# Name the ports that match any of the patterns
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

# Put each near-memory port bit straight under its slice pin, on the same layer
# A top port holds the slice's field s at bits s*width up, so its bit follows from the slice pin's.
set near_widths {}
foreach name [ports_matching {near_*}] {
    dict incr near_widths [regsub {\[\d+\]$} $name {}]
}
set near_count 0
set index 0
foreach inst $slices {
    set origin_x [um [[$inst getBBox] xMin]]
    foreach mterm [$slice getMTerms] {
        set pin_name [$mterm getName]
        if {![string match near_* $pin_name]} continue
        set base [regsub {\[\d+\]$} $pin_name {}]
        set bit [expr {[regexp {\[(\d+)\]$} $pin_name -> inner] ? $inner : 0}]
        set per_slice [expr {[dict get $near_widths $base] / 8}]
        set port_name [expr {[dict get $near_widths $base] > 1 ? "$base\[[expr {$index * $per_slice + $bit}]\]" : $base}]
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {$origin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set width [um [$box getDX]]
        place_pin -pin_name $port_name -layer $layer -location [list $x 0] -pin_size [list $width 0.2] -force_to_die_boundary
        incr near_count
    }
    incr index
}
puts "Pins near: $near_count under the slices"

# Bring the clock in on the south edge, in the channel between slices 3 and 4, on an M5 track
# The pin is 24 nm wide: at 48 nm the router flagged M5's width table and minimum area there.
set channel_west [um [[[lindex $slices 3] getBBox] xMax]]
set channel_east [um [[[lindex $slices 4] getBBox] xMin]]
set clock_x [expr {0.012 + round((($channel_west + $channel_east) / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
puts [format "Pin clk at x = %.3f, in the channel %.3f to %.3f" $clock_x $channel_west $channel_east]

# Group the host and far-memory pins at the middle of the north edge
set north_names [ports_matching {host_* far_*}]
set north_begin [format %.3f [expr {$die_width / 2 - $north_pin_span / 2}]]
set north_end [format %.3f [expr {$die_width / 2 + $north_pin_span / 2}]]
puts "Pins north: [llength $north_names] on top:$north_begin-$north_end"
set_io_pin_constraint -pin_names $north_names -region top:$north_begin-$north_end

# Put APB, reset, test, scan and MBIST pins on the west edge, beside the strip
set west_names [ports_matching {pclk presetn rst_n apb_* scan_* test_mode mbist_*}]
set west_begin [format %.3f [expr {$strip_bottom + 1.0}]]
set west_end [format %.3f [expr {$strip_top - 1.0}]]
puts "Pins west: [llength $west_names] on left:$west_begin-$west_end"
set_io_pin_constraint -pin_names $west_names -region left:$west_begin-$west_end
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2.0

# Swap every flop for its scan twin, then check that the constraints still find their pins
swap_scan_flops
read_constraints

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
puts "Floorplan written to $stage_dir"
