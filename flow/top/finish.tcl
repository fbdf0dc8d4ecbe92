# Top final database, netlist and reports

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
set stage_dir $build_dir/final
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Read the routed design after its ECO
read_db $build_dir/eco/5_eco.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

# Check the layout once more
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final database and DEF before extraction
write_db $stage_dir/msc_top.odb
write_def $stage_dir/msc_top.def

# Write the netlist without the cells that have no logic
write_verilog -remove_cells [concat $tap_cell $filler_cells] $stage_dir/msc_top.v

# Report timing at both corners on extracted wires
extract_wires $stage_dir/msc_top
read_spef $stage_dir/msc_top.spef
read_constraints
read_spef $stage_dir/msc_top.spef
report_stage $report_dir/summary.rpt
report_slice_clocks $report_dir/slice_clocks.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "Final design written to $stage_dir"
