# Slice global placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
set stage_dir $build_dir/gpl
file mkdir $stage_dir
set_thread_count $thread_count

# Read the floorplan with its grid
read_db $build_dir/floorplan/$design.odb
read_timing_views
read_constraints

# Place by timing at the slow corner
set_dont_use $slvt_cells
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the chains now that every flop has a place
stitch_scan_chains $scan_chains $scan_chain_limit

# Report timing on the placed wires
estimate_parasitics -placement
report_wns
report_tns

# Stop here on a fault that CI must catch
check_stage

# Write the placed design
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "Global placement written to $stage_dir"
