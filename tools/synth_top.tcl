# Top synthesis with gatesyn, the slice as a black box

lassign $argv out_dir sdc_file threads
set sources [lrange $argv 3 end]
file mkdir $out_dir

# Read the slow-corner cells, RVT before LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}

# Bar flops without a scan twin, the scan flops and clock gates, and the slivers
# DFFASRHQN stays allowed: the two reset synchronizers need its asynchronous clear.
set_dont_use {DFFHQx4* DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Keep each slice's merge stage as its own block, so the layout can fence it above its slice
set_keep_hierarchy -in_place msc_response_merge msc_far_merge

# Read the design with the slice as a black box, and its functional constraints
read_rtl -top msc_top -blackbox msc_slice $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build, with the stages that guide the equivalence check
synthesize -stages $out_dir/stages
report_results

# Write the netlist and its counts
write_netlist $out_dir/msc_top.v
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
