# Slice constraints shared by all modes

# Core clock
# Times are in ps and loads in fF, the units of the first cell library read.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set typical_only_macros [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# Test controls
# Hold scan enable and test mode at the values of this mode, as the top drives them.
set_case_analysis $scan_enable_value [get_ports scan_en]
set_case_analysis $test_mode_value [get_ports test_mode]

# Drivers and loads at the slice pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Host request and response links, north edge
set host_inputs [get_ports {host_req_valid host_req_write host_req_tag[*] host_req_addr[*] host_req_be[*] host_req_data[*] host_rsp_ack}]
set host_outputs [get_ports {host_req_credit host_req_wdata_credit host_rsp_valid host_rsp_tag[*] host_rsp_error host_rsp_data[*]}]
set_input_delay {*}$outside -max 458 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 458 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Far-memory links, north edge
set far_inputs [get_ports {far_req_grant far_rsp_valid far_rsp_data[*]}]
set far_outputs [get_ports {far_req_pending far_req_valid far_req_data[*]}]
set_input_delay {*}$outside -max 458 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max 458 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# Configuration and status, north edge
set config_inputs [get_ports {cfg_enable}]
set status_outputs [get_ports {cfg_ready cfg_idle cfg_hit cfg_miss}]
set_input_delay {*}$outside -max 458 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 458 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# MBIST, reset and scan, north edge
set test_inputs [get_ports {mbist_enable mbist_clear mbist_write mbist_read mbist_addr[*] mbist_value mbist_background rst_n test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {mbist_fail[*] scan_out[*]}]
set_input_delay {*}$outside -max 458 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 458 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Near-memory port, south edge
set near_inputs [get_ports {near_cmd_credit near_rd_valid near_rd_data[*] near_rd_meta[*]}]
set near_outputs [get_ports {near_cmd_valid near_cmd_write near_cmd_addr[*] near_wr_valid near_wr_data[*] near_wr_meta[*]}]
set_input_delay {*}$outside -max 600 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_output_delay {*}$outside -max 600 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# Slice number
# The top ties cfg_slice_id to a constant in each copy, so it never switches after power-up.
# Bound it as a static input, by one period from the pin with no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_ports {cfg_slice_id[*]}]
set_false_path -hold -from [get_ports {cfg_slice_id[*]}]
