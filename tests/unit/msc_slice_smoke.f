rtl/msc_pkg.sv
rtl/mem/msc_mbist_collar.sv
rtl/mem/msc_tag_ram.sv
rtl/mem/msc_sector_ram.sv
rtl/mem/msc_line_ram.sv
rtl/slice/msc_request_queue.sv
rtl/slice/msc_meta_pipeline.sv
rtl/slice/msc_inflight_table.sv
rtl/slice/msc_line_buffer.sv
rtl/slice/msc_near_builder.sv
rtl/slice/msc_far_builder.sv
rtl/slice/msc_response_port.sv
rtl/slice/msc_slice.sv
sim/macros/fakeram7_256x32.v
sim/macros/fakeram_256x128.v
sim/macros/fakeregfile_128x64.v
tests/unit/msc_slice_smoke_tb.sv
