# 150 MHz grade
export ABC_CLOCK_PERIOD_IN_PS = 6666

# setup repair
# At this period the buffering move strings sg13g2_buf_1 cells in series on
# the long enables of the gate copies (45 in one chain) and then fails on
# them, so repair here only removes, sizes, swaps, clones and splits (runs,
# First build of the 150 MHz grade).
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
