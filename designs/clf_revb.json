{
  "top": "clf",
  "files": ["build/revb/src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "aclk", "period_ns": 14.284, "target_ns": 14.284}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "clf_tb",
    "files": ["build/revb/src/model/clf_model.sv", "build/revb/src/tb/clf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +aclk_phase=1",
      "+test=context +aclk_phase=1",
      "+test=bank",
      "+test=reset_core +aclk_phase=0",
      "+test=reset_core +aclk_phase=1",
      "+test=reset_axi +aclk_phase=0",
      "+test=reset_axi +aclk_phase=1",
      "+test=abort +aclk_phase=1",
      "+test=pattern",
      "+test=edges +aclk_phase=1",
      "+test=axi +aclk_phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/model/clf_model.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/clf_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
