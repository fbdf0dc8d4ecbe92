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

# Scan lock-up latch where chain 0 passes from the pclk flip-flops to the clk ones
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout adds a DLLx1 lock-up latch on pclk where a top scan chain passes from pclk to clk flip-flops, as the specification's scan plan asks; scan_en at 0 leaves it unused outside shift"

# APB slave that never signals an error
[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "the register block answers every access, so the RTL ties apb_pslverr to 0 (doc/top.rst, APB)"

# Address and data bits that the design has no use for
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]",
    "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
    "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
    "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
    "apb_pwdata[30]", "apb_pwdata[31]", "host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]",
    "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "registers are word-addressed (apb_paddr[1:0]), the writable registers hold at most two bits (apb_pwdata[31:2]), and host requests are whole 64-byte lines, so the line offset host_req_addr[5:0] is not used"

# Level synchronizers between pclk and clk, in both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.cache_enable", "u_apb_registers.core_enable", "u_apb_registers.mbist_run",
    "u_apb_registers.snapshot_request", "u_mbist_control.busy", "u_mbist_control.core_ready",
    "u_mbist_control.mbist_done", "u_mbist_control.mbist_fail", "u_statistics.snapshot_ack"]
reason = "each is a level from a register, taken through a two-stage msc_sync into the other clock (doc/top.rst, Clock domain crossings)"

# MBIST start pin
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist_control.u_pin_sync.stage"]
reason = "mbist_start is asynchronous to clk and enters through a two-stage msc_sync followed by rising-edge detection"

# Counter snapshot and MBIST results read on APB
[[crossing]]
scheme = "qualified"
from = ["u_mbist_control.results", "u_statistics.snapshot_hits", "u_statistics.snapshot_misses"]
to = ["u_apb_registers.apb_prdata"]
reason = "apb_prdata takes the snapshot only while the request and the synchronized acknowledge are high, and the MBIST results only while the synchronized MBIST done is high; both are still then"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.released", "u_reset_control.u_core_sync.stage"]
modes = ["func", "mbist"]
reason = "rst_n asserts at once and releases through msc_reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_control.u_apb_sync.released", "u_reset_control.u_apb_sync.stage"]
modes = ["func", "mbist"]
reason = "presetn asserts at once and releases through msc_reset_sync in pclk"

# Reset bypass under test_mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_control.core_stage_n"]
reason = "the test_mode bypass of the core reset synchronizer passes rst_n to the first stage of the reset pipeline only while test_mode is 1, when scan controls reset; with test_mode at 0 the stage takes the synchronizer's output"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_registers.apb_prdata", "u_apb_registers.cache_enable", "u_apb_registers.mbist_run",
    "u_apb_registers.snapshot_bit", "u_apb_registers.snapshot_request"]
reason = "the test_mode bypass of the APB reset synchronizer passes presetn to the APB registers' synchronous reset only while test_mode is 1; with test_mode at 0 they take the synchronizer's output"

# Supply points: one under each bump, on the bump's own M9 strap. The bumps of each rail stand on a
# 48 um grid (rows at y = 24 to 216 um), VDD on the straps at x = 10.28 + 48i um and VSS on those
# at x = 31.08 + 48i um, so that the drop is judged from the bumps, not from every strap end.
[power]
sources.VDD = [
    ["M9", 10.28, 24.0], ["M9", 58.28, 24.0], ["M9", 106.28, 24.0], ["M9", 154.28, 24.0],
    ["M9", 202.28, 24.0], ["M9", 250.28, 24.0], ["M9", 298.28, 24.0], ["M9", 346.28, 24.0],
    ["M9", 394.28, 24.0], ["M9", 442.28, 24.0], ["M9", 490.28, 24.0], ["M9", 538.28, 24.0],
    ["M9", 586.28, 24.0], ["M9", 634.28, 24.0], ["M9", 682.28, 24.0], ["M9", 730.28, 24.0],
    ["M9", 778.28, 24.0], ["M9", 826.28, 24.0], ["M9", 874.28, 24.0], ["M9", 922.28, 24.0],
    ["M9", 10.28, 72.0], ["M9", 58.28, 72.0], ["M9", 106.28, 72.0], ["M9", 154.28, 72.0],
    ["M9", 202.28, 72.0], ["M9", 250.28, 72.0], ["M9", 298.28, 72.0], ["M9", 346.28, 72.0],
    ["M9", 394.28, 72.0], ["M9", 442.28, 72.0], ["M9", 490.28, 72.0], ["M9", 538.28, 72.0],
    ["M9", 586.28, 72.0], ["M9", 634.28, 72.0], ["M9", 682.28, 72.0], ["M9", 730.28, 72.0],
    ["M9", 778.28, 72.0], ["M9", 826.28, 72.0], ["M9", 874.28, 72.0], ["M9", 922.28, 72.0],
    ["M9", 10.28, 120.0], ["M9", 58.28, 120.0], ["M9", 106.28, 120.0], ["M9", 154.28, 120.0],
    ["M9", 202.28, 120.0], ["M9", 250.28, 120.0], ["M9", 298.28, 120.0], ["M9", 346.28, 120.0],
    ["M9", 394.28, 120.0], ["M9", 442.28, 120.0], ["M9", 490.28, 120.0], ["M9", 538.28, 120.0],
    ["M9", 586.28, 120.0], ["M9", 634.28, 120.0], ["M9", 682.28, 120.0], ["M9", 730.28, 120.0],
    ["M9", 778.28, 120.0], ["M9", 826.28, 120.0], ["M9", 874.28, 120.0], ["M9", 922.28, 120.0],
    ["M9", 10.28, 168.0], ["M9", 58.28, 168.0], ["M9", 106.28, 168.0], ["M9", 154.28, 168.0],
    ["M9", 202.28, 168.0], ["M9", 250.28, 168.0], ["M9", 298.28, 168.0], ["M9", 346.28, 168.0],
    ["M9", 394.28, 168.0], ["M9", 442.28, 168.0], ["M9", 490.28, 168.0], ["M9", 538.28, 168.0],
    ["M9", 586.28, 168.0], ["M9", 634.28, 168.0], ["M9", 682.28, 168.0], ["M9", 730.28, 168.0],
    ["M9", 778.28, 168.0], ["M9", 826.28, 168.0], ["M9", 874.28, 168.0], ["M9", 922.28, 168.0],
    ["M9", 10.28, 216.0], ["M9", 58.28, 216.0], ["M9", 106.28, 216.0], ["M9", 154.28, 216.0],
    ["M9", 202.28, 216.0], ["M9", 250.28, 216.0], ["M9", 298.28, 216.0], ["M9", 346.28, 216.0],
    ["M9", 394.28, 216.0], ["M9", 442.28, 216.0], ["M9", 490.28, 216.0], ["M9", 538.28, 216.0],
    ["M9", 586.28, 216.0], ["M9", 634.28, 216.0], ["M9", 682.28, 216.0], ["M9", 730.28, 216.0],
    ["M9", 778.28, 216.0], ["M9", 826.28, 216.0], ["M9", 874.28, 216.0], ["M9", 922.28, 216.0],
]
sources.VSS = [
    ["M9", 31.08, 24.0], ["M9", 79.08, 24.0], ["M9", 127.08, 24.0], ["M9", 175.08, 24.0],
    ["M9", 223.08, 24.0], ["M9", 271.08, 24.0], ["M9", 319.08, 24.0], ["M9", 367.08, 24.0],
    ["M9", 415.08, 24.0], ["M9", 463.08, 24.0], ["M9", 511.08, 24.0], ["M9", 559.08, 24.0],
    ["M9", 607.08, 24.0], ["M9", 655.08, 24.0], ["M9", 703.08, 24.0], ["M9", 751.08, 24.0],
    ["M9", 799.08, 24.0], ["M9", 847.08, 24.0], ["M9", 895.08, 24.0], ["M9", 31.08, 72.0],
    ["M9", 79.08, 72.0], ["M9", 127.08, 72.0], ["M9", 175.08, 72.0], ["M9", 223.08, 72.0],
    ["M9", 271.08, 72.0], ["M9", 319.08, 72.0], ["M9", 367.08, 72.0], ["M9", 415.08, 72.0],
    ["M9", 463.08, 72.0], ["M9", 511.08, 72.0], ["M9", 559.08, 72.0], ["M9", 607.08, 72.0],
    ["M9", 655.08, 72.0], ["M9", 703.08, 72.0], ["M9", 751.08, 72.0], ["M9", 799.08, 72.0],
    ["M9", 847.08, 72.0], ["M9", 895.08, 72.0], ["M9", 31.08, 120.0], ["M9", 79.08, 120.0],
    ["M9", 127.08, 120.0], ["M9", 175.08, 120.0], ["M9", 223.08, 120.0], ["M9", 271.08, 120.0],
    ["M9", 319.08, 120.0], ["M9", 367.08, 120.0], ["M9", 415.08, 120.0], ["M9", 463.08, 120.0],
    ["M9", 511.08, 120.0], ["M9", 559.08, 120.0], ["M9", 607.08, 120.0], ["M9", 655.08, 120.0],
    ["M9", 703.08, 120.0], ["M9", 751.08, 120.0], ["M9", 799.08, 120.0], ["M9", 847.08, 120.0],
    ["M9", 895.08, 120.0], ["M9", 31.08, 168.0], ["M9", 79.08, 168.0], ["M9", 127.08, 168.0],
    ["M9", 175.08, 168.0], ["M9", 223.08, 168.0], ["M9", 271.08, 168.0], ["M9", 319.08, 168.0],
    ["M9", 367.08, 168.0], ["M9", 415.08, 168.0], ["M9", 463.08, 168.0], ["M9", 511.08, 168.0],
    ["M9", 559.08, 168.0], ["M9", 607.08, 168.0], ["M9", 655.08, 168.0], ["M9", 703.08, 168.0],
    ["M9", 751.08, 168.0], ["M9", 799.08, 168.0], ["M9", 847.08, 168.0], ["M9", 895.08, 168.0],
    ["M9", 31.08, 216.0], ["M9", 79.08, 216.0], ["M9", 127.08, 216.0], ["M9", 175.08, 216.0],
    ["M9", 223.08, 216.0], ["M9", 271.08, 216.0], ["M9", 319.08, 216.0], ["M9", 367.08, 216.0],
    ["M9", 415.08, 216.0], ["M9", 463.08, 216.0], ["M9", 511.08, 216.0], ["M9", 559.08, 216.0],
    ["M9", 607.08, 216.0], ["M9", 655.08, 216.0], ["M9", 703.08, 216.0], ["M9", 751.08, 216.0],
    ["M9", 799.08, 216.0], ["M9", 847.08, 216.0], ["M9", 895.08, 216.0],
]
