# Metal2 carries the cells' pin access and Metal3 the dense horizontal
# runs, so global routing leaves them most room. With 0.3 on every layer
# a trial detailed route was still converging after 35 minutes; with these
# it converges in about 10.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
