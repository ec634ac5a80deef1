{
  "top": "clf",
  "files": ["build/clf150_revb/src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "aclk", "period_ns": 13.332, "target_ns": 13.332}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "clf_tb",
    "files": ["build/clf150_revb/src/model/clf_model.sv", "build/clf150_revb/src/tb/clf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=6.666",
      "+test=idle +aclk_phase=1 +period_ns=6.666",
      "+test=context +aclk_phase=1 +period_ns=6.666",
      "+test=bank +period_ns=6.666",
      "+test=reset_core +aclk_phase=0 +period_ns=6.666",
      "+test=reset_core +aclk_phase=1 +period_ns=6.666",
      "+test=reset_axi +aclk_phase=0 +period_ns=6.666",
      "+test=reset_axi +aclk_phase=1 +period_ns=6.666",
      "+test=abort +aclk_phase=1 +period_ns=6.666",
      "+test=pattern +period_ns=6.666",
      "+test=edges +aclk_phase=1 +period_ns=6.666",
      "+test=axi +aclk_phase=1 +period_ns=6.666"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/clf150_revb/src/model/clf_model.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/clf150.sdc", "constraints/clf_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
