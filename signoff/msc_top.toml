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

# Supply points: each bump is a pad of 16 um over one M9 strap of its own rail, and feeds that
# strap at five points spread over the 12 um of strap under the pad. The bumps of each rail stand
# on a 48 um grid (rows at y = 24 to 216 um), VDD on the straps at x = 13.08 + 48i um and VSS on
# those at x = 31.08 + 48i um, so that the drop is judged from the bumps, not from every strap end.
# `python3 scripts/bump_sources.py --def` holds the points to a layout's M9 straps.
# Generated by scripts/bump_sources.py; edit that script, not this table.
[power]
sources.VDD = [
    ["M9", 13.08, 18.0], ["M9", 13.08, 21.0], ["M9", 13.08, 24.0], ["M9", 13.08, 27.0],
    ["M9", 13.08, 30.0], ["M9", 61.08, 18.0], ["M9", 61.08, 21.0], ["M9", 61.08, 24.0],
    ["M9", 61.08, 27.0], ["M9", 61.08, 30.0], ["M9", 109.08, 18.0], ["M9", 109.08, 21.0],
    ["M9", 109.08, 24.0], ["M9", 109.08, 27.0], ["M9", 109.08, 30.0], ["M9", 157.08, 18.0],
    ["M9", 157.08, 21.0], ["M9", 157.08, 24.0], ["M9", 157.08, 27.0], ["M9", 157.08, 30.0],
    ["M9", 205.08, 18.0], ["M9", 205.08, 21.0], ["M9", 205.08, 24.0], ["M9", 205.08, 27.0],
    ["M9", 205.08, 30.0], ["M9", 253.08, 18.0], ["M9", 253.08, 21.0], ["M9", 253.08, 24.0],
    ["M9", 253.08, 27.0], ["M9", 253.08, 30.0], ["M9", 301.08, 18.0], ["M9", 301.08, 21.0],
    ["M9", 301.08, 24.0], ["M9", 301.08, 27.0], ["M9", 301.08, 30.0], ["M9", 349.08, 18.0],
    ["M9", 349.08, 21.0], ["M9", 349.08, 24.0], ["M9", 349.08, 27.0], ["M9", 349.08, 30.0],
    ["M9", 397.08, 18.0], ["M9", 397.08, 21.0], ["M9", 397.08, 24.0], ["M9", 397.08, 27.0],
    ["M9", 397.08, 30.0], ["M9", 445.08, 18.0], ["M9", 445.08, 21.0], ["M9", 445.08, 24.0],
    ["M9", 445.08, 27.0], ["M9", 445.08, 30.0], ["M9", 493.08, 18.0], ["M9", 493.08, 21.0],
    ["M9", 493.08, 24.0], ["M9", 493.08, 27.0], ["M9", 493.08, 30.0], ["M9", 541.08, 18.0],
    ["M9", 541.08, 21.0], ["M9", 541.08, 24.0], ["M9", 541.08, 27.0], ["M9", 541.08, 30.0],
    ["M9", 589.08, 18.0], ["M9", 589.08, 21.0], ["M9", 589.08, 24.0], ["M9", 589.08, 27.0],
    ["M9", 589.08, 30.0], ["M9", 637.08, 18.0], ["M9", 637.08, 21.0], ["M9", 637.08, 24.0],
    ["M9", 637.08, 27.0], ["M9", 637.08, 30.0], ["M9", 685.08, 18.0], ["M9", 685.08, 21.0],
    ["M9", 685.08, 24.0], ["M9", 685.08, 27.0], ["M9", 685.08, 30.0], ["M9", 733.08, 18.0],
    ["M9", 733.08, 21.0], ["M9", 733.08, 24.0], ["M9", 733.08, 27.0], ["M9", 733.08, 30.0],
    ["M9", 781.08, 18.0], ["M9", 781.08, 21.0], ["M9", 781.08, 24.0], ["M9", 781.08, 27.0],
    ["M9", 781.08, 30.0], ["M9", 829.08, 18.0], ["M9", 829.08, 21.0], ["M9", 829.08, 24.0],
    ["M9", 829.08, 27.0], ["M9", 829.08, 30.0], ["M9", 877.08, 18.0], ["M9", 877.08, 21.0],
    ["M9", 877.08, 24.0], ["M9", 877.08, 27.0], ["M9", 877.08, 30.0], ["M9", 925.08, 18.0],
    ["M9", 925.08, 21.0], ["M9", 925.08, 24.0], ["M9", 925.08, 27.0], ["M9", 925.08, 30.0],
    ["M9", 13.08, 66.0], ["M9", 13.08, 69.0], ["M9", 13.08, 72.0], ["M9", 13.08, 75.0],
    ["M9", 13.08, 78.0], ["M9", 61.08, 66.0], ["M9", 61.08, 69.0], ["M9", 61.08, 72.0],
    ["M9", 61.08, 75.0], ["M9", 61.08, 78.0], ["M9", 109.08, 66.0], ["M9", 109.08, 69.0],
    ["M9", 109.08, 72.0], ["M9", 109.08, 75.0], ["M9", 109.08, 78.0], ["M9", 157.08, 66.0],
    ["M9", 157.08, 69.0], ["M9", 157.08, 72.0], ["M9", 157.08, 75.0], ["M9", 157.08, 78.0],
    ["M9", 205.08, 66.0], ["M9", 205.08, 69.0], ["M9", 205.08, 72.0], ["M9", 205.08, 75.0],
    ["M9", 205.08, 78.0], ["M9", 253.08, 66.0], ["M9", 253.08, 69.0], ["M9", 253.08, 72.0],
    ["M9", 253.08, 75.0], ["M9", 253.08, 78.0], ["M9", 301.08, 66.0], ["M9", 301.08, 69.0],
    ["M9", 301.08, 72.0], ["M9", 301.08, 75.0], ["M9", 301.08, 78.0], ["M9", 349.08, 66.0],
    ["M9", 349.08, 69.0], ["M9", 349.08, 72.0], ["M9", 349.08, 75.0], ["M9", 349.08, 78.0],
    ["M9", 397.08, 66.0], ["M9", 397.08, 69.0], ["M9", 397.08, 72.0], ["M9", 397.08, 75.0],
    ["M9", 397.08, 78.0], ["M9", 445.08, 66.0], ["M9", 445.08, 69.0], ["M9", 445.08, 72.0],
    ["M9", 445.08, 75.0], ["M9", 445.08, 78.0], ["M9", 493.08, 66.0], ["M9", 493.08, 69.0],
    ["M9", 493.08, 72.0], ["M9", 493.08, 75.0], ["M9", 493.08, 78.0], ["M9", 541.08, 66.0],
    ["M9", 541.08, 69.0], ["M9", 541.08, 72.0], ["M9", 541.08, 75.0], ["M9", 541.08, 78.0],
    ["M9", 589.08, 66.0], ["M9", 589.08, 69.0], ["M9", 589.08, 72.0], ["M9", 589.08, 75.0],
    ["M9", 589.08, 78.0], ["M9", 637.08, 66.0], ["M9", 637.08, 69.0], ["M9", 637.08, 72.0],
    ["M9", 637.08, 75.0], ["M9", 637.08, 78.0], ["M9", 685.08, 66.0], ["M9", 685.08, 69.0],
    ["M9", 685.08, 72.0], ["M9", 685.08, 75.0], ["M9", 685.08, 78.0], ["M9", 733.08, 66.0],
    ["M9", 733.08, 69.0], ["M9", 733.08, 72.0], ["M9", 733.08, 75.0], ["M9", 733.08, 78.0],
    ["M9", 781.08, 66.0], ["M9", 781.08, 69.0], ["M9", 781.08, 72.0], ["M9", 781.08, 75.0],
    ["M9", 781.08, 78.0], ["M9", 829.08, 66.0], ["M9", 829.08, 69.0], ["M9", 829.08, 72.0],
    ["M9", 829.08, 75.0], ["M9", 829.08, 78.0], ["M9", 877.08, 66.0], ["M9", 877.08, 69.0],
    ["M9", 877.08, 72.0], ["M9", 877.08, 75.0], ["M9", 877.08, 78.0], ["M9", 925.08, 66.0],
    ["M9", 925.08, 69.0], ["M9", 925.08, 72.0], ["M9", 925.08, 75.0], ["M9", 925.08, 78.0],
    ["M9", 13.08, 114.0], ["M9", 13.08, 117.0], ["M9", 13.08, 120.0], ["M9", 13.08, 123.0],
    ["M9", 13.08, 126.0], ["M9", 61.08, 114.0], ["M9", 61.08, 117.0], ["M9", 61.08, 120.0],
    ["M9", 61.08, 123.0], ["M9", 61.08, 126.0], ["M9", 109.08, 114.0], ["M9", 109.08, 117.0],
    ["M9", 109.08, 120.0], ["M9", 109.08, 123.0], ["M9", 109.08, 126.0], ["M9", 157.08, 114.0],
    ["M9", 157.08, 117.0], ["M9", 157.08, 120.0], ["M9", 157.08, 123.0], ["M9", 157.08, 126.0],
    ["M9", 205.08, 114.0], ["M9", 205.08, 117.0], ["M9", 205.08, 120.0], ["M9", 205.08, 123.0],
    ["M9", 205.08, 126.0], ["M9", 253.08, 114.0], ["M9", 253.08, 117.0], ["M9", 253.08, 120.0],
    ["M9", 253.08, 123.0], ["M9", 253.08, 126.0], ["M9", 301.08, 114.0], ["M9", 301.08, 117.0],
    ["M9", 301.08, 120.0], ["M9", 301.08, 123.0], ["M9", 301.08, 126.0], ["M9", 349.08, 114.0],
    ["M9", 349.08, 117.0], ["M9", 349.08, 120.0], ["M9", 349.08, 123.0], ["M9", 349.08, 126.0],
    ["M9", 397.08, 114.0], ["M9", 397.08, 117.0], ["M9", 397.08, 120.0], ["M9", 397.08, 123.0],
    ["M9", 397.08, 126.0], ["M9", 445.08, 114.0], ["M9", 445.08, 117.0], ["M9", 445.08, 120.0],
    ["M9", 445.08, 123.0], ["M9", 445.08, 126.0], ["M9", 493.08, 114.0], ["M9", 493.08, 117.0],
    ["M9", 493.08, 120.0], ["M9", 493.08, 123.0], ["M9", 493.08, 126.0], ["M9", 541.08, 114.0],
    ["M9", 541.08, 117.0], ["M9", 541.08, 120.0], ["M9", 541.08, 123.0], ["M9", 541.08, 126.0],
    ["M9", 589.08, 114.0], ["M9", 589.08, 117.0], ["M9", 589.08, 120.0], ["M9", 589.08, 123.0],
    ["M9", 589.08, 126.0], ["M9", 637.08, 114.0], ["M9", 637.08, 117.0], ["M9", 637.08, 120.0],
    ["M9", 637.08, 123.0], ["M9", 637.08, 126.0], ["M9", 685.08, 114.0], ["M9", 685.08, 117.0],
    ["M9", 685.08, 120.0], ["M9", 685.08, 123.0], ["M9", 685.08, 126.0], ["M9", 733.08, 114.0],
    ["M9", 733.08, 117.0], ["M9", 733.08, 120.0], ["M9", 733.08, 123.0], ["M9", 733.08, 126.0],
    ["M9", 781.08, 114.0], ["M9", 781.08, 117.0], ["M9", 781.08, 120.0], ["M9", 781.08, 123.0],
    ["M9", 781.08, 126.0], ["M9", 829.08, 114.0], ["M9", 829.08, 117.0], ["M9", 829.08, 120.0],
    ["M9", 829.08, 123.0], ["M9", 829.08, 126.0], ["M9", 877.08, 114.0], ["M9", 877.08, 117.0],
    ["M9", 877.08, 120.0], ["M9", 877.08, 123.0], ["M9", 877.08, 126.0], ["M9", 925.08, 114.0],
    ["M9", 925.08, 117.0], ["M9", 925.08, 120.0], ["M9", 925.08, 123.0], ["M9", 925.08, 126.0],
    ["M9", 13.08, 162.0], ["M9", 13.08, 165.0], ["M9", 13.08, 168.0], ["M9", 13.08, 171.0],
    ["M9", 13.08, 174.0], ["M9", 61.08, 162.0], ["M9", 61.08, 165.0], ["M9", 61.08, 168.0],
    ["M9", 61.08, 171.0], ["M9", 61.08, 174.0], ["M9", 109.08, 162.0], ["M9", 109.08, 165.0],
    ["M9", 109.08, 168.0], ["M9", 109.08, 171.0], ["M9", 109.08, 174.0], ["M9", 157.08, 162.0],
    ["M9", 157.08, 165.0], ["M9", 157.08, 168.0], ["M9", 157.08, 171.0], ["M9", 157.08, 174.0],
    ["M9", 205.08, 162.0], ["M9", 205.08, 165.0], ["M9", 205.08, 168.0], ["M9", 205.08, 171.0],
    ["M9", 205.08, 174.0], ["M9", 253.08, 162.0], ["M9", 253.08, 165.0], ["M9", 253.08, 168.0],
    ["M9", 253.08, 171.0], ["M9", 253.08, 174.0], ["M9", 301.08, 162.0], ["M9", 301.08, 165.0],
    ["M9", 301.08, 168.0], ["M9", 301.08, 171.0], ["M9", 301.08, 174.0], ["M9", 349.08, 162.0],
    ["M9", 349.08, 165.0], ["M9", 349.08, 168.0], ["M9", 349.08, 171.0], ["M9", 349.08, 174.0],
    ["M9", 397.08, 162.0], ["M9", 397.08, 165.0], ["M9", 397.08, 168.0], ["M9", 397.08, 171.0],
    ["M9", 397.08, 174.0], ["M9", 445.08, 162.0], ["M9", 445.08, 165.0], ["M9", 445.08, 168.0],
    ["M9", 445.08, 171.0], ["M9", 445.08, 174.0], ["M9", 493.08, 162.0], ["M9", 493.08, 165.0],
    ["M9", 493.08, 168.0], ["M9", 493.08, 171.0], ["M9", 493.08, 174.0], ["M9", 541.08, 162.0],
    ["M9", 541.08, 165.0], ["M9", 541.08, 168.0], ["M9", 541.08, 171.0], ["M9", 541.08, 174.0],
    ["M9", 589.08, 162.0], ["M9", 589.08, 165.0], ["M9", 589.08, 168.0], ["M9", 589.08, 171.0],
    ["M9", 589.08, 174.0], ["M9", 637.08, 162.0], ["M9", 637.08, 165.0], ["M9", 637.08, 168.0],
    ["M9", 637.08, 171.0], ["M9", 637.08, 174.0], ["M9", 685.08, 162.0], ["M9", 685.08, 165.0],
    ["M9", 685.08, 168.0], ["M9", 685.08, 171.0], ["M9", 685.08, 174.0], ["M9", 733.08, 162.0],
    ["M9", 733.08, 165.0], ["M9", 733.08, 168.0], ["M9", 733.08, 171.0], ["M9", 733.08, 174.0],
    ["M9", 781.08, 162.0], ["M9", 781.08, 165.0], ["M9", 781.08, 168.0], ["M9", 781.08, 171.0],
    ["M9", 781.08, 174.0], ["M9", 829.08, 162.0], ["M9", 829.08, 165.0], ["M9", 829.08, 168.0],
    ["M9", 829.08, 171.0], ["M9", 829.08, 174.0], ["M9", 877.08, 162.0], ["M9", 877.08, 165.0],
    ["M9", 877.08, 168.0], ["M9", 877.08, 171.0], ["M9", 877.08, 174.0], ["M9", 925.08, 162.0],
    ["M9", 925.08, 165.0], ["M9", 925.08, 168.0], ["M9", 925.08, 171.0], ["M9", 925.08, 174.0],
    ["M9", 13.08, 210.0], ["M9", 13.08, 213.0], ["M9", 13.08, 216.0], ["M9", 13.08, 219.0],
    ["M9", 13.08, 222.0], ["M9", 61.08, 210.0], ["M9", 61.08, 213.0], ["M9", 61.08, 216.0],
    ["M9", 61.08, 219.0], ["M9", 61.08, 222.0], ["M9", 109.08, 210.0], ["M9", 109.08, 213.0],
    ["M9", 109.08, 216.0], ["M9", 109.08, 219.0], ["M9", 109.08, 222.0], ["M9", 157.08, 210.0],
    ["M9", 157.08, 213.0], ["M9", 157.08, 216.0], ["M9", 157.08, 219.0], ["M9", 157.08, 222.0],
    ["M9", 205.08, 210.0], ["M9", 205.08, 213.0], ["M9", 205.08, 216.0], ["M9", 205.08, 219.0],
    ["M9", 205.08, 222.0], ["M9", 253.08, 210.0], ["M9", 253.08, 213.0], ["M9", 253.08, 216.0],
    ["M9", 253.08, 219.0], ["M9", 253.08, 222.0], ["M9", 301.08, 210.0], ["M9", 301.08, 213.0],
    ["M9", 301.08, 216.0], ["M9", 301.08, 219.0], ["M9", 301.08, 222.0], ["M9", 349.08, 210.0],
    ["M9", 349.08, 213.0], ["M9", 349.08, 216.0], ["M9", 349.08, 219.0], ["M9", 349.08, 222.0],
    ["M9", 397.08, 210.0], ["M9", 397.08, 213.0], ["M9", 397.08, 216.0], ["M9", 397.08, 219.0],
    ["M9", 397.08, 222.0], ["M9", 445.08, 210.0], ["M9", 445.08, 213.0], ["M9", 445.08, 216.0],
    ["M9", 445.08, 219.0], ["M9", 445.08, 222.0], ["M9", 493.08, 210.0], ["M9", 493.08, 213.0],
    ["M9", 493.08, 216.0], ["M9", 493.08, 219.0], ["M9", 493.08, 222.0], ["M9", 541.08, 210.0],
    ["M9", 541.08, 213.0], ["M9", 541.08, 216.0], ["M9", 541.08, 219.0], ["M9", 541.08, 222.0],
    ["M9", 589.08, 210.0], ["M9", 589.08, 213.0], ["M9", 589.08, 216.0], ["M9", 589.08, 219.0],
    ["M9", 589.08, 222.0], ["M9", 637.08, 210.0], ["M9", 637.08, 213.0], ["M9", 637.08, 216.0],
    ["M9", 637.08, 219.0], ["M9", 637.08, 222.0], ["M9", 685.08, 210.0], ["M9", 685.08, 213.0],
    ["M9", 685.08, 216.0], ["M9", 685.08, 219.0], ["M9", 685.08, 222.0], ["M9", 733.08, 210.0],
    ["M9", 733.08, 213.0], ["M9", 733.08, 216.0], ["M9", 733.08, 219.0], ["M9", 733.08, 222.0],
    ["M9", 781.08, 210.0], ["M9", 781.08, 213.0], ["M9", 781.08, 216.0], ["M9", 781.08, 219.0],
    ["M9", 781.08, 222.0], ["M9", 829.08, 210.0], ["M9", 829.08, 213.0], ["M9", 829.08, 216.0],
    ["M9", 829.08, 219.0], ["M9", 829.08, 222.0], ["M9", 877.08, 210.0], ["M9", 877.08, 213.0],
    ["M9", 877.08, 216.0], ["M9", 877.08, 219.0], ["M9", 877.08, 222.0], ["M9", 925.08, 210.0],
    ["M9", 925.08, 213.0], ["M9", 925.08, 216.0], ["M9", 925.08, 219.0], ["M9", 925.08, 222.0],
]
sources.VSS = [
    ["M9", 31.08, 18.0], ["M9", 31.08, 21.0], ["M9", 31.08, 24.0], ["M9", 31.08, 27.0],
    ["M9", 31.08, 30.0], ["M9", 79.08, 18.0], ["M9", 79.08, 21.0], ["M9", 79.08, 24.0],
    ["M9", 79.08, 27.0], ["M9", 79.08, 30.0], ["M9", 127.08, 18.0], ["M9", 127.08, 21.0],
    ["M9", 127.08, 24.0], ["M9", 127.08, 27.0], ["M9", 127.08, 30.0], ["M9", 175.08, 18.0],
    ["M9", 175.08, 21.0], ["M9", 175.08, 24.0], ["M9", 175.08, 27.0], ["M9", 175.08, 30.0],
    ["M9", 223.08, 18.0], ["M9", 223.08, 21.0], ["M9", 223.08, 24.0], ["M9", 223.08, 27.0],
    ["M9", 223.08, 30.0], ["M9", 271.08, 18.0], ["M9", 271.08, 21.0], ["M9", 271.08, 24.0],
    ["M9", 271.08, 27.0], ["M9", 271.08, 30.0], ["M9", 319.08, 18.0], ["M9", 319.08, 21.0],
    ["M9", 319.08, 24.0], ["M9", 319.08, 27.0], ["M9", 319.08, 30.0], ["M9", 367.08, 18.0],
    ["M9", 367.08, 21.0], ["M9", 367.08, 24.0], ["M9", 367.08, 27.0], ["M9", 367.08, 30.0],
    ["M9", 415.08, 18.0], ["M9", 415.08, 21.0], ["M9", 415.08, 24.0], ["M9", 415.08, 27.0],
    ["M9", 415.08, 30.0], ["M9", 463.08, 18.0], ["M9", 463.08, 21.0], ["M9", 463.08, 24.0],
    ["M9", 463.08, 27.0], ["M9", 463.08, 30.0], ["M9", 511.08, 18.0], ["M9", 511.08, 21.0],
    ["M9", 511.08, 24.0], ["M9", 511.08, 27.0], ["M9", 511.08, 30.0], ["M9", 559.08, 18.0],
    ["M9", 559.08, 21.0], ["M9", 559.08, 24.0], ["M9", 559.08, 27.0], ["M9", 559.08, 30.0],
    ["M9", 607.08, 18.0], ["M9", 607.08, 21.0], ["M9", 607.08, 24.0], ["M9", 607.08, 27.0],
    ["M9", 607.08, 30.0], ["M9", 655.08, 18.0], ["M9", 655.08, 21.0], ["M9", 655.08, 24.0],
    ["M9", 655.08, 27.0], ["M9", 655.08, 30.0], ["M9", 703.08, 18.0], ["M9", 703.08, 21.0],
    ["M9", 703.08, 24.0], ["M9", 703.08, 27.0], ["M9", 703.08, 30.0], ["M9", 751.08, 18.0],
    ["M9", 751.08, 21.0], ["M9", 751.08, 24.0], ["M9", 751.08, 27.0], ["M9", 751.08, 30.0],
    ["M9", 799.08, 18.0], ["M9", 799.08, 21.0], ["M9", 799.08, 24.0], ["M9", 799.08, 27.0],
    ["M9", 799.08, 30.0], ["M9", 847.08, 18.0], ["M9", 847.08, 21.0], ["M9", 847.08, 24.0],
    ["M9", 847.08, 27.0], ["M9", 847.08, 30.0], ["M9", 895.08, 18.0], ["M9", 895.08, 21.0],
    ["M9", 895.08, 24.0], ["M9", 895.08, 27.0], ["M9", 895.08, 30.0], ["M9", 31.08, 66.0],
    ["M9", 31.08, 69.0], ["M9", 31.08, 72.0], ["M9", 31.08, 75.0], ["M9", 31.08, 78.0],
    ["M9", 79.08, 66.0], ["M9", 79.08, 69.0], ["M9", 79.08, 72.0], ["M9", 79.08, 75.0],
    ["M9", 79.08, 78.0], ["M9", 127.08, 66.0], ["M9", 127.08, 69.0], ["M9", 127.08, 72.0],
    ["M9", 127.08, 75.0], ["M9", 127.08, 78.0], ["M9", 175.08, 66.0], ["M9", 175.08, 69.0],
    ["M9", 175.08, 72.0], ["M9", 175.08, 75.0], ["M9", 175.08, 78.0], ["M9", 223.08, 66.0],
    ["M9", 223.08, 69.0], ["M9", 223.08, 72.0], ["M9", 223.08, 75.0], ["M9", 223.08, 78.0],
    ["M9", 271.08, 66.0], ["M9", 271.08, 69.0], ["M9", 271.08, 72.0], ["M9", 271.08, 75.0],
    ["M9", 271.08, 78.0], ["M9", 319.08, 66.0], ["M9", 319.08, 69.0], ["M9", 319.08, 72.0],
    ["M9", 319.08, 75.0], ["M9", 319.08, 78.0], ["M9", 367.08, 66.0], ["M9", 367.08, 69.0],
    ["M9", 367.08, 72.0], ["M9", 367.08, 75.0], ["M9", 367.08, 78.0], ["M9", 415.08, 66.0],
    ["M9", 415.08, 69.0], ["M9", 415.08, 72.0], ["M9", 415.08, 75.0], ["M9", 415.08, 78.0],
    ["M9", 463.08, 66.0], ["M9", 463.08, 69.0], ["M9", 463.08, 72.0], ["M9", 463.08, 75.0],
    ["M9", 463.08, 78.0], ["M9", 511.08, 66.0], ["M9", 511.08, 69.0], ["M9", 511.08, 72.0],
    ["M9", 511.08, 75.0], ["M9", 511.08, 78.0], ["M9", 559.08, 66.0], ["M9", 559.08, 69.0],
    ["M9", 559.08, 72.0], ["M9", 559.08, 75.0], ["M9", 559.08, 78.0], ["M9", 607.08, 66.0],
    ["M9", 607.08, 69.0], ["M9", 607.08, 72.0], ["M9", 607.08, 75.0], ["M9", 607.08, 78.0],
    ["M9", 655.08, 66.0], ["M9", 655.08, 69.0], ["M9", 655.08, 72.0], ["M9", 655.08, 75.0],
    ["M9", 655.08, 78.0], ["M9", 703.08, 66.0], ["M9", 703.08, 69.0], ["M9", 703.08, 72.0],
    ["M9", 703.08, 75.0], ["M9", 703.08, 78.0], ["M9", 751.08, 66.0], ["M9", 751.08, 69.0],
    ["M9", 751.08, 72.0], ["M9", 751.08, 75.0], ["M9", 751.08, 78.0], ["M9", 799.08, 66.0],
    ["M9", 799.08, 69.0], ["M9", 799.08, 72.0], ["M9", 799.08, 75.0], ["M9", 799.08, 78.0],
    ["M9", 847.08, 66.0], ["M9", 847.08, 69.0], ["M9", 847.08, 72.0], ["M9", 847.08, 75.0],
    ["M9", 847.08, 78.0], ["M9", 895.08, 66.0], ["M9", 895.08, 69.0], ["M9", 895.08, 72.0],
    ["M9", 895.08, 75.0], ["M9", 895.08, 78.0], ["M9", 31.08, 114.0], ["M9", 31.08, 117.0],
    ["M9", 31.08, 120.0], ["M9", 31.08, 123.0], ["M9", 31.08, 126.0], ["M9", 79.08, 114.0],
    ["M9", 79.08, 117.0], ["M9", 79.08, 120.0], ["M9", 79.08, 123.0], ["M9", 79.08, 126.0],
    ["M9", 127.08, 114.0], ["M9", 127.08, 117.0], ["M9", 127.08, 120.0], ["M9", 127.08, 123.0],
    ["M9", 127.08, 126.0], ["M9", 175.08, 114.0], ["M9", 175.08, 117.0], ["M9", 175.08, 120.0],
    ["M9", 175.08, 123.0], ["M9", 175.08, 126.0], ["M9", 223.08, 114.0], ["M9", 223.08, 117.0],
    ["M9", 223.08, 120.0], ["M9", 223.08, 123.0], ["M9", 223.08, 126.0], ["M9", 271.08, 114.0],
    ["M9", 271.08, 117.0], ["M9", 271.08, 120.0], ["M9", 271.08, 123.0], ["M9", 271.08, 126.0],
    ["M9", 319.08, 114.0], ["M9", 319.08, 117.0], ["M9", 319.08, 120.0], ["M9", 319.08, 123.0],
    ["M9", 319.08, 126.0], ["M9", 367.08, 114.0], ["M9", 367.08, 117.0], ["M9", 367.08, 120.0],
    ["M9", 367.08, 123.0], ["M9", 367.08, 126.0], ["M9", 415.08, 114.0], ["M9", 415.08, 117.0],
    ["M9", 415.08, 120.0], ["M9", 415.08, 123.0], ["M9", 415.08, 126.0], ["M9", 463.08, 114.0],
    ["M9", 463.08, 117.0], ["M9", 463.08, 120.0], ["M9", 463.08, 123.0], ["M9", 463.08, 126.0],
    ["M9", 511.08, 114.0], ["M9", 511.08, 117.0], ["M9", 511.08, 120.0], ["M9", 511.08, 123.0],
    ["M9", 511.08, 126.0], ["M9", 559.08, 114.0], ["M9", 559.08, 117.0], ["M9", 559.08, 120.0],
    ["M9", 559.08, 123.0], ["M9", 559.08, 126.0], ["M9", 607.08, 114.0], ["M9", 607.08, 117.0],
    ["M9", 607.08, 120.0], ["M9", 607.08, 123.0], ["M9", 607.08, 126.0], ["M9", 655.08, 114.0],
    ["M9", 655.08, 117.0], ["M9", 655.08, 120.0], ["M9", 655.08, 123.0], ["M9", 655.08, 126.0],
    ["M9", 703.08, 114.0], ["M9", 703.08, 117.0], ["M9", 703.08, 120.0], ["M9", 703.08, 123.0],
    ["M9", 703.08, 126.0], ["M9", 751.08, 114.0], ["M9", 751.08, 117.0], ["M9", 751.08, 120.0],
    ["M9", 751.08, 123.0], ["M9", 751.08, 126.0], ["M9", 799.08, 114.0], ["M9", 799.08, 117.0],
    ["M9", 799.08, 120.0], ["M9", 799.08, 123.0], ["M9", 799.08, 126.0], ["M9", 847.08, 114.0],
    ["M9", 847.08, 117.0], ["M9", 847.08, 120.0], ["M9", 847.08, 123.0], ["M9", 847.08, 126.0],
    ["M9", 895.08, 114.0], ["M9", 895.08, 117.0], ["M9", 895.08, 120.0], ["M9", 895.08, 123.0],
    ["M9", 895.08, 126.0], ["M9", 31.08, 162.0], ["M9", 31.08, 165.0], ["M9", 31.08, 168.0],
    ["M9", 31.08, 171.0], ["M9", 31.08, 174.0], ["M9", 79.08, 162.0], ["M9", 79.08, 165.0],
    ["M9", 79.08, 168.0], ["M9", 79.08, 171.0], ["M9", 79.08, 174.0], ["M9", 127.08, 162.0],
    ["M9", 127.08, 165.0], ["M9", 127.08, 168.0], ["M9", 127.08, 171.0], ["M9", 127.08, 174.0],
    ["M9", 175.08, 162.0], ["M9", 175.08, 165.0], ["M9", 175.08, 168.0], ["M9", 175.08, 171.0],
    ["M9", 175.08, 174.0], ["M9", 223.08, 162.0], ["M9", 223.08, 165.0], ["M9", 223.08, 168.0],
    ["M9", 223.08, 171.0], ["M9", 223.08, 174.0], ["M9", 271.08, 162.0], ["M9", 271.08, 165.0],
    ["M9", 271.08, 168.0], ["M9", 271.08, 171.0], ["M9", 271.08, 174.0], ["M9", 319.08, 162.0],
    ["M9", 319.08, 165.0], ["M9", 319.08, 168.0], ["M9", 319.08, 171.0], ["M9", 319.08, 174.0],
    ["M9", 367.08, 162.0], ["M9", 367.08, 165.0], ["M9", 367.08, 168.0], ["M9", 367.08, 171.0],
    ["M9", 367.08, 174.0], ["M9", 415.08, 162.0], ["M9", 415.08, 165.0], ["M9", 415.08, 168.0],
    ["M9", 415.08, 171.0], ["M9", 415.08, 174.0], ["M9", 463.08, 162.0], ["M9", 463.08, 165.0],
    ["M9", 463.08, 168.0], ["M9", 463.08, 171.0], ["M9", 463.08, 174.0], ["M9", 511.08, 162.0],
    ["M9", 511.08, 165.0], ["M9", 511.08, 168.0], ["M9", 511.08, 171.0], ["M9", 511.08, 174.0],
    ["M9", 559.08, 162.0], ["M9", 559.08, 165.0], ["M9", 559.08, 168.0], ["M9", 559.08, 171.0],
    ["M9", 559.08, 174.0], ["M9", 607.08, 162.0], ["M9", 607.08, 165.0], ["M9", 607.08, 168.0],
    ["M9", 607.08, 171.0], ["M9", 607.08, 174.0], ["M9", 655.08, 162.0], ["M9", 655.08, 165.0],
    ["M9", 655.08, 168.0], ["M9", 655.08, 171.0], ["M9", 655.08, 174.0], ["M9", 703.08, 162.0],
    ["M9", 703.08, 165.0], ["M9", 703.08, 168.0], ["M9", 703.08, 171.0], ["M9", 703.08, 174.0],
    ["M9", 751.08, 162.0], ["M9", 751.08, 165.0], ["M9", 751.08, 168.0], ["M9", 751.08, 171.0],
    ["M9", 751.08, 174.0], ["M9", 799.08, 162.0], ["M9", 799.08, 165.0], ["M9", 799.08, 168.0],
    ["M9", 799.08, 171.0], ["M9", 799.08, 174.0], ["M9", 847.08, 162.0], ["M9", 847.08, 165.0],
    ["M9", 847.08, 168.0], ["M9", 847.08, 171.0], ["M9", 847.08, 174.0], ["M9", 895.08, 162.0],
    ["M9", 895.08, 165.0], ["M9", 895.08, 168.0], ["M9", 895.08, 171.0], ["M9", 895.08, 174.0],
    ["M9", 31.08, 210.0], ["M9", 31.08, 213.0], ["M9", 31.08, 216.0], ["M9", 31.08, 219.0],
    ["M9", 31.08, 222.0], ["M9", 79.08, 210.0], ["M9", 79.08, 213.0], ["M9", 79.08, 216.0],
    ["M9", 79.08, 219.0], ["M9", 79.08, 222.0], ["M9", 127.08, 210.0], ["M9", 127.08, 213.0],
    ["M9", 127.08, 216.0], ["M9", 127.08, 219.0], ["M9", 127.08, 222.0], ["M9", 175.08, 210.0],
    ["M9", 175.08, 213.0], ["M9", 175.08, 216.0], ["M9", 175.08, 219.0], ["M9", 175.08, 222.0],
    ["M9", 223.08, 210.0], ["M9", 223.08, 213.0], ["M9", 223.08, 216.0], ["M9", 223.08, 219.0],
    ["M9", 223.08, 222.0], ["M9", 271.08, 210.0], ["M9", 271.08, 213.0], ["M9", 271.08, 216.0],
    ["M9", 271.08, 219.0], ["M9", 271.08, 222.0], ["M9", 319.08, 210.0], ["M9", 319.08, 213.0],
    ["M9", 319.08, 216.0], ["M9", 319.08, 219.0], ["M9", 319.08, 222.0], ["M9", 367.08, 210.0],
    ["M9", 367.08, 213.0], ["M9", 367.08, 216.0], ["M9", 367.08, 219.0], ["M9", 367.08, 222.0],
    ["M9", 415.08, 210.0], ["M9", 415.08, 213.0], ["M9", 415.08, 216.0], ["M9", 415.08, 219.0],
    ["M9", 415.08, 222.0], ["M9", 463.08, 210.0], ["M9", 463.08, 213.0], ["M9", 463.08, 216.0],
    ["M9", 463.08, 219.0], ["M9", 463.08, 222.0], ["M9", 511.08, 210.0], ["M9", 511.08, 213.0],
    ["M9", 511.08, 216.0], ["M9", 511.08, 219.0], ["M9", 511.08, 222.0], ["M9", 559.08, 210.0],
    ["M9", 559.08, 213.0], ["M9", 559.08, 216.0], ["M9", 559.08, 219.0], ["M9", 559.08, 222.0],
    ["M9", 607.08, 210.0], ["M9", 607.08, 213.0], ["M9", 607.08, 216.0], ["M9", 607.08, 219.0],
    ["M9", 607.08, 222.0], ["M9", 655.08, 210.0], ["M9", 655.08, 213.0], ["M9", 655.08, 216.0],
    ["M9", 655.08, 219.0], ["M9", 655.08, 222.0], ["M9", 703.08, 210.0], ["M9", 703.08, 213.0],
    ["M9", 703.08, 216.0], ["M9", 703.08, 219.0], ["M9", 703.08, 222.0], ["M9", 751.08, 210.0],
    ["M9", 751.08, 213.0], ["M9", 751.08, 216.0], ["M9", 751.08, 219.0], ["M9", 751.08, 222.0],
    ["M9", 799.08, 210.0], ["M9", 799.08, 213.0], ["M9", 799.08, 216.0], ["M9", 799.08, 219.0],
    ["M9", 799.08, 222.0], ["M9", 847.08, 210.0], ["M9", 847.08, 213.0], ["M9", 847.08, 216.0],
    ["M9", 847.08, 219.0], ["M9", 847.08, 222.0], ["M9", 895.08, 210.0], ["M9", 895.08, 213.0],
    ["M9", 895.08, 216.0], ["M9", 895.08, 219.0], ["M9", 895.08, 222.0],
]
