# Rockface-MSC slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size of one slice is about 28,000 cells; this is a ceiling of twice that
cells = 56000

# the 3% static drop per rail is shared: 0.75% inside the slice, 2.25% in the top
[limits]
ir_drop_pct = 0.75

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the drop analysis, as the specification states it
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 3.0, fakeram7_256x32 = 2.0 }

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

# outline fixed at RTL freeze: 54% partition utilization gives a slice of 108.702 x 150.930 um
[[goal]]
figure = "die_area_um2"
max = 16407
