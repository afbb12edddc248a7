{
  "top": "rfd_top",
  "files": [
    "rtl/rfd_bank_queue.v",
    "rtl/rfd_banks.v",
    "rtl/rfd_clock_gate.v",
    "rtl/rfd_collar.v",
    "rtl/rfd_control.v",
    "rtl/rfd_delta.v",
    "rtl/rfd_delta_varint.v",
    "rtl/rfd_header.v",
    "rtl/rfd_header_queue.v",
    "rtl/rfd_ingest.v",
    "rtl/rfd_lane.v",
    "rtl/rfd_mbist.v",
    "rtl/rfd_packer.v",
    "rtl/rfd_regs.v",
    "rtl/rfd_scatter.v",
    "rtl/rfd_splitter.v",
    "rtl/rfd_sram_256x32.v",
    "rtl/rfd_sram_256x64.v",
    "rtl/rfd_stream_pointers.v",
    "rtl/rfd_walker.v",
    "rtl/rfd_walker_table.v",
    "rtl/rfd_xbar.v",
    "rtl/rfd_top.v"
  ],
  "inc": [],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "model/rfd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rfd_lane"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfd_top_tb",
    "files": [
      "tb/rfd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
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
      "+test=stall"
    ]
  },
  "flow": {
    "config": "flow/rfd_top/config.mk",
    "sdc": [
      "constraints/rfd_top.sdc"
    ]
  }
}
