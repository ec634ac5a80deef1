# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl
export ROUTE_SETUP_MARGIN = 0.1

# detailed route
export DETAILED_ROUTE_END_ITERATION = 40
export POST_DETAIL_ROUTE_TCL = flow/route_hold.tcl
export ROUTE_HOLD_MARGIN = 0.04

# fill
# Decap cells next to routed Metal1 break the kit's M1.b, so the rows are
# filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
