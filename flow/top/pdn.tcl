# Top taps and power grid

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/floorplan
set_thread_count $thread_count

read_db $stage_dir/1_floorplan.odb

# Place taps and end caps in the strip rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# Connect every supply pin by name, the slices' M6 straps among them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails of the strip and the mesh over the whole die, M9 straps as the top's supply pins
# M8 and M9 carry no signals, so their straps are as wide as the rules allow (2 um) and stand
# at the wide-metal spacing of 1 um: two thirds of each layer, a third for each rail. Straps every
# 12 um for each rail (run top-43) left 3.1% of static drop, most of it in spreading through the
# mesh from the bump pads.
# The rails rise to M7 in one stack, because M4 and M6 of the strip are kept for the buses.
# The V6 and V8 arrays space their cuts wider than pdngen's default, which breaks the via
# spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks from the M7 straps onto each slice's M6 supply straps
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo] -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/2_pdn.odb
write_def $stage_dir/2_pdn.def
puts "Power grid written to $stage_dir"
