# Metal2 carries the cells' pin access and Metal3 the dense horizontal
# runs, so global routing leaves them most room. With 0.3 on every layer
# a trial detailed route was still converging after 35 minutes; with these
# it converges in about 10.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# antenna diodes beside the macros' pins and on the loads of the macros'
# outputs and of the input ports (flow/antenna_diodes.tcl), placed before
# the route. The cells already placed stay where they are. A write data
# net of eight banks carries eight diodes beside their pins. The resizer
# counts a diode as fanout, which sign-off does not, so the fanout bound
# is lifted for the repairs from here on; the placement stages have
# already held every net to the constraints' bound of 8 without diodes.
source flow/antenna_diodes.tcl
set added_diodes [add_diodes antenna_diode]
place_diodes $added_diodes 1
report_diodes "before global route" $added_diodes
check_diodes "before global route"
set_max_fanout 1000 [current_design]
