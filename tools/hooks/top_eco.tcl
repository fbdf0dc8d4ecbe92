# laypnr's routed repair for the top's ECO stage (sourced by flow/top/eco.tcl)
# It repairs on extracted wires, first moves late long nets to faster layers, reroutes and extracts
# after each round, and takes back a round that loses. The drop of about 90 ps in the clock tree's
# insertion once routed (run top-29) is evened out first.
repair_clock_tree -max_skew $clock_max_skew -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
repair_routed_timing -hold_margin 3 -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules" \
    -route_args "-droute_end_iter 64 -output_drc $report_dir/route_drc.rpt"
set ::eco_done 1
