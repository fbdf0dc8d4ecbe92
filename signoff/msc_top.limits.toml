# Rockface-MSC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic is about 14,000 cells; this is a ceiling of twice that
cells = 28000

# the 3% static drop per rail is shared: 2.25% in the top, 0.75% inside each slice
[limits]
ir_drop_pct = 2.25

# top signals up to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.2 GHz in functional and MBIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# near-memory ports, one under each slice; the subchannel controller takes 540 ps
[[timing.port]]
name = "near_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# host ports
[[timing.port]]
name = "host_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# far-memory ports
[[timing.port]]
name = "far_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# APB ports, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# read-hit bandwidth on the host response port: 64 bytes a cycle at 1.2 GHz
[[goal]]
figure = "bench_hit_gbps"
min = 76.8

# host request to near-memory read command on a metadata hit, without contention
[[goal]]
figure = "bench_hit_cmd_cycles"
max = 8

# first beat of the critical sector on the far-memory response port to the host response
[[goal]]
figure = "bench_fill_rsp_cycles"
max = 10

# one MBIST run over all 48 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 16000

# outline fixed at RTL freeze: eight slices of 54% utilization in one row, channels of 8.082 um
# and the measured strip give a die of 942.408 x 243.540 um
[[goal]]
figure = "die_area_um2"
max = 229515
