# Placed design: every cell on the grid, and setup at each corner

# Buffers from placement and repair join the supply nets here
global_connect
source $::env(ARRAN_FLOW)/pdn_check.tcl

report_wns -max
report_tns -max
foreach corner $::env(CORNERS) {
    puts "Setup at corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
