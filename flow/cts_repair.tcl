# The port budgets count from the registers' mean clock arrival, which
# exists only now that the tree is built, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
source $::env(CLF_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_metrics 4 "cts repaired"
