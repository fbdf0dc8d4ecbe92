# Slice final database and hand-off views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/final
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the routed design after its ECO
read_db $build_dir/eco/$design.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

# Check the layout once more
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final database and DEF before extraction
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Write the netlist without the cells that have no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $stage_dir/$design.v

# Write the abstract for the top
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# Extract the wires once for the reports and the timing views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_extracted $stage_dir/$design.spef

# Write the constraints as timed, with the tree propagated
write_sdc -digits 4 $stage_dir/$design.sdc

# Copy the mode's constraints without the input drivers, for the timing views
# A driving cell would be counted into every arc of the views, and the top drives the pins itself.
set views_dir $stage_dir/views
file mkdir $views_dir
foreach name {msc_slice_func.sdc msc_slice_common.sdc} {
    set source [open $project_dir/sdc/$name]
    set copy [open $views_dir/$name w]
    foreach line [split [read $source] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
    }
    close $source
    close $copy
}

# Report the final timing and tree
report_stage $report_dir/summary.rpt
report_clock_sinks $report_dir/clock_sinks.rpt
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
puts "Final design written to $stage_dir"
