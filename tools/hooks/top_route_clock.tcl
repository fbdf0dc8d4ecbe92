# laypnr step that evens out the routed clock tree (sourced by flow/top/route.tcl)
# Global routing leads some clock nets round the crowded foot of the strip. Balanced within 20 ps at
# the tree stage, the slices' registers then came out up to 31 ps after the top's mean (run top-22).
repair_clock_tree -max_skew $clock_max_skew -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
