# Layout picture

# Read the views and the layout named in the environment
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins over the bare layers, without the wires of the grid
# Without a display this needs QT_QPA_PLATFORM=offscreen.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} \
    $::env(PICTURE_PNG)
puts "Picture written to $::env(PICTURE_PNG)"
