{
  "top": "dbbc_bank",
  "files": [
    "build/src/rtl/common/clock_gate.sv",
    "build/src/rtl/common/reset_sync.sv",
    "build/src/rtl/common/sync_2ff.sv",
    "build/src/rtl/common/sram_512x32.sv",
    "build/src/rtl/if/*.sv",
    "build/src/rtl/top/*.sv"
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
      "build/src/tb/tb_bank.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bank",
      "eco/channel_enable/cases",
      "eco/top_repairs/cases"
    ],
    "seconds": 32,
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
      "+test=bypass",
      "+test=enable_blocks +cases=eco/channel_enable/cases",
      "+test=enable_pressure +cases=eco/channel_enable/cases",
      "+test=enable_repairs +cases=eco/top_repairs/cases"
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
