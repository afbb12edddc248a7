# rfd_top: the record field decomposer with its lanes, crossbar, registers and MBIST controller
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingest links, west edge
[[timing.port]]
name = "ing*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# drain ports, east edge
[[timing.port]]
name = "drn*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, south edge, on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# resets, synchronous to their clocks
[[timing.port]]
name = "core_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz: the tester's budget on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput, drain latency and MBIST length, from the top bench
[[goal]]
figure = "bench_cycles_per_record"
max = 28.0

[[goal]]
figure = "bench_rule_excess_cycles"
max = 0

[[goal]]
figure = "bench_drain_latency_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 30000

# outline frozen with the RTL: 371.71 x 669.98 um, from 53% lane utilization
[[goal]]
figure = "die_area_um2"
min = 248900
max = 249180
