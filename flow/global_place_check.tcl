# Constraint checks on the globally placed design
source $::env(ARRAN_FLOW)/timing_check.tcl
