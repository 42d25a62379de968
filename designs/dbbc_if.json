{
  "top": "dbbc_if",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/if/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_if",
    "files": [
      "tb/tb_if.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/if"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=transit",
      "+test=cancel",
      "+test=phase",
      "+test=offphase",
      "+test=overrun",
      "+test=reset",
      "+test=saturate",
      "+test=history",
      "+test=cut",
      "+test=bypass"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbbc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/dbbc_if_func.sdc",
      "flow/constraints/dbbc_if_common.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
