# Route stage settings, on top of the common flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Global route weighs layer resistance, which took the worst setup slack on global-route
# parasitics from -6.65 to -2.65 ns on the same tree database
export ENABLE_RESISTANCE_AWARE = 1
