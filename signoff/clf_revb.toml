include = ["signoff/clf_revb.limits.toml", "signoff/clf_common.toml", "signoff/clf_sources.toml"]
design = "designs/clf_revb.json"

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
synth = "build/flow/results/ihp-sg13g2/clf/revb/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/clf/revb/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/clf/revb/6_final.gds"

# Revision B is an ECO on revision A's routed database. The clock tree, the
# macros and the pins are frozen, and no start cell may move.
[frozen]
start = "build/flow/results/ihp-sg13g2/clf/base/6_final.odb"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["lanes[*].calibration.dead_4$_DFF_PN0_"]
reason = "each lane's dead-crystal flop joins the clock leaf of its window flop as a new sink"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
