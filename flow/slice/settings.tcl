# Slice layout settings

set design msc_slice
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
set build_dir [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "$project_dir/build/msc_slice"}]
set thread_count 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Slow (WC) and fast (BC) corners, each flavour with its macros
proc corner_libs {process} {
    global lib_dir macro_masters
    set files {}
    foreach flavour {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters { lappend files $lib_dir/$master.lib }
    return $files
}
set corners {WC BC}
set corner_process {WC SS BC FF}

# Inputs from synthesis and constraints
set synth_netlist $build_dir/synth/msc_slice.v
set sdc_file $project_dir/sdc/msc_slice_func.sdc

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set utilization 0.54
# Outline fixed at the RTL freeze, the 108.702 um die of the area goal
set core_sites 1993
set core_height 149.85
set core_margin 0.54
set south_band 8.1
set macro_halo 2.0
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set pin_layers_vertical {M3 M5}

# Cells that synthesis and repair leave alone
# The slivers are barred as in the kit's own flow, and the flops without a scan twin as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL* ICG*}
set slvt_cells {*_ASAP7_75t_SL}
# The cell that placement puts between each port and the logic, as its port buffering does
set port_buffer_cell BUFx3_ASAP7_75t_L

# Power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_grid_halo 1.0

# Scan
set scan_chains 4
set scan_chain_limit 1625

# Placement
set place_density 0.62
set place_seed 1

# Timing views and wire values, read by every stage
proc read_timing_views {} {
    global corners corner_process
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libs [dict get $corner_process $corner]] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    global sdc_file platform_dir dont_use_cells
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}
