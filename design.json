{
  "top": "yalu_mbu",
  "files": [
    "rtl/yalu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/core_access.sv",
    "rtl/crossbar.sv",
    "rtl/egress.sv",
    "rtl/egress_engine.sv",
    "rtl/event_counter.sv",
    "rtl/expander.sv",
    "rtl/group_lookup.sv",
    "rtl/ingress.sv",
    "rtl/lane_fifo.sv",
    "rtl/queue_bank.sv",
    "rtl/reg_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/yalu_mbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yalu_mbu_tb",
    "files": [
      "model/yalu_model.sv",
      "tb/yalu_mbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=hot_group",
      "+test=tables",
      "+test=duplicates",
      "+test=age",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_xfer",
      "+test=config",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yalu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
