# Hand-off views of one level

set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)
set common_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $common_dir] [dict get {msc_slice slice msc_top top} $level] settings.tcl]
set view_dir $::env(VIEW_DIR)
set odb_file $::env(VIEW_ODB)
set spef_file $::env(VIEW_SPEF)
set_thread_count $::env(VIEW_THREADS)
set corner_names {slow SS typical TT fast FF}

# Read a corner's cell views, and those of the hardened blocks inside this level
# The blocks' views come from the same corner, so that the level's arcs rest on one set of delays.
proc read_corner_views {corner args} {
    global corner_names
    foreach file [corner_libs [dict get $corner_names $corner]] {
        read_liberty {*}$args $file
    }
    if {[info exists ::env(VIEW_BLOCK_DIR)]} {
        foreach block $::env(VIEW_BLOCKS) {
            set file $::env(VIEW_BLOCK_DIR)/${block}_$corner.lib
            if {![file exists $file]} { error "views: no timing view $file of block $block" }
            read_liberty {*}$args $file
        }
    }
}

# Read the extracted wires around a mode's constraints
# The port budgets pick their reference register when the SDC is read, and a set_load is timed
# only once the SPEF is read again after it.
proc read_mode {sdc_file} {
    global spef_file
    set ::clock_tree_built 1
    read_spef $spef_file
    read_sdc $sdc_file
    read_spef $spef_file
}

switch $step {
    abstract {
        # Write the abstract with every used layer blocked over the die
        read_db $odb_file
        write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
        puts "Abstract written to $view_dir/$level.lef"
    }
    mode {
        # Read both sign-off corners, as the layout flow does when it writes its constraints
        set mode $::env(VIEW_MODE)
        define_corners slow fast
        read_corner_views slow -corner slow
        read_corner_views fast -corner fast
        read_db $odb_file
        read_mode $project_dir/sdc/${level}_$mode.sdc

        # Write the mode as timed, with the budgets resolved to their reference register
        report_worst_slack -max
        report_worst_slack -min
        set sdc_file $view_dir/${level}_$mode.sdc
        write_sdc -digits 4 $sdc_file.written

        # Take the slow library's name off the input drivers, so that every corner can read the file
        set written [open $sdc_file.written]
        set copy [open $sdc_file w]
        while {[gets $written line] >= 0} {
            if {[string match set_driving_cell* $line]} { regsub { -library \S+} $line {} line }
            puts $copy $line
        }
        close $written
        close $copy
        file delete $sdc_file.written
        puts "Constraints of mode $mode written to $sdc_file"
    }
    liberty {
        # Copy the functional constraints without their input drivers
        # A driving cell on the clock port is counted into every arc of the view, and the
        # surrounding design drives the pins with its own cells.
        set corner $::env(VIEW_CORNER)
        set sdc_dir $view_dir/work/sdc
        file mkdir $sdc_dir
        foreach name [list ${level}_func.sdc ${level}_common.sdc] {
            set source [open $project_dir/sdc/$name]
            set copy [open $sdc_dir/$name w]
            foreach line [split [read $source] "\n"] {
                if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
            }
            close $source
            close $copy
        }

        # Read this corner alone
        # With several corners loaded, every view would take the slow clock-to-output.
        read_corner_views $corner
        read_db $odb_file
        read_mode $sdc_dir/${level}_func.sdc

        # Write the view
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
        puts "Timing view $corner written to $view_dir/${level}_$corner.lib"
    }
    default {
        error "views: unknown step $step"
    }
}
