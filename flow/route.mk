# Route stage settings, on top of the common flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Global route weighs layer resistance, which took the worst setup slack on global-route
# parasitics from -6.65 to -2.65 ns on the same tree database
export ENABLE_RESISTANCE_AWARE = 1

# Global route may end with a little overflow for detailed routing to clear: in run F3 the tree
# stage's cells left 32 overflowing gcell edges after 30 extra passes, all next to the macros'
# inner ends, and the stage stopped there (GRT-0116). flow/route_check.tcl sums the overflow
# that the congestion reports list and stops the stage above 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
