include = "signoff/clf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/clf/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/clf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/clf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/clf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clf_shift.sdc"]
