{
  "top": "dbbc_bank",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/if/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lnk_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_bank",
    "files": [
      "tb/tb_bank.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bank"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=reset_sample",
      "+test=reset_link",
      "+test=reset_both",
      "+test=markers",
      "+test=cut",
      "+test=bypass"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "dbbc_if"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/dbbc_bank_func.sdc",
      "flow/constraints/dbbc_bank_common.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
