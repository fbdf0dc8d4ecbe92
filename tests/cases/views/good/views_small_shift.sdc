current_design views_small
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 458.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
