include = ["signoff/clf150.limits.toml", "signoff/clf_common.toml", "signoff/clf_sources.toml"]
design = "designs/clf150.json"

# full load: the workload run's stream of legal frames, without the bank
# loading and read-back around it
[power]
workload = "+test=workload +period_ns=6.666"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# modes
# The grade's period file is read ahead of the shared constraints.
[[mode]]
name = "func"
sdc = ["constraints/clf150.sdc", "constraints/clf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clf150.sdc", "constraints/clf_shift.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/clf/clf150/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/clf/clf150/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/clf/clf150/6_final.gds"
