# Port budgets move to the built tree, then timing repair

set ::clock_tree_built 1
read_sdc $::env(ARRAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
