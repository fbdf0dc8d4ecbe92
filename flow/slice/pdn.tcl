# Slice taps and power grid

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/floorplan
set_thread_count $thread_count

# Read the floorplan
read_db $stage_dir/1_floorplan.odb
read_timing_views
read_constraints

# Place taps and end caps, keeping rows clear of the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect every supply pin by name
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap every macro on M5 across its M4 supply pins
# The pitch is finer than the cell grid's so that the narrow macros get several straps of each net.
# The cell straps stop closer to the macro than the rows do, so that the first rail beside it still gets vias.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grids and check that every shape is connected
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Write the floorplan with its grid
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Write the abstract for the top
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
puts "Power grid and abstract written to $stage_dir"
