# Global route: routing capacity, and the repair on its parasitics

# The placer spreads cells against the floorplan's stricter figures (flow/fastroute.tcl). With
# those, global route overflowed past the sample ring, history and holdover log, which leave
# no vertical tracks, so the router itself keeps only a small reserve on each layer.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The flow's single repair after global route ran its hold phase for over 25 minutes on one
# scan input without gaining, so setup is repaired first and hold gets a bounded number of moves
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose
}
