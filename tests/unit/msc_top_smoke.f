rtl/msc_pkg.sv
rtl/lib/msc_sync.sv
rtl/lib/msc_reset_sync.sv
rtl/lib/msc_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/top/msc_reset_control.sv
rtl/top/msc_host_port.sv
rtl/top/msc_response_merge.sv
rtl/top/msc_response_network.sv
rtl/top/msc_response_relay.sv
rtl/top/msc_far_merge.sv
rtl/top/msc_far_relay.sv
rtl/top/msc_far_arbiter.sv
rtl/top/msc_mbist_sequencer.sv
rtl/top/msc_mbist_control.sv
rtl/top/msc_event_counter.sv
rtl/top/msc_statistics.sv
rtl/top/msc_apb_registers.sv
rtl/top/msc_top.sv
tests/unit/msc_top_smoke_slice.sv
tests/unit/msc_top_smoke_tb.sv
