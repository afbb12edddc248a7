include = "signoff/rfd_lane.limits.toml"
design = "designs/rfd_lane.json"

[files]
synth = "build/flow/rfd_lane/results/asap7/rfd_lane/base/1_2_yosys.v"
odb = "build/flow/rfd_lane/results/asap7/rfd_lane/base/6_final.odb"
gds = "build/flow/rfd_lane/results/asap7/rfd_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/rfd_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/rfd_lane.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/rfd_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement in the flow; the RTL only declares the ports"

# Port budgets of the lane, carried from the top's budgets to the lane's pins
# (derivation in constraints/rfd_lane.sdc and the specification's budgets)
[[timing.port]]
name = "ing_valid"
modes = ["func", "mbist"]
input_ns = [-0.05, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_data*"
modes = ["func", "mbist"]
input_ns = [-0.05, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_bytes*"
modes = ["func", "mbist"]
input_ns = [-0.05, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_last"
modes = ["func", "mbist"]
input_ns = [-0.05, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.495]
load_ff = 5

[[timing.port]]
name = "ing_valid"
modes = ["shift"]
input_ns = [-0.05, 4.11]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_data*"
modes = ["shift"]
input_ns = [-0.05, 4.11]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_bytes*"
modes = ["shift"]
input_ns = [-0.05, 4.11]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_last"
modes = ["shift"]
input_ns = [-0.05, 4.11]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ing_ready"
modes = ["shift"]
output_ns = [0.0, 4.06]
load_ff = 5

[[timing.port]]
name = "ing_hold"
input_ns = [0.035, 0.425]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.005, 0.47]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "drn_req_*"
input_ns = [0.03, 0.72]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_active"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_macro*"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_ce"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_we"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_addr*"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_data"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_check"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bist_clear"
input_ns = [-0.005, 0.31]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "drn_rsp_*"
output_ns = [0.0, 0.21]
load_ff = 10

[[timing.port]]
name = "drn_avail*"
output_ns = [0.0, 0.21]
load_ff = 10

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.21]
load_ff = 10

[[timing.port]]
name = "sta_*"
output_ns = [0.0, 0.21]
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.33]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.33]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.33]
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
