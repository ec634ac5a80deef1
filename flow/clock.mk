# clock tree
# Below the trunk every register sits three levels under its region gate
# copy: a branch buffer, then a leaf driver (a fine gate copy or a leaf
# buffer). A leaf holds at most seven registers, so that each lane's read
# registers leave room on their leaves for revision B's flops. A fine gate
# copy holds at most four within 30 um. The gate has drive 1 only, and its
# slew at the typical corner grows by about 4.3 ps per fF. With five, one
# leaf whose gate the legalizer had moved 14 um aside routed to 15.8 fF and
# 136 ps, against 13.6 fF at most for the others. A
# copy drives at most four branch buffers within 140 um, about 40 fF with
# their wire.
export PRE_CTS_TCL = flow/clock_tree.tcl
export CLOCK_LEAF_BUFFER = sg13g2_buf_2
export CLOCK_LEAF_SIZE = 7
export CLOCK_LEAF_SPAN = 60
export CLOCK_GATE_LEAF_SIZE = 4
export CLOCK_GATE_LEAF_SPAN = 30
export CLOCK_BRANCH_BUFFER = sg13g2_buf_4
export CLOCK_BRANCH_SIZE = 8
export CLOCK_BRANCH_SPAN = 150
export CLOCK_REGION_SIZE = 4
export CLOCK_REGION_SPAN = 140

# trunk
# The tree builder joins each clock port to the gate copies, the heads of
# the free registers and the macros. Liberty's fanout limit of 8 binds here
# too. The trunk runs in idle, so it is built of sg13g2_buf_8, which cost
# 0.08 ns of insertion delay against sg13g2_buf_16 and half the power per
# buffer.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -distance_between_buffers 400 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -repair_clock_nets

# balance
# aclk is delayed at its root by steps of one delay cell until its mean
# arrival is within half a step of clk's. A branch buffer, and then a leaf
# driver, whose registers are all clocked more than CLOCK_EARLY_LIMIT ahead
# of their clock's mean gets the longest of the delay cells that overshoots
# the mean by at most 0.05 ns; the leaves in CLOCK_EARLY_ROUNDS rounds on
# fresh timing. The delays are those of each cell into a light load at the
# slow corner (ns). The late end of the spread is set by the two levels of
# sg13g2_slgcp_1 (the kit's only size) under the largest regions. More,
# smaller regions would shorten them, but each region copy is a trunk sink
# that runs in idle, and the trunk is most of the idle power (runs, Clock
# spread).
export ACLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export ACLK_DELAY_STEP = 0.66
export CLOCK_EARLY_LIMIT = 0.05
export CLOCK_EARLY_ROUNDS = 2
export CLOCK_DELAY_CELLS = sg13g2_buf_1 0.115 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd3_1 0.58
export CLOCK_LATENCY_CAP = 2.7

# repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
