include = "signoff/msc_top.limits.toml"
design = "designs/msc_top.json"
patience = 4

[files]
synth = "build/msc_top/synth/msc_top.v"
def = "build/msc_top/final/msc_top.def"
gds = "build/msc_top/final/msc_top.gds"

# SRAM macros inside the slices, with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# hardened slice, from its own level's build
[[macro]]
name = "msc_slice"
lef = "build/msc_slice/final/msc_slice.lef"
gds = "build/msc_slice/final/msc_slice.gds"
lib = { slow = "build/msc_slice/final/msc_slice_slow.lib", fast = "build/msc_slice/final/msc_slice_fast.lib", typical = "build/msc_slice/final/msc_slice_typical.lib" }

# modes
[[mode]]
name = "func"
sdc = ["sdc/msc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/msc_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/msc_top_mbist.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are stitched on the heads of the 32 chains after global placement"

# Ports that the locked limits leave without a driver, load or shift budget. The
# statement of work names no board load, so every input is driven by a mid-size
# buffer and every output carries 5 fF, and scan pins get 40% of the shift period
# outside the block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
