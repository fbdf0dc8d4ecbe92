# Top layout picture
# Run in openroad's GUI mode, offscreen, because the display controls do nothing without it.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show the cells and macros, and hide the taps and end caps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Save the area (x0 y0 x1 y1 in um) that PICTURE_AREA names, or the whole die
# Name the area even for the whole die: without one the offscreen view has no size yet.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1800}]
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
} else {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
}
save_image -area $area -width $width $::env(PICTURE_PNG)
puts "Picture written to $::env(PICTURE_PNG)"
exit
