# Routing capacity for global route
#
# The placer spreads cells against the floorplan's stricter figures (flow/fastroute.tcl). With
# those, global route overflowed past the sample ring, history and holdover log, which leave
# no vertical tracks, so the router itself keeps only a small reserve on each layer.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
