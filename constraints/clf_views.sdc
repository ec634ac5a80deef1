# The timing views leave the port drivers to the chip top, which counts
# its own. A driving cell here would be counted into every arc.
set ::clf_ports_undriven 1
source constraints/clf_func.sdc
