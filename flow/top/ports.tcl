# Top port buffers balanced once more on the final routes, after the register moves

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/reports.tcl
source $flow_dir/slice_clocks.tcl
source $flow_dir/port_hold.tcl
set stage_dir $build_dir/ports
set report_dir $stage_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

read_db $build_dir/moves/5_moves.odb
read_timing_views
set ::clock_tree_built 1
read_spef $build_dir/moves/5_moves.spef
read_constraints
read_spef $build_dir/moves/5_moves.spef
report_stage $report_dir/before.rpt

# The ECO's passes mend the pins whose hold is short, and legalizing and routing the new
# footprints left some of them short of setup instead: run top-70 ended at -5.0 ps of setup on
# slice 0's near-memory pins and +0.8 ps of hold. A second round of footprint changes on those pins
# drifted the same way (run top-71, -6.6 ps). Here each pin short on either side gets only its
# port buffer's threshold voltage twin, which keeps the footprint and every wire, so the timer's
# figures are those of the extracted routes. Every near-memory pin of slice 0 then kept a positive
# window, but the twins' steps were too coarse for the pins left 0.7 to 5.0 ps short of setup with
# 5 to 8 ps of hold in hand; the slices' feeds are trimmed once more for each slice's own paths,
# by threshold voltage too, and the port buffers balanced again around them.
resize_short_port_buffers 5.0 vt both
trim_slice_windows 16
resize_short_port_buffers 5.0 vt both
# Register paths short of setup that carry hold buffers get those buffers' twins (see
# balance_hold_buffers), with 3 ps kept in hand.
balance_hold_buffers 3.0
set violations ""
check_placement -verbose

puts "Ports: no routes changed"

write_db $stage_dir/5_ports.odb
write_def $stage_dir/5_ports.def

extract_wires $stage_dir/5_ports
read_spef $stage_dir/5_ports.spef
read_constraints
read_spef $stage_dir/5_ports.spef
report_stage $report_dir/summary.rpt $violations
report_slice_clocks $report_dir/slice_clocks.rpt
report_slice_feeds $report_dir/slice_feeds.rpt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
puts "Port buffers written to $stage_dir"
