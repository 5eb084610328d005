# Route stage settings, on top of the common flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Global route weighs layer resistance, which took the worst setup slack on global-route
# parasitics from -6.65 to -2.65 ns on the same tree database
export ENABLE_RESISTANCE_AWARE = 1

# First full pass: after global route with small reserves, the first detailed pass left 57,727
# markers, mostly shorts and spacing on Metal2, and each pass took about 27 minutes on
# 8 threads. The router stops after its fourth pass (iteration 3) and antenna repair after it
# is left out, so that the whole sign-off run can judge a layout in this pass. The markers left
# stand in the routing check's figures.
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
