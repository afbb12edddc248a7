include = ["signoff/rfd_top.limits.toml", "signoff/rfd_top_bumps.toml"]
design = "designs/rfd_top.json"

[files]
synth = "build/flow/rfd_top/results/asap7/rfd_top/base/1_2_yosys.v"
odb = "build/flow/rfd_top/results/asap7/rfd_top/base/6_final.odb"
gds = "build/flow/rfd_top/results/asap7/rfd_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/rfd_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/rfd_top.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/rfd_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# clocks and scan ports outside shift, as the SDC drives and budgets them
[[timing.port]]
name = "core_clk"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_clk"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement in the flow; the RTL only declares the ports"

# the hardened lane, by the views that the flow writes from its placed database
[[macro]]
name = "rfd_lane"
lef = "build/flow/views/rfd_lane/base/rfd_lane.lef"
gds = "build/flow/rfd_lane/results/asap7/rfd_lane/base/6_final.gds"
lib = { slow = "build/flow/views/rfd_lane/base/rfd_lane_slow.lib", fast = "build/flow/views/rfd_lane/base/rfd_lane_fast.lib" }
