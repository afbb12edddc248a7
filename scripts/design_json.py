#!/usr/bin/env python3
# Design description writer
import glob
import json
import os

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

# Collect the RTL, top module last; rerun after adding or removing a file
rtl = sorted(glob.glob("rtl/*.v"))
rtl.remove("rtl/rfd_top.v")
rtl.append("rtl/rfd_top.v")
lane_rtl = [name for name in rtl if name != "rtl/rfd_top.v" and not os.path.basename(name).startswith(("rfd_top", "rfd_xbar", "rfd_regs", "rfd_control", "rfd_mbist"))]
bench_files = sorted(glob.glob("tb/rfd_top_tb*.sv")) or ["tb/rfd_top_tb.sv"]

runs = [
    "+test=workload",
    "+test=mbist",
    "+test=stuck +stuck_path=g_lane[3].u_lane.u_banks.g_bank[2].u_sram_hi.u_macro +stuck_bit=17 +stuck_value=1",
    "+test=stuck_all +stuck_path=u_macro +stuck_bit=17 +stuck_value=1",
    "+test=edge",
    "+test=malformed",
    "+test=drainmap",
    "+test=mbist_race",
    "+test=reset",
    "+test=registers",
    "+test=backpressure",
    "+test=stall",
]

common = {
    "inc": [],
    "reset": {"port": "core_rst_n", "active": "low", "sync": True},
    "spec": "doc/specification.rst",
    "model": "model/rfd_model.py",
    "macros": ["fakeram_256x64", "fakeram7_256x32"],
    "platform": "asap7",
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# Write the top
top = {"top": "rfd_top", "files": rtl}
top.update(common)
top["macros"] = ["fakeram_256x64", "fakeram7_256x32", "rfd_lane"]
top["clocks"] = [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ctl_clk", "period_ns": 2.0, "target_ns": 2.0},
]
top["more_resets"] = [{"port": "ctl_rst_n", "active": "low", "sync": True}]
top["bench"] = {"top": "rfd_top_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": runs}
top["flow"] = {"config": "flow/rfd_top/config.mk", "sdc": ["constraints/rfd_top.sdc"]}

# Write the lane, tested where it stands in the top
lane = {"top": "rfd_lane", "files": lane_rtl}
lane.update(common)
lane["clocks"] = [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}]
lane["bench"] = {"top": "rfd_top_tb", "files": [name for name in rtl if name not in lane_rtl] + bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40, "instance": "dut.g_lane[0].u_lane", "plusargs": runs}
lane["flow"] = {"config": "flow/rfd_lane/config.mk", "sdc": ["constraints/rfd_lane.sdc"]}

os.makedirs("designs", exist_ok=True)
for name, data in (("rfd_top", top), ("rfd_lane", lane)):
    with open(f"designs/{name}.json", "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote designs/{name}.json with {len(data['files'])} RTL files")
