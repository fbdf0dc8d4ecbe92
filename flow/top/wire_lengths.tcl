# Placement-estimate length of each signal net of the final top, for the wire calibration
# With unit capacitance per um, the estimate's wire capacitance of a net is its estimated length.
# Writes WIRE_LENGTHS: net name, bounding-box half perimeter (um), estimated length (um), pins.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/final/msc_top.odb
read_timing_views
read_constraints
set_wire_rc -signal -resistance 0.001 -capacitance 1.0
estimate_parasitics -placement

set out [open $::env(WIRE_LENGTHS) w]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {$box eq "NULL" || $box eq ""} continue
    set half_perimeter [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $units}]
    if {$half_perimeter < 20.0} continue
    set name [$net getName]
    with_output_to_variable text { report_net -digits 3 [get_nets $name] }
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> length]} {
        error "wire lengths: no wire capacitance reported for $name"
    }
    puts $out [format "%s %.3f %s %d" $name $half_perimeter $length [expr {[$net getITermCount] + [$net getBTermCount]}]]
    incr written
}
close $out
puts "Wire lengths: $written nets of 20 um or more written to $::env(WIRE_LENGTHS)"
