# Slice timing view of one corner

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/final
set_thread_count $thread_count

# Read the one corner that this session writes
# With several corners loaded, every view would take the slow clock-to-output.
set view $::env(SLICE_VIEW)
set process [dict get {slow SS fast FF typical TT} $view]
foreach file [corner_libs $process] { read_liberty $file }
read_db $stage_dir/$design.odb

# Read the constraints without input drivers, on the extracted wires
set ::clock_tree_built 1
read_spef $stage_dir/$design.spef
read_sdc $stage_dir/views/msc_slice_func.sdc
source $platform_dir/setRC.tcl
read_spef $stage_dir/$design.spef

# Write the view
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$view $stage_dir/${design}_$view.lib
puts "Timing view $view written to $stage_dir/${design}_$view.lib"
