include = ["signoff/clf.limits.toml", "signoff/clf_common.toml", "signoff/clf_sources.toml"]
design = "design.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clf_shift.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/clf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/clf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/clf/base/6_final.gds"
