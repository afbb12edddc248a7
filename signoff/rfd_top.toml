include = ["signoff/rfd_top.limits.toml", "signoff/rfd_top_bumps.toml"]
design = "designs/rfd_top.json"

# ctl_clk is core_clk divided by two outside the block, rising on alternate
# core edges, and every path between them is timed (Integration notes, Clocks)
related_clocks = [["core_clk", "ctl_clk"]]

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

# the hardened lane, by the views that the flow writes from its final database, one corner a session
[[macro]]
name = "rfd_lane"
lef = "build/flow/views/rfd_lane/base/rfd_lane.lef"
gds = "build/flow/rfd_lane/results/asap7/rfd_lane/base/6_final.gds"
lib = { slow = "build/flow/views/rfd_lane/base/rfd_lane_slow.lib", typical = "build/flow/views/rfd_lane/base/rfd_lane_typical.lib", fast = "build/flow/views/rfd_lane/base/rfd_lane_fast.lib" }

# Ports that the interface fixes for six lanes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "ing6_ready", "ing7_ready"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, so bit 0 is always 0; links 6 and 7 have no lane at LANES = 6 and hold ready low (Interface, Ports)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "ing6_*", "ing7_*"]
reason = "registers are 32-bit aligned, so address bits 1:0 are ignored; links 6 and 7 have no lane at LANES = 6 (Interface, Ports)"

# Scan ports outside shift
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the scan inputs of flops, which scan_en held at 0 ignores in func and mbist; shift times it"
