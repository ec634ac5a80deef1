# 150 MHz grade
set ::clf_period 6.666
