# Top constraints shared by all modes
# Times are in ps and capacitances in fF, the units of the ASAP7 cell libraries.

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
# They are seen only when the slices are timed flat; the slice views carry corners of their own.
set typical_only_macros [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
if {[llength $typical_only_macros]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only_macros
    set_timing_derate -late 1.10 -cell_delay $typical_only_macros
}

# Test controls
# Hold scan enable at the value of this mode, as the tester drives it.
set_case_analysis $scan_enable_value [get_ports scan_en]
# Hold test mode at the value of this mode, which bypasses the reset synchronizers in shift.
set_case_analysis $test_mode_value [get_ports test_mode]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Host request and response ports, north edge
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_tag[*] host_req_data[*] host_req_be[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_tag[*] host_rsp_data[*] host_rsp_error}]
set_input_delay {*}$core_outside -max 330 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 330 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Far-memory ports, north edge
set far_inputs [get_ports {far_req_ready far_rsp_valid far_rsp_data[*]}]
set far_outputs [get_ports {far_req_valid far_req_data[*] far_rsp_ready}]
set_input_delay {*}$core_outside -max 375 $far_inputs
set_input_delay {*}$core_outside -min 0 $far_inputs
set_output_delay {*}$core_outside -max 375 $far_outputs
set_output_delay {*}$core_outside -min 0 $far_outputs

# Near-memory ports, south edge
set near_inputs [get_ports {near_cmd_credit[*] near_rd_valid[*] near_rd_data[*] near_rd_meta[*]}]
set near_outputs [get_ports {near_cmd_valid[*] near_cmd_write[*] near_cmd_addr[*] near_wr_valid[*] near_wr_data[*] near_wr_meta[*]}]
set_input_delay {*}$core_outside -max 540 $near_inputs
set_input_delay {*}$core_outside -min 0 $near_inputs
set_output_delay {*}$core_outside -max 540 $near_outputs
set_output_delay {*}$core_outside -min 0 $near_outputs

# APB ports, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# MBIST status pins, west edge
# mbist_done and mbist_fail are levels that hold from the end of a run until the next one starts,
# and the specification gives them no budget, so they are bounded like the asynchronous inputs.
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max 330 $mbist_outputs
set_output_delay {*}$core_outside -min 0 $mbist_outputs
# Bound the MBIST status levels to one core period.
set_max_delay -ignore_clock_latency 833 -to $mbist_outputs
# No hold check on the MBIST status levels, for the same reason.
set_false_path -hold -to $mbist_outputs

# Functional ports in shift
# The specification budgets the functional ports in the functional and MBIST modes only. While
# shifting they carry nothing that scan captures, so they are bounded to the shift period there.
set functional_inputs [concat $host_inputs $far_inputs $near_inputs $apb_inputs]
set functional_outputs [concat $host_outputs $far_outputs $near_outputs $apb_outputs]
if {$scan_enable_value} {
    # Bound the functional inputs to the shift period while shifting.
    set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
    # Bound the functional outputs to the shift period while shifting.
    set_max_delay -ignore_clock_latency 10000 -to $functional_outputs
    # No hold check on the functional inputs while shifting, for the same reason.
    set_false_path -hold -from $functional_inputs
    # No hold check on the functional outputs while shifting, for the same reason.
    set_false_path -hold -to $functional_outputs
}

# Scan ports, west edge, at 40% of the core clock's period
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Outside shift the scan ports carry only chain data, which scan_en at 0 leaves unused, and each
# crosses the die to its slice. Their setup is bounded by the shift period there instead of the core's.
if {!$scan_enable_value} {
    # Bound the scan inputs to the shift period outside shift.
    set_max_delay 10000 -from [get_ports {scan_in[*]}]
    # Bound the scan outputs to the shift period outside shift.
    set_max_delay 10000 -to [get_ports {scan_out[*]}]
}

# Asynchronous inputs, west edge
# rst_n and presetn assert at once and release through msc_reset_sync, and mbist_start enters through
# msc_sync. Each is bounded to one core period at every register it reaches, so that it arrives at its
# synchronizer, or in test mode at the reset logic behind the bypass, in a known time.
set async_inputs [get_ports {rst_n presetn mbist_start}]
set register_inputs [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -async_pins]]
set_input_delay -clock clk 0 [get_ports {rst_n mbist_start}]
set_input_delay -clock pclk 0 [get_ports presetn]
# Bound each asynchronous input to one core period at the registers.
set_max_delay -ignore_clock_latency 833 -from $async_inputs -to $register_inputs
# No hold check on the asynchronous inputs: the synchronizers take them at any time.
set_false_path -hold -from $async_inputs
# presetn also drives apb_pready low through the APB reset synchronizer's clear, which is meant.
# That path gets the APB output budget on top of one core period.
set_max_delay -ignore_clock_latency 5833 -from [get_ports presetn] -to [get_ports apb_pready]
# rst_n likewise drops the four handshake outputs at once through the core reset synchronizer's
# clear. Those paths get their port budget on top of one core period.
set_max_delay -ignore_clock_latency 1163 -from [get_ports rst_n] -to [get_ports {host_req_ready host_rsp_valid}]
# The same for the far-memory handshakes, with their own budget.
set_max_delay -ignore_clock_latency 1208 -from [get_ports rst_n] -to [get_ports {far_req_valid far_rsp_ready}]

# Crossings from pclk into clk
set into_core [get_pins {u_apb_registers.u_enable_sync.stage*/D u_mbist_control.u_run_sync.stage*/D u_statistics.u_request_sync.stage*/D}]
# cache_enable, mbist_run and the snapshot request each enter clk through a two-stage msc_sync,
# so only the delay to the first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to $into_core
# No hold check on the pclk to clk synchronizers, whose first stage samples at any time.
set_false_path -hold -from [get_clocks pclk] -to $into_core

# Crossings from clk into pclk
set into_apb [get_pins {u_apb_registers.u_status_sync.stage*/D u_apb_registers.u_ack_sync.stage*/D}]
# The status bits and the snapshot acknowledge enter pclk through a two-stage msc_sync, bounded
# to its first stage like the crossings into clk.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to $into_apb
# No hold check on the clk to pclk synchronizers, whose first stage samples at any time.
set_false_path -hold -from [get_clocks clk] -to $into_apb

# Qualified data from clk into pclk
set apb_read [get_pins {u_apb_registers.apb_prdata*/D}]
# The counter snapshot and the MBIST results, whose OR also gives STATUS[4], are read into apb_prdata
# only while their qualifier (the synchronized acknowledge or MBIST done) is high. Neither changes
# from two pclk edges before its qualifier rises in pclk until the qualifier has fallen there, core
# reset included. Half a pclk period bounds them with margin.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to $apb_read
# No hold check on the qualified data, which is still while it is read.
set_false_path -hold -from [get_clocks clk] -to $apb_read

# Scan lock-up latches, added by the layout where a chain passes from pclk to clk flops
# Outside shift that path is unused, as scan_en is 0, so it is bounded like the crossings above
# instead of being timed between the two clocks.
set lockups [get_cells -quiet {scan_lockup_*}]
if {!$scan_enable_value && [llength $lockups]} {
    # Bound the lock-up latches to one core period outside shift.
    set_max_delay -ignore_clock_latency 833 -from $lockups
    # No hold check on the lock-up latches outside shift, for the same reason.
    set_false_path -hold -from $lockups
}
