include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"
patience = 3

[files]
synth = "build/msc_slice/synth/msc_slice.v"
def = "build/msc_slice/final/msc_slice.def"
gds = "build/msc_slice/final/msc_slice.gds"

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["sdc/msc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/msc_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/msc_slice_mbist.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after global placement; the RTL ties scan_out low"

# port budgets of the slice, derived in doc/budgets.rst
[[timing.port]]
name = "*"
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "near_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# test_mode stays on the slice's interface, but nothing in the slice reads it: the slice has no
# reset synchronizer (rst_n arrives synchronized from the top) and no clock gate for it to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is kept on the slice interface; the slice holds no synchronizer or clock gate for it to bypass, and the RTL leaves it unused"

# cfg_slice_id is a constant of each slice instance at the top
[[crossing]]
scheme = "static"
from = ["cfg_slice_id"]
to = ["u_far.slice_number"]
reason = "the top ties cfg_slice_id to the literal slice number of each instance, so it never switches after power-up; it is timed as a static input (doc/budgets.rst, Exceptions)"
