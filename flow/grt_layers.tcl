# Global route: routing capacity, and the repair on its parasitics

# Congestion reports are written only where overflow remains, so those of an earlier run go first
# (flow/route_check.tcl reads them)
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}

# The placer spreads cells against the floorplan's stricter figures (flow/fastroute.tcl). With
# those, global route overflowed past the sample ring, history and holdover log, which leave no
# vertical tracks. With reserves of 20/10/5/5% on Metal2 to Metal5 (run F1), detailed routing
# started from 57,727 markers, mostly Metal2 shorts by the supply via stacks at the macros' ends.
# On F1's tree database, 35/20/5/5% routed without overflow after 20 extra passes and moved
# demand from Metal2 to Metal4 and Metal5; 40/25/10/10% still overflowed at 67 places.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Repair on global-route parasitics is for setup only. Hold is repaired at the tree stage on
# placement estimates and at the ECO stage on the extracted layout. The global route's clock
# estimates swing too far to repair hold on: on f6a's tree database, where placement estimates
# read hold +0.06 ns, two global routes read -0.55 ns (resistance-aware) and -1.89 ns (not),
# since the filter's gated tree has nets of 1.2 to 1.4 mm whose layers each route chose
# differently. The route stage's hold phase on -1.35 ns (1,733 endpoints) ran over 80 minutes and
# 1,110 iterations, despite its bound of 300, and was stopped with -0.92 ns left.
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
