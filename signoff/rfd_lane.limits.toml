# rfd_lane: one record lane, hardened and placed LANES times in rfd_top
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL: 316.71 x 102.33 um, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 32390
max = 32430
