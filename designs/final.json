{
  "top": "jiaxing_sch",
  "files": [
    "rtl/sch_sync.v",
    "rtl/sch_icg.v",
    "rtl/sch_qram.v",
    "rtl/sch_intake.v",
    "rtl/sch_qstate.v",
    "rtl/sch_regs.v",
    "rtl/sch_weights.v",
    "rtl/sch_group.v",
    "rtl/sch_walk.v",
    "rtl/sch_compare.v",
    "rtl/sch_match.v",
    "rtl/sch_limit.v",
    "rtl/jiaxing_sch.v"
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
      "tb/sch_model.sv",
      "tb/jiaxing_sch_tb.sv"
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
  "model": "tb/sch_model.sv",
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
  },
  "defines": {
    "JIAXING_FINAL": 1
  }
}
