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
# Take the routed slice's abstract once it exists, the floorplan's until then
set slice_abstract $slice_build_dir/final/msc_slice.lef
if {![file exists $slice_abstract]} { set slice_abstract $slice_build_dir/floorplan/msc_slice.lef }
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
# Near-memory port buffers stand in a band of rows along the south edge, under the slices' keep-out
set near_band_rows 12
set near_buffer_cell BUFx2_ASAP7_75t_R
set strip_height 80.0
set north_margin 2.16
set slice_halo 2.0
# The gap between the slices and the strip has no rows, so the wires to the slice pins turn there
# clear of cell pins and rails.
set strip_gap 4.0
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

# Merge fences: module, x from and to the slice origin, y from and to the foot of the strip (um)
set merge_fences {
    response_merge 46.0 88.5 12.0 52.0
    far_merge 88.5 114.0 12.0 52.0
}

# Centre registers: the decision registers pinned above the merge fences, the block's width and
# its height over the foot of the strip (um)
set centre_registers {^u_response_network\.(valid_received|taken_|after|enable|take_allowed|full|landing|error_landing|output_valid|queued|queue_)|^u_mbist_control\.all_(ready|idle)|^u_statistics\.(hit|miss)_received}
set centre_block_width 30
set centre_block_height 58

# Clock tree, limits in ps at the slow corner
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 60
# Slice feeds: the cell that builds them, the cell of the stages that the ECO's window trims add,
# the longest wire between stages (um), the trim's tolerance (ps) and the error beyond which the
# clock tree stage adds a stage rather than a slower twin (ps)
# Wire delay keeps its value at the fast corner while the cells' shrinks, so the long feeds of
# slices 0, 1, 6 and 7, with stages of up to 80 um, came 20 ps late there (run top-45). Shorter
# stages move their delay from wire to cells. The feeds are built in LVT against the LVT tree of
# the clock tree stage, so that the ECO can speed them up by twins when it gives the top's tree
# its SLVT twins: built in SLVT, they reached the slices 41 to 79 ps after the aim of the SLVT
# tree, and the trims could remove only the stages that they had added (run top-77, stopped in
# its ECO). The ECO's window trims then give a feed SLVT twins throughout and make up its delay
# with SLVT stages, whose delay scales between the corners as the tree's does: feeds of mostly
# RVT and LVT stages reached slices 3 and 4 about 20 ps early at the fast corner (run top-75).
set slice_feed_buffer BUFx12f_ASAP7_75t_L
set slice_feed_trim_buffer BUFx12f_ASAP7_75t_SL
set slice_feed_spacing 60.0
set slice_feed_tolerance 4.0
set slice_feed_stage_step 8.0

# SLVT recovery: share to reach, setup slack a cell must keep (ps) and cells per timed batch
# The limit is 28% of cells; 24% at placement leaves four points for the tree, hold and ECO cells.
set slvt_target_pct 24
set slvt_margin 10
set slvt_batch 250

# Hold repair, margin in ps
set hold_margin 10
set hold_buffer_percent 30

# Routing, and the share of each layer that global routing leaves to detailed routing
# M4 to M7 carry no cell pins in the strip, so they keep less in hand than M2 and M3.
set route_adjustments {M2-M3 0.3 M4-M7 0.15}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Source a stage's settings for the layout tool, kept with the tool's other files
# The tool's own commands and options stay out of these scripts; the make include names the folder.
proc layout_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        puts "Hook $name: no hook folder given"
        return
    }
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {![file exists $file]} {
        puts "Hook $name: none"
        return
    }
    puts "Hook $name: $file"
    uplevel #0 [list source $file]
}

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

# Repair setup, then give back SLVT where the slack allows
# A first pass without SLVT leaves the second less to do, and ended 110 ps better than one pass.
proc repair_setup {} {
    global slvt_cells
    set_dont_use $slvt_cells
    repair_timing -setup -skip_pin_swap
    unset_dont_use $slvt_cells
    repair_timing -setup -skip_pin_swap
    set_dont_use $slvt_cells
    recover_slvt
    repair_timing -setup -skip_pin_swap
}

# Swap SLVT cells for their LVT twins, those with the most setup slack first
# Setup repair spends SLVT freely: left alone it turned 42% of the top's cells to SLVT, against
# the limit of 28%, while RVT and LVT alone missed by 210 ps more. The swaps go in batches, each
# timed before the next, and stop at the target share or when no cell has the margin left.
proc recover_slvt {} {
    global slvt_target_pct slvt_margin slvt_batch
    set block [ord::get_db_block]
    set db [ord::get_db]
    for {set round 1} {1} {incr round} {
        set cells 0
        set slvt 0
        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            incr cells
            if {![string match *_SL [$master getName]]} continue
            incr slvt
            set worst 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "INF" && $slack < $worst} { set worst $slack }
            }
            if {$worst > $slvt_margin} { lappend candidates [list $worst $inst] }
        }
        set excess [expr {$slvt - int($cells * $slvt_target_pct / 100.0)}]
        puts [format "SLVT recovery %d: %d of %d cells SLVT, %d with over %.0f ps" $round $slvt $cells \
            [llength $candidates] $slvt_margin]
        if {$excess <= 0 || ![llength $candidates]} break
        set count 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            set inst [lindex $candidate 1]
            set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr count
            if {$count >= min($slvt_batch, $excess)} break
        }
        if {$count == 0} break
    }
}

# Let scan_en and test_mode switch, so that repairs buffer them
# The functional constraints hold both by case analysis, and a constant net keeps all its loads:
# test_mode reached the slices at 3.99 ns of slew in run top-25.
proc free_test_ports {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc set_route_adjustments {} {
    global route_adjustments
    foreach {layers share} $route_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
}

# Signal wire values for estimates, in kohm and fF per um
# Measured on the routed top of run top-47, extracted as sign-off extracts: over the 22,412 signal
# nets whose placement estimate is 40 um or more, the extracted wires come to 0.264 fF and 34.2 ohm
# for each um of that estimate (0.268 fF/um from 40 to 80 um, 0.239 from 80 to 150). The earlier
# value of 0.38 fF/um came from the strip's buses of run top-29, before the routed repair moved
# late long nets to faster layers, and overstated the top's placed slack by about 100 ps.
set signal_wire_rc {-resistance 0.0342 -capacitance 0.264}

# Late long nets at placement: the shortest net given the upper layers (um), and those layers
set promoted_net_length 25.0
set promoted_net_layers M6-M7

# Signal nets of the paths that miss setup at one corner whose pins span at least length um
proc late_long_nets {corner length} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set names {}
    foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set name [get_full_name $net]
            set db_net [$block findNet $name]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
            set box [$db_net getTermBBox]
            if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] >= $length * $units} {
                set found($name) 1
            }
        }
    }
    return [lsort [array names found]]
}

# Extract a routed design's wires in OpenROAD, from a DEF written here, and write STEM.spef
# The layout tool's own extraction splits long wires finely and leaves out coupling. On slice 0's
# clock feed it gave 16 ps less delay at the fast corner than the sign-off's extraction (run top-45),
# which is OpenROAD's, and each window trim that rests on it misses by as much.
proc extract_wires {stem} {
    global flow_dir thread_count
    write_def $stem.extract.def
    set command [list openroad -exit -no_splash -threads $thread_count $flow_dir/extract.tcl]
    set ::env(EXTRACT_DEF) $stem.extract.def
    set ::env(EXTRACT_SPEF) $stem.spef
    if {[catch {exec {*}$command >& $stem.extract.log} message]} {
        error "extraction failed, see $stem.extract.log: $message"
    }
    if {![file exists $stem.spef]} { error "extraction wrote no $stem.spef" }
    file delete $stem.extract.def
    puts "Extracted $stem.spef"
}

# The platform gives M8 and M9 no resistance, which stops any drop analysis of the mesh,
# so they get the extraction rules' values.
proc read_constraints {} {
    global sdc_file platform_dir dont_use_cells signal_wire_rc
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_wire_rc -signal {*}$signal_wire_rc
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use_cells
}
