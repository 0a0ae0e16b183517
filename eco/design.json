{
  "top": "yalu_mbu",
  "files": [
    "build/eco/src/rtl/yalu_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/core_access.sv",
    "build/eco/src/rtl/crossbar.sv",
    "build/eco/src/rtl/egress.sv",
    "build/eco/src/rtl/egress_engine.sv",
    "build/eco/src/rtl/event_counter.sv",
    "build/eco/src/rtl/expander.sv",
    "build/eco/src/rtl/group_lookup.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/lane_fifo.sv",
    "build/eco/src/rtl/queue_bank.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/round_robin_arbiter.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/yalu_mbu.sv"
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
      "build/eco/src/model/yalu_model.sv",
      "build/eco/src/tb/yalu_mbu_tb.sv"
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
  "model": "build/eco/src/model/yalu_model.sv",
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
