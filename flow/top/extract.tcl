# Top wire extraction from a routed DEF

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $slice_lef
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistances, which its LEF leaves out
# The values are the platform's estimate settings, in kohm a cut.
set file [open $platform_dir/setRC.tcl]
set text [read $file]
close $file
set vias 0
foreach {line via kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr vias
}
if {$vias < 8} { error "extract: $vias via resistances read from $platform_dir/setRC.tcl" }

# Extract with coupling, one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Extracted wires written to $::env(EXTRACT_SPEF)"
