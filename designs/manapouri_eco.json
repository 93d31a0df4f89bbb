{
  "top": "manapouri",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "vlink_clk", "period_ns": 18.82, "target_ns": 18.82},
    {"port": "slink_clk", "period_ns": 18.82, "target_ns": 18.82}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "manapouri_tb",
    "files": ["build/eco/src/tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=border_vertical",
      "+test=border_horizontal",
      "+test=border_edges",
      "+test=border_level",
      "+test=border_alarm",
      "+test=border_source",
      "+test=border_relock",
      "+test=border_far",
      "+test=eco/workload",
      "+test=eco/registers",
      "+test=eco/relock",
      "+test=eco/reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/manapouri_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
