include = ["signoff/clf.limits.toml", "signoff/clf_common.toml", "signoff/clf_sources.toml"]
design = "design.json"

# full load: the workload run's stream of legal frames, without the bank
# loading and read-back around it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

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
