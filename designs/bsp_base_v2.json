{
  "top": "katahdin_bsp",
  "files": [
    "build/base_v2/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bsp_tb",
    "files": [
      "build/base_v2/tb/bsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/base_v2/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=idle_reset",
      "+test=axi",
      "+test=axi_reset,axi_reset_responses",
      "+test=overrun",
      "+test=backpressure",
      "+test=cases",
      "+test=reload",
      "+test=pairing,pairing_gaps",
      "+test=empty_irq",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/base_v2/model/bsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
