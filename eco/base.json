{
  "top": "jiaxing_sch",
  "files": [
    "build/eco/src/rtl/sch_sync.v",
    "build/eco/src/rtl/sch_icg.v",
    "build/eco/src/rtl/sch_qram.v",
    "build/eco/src/rtl/sch_intake.v",
    "build/eco/src/rtl/sch_qstate.v",
    "build/eco/src/rtl/sch_regs.v",
    "build/eco/src/rtl/sch_weights.v",
    "build/eco/src/rtl/sch_group.v",
    "build/eco/src/rtl/sch_walk.v",
    "build/eco/src/rtl/sch_compare.v",
    "build/eco/src/rtl/sch_match.v",
    "build/eco/src/rtl/sch_limit.v",
    "build/eco/src/rtl/jiaxing_sch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jiaxing_sch_tb",
    "files": [
      "build/eco/src/tb/sch_model.sv",
      "build/eco/src/tb/jiaxing_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=diagonal",
      "+test=logdiagonal",
      "+test=backpressure",
      "+test=registers",
      "+test=errors",
      "+test=reset",
      "+test=limit_rate",
      "+test=limit_order",
      "+test=latency",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/sch_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/jiaxing_sch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_decision",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Implementable Parallel Scheduler for Input-Queued Switches, section III",
      "Exhaustive Service Matching, sections II and III"
    ]
  }
}
