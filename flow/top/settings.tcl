# Top layout settings

set design msc_top
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$project_dir/build/msc_top"}]
set slice_build_dir [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "$project_dir/build/msc_slice"}]
set thread_count 4

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Slice abstract and its timing views, one a corner
set slice_master msc_slice
set slice_abstract $slice_build_dir/floorplan/msc_slice.lef
set slice_lef $build_dir/floorplan/msc_slice.lef
set slice_views [dict create \
    WC $slice_build_dir/final/msc_slice_slow.lib \
    BC $slice_build_dir/final/msc_slice_fast.lib]

# Slow (WC) and fast (BC) corners, each flavour
proc corner_libs {process} {
    global lib_dir
    set files {}
    foreach flavour {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    return $files
}
set corners {WC BC}
set corner_process {WC SS BC FF}

# Inputs from synthesis and constraints
set synth_netlist $build_dir/synth/msc_top.v
set sdc_file $project_dir/sdc/msc_top_func.sdc

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set channel_width 8.0
set side_margin 8.0
set south_gap 2.0
set strip_height 80.0
set north_margin 2.16
set slice_halo 2.0
set slice_grid_x 0.144
set slice_grid_y 0.192
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set north_pin_span 300.0

# Cells that synthesis and repair leave alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set slvt_cells {*_ASAP7_75t_SL}

# Power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 32
set scan_chains_per_slice 4
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Placement
set place_density 0.30
set place_seed 1

# Timing views and wire values, read by every stage
proc read_timing_views {} {
    global corners corner_process slice_views
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libs [dict get $corner_process $corner]] {
            read_liberty -corner $corner $file
        }
        set view [dict get $slice_views $corner]
        if {[file exists $view]} {
            read_liberty -corner $corner $view
        } else {
            puts "Warning: no slice timing view $view, so paths into the slices are not timed"
        }
    }
}

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh,
# so they get the extraction rules' values.
proc read_constraints {} {
    global sdc_file platform_dir dont_use_cells
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use_cells
}
