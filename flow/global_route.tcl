# Metal2 carries the cells' pin access and Metal3 the dense horizontal
# runs, so global routing leaves them most room. This keeps detailed routing
# short on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
